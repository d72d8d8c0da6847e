Corbina-HT pipeline
===================

The datapath of Corbina-HT is the module ``halftone_core``. It takes one
column of four coverage-table indices per input beat, runs the four rows of
the band through two lanes, and sends one beat of four primaries per column.
A free-running ``phase`` flop, cleared by reset and inverted every cycle,
gives each lane two row slots: lane 0 runs row 0 when ``phase`` is 0 and row 1
when it is 1, and lane 1 runs rows 2 and 3 in the same way. A slot fires only
when its row has everything it needs, so input gaps and output stalls change
when a pixel is computed but never what is computed.

The arithmetic is the one of the Corbina-HT specification, section
Arithmetic. This page describes how the hardware schedules it.

Units
-----

.. list-table::
   :header-rows: 1

   * - module
     - job
   * - ``px_in``
     - entry register on the pixel port, page sync, error flags, one index
       queue per row, input credit
   * - ``band_ctrl``
     - row column counters, band and mode of each row, slot firing, busy
   * - ``lane``
     - issue register, table copy, loop input register, ``error_loop``, and
       the spreading stage for the row below
   * - ``error_loop``
     - the two-cycle loop with one 7/16 register per row
   * - ``skew_buffer``
     - errors from row 0 to row 1, row 1 to row 2 and row 2 to row 3, and
       the prefetch queue of the error line
   * - ``error_line``
     - three banks of three ``sram_2048x39`` with their request and read
       registers, and row 0's prefetch
   * - ``threshold_tile``
     - the ``sram_128x64`` tile and three words of prefetch for each row
   * - ``pr_out``
     - per-column result store, output register, credit return

Pipeline stages
---------------

A row fires in stage S0 and its result is known at the end of S4. Every stage
takes one cycle. Lane tags (row, first and last column, mode bits, page start)
travel with the valid bit.

.. list-table::
   :header-rows: 1

   * - stage
     - work
     - registered at its end
   * - S0
     - ``band_ctrl`` checks the row's inputs, pops its index, claims its
       error from above, reserves room in the buffer below and takes its
       threshold from the tile prefetch
     - issue register: valid, index, threshold, tags
   * - S1
     - table read, the issue register drives the macro directly
     - tags, threshold
   * - S2
     - table data arrives, the error from above is read from its buffer and
       forced to 0 on the first band of a page or with ``DIFFUSION_OFF``
     - loop inputs: 128-bit coverage, 112-bit error, threshold
   * - S3
     - loop stage A: error add with ``sat7``, value with ``sat8``, first two
       levels of the prefix sums with ``-(t + 1)`` folded into element 0
     - values and partial sums
   * - S4
     - loop stage B: last two prefix levels, sign test of all sums at once,
       one-hot choice, residual and 7/16 term
     - 7/16 register of the row, primary, residual
   * - S5
     - spreading: the 1/16, 5/16 and 3/16 terms of the row below, write of
       the finished term into the buffer below, primary into ``pr_out``
     - buffer entry, ``pr_out`` slot, per-row partial sums

The loop from a choice to the next pixel of the same row is S3 and S4. Both
7/16 terms of every primary (for "chosen" and "not chosen") are formed in S4
from the registered values while the prefix sums resolve, so the choice only
selects between them. Because element 0 of the prefix sums carries
``-(t + 1)``, a sum that is not negative means ``S[k] > t``, and the sixteen
comparisons are sign bits. The prefix sums are monotone, so the choice is
``gt[k] & ~gt[k-1]``, and primary P - 1 is taken when ``gt[P-2]`` is low.

The 7/16 register of a row is written only when that row's pixel leaves S4.
The last column writes 0 instead of its term, so column 0 of the next band
starts from 0 with no test in the loop. With ``DIFFUSION_OFF`` the term is 0
and the error from above is forced to 0 in S2. The mode of a row changes only
at column 0, where the register already holds 0, so the loop needs no mode
gate of its own.

Column schedule
---------------

Row r + 1 needs row r's term for the row below at column x, which is complete
only when row r has chosen column x + 1. S5 of column x + 1 writes that term
into the skew buffer, and the row below may fire in the same cycle because
the write is counted at once and the data is not read before S2. The slots
then line up as follows at full rate, counted from the cycle in which a beat
is accepted.

.. list-table::
   :header-rows: 1

   * - event
     - cycle
   * - beat accepted on ``s_px_tvalid`` and ``s_px_tready``
     - 0
   * - beat in the entry register, pushed to the row queues
     - 1
   * - row 0 fires the column
     - 2
   * - row 1 fires the column
     - 9
   * - row 2 fires the column
     - 16
   * - row 3 fires the column
     - 23
   * - row 3 result in ``pr_out``
     - 28
   * - output beat presented and taken
     - 30
   * - credit returned (registered copy of the transfer)
     - 31
   * - ``s_px_tready`` high again from that credit
     - 33

The table is for a beat accepted while ``phase`` is 0. A beat accepted while
``phase`` is 1 fires in cycle 3, and every later event comes one cycle later.

Each row runs 7 cycles, or 3.5 columns, behind the row above. When row r
fires column x in cycle f, row r + 1 fires column x - 1 in cycle f + 5, which
is its slot because 5 is odd.

At the end of a band the last term (column 6,143) is written in the row's
next S5 slot. That slot is either the one of column 0 of the next band,
which has no term of its own to write, or an idle one. Rows 1 to 3 therefore
finish a band without any more input, and row 0 starts the next band in the
slot after its column 6,143. Nothing drains between bands.

Skew buffer depth
~~~~~~~~~~~~~~~~~

Row r reserves an entry when it fires column y and row r + 1 frees it when it
reads the entry in S2. With the lag above, the entry is held from cycle f to
cycle f + 9. Row r fires every second cycle, so at its fire in cycle f + 8
four entries (y to y + 3) are still held and a fifth is reserved. Each skew
buffer is therefore 5 entries of 112 bits. A row does not fire while its
buffer below is fully reserved, which bounds how far a row can run ahead.

Row queues
~~~~~~~~~~

``px_in`` pushes every data beat into four index queues, one per row, and
each row pops its own at S0. Row r pops a column 7r + 2 cycles after an
accept in phase 0 and 7r + 3 cycles after one in phase 1, and
``s_px_tready`` is decided two cycles before the beat is pushed, so row r
needs at least ceil((7r + 3) / 2) + 1 places for the full rate. Rows 1 and 3
have one place to spare.

.. list-table::
   :header-rows: 1

   * - queue
     - needed
     - built
     - width
   * - row 0
     - 3
     - 3
     - 8 bits, page-start flag, mode
   * - row 1
     - 6
     - 7
     - 8 bits
   * - row 2
     - 10
     - 10
     - 8 bits
   * - row 3
     - 13
     - 14
     - 8 bits

The entry register takes ``mode`` with the beat, and row 0's queue carries it
with the page-start flag. The mode of a page is therefore the core's ``mode``
in the cycle before the edge that accepts its first beat.
Row 0 takes it at column 0, and every other row copies the band and mode of
the row above when it fires its own column 0. The row above has started that
band by then, because the row below needs its column 1.

Output credit
-------------

``pr_out`` holds one slot per column in flight. Each row writes its primary
into the slot of its own column count, row 0 also writes ``m_pr_tlast`` and
``m_pr_tuser``, and a slot is complete when row 3 has written it. The output
register loads a complete slot whenever it is empty.

``px_in`` counts columns from the push until the registered copy of their
output transfer, and offers ``s_px_tready`` only while that count, plus the
beat in the entry register, is below the number of slots. Because each
output beat frees one credit and the round trip from an accept to the next
accept that this credit allows is 33 cycles, full rate (one beat every two
cycles) needs ceil(33 / 2) = 17 credits. The store has 18 slots, one spare.
The output path can never refuse a result, so ``m_pr_tready`` never reaches
an in-flight stage.

The output register sends at most one beat every two cycles. After a
transfer ``m_pr_tvalid`` stays low for one cycle before the next slot is
loaded. ``m_pr_tready`` goes only to the valid flop and to the credit flop,
because a ready input can't be registered without breaking the handshake.

Error line
----------

The error line holds row 3's terms for the row below, one 112-bit entry per
column, in three banks of 2,048 columns. Bank b holds columns 2,048 b to
2,048 b + 2,047 at address ``x mod 2048``, and its three ``sram_2048x39``
hold bits 38:0, 77:39 and 111:78 (the top five bits of slice 2 are written
0).

Each bank has one request register (chip enable, write enable, address and
write data) and one read data register. Both are meant to be placed at the
bank, so that the 150 um run to the logic has a full cycle of its own. The request register is
loaded as follows.

.. list-table::
   :header-rows: 1

   * - ``phase`` when loaded
     - request
     - macro cycle
   * - 0
     - row 3 write (row 3's S5 always falls in a phase 0 cycle)
     - odd (phase 1)
   * - 1
     - row 0 prefetch read
     - even (phase 0)

Reads and writes of one bank therefore never meet. Row 0 walks the error
line with a read counter and row 3 with a write counter, both 0 to 6,143 in
bank order. Row 0 reads entry x for band n + 1 long after row 3 wrote it in
band n (about 6,100 columns earlier), and row 3 of band n + 1 overwrites it
only after finishing column x + 1, which is after row 0 of band n + 1 has
used it. An entry is always read before it is overwritten.

Row 0 consumes the error line through a prefetch queue, which is a
``skew_buffer`` whose producer is the read. A read issued in cycle c reaches
the macro in c + 1, the bank's read register in c + 2 and the queue in c + 3.
Row 0 fires in a phase 0 cycle f, so its entry must be issued by f - 3, and
it frees the entry in its S2 at f + 2. An entry is held for five cycles, and
reads go out every second cycle, so the queue has 3 entries.

The reads run ahead of row 0 whatever the band. Row 0 of the first band of a
page discards the data, so it never depends on what the macros held before.

Threshold tile
--------------

The tile is one ``sram_128x64`` at word ``(l mod 32) * 4 + (x mod 32) / 8``,
where l = 4 b + r for band b of the page. Each row keeps three words:

.. list-table::
   :header-rows: 1

   * - word
     - content
     - fetched
   * - current
     - the eight thresholds of the row's next column
     - when empty
   * - next
     - the following eight columns, or group 0 of the next band in the
       same page
     - once the row has fired column 0 of its band
   * - page start
     - tile word 4r (row r's word for column 0 of a page)
     - once after reset and after a tile load

A row at column 0 does not yet know whether its band starts a page, so it
holds both candidates and picks the page-start word when the band turns out
to start one. A fire of the last column of a group moves the next word up. At
full rate a row needs a new word every 16 cycles, and the four rows together
use a quarter of the macro's read slots, so a fixed-priority grant (row 0
first, one read outstanding per row) keeps every row supplied. Read data
goes straight from the macro into the row's word, two cycles after the
grant.

While ``tile_test_sel`` is high all words are marked empty and no read is
issued. The control side raises it only while the block is idle, so you can
load a new tile between two bands of a page and the next band uses it.

Table read
----------

Each lane reads its own ``sram_256x128`` in S1 from the issue register and
registers the 128-bit word in S2. The ``table_test_*`` ports drive the
macros through their wrappers when selected, and ``table0_rdata`` and
``table1_rdata`` carry the raw macro outputs.

Input handling
--------------

Every port input goes into the entry register first. ``s_px_tready`` is a
flop. In the cycle after an accept it is low, so at most one beat is taken
every two cycles. Otherwise it is high when all of the following hold:

* ``enable`` is 1, or the beat in the entry register leaves the band open
  (the next column is not 0);
* the column count is below the credit (18);
* every row queue has room for the entry beat and one more.

A beat in the entry register is handled as follows.

.. list-table::
   :header-rows: 1

   * - beat
     - result
   * - after reset, ``s_px_tuser`` low
     - dropped, no output, no error flag
   * - after reset, ``s_px_tuser`` high
     - column 0 of a new page, ``sync_wait`` falls
   * - ``s_px_tuser`` high at column 0
     - new page
   * - ``s_px_tuser`` high at another column
     - processed as its column, ``tuser_error`` pulses for one cycle
   * - ``s_px_tlast`` not equal to (column is 6,143)
     - processed as its column, ``tlast_error`` pulses for one cycle

The column count alone ends a band. When ``enable`` falls in mid-band, the
block keeps taking beats up to column 6,143 of that band, and then
``s_px_tready`` stays low.

Status outputs
--------------

.. list-table::
   :header-rows: 1

   * - output
     - formed from (all registered)
   * - ``busy``
     - a beat being accepted or in the entry register, columns pushed and
       not yet finished by row 3, or a last-column term still to be written
   * - ``sync_wait``
     - set by reset, cleared by the first beat with ``s_px_tuser``
   * - ``tlast_error``, ``tuser_error``
     - one-cycle pulses, one for each malformed beat

``busy`` falls four cycles after row 3's result for column 6,143, once its
last term has gone to the error line.

Reset
-----

``rst`` is synchronous. One cycle clears every valid bit, counter, pointer,
the phase, the row states, the 7/16 registers, the tile prefetch state, the
bank requests and the output valid. The core's ``s_px_tready`` and
``m_pr_tvalid`` flops are low from the first clock edge with ``rst`` high,
and the top holds both ports low earlier, as the clocking description gives
under Resets. Wide data registers (table
words, errors, tile words, buffer entries) have no reset and are used only
behind a valid bit. After reset every row is at column 0 and the block waits
for a beat with ``s_px_tuser``.

Clock gates
-----------

``clock_gate`` cells, with ``scan_en`` on their test enable, gate the
skew-buffer and prefetch entries, the error-line write and read data
registers, the ``pr_out`` slots and the tile words. The loop registers and
the pipeline registers are not gated.

Decisions beyond the specification
----------------------------------

The following points are not fixed by the interface description or the
specification and are decided here.

* ``s_px_tready`` may stay high while no beat is offered. Outside reset it
  falls only in the cycle after an accept.
* ``s_px_tvalid`` reaches the entry valid flop and the ready flop through
  a few gates, and ``m_pr_tready`` reaches the output valid flop and the
  credit flop through one gate each. A stream handshake can't be taken
  later than its own cycle, so these two inputs are the only port inputs
  that are not registered before any logic.
* The tile and error-line prefetch go on reading while the block is idle.
  Raising a test select stops them at once, because the wrappers switch
  their macros to the test port in the same cycle.
* With fewer than 16 primaries, the unused primaries carry 0 in every
  residual and error term, and their error-line bits are written 0.
