Corbina-HT interface
====================

Corbina-HT takes a band of four print rows as 8-bit coverage-table indices, one
column per beat, and returns one 4-bit Neugebauer primary index per pixel. This
page gives what you see at the ports and in the registers. The arithmetic and
the pipeline are in the specification.

Ports
-----

Every input is registered near its pin and every output comes from a register
near its pin, except ``s_axil_aclk``, which is the divided clock itself.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     - ``clk``
     - core clock, 800 MHz, from the module PLL; the shift clock in scan mode
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - core reset, active low
   * - ``s_px_tvalid``
     - in
     - 1
     - ``clk``
     - pixel beat valid
   * - ``s_px_tready``
     - out
     - 1
     - ``clk``
     - pixel beat accepted
   * - ``s_px_tdata``
     - in
     - 32
     - ``clk``
     - four indices of one column: row 0 in bits 7:0, row 1 in 15:8, row 2 in
       23:16, row 3 in 31:24
   * - ``s_px_tlast``
     - in
     - 1
     - ``clk``
     - last column of a band (column 6,143, or 4,095 in the 4,096-column
       derivative)
   * - ``s_px_tuser``
     - in
     - 1
     - ``clk``
     - first column of the first band of a page
   * - ``m_pr_tvalid``
     - out
     - 1
     - ``clk``
     - primary beat valid
   * - ``m_pr_tready``
     - in
     - 1
     - ``clk``
     - primary beat taken
   * - ``m_pr_tdata``
     - out
     - 16
     - ``clk``
     - four primaries of one column: row 0 in bits 3:0, row 1 in 7:4, row 2 in
       11:8, row 3 in 15:12
   * - ``m_pr_tlast``
     - out
     - 1
     - ``clk``
     - last column of a band
   * - ``m_pr_tuser``
     - out
     - 1
     - ``clk``
     - first column of the first band of a page
   * - ``s_axil_aclk``
     - out
     - 1
     - (is the clock)
     - AXI4-Lite clock, 400 MHz (450 MHz in the 900 MHz grade), divided from ``clk``; the master runs on it
   * - ``s_axil_aresetn``
     - in
     - 1
     - asynchronous
     - AXI4-Lite reset, active low
   * - ``s_axil_awvalid``, ``s_axil_awready``
     - in, out
     - 1
     - ``s_axil_aclk``
     - write address handshake
   * - ``s_axil_awaddr``
     - in
     - 13
     - ``s_axil_aclk``
     - byte address of the write
   * - ``s_axil_wvalid``, ``s_axil_wready``
     - in, out
     - 1
     - ``s_axil_aclk``
     - write data handshake
   * - ``s_axil_wdata``
     - in
     - 32
     - ``s_axil_aclk``
     - write data
   * - ``s_axil_wstrb``
     - in
     - 4
     - ``s_axil_aclk``
     - byte enables, honoured by the read-write registers
   * - ``s_axil_bvalid``, ``s_axil_bready``
     - out, in
     - 1
     - ``s_axil_aclk``
     - write response handshake
   * - ``s_axil_bresp``
     - out
     - 2
     - ``s_axil_aclk``
     - ``00`` OKAY or ``10`` SLVERR
   * - ``s_axil_arvalid``, ``s_axil_arready``
     - in, out
     - 1
     - ``s_axil_aclk``
     - read address handshake
   * - ``s_axil_araddr``
     - in
     - 13
     - ``s_axil_aclk``
     - byte address of the read
   * - ``s_axil_rvalid``, ``s_axil_rready``
     - out, in
     - 1
     - ``s_axil_aclk``
     - read data handshake
   * - ``s_axil_rdata``
     - out
     - 32
     - ``s_axil_aclk``
     - read data
   * - ``s_axil_rresp``
     - out
     - 2
     - ``s_axil_aclk``
     - ``00`` OKAY or ``10`` SLVERR
   * - ``scan_en``
     - in
     - 1
     - ``scan_clk``
     - shift enable; also the test enable of every clock gate
   * - ``scan_mode``
     - in
     - 1
     - static
     - scan mode: opens the divider's clock gate and the scan data ports
   * - ``scan_in``
     - in
     - 8
     - ``scan_clk``
     - chain inputs, gated by ``scan_mode``
   * - ``scan_out``
     - out
     - 8
     - ``scan_clk``
     - chain outputs, gated by ``scan_mode``

The pixel ports lie on the west edge, the primary ports on the east edge, the
AXI4-Lite and scan ports on the north edge, and ``clk`` and ``rst_n`` on the
south edge just east of the PLL keep-out.

Pixel and primary streams
-------------------------

A band is 6,144 columns of four rows. In the 4,096-column derivative a band is
4,096 columns of four rows, which takes 8,192 ``clk`` cycles, and the module
runs at 375,000 lines per second. One input beat carries one column, and one
output beat carries the four primaries of one column, in column order. The
block accepts at most one beat every two ``clk`` cycles and sends at most one
every two cycles. ``s_px_tready`` is low in the cycle after every accepted
beat, and ``m_pr_tvalid`` is low in the cycle after every transfer.
``s_px_tready`` may be high while no beat is offered.

Bands follow each other with no gap. The column count, not ``s_px_tlast``,
ends a band: the beat after column 6,143 (4,095 in the derivative) is column
0 of the next band. ``m_pr_tlast`` is high on column 6,143 (4,095) of every
band.

A page starts with a beat whose ``s_px_tuser`` is high. That beat is column 0
of the first band of the page. Row 0 of that band takes no error from above,
and the tile row count restarts at 0. ``m_pr_tuser`` is high on the output beat
of that column.

Malformed input is handled as follows.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - ``s_px_tlast`` high on a column other than 6,143, or low on column 6,143
       (4,095 in the derivative)
     - The beat is processed as its column. ``STATUS.TLAST_ERR`` is set.
   * - ``s_px_tuser`` high on a column other than 0
     - The bit is ignored and the beat is processed as its column.
       ``STATUS.TUSER_ERR`` is set.
   * - ``s_px_tuser`` high on column 0 of a later band
     - A new page starts at that band.
   * - any beat after ``rst_n`` before the first beat with ``s_px_tuser``
     - The beat is accepted and dropped, gives no output and sets no error
       bit. ``STATUS.SYNC_WAIT`` is high until a beat with ``s_px_tuser``
       arrives. That beat is column 0, and its ``s_px_tlast`` is checked as
       column 0's.

The block accepts beats only while it is enabled, or while a band that has
started has columns left, as described under ``CTRL``. The port sees the
enable as the core holds it, one ``clk`` edge after ``CTRL.ENABLE`` changes
and cleared by ``s_axil_aresetn`` as the Resets table gives. Column 0 of a
band, and a beat dropped while ``SYNC_WAIT`` is high, is accepted on a
``clk`` edge only if that enable was 1 in the cycle before the edge, and a
page takes the ``MODE`` that the core held in that same cycle. The last edge
on which a page start can still be accepted is the following.

.. list-table::
   :header-rows: 1

   * - event
     - last ``clk`` edge that can accept a page start
   * - ``CTRL`` write that clears ``ENABLE``
     - the first ``clk`` edge after the edge on which ``s_axil_bvalid`` rises
       for that write
   * - ``s_axil_aresetn`` falls
     - the fourth ``clk`` edge, counting the first edge that samples
       ``s_axil_aresetn`` low as the first

A page started on one of these edges runs in the mode set before the write
or the reset, and the block takes the rest of its first band.

``m_pr_tready`` may be held low for any time. Output backpressure never
changes the result, and the block stops taking input when its output buffer
has no room for the columns already accepted.

Register map
------------

All registers are 32 bits wide at word-aligned byte addresses. The slave
serves one transaction at a time. When a read address and a complete write
(address and data) are both waiting in the same cycle, the read is served
first. ``s_axil_awready`` and ``s_axil_wready`` rise together, in the cycle
after both ``s_axil_awvalid`` and ``s_axil_wvalid`` are high. An address
outside the map, or one that is not word-aligned, returns SLVERR, reads 0 and
changes nothing. Bits that the map does not name read 0, and writes to them
are ignored.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``CTRL``
     - RW
     - 0
     - bit 0 ``ENABLE``
   * - 0x004
     - ``MODE``
     - RW
     - 0
     - bit 0 ``DIFFUSION_OFF``, bit 1 ``FIXED_THRESHOLD``
   * - 0x008
     - ``STATUS``
     - RO, W1C
     - see below
     - bit 0 ``BUSY``, bit 1 ``BIST_RUN``, bit 2 ``CORE_RESET``, bit 3
       ``SYNC_WAIT``, bit 8 ``TLAST_ERR`` (W1C), bit 9 ``TUSER_ERR`` (W1C)
   * - 0x00C
     - ``BIST_CTRL``
     - WO
     - 0
     - bit 0 ``START``; reads 0
   * - 0x010
     - ``BIST_STATUS``
     - RO
     - 0
     - bit 0 ``DONE``, bit 1 ``PASS``, bits 27:16 ``FAIL``, one bit a macro
       (bits 27:25 read 0 in the derivative)
   * - 0x014
     - ``ID``
     - RO
     - see below
     - bits 7:0 ``PRIMARIES``, bits 11:8 ``GRADE``, bits 15:12 ``REVISION``,
       bits 31:16 0x4854 (0x4834 in the derivative)
   * - 0x020 to 0x02C
     - ``WDATA0`` to ``WDATA3``
     - RW
     - 0
     - staged data for window writes, ``WDATA0`` holding bits 31:0
   * - 0x030 to 0x03C
     - ``RDATA0`` to ``RDATA3``
     - RO
     - 0
     - data of the last window read, ``RDATA0`` holding bits 31:0
   * - 0x1000 + 4i, i < 256
     - ``TABLE0[i]``
     - window
     -
     - entry i of the table copy of lane 0
   * - 0x1400 + 4i, i < 256
     - ``TABLE1[i]``
     - window
     -
     - entry i of the table copy of lane 1
   * - 0x1800 + 4i, i < 128
     - ``TILE[i]``
     - window
     -
     - word i of the threshold tile

``ID`` tells the build apart. Its fields are these:

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - value
   * - 31:16
     - part number
     - 0x4854 at 6,144 columns, 0x4834 in the 4,096-column derivative
   * - 15:12
     - ``REVISION``
     - the number of layouts of the same part number and grade handed to
       the chip since the field was added, this one included, new layouts
       and metal-only revisions alike. A layout built from RTL without the
       field reads 0.
   * - 11:8
     - ``GRADE``
     - 0 for 800 MHz, 1 for the 900 MHz grade
   * - 7:0
     - ``PRIMARIES``
     - the number of primaries, 16

Each layout reads the following value.

.. list-table::
   :header-rows: 1

   * - layout
     - level
     - ``ID``
     - handed off
   * - releases 1.0 and 1.1, 800 MHz
     - ``corbina_ht``, ``corbina_ht_r11``
     - 0x4854_0010
     - replaced by release 1.4
   * - release 1.2, 900 MHz grade
     - ``corbina_ht_900``
     - 0x4854_0010
     - replaced by release 1.3's metal revision
   * - release 1.3, spare layout of the 900 MHz grade
     - ``corbina_ht_900_spares``
     - 0x4854_0010
     - no, it is the base of the metal revision
   * - release 1.3, metal revision of the 900 MHz grade
     - ``corbina_ht_900_metal``
     - 0x4854_1110
     - replaced by release 1.7's layout
   * - release 1.4, recovered 800 MHz layout
     - ``corbina_ht_r14``
     - 0x4854_0010
     - replaced by its metal revision of release 1.6
   * - release 1.5, 4,096-column derivative
     - ``corbina_ht_4096``
     - 0x4834_0010
     - replaced by its metal revision of release 1.6
   * - release 1.6, metal revision of release 1.4's layout
     - ``corbina_ht_r14_metal``
     - 0x4854_1010
     - yes
   * - release 1.6, metal revision of the derivative
     - ``corbina_ht_4096_metal``
     - 0x4834_1010
     - yes
   * - release 1.7, new layout of the 900 MHz grade
     - ``corbina_ht_900_r17``
     - 0x4854_2110
     - yes
   * - release 1.8, compact outline of the 800 MHz grade
     - ``corbina_ht_compact``
     - 0x4854_2010
     - yes, offered beside ``corbina_ht_r14_metal``

``REVISION`` counts every layout handed off for one part number and grade,
so each reads its own ``ID``. ``corbina_ht_r14_metal`` and
``corbina_ht_4096_metal`` are the first of their part numbers at 800 MHz and
read 1. At 900 MHz the metal revision reads 1 and ``corbina_ht_900_r17``, the
layout that follows it, reads 2. A first metal revision of
``corbina_ht_900_r17`` would read 3. The compact slice is the second 800 MHz
layout of part number 0x4854 and reads 2, so the chip tells it from
``corbina_ht_r14_metal`` (1) in either slot.

Release 1.2's grade and the spare layout read ``GRADE`` 0 although they are
900 MHz layouts, because they were built before the field existed. Neither is
handed off, so a slice that reads ``GRADE`` 0 runs at 800 MHz.

From release 1.6 on, the RTL takes ``GRADE`` and ``REVISION`` from the macros
``CORBINA_HT_GRADE`` and ``CORBINA_HT_REVISION``, as it takes the column count
from ``CORBINA_HT_COLUMNS``. Each field is 0 unless the level's build defines
its macro, and elaboration stops on a value outside 0 to 15. Both revisions
of release 1.6 define ``CORBINA_HT_REVISION=1``, and the derivative's also
``CORBINA_HT_COLUMNS=4096``. ``corbina_ht_900_r17`` defines
``CORBINA_HT_GRADE=1`` and ``CORBINA_HT_REVISION=2``. Release 1.3's revision
has its values written into its own RTL.

``STATUS`` reads ``BUSY`` high while any accepted column has not been
processed by all four rows, or ``px_in`` holds a beat. Output beats held by
``m_pr_tready`` do not keep ``BUSY`` high, and a window access or a BIST
leaves them unchanged. ``BIST_RUN`` is high from an accepted
``BIST_CTRL.START`` until ``BIST_STATUS.DONE``.
``CORE_RESET`` is high while the core is held in reset by ``rst_n``.
``SYNC_WAIT`` is high while the block drops beats waiting for ``s_px_tuser``;
it is high after every core reset. A malformed beat sets ``TLAST_ERR`` or
``TUSER_ERR`` on the second ``clk`` edge after the edge that takes it. Writing 1
to the bit clears it on the first ``clk`` edge after the edge on which
``s_axil_bvalid`` rises for that write. When the set and the clear fall on the
same edge, the set wins and the bit stays set.

Memory windows
--------------

A table entry is 128 bits. Primary k's coverage lies in bits 8k+7:8k. A tile
word is 64 bits and holds eight thresholds, the one for column offset j in bits
8j+7:8j. Tile word w holds tile row w / 4 and columns 8 (w mod 4) to
8 (w mod 4) + 7.

To write an entry, you write ``WDATA0`` to ``WDATA3`` (the tile uses
``WDATA0`` and ``WDATA1``), then write any value to the window address. The
data of the window write itself is not used. To read an entry, you read the
window address. The response carries bits 31:0 of the entry, and ``RDATA0``
to ``RDATA3`` then hold the whole entry. The two table copies must be loaded
with the same contents. ``WSTRB`` is honoured by ``CTRL``, ``MODE`` and
``WDATA0`` to ``WDATA3``. A write to a read-only register returns OKAY and
changes nothing. A tile read sets ``RDATA2`` and ``RDATA3`` to 0.

A window access is served only while the core is out of reset,
``CTRL.ENABLE`` is 0, ``STATUS.BUSY`` is 0 and no BIST runs. Otherwise it gets
SLVERR, a write changes nothing and a read returns 0 and leaves ``RDATA0`` to
``RDATA3`` unchanged. A window access is in progress from the divided edge on
which the slave first sees its VALID until its response is raised. One that
is still in progress on the second ``clk`` edge after ``rst_n`` falls, when
the synchronized core reset asserts, completes with SLVERR, even if the reset
has ended or the memory access has finished by then. The first edge that
samples ``rst_n`` low counts as the first. An access or BIST start that arrives within
eight ``clk`` cycles of the core becoming idle waits for the eighth cycle and
then proceeds.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - Window access while the core is enabled or busy
     - SLVERR, as above.
   * - Window access while the synchronized core reset is asserted, or in
       progress on the edge that asserts it
     - SLVERR. The memory keeps its contents or, for a write cut by the reset,
       holds either the old or the new entry.
   * - Window access while BIST runs
     - SLVERR.
   * - ``BIST_CTRL.START`` while ``CTRL.ENABLE`` is 1, ``BUSY`` is 1, a BIST
       runs or the core is in reset
     - SLVERR, and no BIST starts.
   * - ``CTRL.ENABLE`` set to 1 while a BIST runs
     - SLVERR, and ``ENABLE`` stays 0. Other bits of the write are ignored.
   * - ``CTRL.ENABLE`` cleared in mid-band
     - OKAY. The block accepts the rest of the current band, up to column
       6,143 (4,095 in the derivative), and then stops. ``BUSY`` falls when
       all four rows have finished that band.
   * - ``CTRL.ENABLE`` cleared while the block waits at column 0
     - OKAY. A page start can still be accepted on the first ``clk`` edge
       after the write's ``s_axil_bvalid`` edge, and never later, as given
       under Pixel and primary streams.
   * - ``MODE`` written while a page runs
     - OKAY. The new mode takes effect at the next page start, and the running
       page keeps the mode it started with. A page start accepted on the
       first ``clk`` edge after the write's ``s_axil_bvalid`` edge takes the
       old mode, and one accepted on a later edge takes the new mode.
   * - An access that starts within two ``clk`` cycles after ``rst_n`` is
       released
     - OKAY or SLVERR.
   * - A write whose ``s_axil_awvalid`` and ``s_axil_wvalid`` the slave has
       seen when ``s_axil_aresetn`` asserts, handshaken or not
     - No response. The write may still take effect. A register then returns
       to its reset value, a window entry holds its old or its new value, and
       a ``BIST_CTRL.START`` may start the BIST.
   * - A read and a write of the same address waiting together
     - The read is served first and returns the old value.
   * - A write of ``CTRL`` and a window read waiting together
     - The read is served first, with the old ``ENABLE``.

BIST
----

Writing 1 to ``BIST_CTRL.START`` runs March C- on all twelve macros at once.
``BIST_STATUS.DONE`` rises when every macro is finished, 20,481 or 20,482
``clk`` edges (25.6 us at 800 MHz) after the edge on which ``s_axil_bvalid``
rises for the ``START`` write. A write with ``START`` clear returns OKAY
and starts nothing. ``PASS`` is high when no macro failed.
``FAIL`` bit 16 is table copy 0, bit 17 table copy 1, bit 18 the tile, and
bits 19 to 27 the error-line macros 0 to 8, where macro 3b + s is slice s of
bank b. The 4,096-column derivative has nine macros, which its
BIST runs at once. Its ``FAIL`` keeps the same positions, with bits 19 to 24
for the six error-line macros of banks 0 and 1, and bits 25 to 27 read 0. A
new start clears ``DONE``, ``PASS`` and ``FAIL``. The BIST overwrites every
macro, so you load the tables and tile again after it, and the next band must
start a page because the error line is overwritten too. A core reset ends a
BIST and clears ``BIST_STATUS``.

Resets
------

Both resets are asynchronous inputs. Each passes through a two-stage
synchronizer on ``clk`` whose flops take the reset on their data input, so
assertion and release both act on ``clk`` edges. The ready and valid outputs
of each port are the exception: they are low at once while the port's reset
input is low, and stay low until the logic behind them has left reset, also
at power-up, whatever the registers' start values.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what it resets
     - what it leaves alone
   * - ``rst_n``
     - 4 ``clk`` cycles (5 ns)
     - pixel input, lanes, skew buffers, output buffer, counters, window and
       BIST sequencers, ``BIST_STATUS``. ``s_px_tready`` and ``m_pr_tvalid``
       are low while ``rst_n`` is low and up to the second ``clk`` edge that
       samples it high, so ``s_px`` takes no beat on an edge that clears the
       core.
     - registers on the AXI4-Lite side, the contents of every macro
   * - ``s_axil_aresetn``
     - 8 ``clk`` cycles (10 ns, four ``s_axil_aclk`` periods)
     - ``CTRL``, ``MODE``, ``STATUS`` error bits, staging and read-back
       registers, the AXI4-Lite channels. Every ready and valid output is low
       while ``s_axil_aresetn`` is low and after it rises, up to and
       including the second divided edge counted from the third ``clk`` edge
       after the release, on which the AXI4-Lite logic leaves reset. A ready
       can first be seen high on the ninth or tenth ``clk`` edge after the
       release (the fourth ``s_axil_aclk`` edge if the divider had stopped,
       the fifth if it ran), and a response only after its request.
       A malformed beat whose flag would be set up to the fifth or sixth
       ``clk`` edge after the release, counting the first edge that samples
       ``s_axil_aresetn`` high as the first, sets none.
     - the core, which finishes its current band (``ENABLE`` is now 0) and
       stops. A page start can still be accepted up to the fourth ``clk``
       edge after ``s_axil_aresetn`` falls.

The lengths in ns are those at 800 MHz. In the 900 MHz grade the same cycle
counts last 4.44 ns and 8.89 ns.

``s_axil_aclk`` keeps running at 400 MHz while either reset is asserted alone,
so the master never sees a clock faster than 400 MHz (450 MHz in the 900 MHz
grade). While both are asserted
together the divider stops with ``s_axil_aclk`` low, and it starts again on
the release of either. The AXI4-Lite logic leaves reset on a divided edge at
least two divided edges after the divider runs, so it never sees a short
cycle. Each reset alone leaves the other domain working: during ``rst_n`` the
registers answer and window accesses get SLVERR, and during
``s_axil_aresetn`` the streams keep running to the end of the band.

Tile macro clock of releases 1.4 and 1.5
----------------------------------------

In releases 1.4 and 1.5 ``scan_en`` does not reach the tile macro's clock
gate, whose test enable is tied low (run gate-fault-01). In shift the tile
macro is clocked only in the cycles in which its chip enable, which comes
from scanned registers, happens to be 1, and not on every edge as the
clocking description states. Nothing changes at the ports, because the macro
does nothing on an edge without its chip enable. The functional mode,
capture and the BIST behave as specified. Release 1.6's metal revisions of
both layouts correct the fault and replace them for the chip.
