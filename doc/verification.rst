Corbina-HT verification
=======================

Corbina-HT is checked at its ports by one self-checking testbench
(``tb/corbina_ht_tb.sv``) against a bit-exact reference model
(``model/ht_model_pkg.sv``). Both are written from the interface description
and the specification alone. The testbench drives the pixel stream, takes the
primary stream and acts as the AXI4-Lite master on the forwarded
``s_axil_aclk``. Every output beat is compared with the model as it leaves the
block, so a failure names the band, the column and the row where the block and
the model first part.

Reference model
---------------

The package holds the arithmetic of the specification as plain functions
(``sat7``, ``sat8``, ``w``, ``pixel`` and ``below_term``) and a class,
``ht_model``, that takes the table copies and tile as you load them, the mode
and each accepted input beat, and returns the expected output beats in order.
The class keeps its own copy of each row's residuals and terms for the row
below, and computes a row slot as soon as its inputs exist, in the column order
that the specification gives. An output beat is expected once row 3 has
finished its column, so the expected queue stays correct through input gaps,
output stalls and a band cut short by a reset.

The class also follows the stream rules of the interface:

* beats after a core reset are dropped until one with ``s_px_tuser``, which
  starts a page at column 0;
* ``s_px_tuser`` on column 0 starts a page (row 0 takes no error from above,
  the tile row count restarts and the mode is latched), and on another column
  it is ignored and sets the model's ``TUSER_ERR``;
* ``s_px_tlast`` on the wrong column, or missing on column 6,143, sets the
  model's ``TLAST_ERR`` and changes nothing else;
* a core reset drops every column in flight.

The testbench checks the model itself at time 0 of every run against 34 cases
worked by hand. They include:

.. list-table::
   :header-rows: 1

   * - case
     - inputs
     - expected
   * - rounding of the weights
     - ``w(7, -205)``, ``w(1, -1)``, ``w(1, -9)``
     - -90, 0, -1 (floor, not truncation)
   * - choice
     - c = (100, 50, 105), t = 120
     - p = 1, d = (100, -205, 105)
   * - prefix sum equal to t
     - same, t = 100
     - p = 1, since only a sum above t passes
   * - saturation
     - c[0] = 10, b = -30, q = -50
     - e = -64, v = 0
   * - no prefix sum over t
     - c[0] = 50, t = 200, 16 or 12 primaries
     - p = 15 or 11, residual -255 on it, unused primaries 0
   * - term below at the edges
     - residuals of 100 at columns 0 and 6,143
     - 50 and 37, against 56 inside a band
   * - term below saturated
     - residuals of 255 or -255 on all three columns
     - 63 or -64
   * - one band, coverage (128, 127), fixed threshold
     - column 0 and 1 of row 0, column 0 of row 1
     - primaries 1, 0 and 0, terms below 27 and -27

Testbench
---------

The clock period comes from ``+period_ns`` (1.25 ns unless given). Stimulus
is drawn from xorshift generators seeded by ``+seed``, one for each of the
master, the source, the sink and the response stalls, so both simulators draw
the same stimulus for a seed. The bench changes its outputs and judges every
handshake at the falling edge of ``clk``, which lies between the edges of
both clocks, so the result never depends on the order of events at an edge.

Table entries are drawn to look like real coverage vectors: one to six
primaries share a total of 250 to 255. Two tiles are used. The ordered-dither
tile is a 32 x 32 Bayer matrix scaled to 8 bits, so each threshold appears
four times and neighbouring thresholds are far apart. The distinct tile makes
each group of eight tile rows a permutation of 0 to 255 and offsets the groups
by 37, so any wrong tile word or byte gives another threshold.

The bench never looks inside the block, overrides no parameter and writes no
file. It learns the number of primaries from ``ID``.

Checks made in every run
------------------------

.. list-table::
   :header-rows: 1

   * - check
     - failing condition
   * - output beat
     - ``m_pr_tdata``, ``m_pr_tlast`` or ``m_pr_tuser`` differs from the model's
       next beat, or a beat arrives when the model expects none
   * - completion
     - the model still expects beats when the run ends, or a beat arrives after
       the stream has drained
   * - beat spacing
     - two input beats, or two output beats, in consecutive cycles
   * - core reset
     - ``s_px_tready`` or ``m_pr_tvalid`` high after the third ``clk`` edge of
       ``rst_n``
   * - AXI4-Lite reset
     - a ready or valid output high after the third ``s_axil_aclk`` edge of
       ``s_axil_aresetn``
   * - divided clock
     - two rising edges of ``s_axil_aclk`` closer than two ``clk`` periods
   * - AXI4-Lite responses
     - ``RVALID`` or ``BVALID`` falls, or its data or response changes, while
       the ready is held low; no response within 4,000 cycles
   * - model inputs
     - the model reads a table entry or tile word that was never loaded
   * - watchdog
     - the run is still going after 700,000 cycles

Each failure prints the test, seed, cycle and case, then ``BENCH FAIL``, and
calls ``$error``. A run that passes ends with ``BENCH PASS``.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 34 34 18

   * - run
     - drives
     - checks
     - covers
   * - ``+test=workload``
     - all 256 entries, ordered-dither tile, four bands of random indices back to
       back from one page start, ``m_pr_tready`` always 1
     - every beat; at full rate each input beat follows the one before by
       exactly two cycles, and so does each output beat; prints the throughput
     - R1, R3, power workload
   * - ``+test=gaps``
     - two bands; one idle beat after column 10, then input gaps from 0 to 95%
       and ``m_pr_tready`` from 10 to 100%, changed every 50 to 1,200 cycles
     - every beat
     - R2
   * - ``+test=backpressure``
     - two bands; ``m_pr_tready`` held low for 300, 2,500 and 3,000 cycles, the
       last across the band boundary, then for 1,500 cycles under 50% ready
     - every beat; in the second half of any stall of 1,000 cycles or more no
       input beat is taken
     - R3
   * - ``+test=registers``
     - reset values; writes and strobes on every read-write register;
       unmapped and unaligned addresses; a read and a write of one address
       together, and a window read and a window write together; every entry of
       both tables and every tile word written and
       read back; one word of each memory written twice; window accesses while
       enabled; one band over the distinct tile. Responses are stalled 30% of
       the time
     - values, responses (SLVERR with read data 0, no change), read-first
       order, ``RDATA0`` to ``RDATA3`` unchanged after a refused read
     - R4, R6, R10
   * - ``+test=modes``
     - four bands in three pages: diffusion off, fixed threshold and both,
       with ``MODE`` written in mid-page each time
     - every beat, with the mode taken at each page start
     - mode rules
   * - ``+test=bist``
     - ``BIST_CTRL.START`` while enabled, while busy (paused band), during
       ``rst_n``, twice while running; window accesses and ``ENABLE`` during
       the BIST; then a reload and one page
     - SLVERR and no start where refused; ``BIST_STATUS`` reads 0x3 (``DONE``,
       ``PASS``, no ``FAIL`` bit); ``BIST_RUN`` follows; the page after
     - R4, case 4
   * - ``+test=core_reset``
     - ``rst_n`` for 30 to 50 cycles in mid-band of the second band with
       random ``m_pr_tready``; 40 beats without ``s_px_tuser``; a new page;
       then, idle, ``rst_n`` cutting window writes, during a window access, and
       falling 10 ps before a ``clk`` edge or between edges in each of 16
       cycles of a window read
     - ``CORE_RESET`` during reset, ``s_axil_aclk`` running, a register read in
       the first cycle after; the 40 beats taken, dropped and ``SYNC_WAIT``
       high; the page after; window rules below
     - R6, cases 2 and 5
   * - ``+test=axil_reset``
     - ``s_axil_aresetn`` for 8 to 12 cycles at each of 12 core-cycle offsets of
       a register write and of a register read, in mid-band of a page in fixed
       threshold mode, then an access in the first cycle after each
     - no hang; ``WDATA0``, ``CTRL`` and ``MODE`` back at 0; the band goes on
       to column 6,143 and no further beat is taken; ``s_axil_aclk`` keeps
       rising; after ``ENABLE`` is set again the page goes on in its own mode
     - R5, case 1
   * - ``+test=min_reset``
     - power-up from the unknown state with ``rst_n`` for 5 ns and
       ``s_axil_aresetn`` for 10 ns; each reset alone and both together at
       their minimum lengths; one band; then each reset and both together at
       their minimum lengths in each of 16 cycles of a window read
     - no control output unknown after any reset; ``s_axil_aclk`` stays low
       while both are held; the block answers and streams afterwards
     - R5, cases 1 and 2
   * - ``+test=malformed``
     - six beats before the first ``s_px_tuser``; ``s_px_tlast`` on column
       100; no ``s_px_tlast`` on column 6,143; ``s_px_tuser`` on column 3,000;
       ``s_px_tuser`` on column 0 of a later band
     - six beats dropped; ``TLAST_ERR`` and ``TUSER_ERR`` set as each case
       arrives and cleared by W1C; every beat, with the new page
     - stream rules
   * - ``+test=disable``
     - ``ENABLE`` cleared at column 2,000; window read right after; source
       paused in the rest of the band; ``ENABLE`` set while the BIST runs;
       ``rst_n`` to end the BIST; a window read together with a ``CTRL`` write
       each way; one page
     - SLVERR during the band and the pause, ``BUSY`` high while paused;
       exactly the rest of the band taken, ``BUSY`` falls, OKAY when idle;
       ``BIST_STATUS`` cleared by ``rst_n``; the read served first with the
       old ``ENABLE``
     - R6, cases 3 and 4
   * - ``+test=long_page``
     - nine bands in one page over the distinct tile at full rate
     - every beat, with page lines 32 to 35 taking tile rows 0 to 3
     - R10

A window read cut by ``rst_n`` may answer OKAY with the right data only if its
response leaves no later than the third ``clk`` edge after ``rst_n`` falls,
which is when the core is held in reset. Any later response must be SLVERR with
read data 0, and the same entry must read back correctly afterwards. A window
write cut by ``rst_n`` must leave the old or the new entry, and the new one if
it was answered OKAY. A window read in the first cycle after ``rst_n`` may get
either OKAY with the right data or SLVERR.

Throughput
----------

The workload run prints ``FIGURE pixels_per_cycle``: four times the output
beats, divided by the cycles from the edge that takes the first input beat to
the edge that takes the last output beat, both counted. The specification's
goal is at least 1.99. The run also prints ``FIGURE cycles`` and the start and
end of the stream in ns (``stream_start_ns``, ``stream_end_ns``), which bound
the window for the power workload.

Results
-------

The last results, with the seeds of ``design.json`` under sign-off and seed 1
in the four-state simulator, at ``+period_ns=1.25``:

.. list-table::
   :header-rows: 1

   * - run
     - Verilator (sign-off)
     - four-state simulator
   * - workload
     - pass, 0.50 s, 1.9988 pixels per cycle (98,304 pixels in 49,181 cycles)
     - pass, 2.5 s
   * - gaps
     - pass, 0.39 s
     - pass, 1.4 s
   * - backpressure
     - pass, 0.36 s
     - pass, 1.1 s
   * - registers
     - pass, 0.34 s
     - pass, 1.0 s
   * - modes
     - pass, 0.62 s
     - pass, 1.6 s
   * - bist
     - pass, 0.27 s
     - pass, 1.4 s
   * - core_reset
     - pass, 0.31 s
     - pass, 1.2 s
   * - axil_reset
     - pass, 0.33 s
     - pass, 1.2 s
   * - min_reset
     - pass, 0.17 s
     - pass, 0.7 s
   * - malformed
     - pass, 0.45 s
     - pass, 1.5 s
   * - disable
     - pass, 0.25 s
     - pass, 1.0 s
   * - long_page
     - pass, 1.11 s
     - pass, 2.4 s

Together the runs take about 5 s in Verilator, build excluded.

Coverage and mutants
--------------------

.. list-table::
   :header-rows: 1

   * - measure
     - result
     - bar
   * - lines of the RTL
     - 100% (823 of 823)
     - 90%
   * - branches of the RTL
     - 99.7% (346 of 347)
     - 90%
   * - mutants over all modules
     - 28 of 30 caught
     - 26 of 30
   * - mutants in control logic
     - 19 of 20 caught
     - 14 of 20

The branch left is the wait in the AXI4-Lite slave for the window handshake
to return to idle before a new window access. The handshake returns within a
few core cycles, and the slave takes at least three ``s_axil_aclk`` cycles to
reach that state again, so no port sequence holds it there.

Three mutants survive. One forces the compare of one output buffer slot off
for the ``m_pr_tlast`` and ``m_pr_tuser`` flags. Because a band is 6,144 beats
and the buffer holds 18, those flags only ever sit in slots 0, 5, 6, 11, 12
and 17, and the mutated slot holds no flag. One keeps row 3 waiting when its
skew buffer holds exactly two entries. It changes only when row 3 runs, not
what it computes, and the full-rate runs never reach that fill. The third
selects the tile macro for extra cycles of a window access with its write
enable low, which adds reads that nothing uses.

Running the testbench
---------------------

The runs and their seeds are listed in ``design.json``. To run them all in
Verilator as sign-off does, from the repository root:

.. code-block:: shell

   signoff run signoff/corbina_ht.toml --only lock,design,bench

To run one of them by hand, build with the RTL, the three memory models and
the model package, then pass the run's plusargs:

.. code-block:: shell

   verilator --binary --timing -Wno-fatal --top-module corbina_ht_tb \
       -Mdir build/bench/obj -o tb \
       model/ht_model_pkg.sv model/fakeram*.sv rtl/*.sv tb/corbina_ht_tb.sv \
       $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
   build/bench/obj/tb +test=gaps +seed=3 +period_ns=1.25

The cell file gives the clock gate's model. The four-state simulator takes the
same files and plusargs, and ``tools/README.rst`` gives its command. Coverage
and mutants run with ``--only coverage`` and ``--only mutants``.

Readings of the interface
-------------------------

Where the interface description leaves a point open, the bench reads it as
follows.

* ``STATUS`` reads 0x8 after power-up (only ``SYNC_WAIT`` set).
* Bits of ``CTRL`` and ``MODE`` outside their fields read 0.
* A write to ``ID``, ``BIST_STATUS`` or ``RDATA0`` changes nothing. Its
  response is not judged.
* After a tile read only ``RDATA0`` and ``RDATA1`` are judged.
* A page keeps its mode across ``s_axil_aresetn``, which clears ``MODE``,
  because the mode holds for the whole page.
* The data and side-band outputs (``m_pr_tdata``, ``m_pr_tlast``,
  ``m_pr_tuser``, ``s_axil_rdata`` and both responses) must be known only
  while their valid is high. The ready, valid, clock and scan outputs must be
  known at all times after reset.

What is not tested
------------------

* The ``FAIL`` bits of ``BIST_STATUS`` with a failing macro, because a fault
  cannot be put into a macro from the ports.
* An error event in the same cycle as the W1C write that clears it.
* A ``MODE`` write in the cycles around a page start.
* Table copies with different contents.
* A window write cut by ``s_axil_aresetn``, and a window access during a
  BIST cut by ``rst_n``.
* Scan: ``scan_en`` and ``scan_mode`` are held at 0 in every run.
* Any number of primaries but the one the RTL is built with.
