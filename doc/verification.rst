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

One check does look inside, and is therefore kept apart from the bench.
``tb/flag_race_check.sv`` is bound to the flag registers of ``TLAST_ERR`` and
``TUSER_ERR`` in the four-state runs of the RTL (``tools/bench.sh``). On every
``clk`` edge on which a stream error event and the clear of its bit fall
together, it counts the edge and fails the run unless the bit is set after it.
It prints the count when the run ends, and fails the malformed run if the count
is 0. Sign-off's runs leave it out, because a sign-off bench may not reach
inside the design, and a netlist has none of the names that it binds to.

Two runs need a beat at an exact cycle. The source can hold a chosen beat
back and let it go a given number of cycles after an AXI4-Lite access starts,
and the bench records the cycle that takes it. Where the interface allows a
page either of two modes, a second model runs the page in the other mode, and
every output beat of the page must match one model, the same one throughout.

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
       ``rst_n`` (the ``reset_ports`` run below holds them to the reset
       input itself)
   * - AXI4-Lite reset
     - a ready or valid output high after the third ``s_axil_aclk`` edge of
       ``s_axil_aresetn`` (likewise)
   * - divided clock
     - two rising edges of ``s_axil_aclk`` closer than two ``clk`` periods
   * - AXI4-Lite responses
     - ``RVALID`` or ``BVALID`` falls, or its data or response changes, while
       the ready is held low; no response within 4,000 cycles
   * - model inputs
     - the model reads a table entry or tile word that was never loaded
   * - watchdog
     - the run is still going after 700,000 cycles
   * - flag race, four-state runs of the RTL only
     - ``TLAST_ERR`` or ``TUSER_ERR`` clear after an edge that brought both its
       error event and its clear

Each failure prints the test, seed, cycle and case, then ``BENCH FAIL``, and
calls ``$error``. A run that passes ends with ``BENCH PASS``.

Runs
----

The review findings (R1 to R11) and the second review's cases (S1 to S5) are
those of the design review. Findings that no simulation can show (R7 to R9 and
R11) are covered by timing, IR and layout runs and are not listed here.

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
       both tables and every tile word written and read back; one word of each
       memory written twice; window accesses while enabled; one band over the
       distinct tile. Responses are stalled 30% of the time
     - values, responses (SLVERR with read data 0, no change), read-first
       order, ``RDATA0`` to ``RDATA3`` unchanged after a refused read
     - R4, R6, R10
   * - ``+test=modes``
     - four bands in three pages: diffusion off, fixed threshold and both,
       with ``MODE`` written in mid-page each time; then 15 one-band pages,
       each with its first beat let go one cycle later against a ``MODE``
       write, so that it is taken from about 7 cycles before the write's
       response to 7 cycles after it
     - every beat, with the mode taken at each page start; a page that starts
       more than four cycles after the response has the new mode, one that
       starts more than four cycles before it has the old mode, and one in
       between has either mode for the whole page
     - mode rules
   * - ``+test=bist``
     - ``BIST_CTRL.START`` while enabled, while busy (paused band), during
       ``rst_n``, twice while running; a window read and a window write, each
       during a BIST of its own that ``rst_n`` (4 to 8 cycles) cuts in each of
       16 cycles of the access; window accesses and ``ENABLE`` during the next
       BIST; then a reload and one page
     - SLVERR and no start where refused; every cut access SLVERR, with read
       data 0, then ``BIST_STATUS`` 0 and ``BIST_RUN`` low; the next BIST
       reads 0x3 (``DONE``, ``PASS``, no ``FAIL`` bit); ``BIST_RUN`` follows;
       the page after
     - R4, S4
   * - ``+test=core_reset``
     - ``rst_n`` for 30 to 50 cycles in mid-band of the second band with
       random ``m_pr_tready``; 40 beats without ``s_px_tuser``; a new page;
       then, idle, ``rst_n`` cutting window writes, during a window access, and
       falling 10 ps before a ``clk`` edge or between edges in each of 16
       cycles of a window read
     - ``CORE_RESET`` during reset, ``s_axil_aclk`` running, a register read in
       the first cycle after; the 40 beats taken, dropped and ``SYNC_WAIT``
       high; the page after; window rules below
     - R6, S2, S5
   * - ``+test=axil_reset``
     - ``s_axil_aresetn`` for 8 to 12 cycles at each of 12 core-cycle offsets of
       a register write and of a register read, in mid-band of a page in fixed
       threshold mode, then an access in the first cycle after each; then,
       idle, at each of 16 core-cycle offsets of a window write to ``TABLE0``,
       ``TABLE1`` or ``TILE``, with the entry read back in the first cycle
       after
     - no hang; ``WDATA0``, ``CTRL`` and ``MODE`` back at 0; the band goes on
       to column 6,143 and no further beat is taken; ``s_axil_aclk`` keeps
       rising; after ``ENABLE`` is set again the page goes on in its own mode;
       no response to a cut window write, the read back answered within 400
       cycles, the entry equal to its old or its new value (which differ in
       every bit), the new one if the write was answered, and both outcomes
       seen
     - R5, S1
   * - ``+test=min_reset``
     - power-up from the unknown state with ``rst_n`` for 5 ns and
       ``s_axil_aresetn`` for 10 ns; each reset alone and both together at
       their minimum lengths; one band; then each reset and both together at
       their minimum lengths in each of 16 cycles of a window read
     - no control output unknown after any reset; ``s_axil_aclk`` stays low
       while both are held; the block answers and streams afterwards
     - R5, S1, S2
   * - ``+test=malformed``
     - six beats before the first ``s_px_tuser``; ``s_px_tlast`` on column
       100; no ``s_px_tlast`` on column 6,143; ``s_px_tuser`` on column 3,000;
       ``s_px_tuser`` on column 0 of a later band; then, in one band for
       ``TLAST_ERR`` and one for ``TUSER_ERR``, 21 malformed beats, each let go
       one cycle later against a W1C write of the bit, from about 10 cycles
       before the write's response to 9 cycles after it, and four more at the
       offset that sets the bit on its clearing edge
     - six beats dropped; ``TLAST_ERR`` and ``TUSER_ERR`` set as each case
       arrives and cleared by W1C; every beat, with the new page; in the
       sweeps, each bit kept or cleared as the interface's set and clear edges
       give, kept whenever both fall on one edge, with that seen for both bits
       and both outcomes seen
     - stream rules, W1C against an error event
   * - ``+test=disable``
     - ``ENABLE`` cleared at column 2,000; window read right after; source
       paused in the rest of the band; ``ENABLE`` set while the BIST runs;
       ``rst_n`` to end the BIST; a table read together with a ``CTRL`` write
       that clears ``ENABLE``; a tile read together with a ``CTRL`` write that
       sets it, with a page already offered
     - SLVERR during the band and the pause, ``BUSY`` high while paused;
       exactly the rest of the band taken, ``BUSY`` falls, OKAY when idle;
       ``BIST_STATUS`` cleared by ``rst_n``; the read served first with the
       old ``ENABLE``; the page that follows the tile read taken at full rate
       from its second beat
     - R6, S3, S4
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

In the sweeps the distance is counted from the write's response (see the
readings below) to the edge that takes the beat. The simulators start
the sweeps one cycle apart but agree on the outcome: the page takes the old
mode up to 0 cycles and the new mode from 1 cycle on, and an error bit is
cleared for a beat up to 2 cycles before the response and kept from 1 cycle
before it. The beat 1 cycle before the response is the one whose bit is set
on the clearing edge, so each error sweep meets the race five times. The
flag race check counts the same five edges for each bit inside the block.

A window write cut by ``s_axil_aresetn`` gets no response, and the entry
holds its old value when the reset reaches the slave before the slave raises
its window request, and its new value from then on. With the reset falling in core cycle
0 to 15 of the write, the first three offsets keep the old entry, the next
seven take the new one, and the last six are answered before the reset.

Throughput
----------

The workload run prints ``FIGURE pixels_per_cycle``: four times the output
beats, divided by the cycles from the edge that takes the first input beat to
the edge that takes the last output beat, both counted. The specification's
goal is at least 1.99. The run also prints ``FIGURE cycles`` and the start and
end of the stream in ns (``stream_start_ns``, ``stream_end_ns``), which bound
the window for the power workload.

Reset runs
----------

Release 1.9's bench (``eco/reset_tb.patch``) adds two tests. Sign-off takes
at most twelve runs, so the layouts with the reset gates run them behind
``core_reset`` and ``axil_reset`` in the same run (``+then=reset_ports`` and
``+then=window_reset``), and the watchdog counts again from the second test's
start. ``make reset-bench`` runs each test alone on release 1.6's RTL, where
it must fail with its own checks named, and on release 1.9's, where it must
pass, at 6,144 and 4,096 columns.

.. list-table::
   :header-rows: 1

   * - run
     - stimulus
     - checks
   * - ``+test=reset_ports``
     - both resets low from time 0 with ``m_pr_tready`` high and a beat
       offered; a read of ``ID`` and a write of ``WDATA0`` held by their ready
       low, and an address offered, each with ``s_axil_aresetn`` 0 to 3 cycles
       later; a primary beat held by ``m_pr_tready`` low into ``rst_n``; 16
       ``rst_n`` pulses of 4 to 10 cycles in the low phase of ``clk`` against
       a full-rate page, at both accept phases; one page after
     - sampled before every ``clk`` edge and 1 ps after each reset falls:
       ``s_px_tready`` and ``m_pr_tvalid`` low from the fall of ``rst_n`` to
       the second edge that samples it high, so no ``s_px`` beat is taken
       while the core is cleared; every AXI4-Lite ready and valid output low
       while ``s_axil_aresetn`` is low and on the first edge after it rises;
       all of them 0 at power-up; the page after
   * - ``+test=window_reset``
     - 50 window writes to ``TABLE0``, ``TABLE1`` or ``TILE`` with the new
       value staged while a band runs out after ``ENABLE`` is cleared,
       started 26 to 34 cycles after the band's last column, cut by
       ``s_axil_aresetn`` (8 cycles) 3 to 11 cycles after the start, after a
       core reset released on either ``clk`` phase
     - no write response; the entry read back over AXI4-Lite equal to its old
       or its new value, and both outcomes seen

On release 1.6's RTL ``reset_ports`` fails ten checks, among them ``s_px``
beats taken on the third edge of 8 of the 16 pulses (11 at 4,096 columns),
and ``window_reset`` reads back an all-zero entry in four of the 50 writes
(reset-eco-01).

The ECO on each hand-off layout checks its own change. ``scripts/eco_cones.py``
with ``--prove-support`` proves with ABC's ``cec`` that every patched cone
equals the synthesis of release 1.9's RTL, and decides by the same proof
every register input and output whose support changed. A register input
whose support stayed the same is compared on simulated values only, so a
change that keeps the support and escapes every pattern would reach
sign-off's equivalence check unseen. ``flow/supply_check.tcl`` stops the
stage on any supply pin that is on no net. ``scripts/check_spare_reach.py
mend`` moves a new cell that repair put out of every whole spare group's
reach back into it, and stops the stage on a cell that may not move. The
proof told apart the five window strobes of each layout before the change,
the supply check stopped on the first ECO of ``corbina_ht_r14_metal``, and
``mend`` stopped on that ECO's DEF with no cell allowed to move
(reset-eco-01).

Power-up runs
-------------

Release 1.10's bench (``eco/powerup_tb.patch``) watches the AXI4-Lite ports
of every run from time 0 up to the master's first request. No
``s_axil_bvalid`` or ``s_axil_rvalid`` may be high on any ``clk`` edge before
that request, and no ready before the AXI4-Lite logic has left reset, on the
second divided edge counted from the third ``clk`` edge after
``s_axil_aresetn`` rises (clocking description, section Resets). The monitor
reports five checks by name and fails the run. Since sign-off repeats every
run on the netlists from three random starts and from all ones, it checks the
real power-up state there too.

The test ``axil_powerup`` holds both resets low from time 0 with
``s_axil_bready`` and ``s_axil_rready`` high, releases ``s_axil_aresetn``
after 8 to 10 cycles and ``rst_n`` from three cycles before it to three
after, by seed, and then reads ``ID`` and writes and reads back ``MODE``. A
power-up test must start its run, so release 1.10's design files put it
ahead of ``backpressure``, ``registers`` and ``long_page`` (seeds 2, 1 and
7, ``rst_n`` one to three cycles earlier), which follow in the same run, and
the bench keeps twelve runs.

``make powerup-bench`` runs ``axil_powerup`` for seeds 0 to 20, every release
order, at 6,144 and 4,096 columns, with ``tb/powerup_start.sv`` bound into the
block. That file, which the sign-off bench does not read, starts the
synchronizers in reset, the divider stopped with ``axil_reset`` at 0, and the
AXI4-Lite registers with a response pending and their ready flops at 1, so
the fault shows as a 1 and not as an unknown. Release 1.9's RTL must fail
with all five checks named and release 1.10's must pass (84 runs, 25 s). A
four-state start without that file passes on both, which is why the test
does not rest on it. From random two-state starts with random release
orders, release 1.9's RTL failed 17 of 1,500 runs in the four-state
simulator and 74 of 5,000 in Verilator, and release 1.10's none
(powerup-eco-01).

``make axil-reset-proof`` proves the false path from ``axil_reset`` to the
five outputs (constraints description, section Exceptions) on the RTL with
PDR, over ``reset_sync``, ``clock_divider``, the clock gate's cell model and
the real ``axil_regs`` with every other input free, from an arbitrary start
state. It assumes ``scan_mode`` at 0, ``s_axil_aresetn`` low at power-up and
for at least 8 cycles at a time, and changing just after a ``clk`` edge. For
each output it shows that whenever ``axil_reset`` changes, another input of
the gate stays 0 over the ``clk`` cycles before and after the edge, so the
output neither changes nor glitches. It also shows that the proof fails on a
divider that releases ``axil_reset`` on any ``clk`` edge and on one that
releases it on the first divided edge, and it holds the proof's gates and
connections to ``corbina_ht.sv`` by text. A delay of ``axil_reset`` longer
than that cycle, and an edge of ``s_axil_aresetn`` within a cycle, lie
outside the proof.

Results
-------

The last results, with the seeds of ``design.json`` under sign-off and seed 1
in the four-state simulator, at ``+period_ns=1.25``. A Verilator time is the
best of five runs of the built bench, and a four-state time includes the
compile.

.. list-table::
   :header-rows: 1

   * - run
     - Verilator (sign-off)
     - four-state simulator
   * - workload
     - pass, 0.32 s, 1.9988 pixels per cycle (98,304 pixels in 49,181 cycles)
     - pass, 0.8 s
   * - gaps
     - pass, 0.24 s
     - pass, 0.6 s
   * - backpressure
     - pass, 0.19 s
     - pass, 0.6 s
   * - registers
     - pass, 0.17 s
     - pass, 0.6 s
   * - modes
     - pass, 1.28 s
     - pass, 2.6 s
   * - bist
     - pass, 0.19 s
     - pass, 0.5 s
   * - core_reset
     - pass, 0.20 s
     - pass, 0.6 s
   * - axil_reset
     - pass, 0.24 s
     - pass, 0.6 s
   * - min_reset
     - pass, 0.10 s
     - pass, 0.4 s
   * - malformed
     - pass, 0.36 s
     - pass, 0.9 s
   * - disable
     - pass, 0.18 s
     - pass, 0.5 s
   * - long_page
     - pass, 0.60 s
     - pass, 1.2 s

Together the runs take about 4.1 s in Verilator, build excluded, against the
40 s that sign-off allows.

The four hand-off levels run the same twelve under sign-off with release
1.10's RTL and bench, changed in five: ``backpressure``, ``registers`` and
``long_page`` run behind ``axil_powerup`` (``+test=axil_powerup
+then=backpressure`` and so on), and ``core_reset`` and ``axil_reset`` are
followed by ``reset_ports`` and ``window_reset``. Every run passed on each
level, in Verilator and in gatesim from each of its four start states
(r110-signoff-01).

Coverage and mutants
--------------------

The figures below come from ``signoff run signoff/corbina_ht.toml --only
coverage`` and ``--only mutants`` on the present RTL and bench, with the
default draw of mutants.

.. list-table::
   :header-rows: 1

   * - measure
     - result
     - bar
   * - lines of the RTL
     - 100% (825 of 825)
     - 90%
   * - branches of the RTL
     - 99.7% (346 of 347)
     - 90%
   * - mutants over all modules
     - 28 of 30 caught, 1 more set aside by sign-off's RAM rule
     - 26 of 30
   * - mutants in control logic
     - 19 of 20 caught
     - 14 of 20

The branch left is the wait in the AXI4-Lite slave for the window handshake
to return to idle before a new window access. The handshake returns within a
few core cycles, and the slave takes at least three ``s_axil_aclk`` cycles to
reach that state again, so no port sequence holds it there.

Three mutants survive. No port sequence reaches any of them, for the reasons
below, and the design is not changed to remove one.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - mutant
     - why no port sequence shows it
   * - ``pr_out.sv``, the select of slot 8 stuck at 0 in the ``head_flags``
       mux
     - The output buffer has 18 slots, and a core reset sets all its pointers
       to 0. Beats dropped while ``SYNC_WAIT`` is high never enter it, and
       every band has 6,144 columns, which is 6 modulo 18. Column 0 of band b
       after a reset therefore lies in slot 6b mod 18 and column 6,143 in slot
       (6b + 5) mod 18, so ``m_pr_tlast`` and ``m_pr_tuser`` only ever come
       from slots 0, 5, 6, 11, 12 and 17. Slot 8 always holds 0 in both flags,
       which is what the mutant reads.
   * - ``skew_buffer.sv``, bit 1 of ``filled`` of the row 2 to 3 buffer stuck
       at 0 in ``can_claim``
     - The mutant holds row 3 while exactly two entries wait. Row 2 writes an
       entry in its S5, which always falls in a row 3 slot, and row 3 claims
       the entry in that same cycle: its index was queued when the beat was
       accepted, its tile word is fetched eight columns before it is needed,
       and nothing below row 3 can hold it. The buffer is therefore empty at
       the end of every cycle, whatever the input gaps and output stalls. If
       two entries could ever wait, the mutant would hold row 3 for good at
       the end of the stream and the bench would see the hang.
   * - ``mem_load.sv``, reported as the case match of ``if (request &&
       refused)`` stuck at 1 in the logic of ``tile_sel``. In the mutated
       netlist it is the match of the ``IDLE`` state around that ``if``
     - The mutant keeps the tile on its test port, with the write enable low,
       until the window request falls, a few cycles longer than the access
       needs. The extra cycles read the word just accessed, which nothing
       captures, and keep the tile prefetch empty for those cycles. A refused
       access selects the tile only if the BIST that refused it ends while
       the request is still up, and that read is not captured either. The
       earliest stream after a tile access is the one in ``+test=disable``,
       where a tile read waits together with the ``CTRL`` write that sets
       ``ENABLE`` and the page is already offered. That page is taken at full
       rate with or without the mutant, because the prefetch is full again
       before row 0 first fires.

A simulation of all twelve runs with a monitor inside the block, which is not
part of the bench, saw the fill of every skew buffer stay at 0, no row wait
for a tile word, the output flags only in slots 0, 5, 6, 11, 12 and 17, and
``tile_sel`` high only in the one cycle in which an access takes the tile.

Each case where a window access or a W1C write meets a reset or an error event
is also seen to fail on a copy of the RTL with one change that breaks it. The
run named below fails with the message shown, and passes on the RTL.

.. list-table::
   :header-rows: 1
   :widths: 34 14 52

   * - change to the RTL
     - run
     - first failure
   * - ``axil_regs.sv``, ``window_request`` left out of the reset
     - ``axil_reset``
     - window write to TABLE0[117] cut by s_axil_aresetn at offset 3: the
       next access got no response
   * - ``axil_regs.sv``, ``core_reset`` left out of the condition that sets
       SLVERR in ``WINDOW_WAIT``
     - ``bist``
     - window read of TABLE1 during a BIST cut by rst_n at offset 4 gave
       00000000 resp 00, expected SLVERR with data 0
   * - ``corbina_ht.sv``, the BIST reset by ``axil_reset`` instead of
       ``core_reset``
     - ``bist``
     - STATUS 0000000a after the window read of TABLE0 during a BIST cut by
       rst_n at offset 0, expected BIST_RUN and CORE_RESET low
   * - ``corbina_ht.sv``, the clear of ``TLAST_ERR`` winning over its event
       (``(tlast_error || tlast_flag) && !error_clear[0]``)
     - ``malformed``
     - TLAST_ERR cleared although the beat -1 cycles after the clearing
       response set it on the clearing edge; with the flag race check,
       TLAST_ERR cleared on an edge on which its error event came
   * - the same for ``TUSER_ERR``
     - ``malformed``
     - TUSER_ERR cleared although the beat -1 cycles after the clearing
       response set it on the clearing edge
   * - ``corbina_ht.sv``, ``error_clear`` tied to 0
     - ``malformed``
     - STATUS 00000101 after clearing TLAST_ERR; when the run ends, the flag
       race check prints 0 races on each bit and fails

Release 1.1 testbench
---------------------

Release 1.1 adds two sweeps to existing runs, as a patch in ``eco/`` that
``make eco-src`` applies to a copy of the testbench, so the runs stay at
twelve. Each offset runs a one-band page in mode 3 from an idle block at a
band boundary and is judged at the ports against the model and against the
last page-start edges that the interface gives. A second model runs the same
page in mode 0, so that a wrong mode is printed as such.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - run
     - what it adds
     - what it checks
   * - ``+test=axil_reset``
     - ``s_axil_aresetn`` falling at 12 offsets against the first beat of a
       page, which is offered from the ninth edge before to the second edge
       after the reset's first low sample
     - no page start after edge 4; a page accepted on edges 1 to 4 runs its
       whole first band in mode 3 and equals the model; none is accepted
       before ``ENABLE`` is written 1 again; both an accept on edge 4 and a
       refusal seen
   * - ``+test=disable``
     - a ``CTRL`` write of 0 at 12 offsets against the first beat of a page,
       offered from four edges before to seven edges after the write's
       ``s_axil_bvalid`` edge
     - no page start after edge 1; an accepted page equals the model in mode
       3; both an accept on edge 1 and a refusal seen

Each run prints a line for every offset and a count, and fails if any offset
fails or fewer than 12 were judged. ``make eco-bench`` (``tools/eco_bench.sh``)
runs both on release 1.0's RTL, where each must fail inside its sweep, and on
the patched RTL, where each must pass. It was seen to fail with the mode
register or the ready change reverted in a copy of the patched RTL, and with a
testbench that does not compile.

.. list-table::
   :header-rows: 1

   * - sweep
     - release 1.0 RTL
     - release 1.1 RTL
   * - ``s_axil_aresetn``
     - 10 of 12 pass. Offered on edge 5, the page is taken on edge 5 and runs
       in mode 0. Offered on edge 4, it is taken on edge 4 and runs in mode 0.
     - 12 of 12 pass. Offered on edges 5 to 9 it is refused, on edges 4 to -2
       it is taken on the edge offered and runs in mode 3.
   * - ``CTRL`` write
     - 11 of 12 pass. Offered on edge 2, the page is taken on edge 2.
     - 12 of 12 pass. Taken on edges -4 to 1, refused on edges 2 to 7.

With the sweeps, the twelve runs take about 5.8 s in Verilator (``axil_reset``
1.06 s, ``disable`` 0.99 s) and 13.3 s in the four-state simulator, compile
included. The mutants of sign-off on the patched RTL and testbench are caught
as before, 28 of 30 and 19 of 20, with the same three survivors.

The sweeps offer only the first band of a page. Column 0 of a following band
against the same two events is not swept, and the level of ``s_px_tready``
while nothing is offered is not judged. The existing ``modes`` run still
accepts either mode for a ``MODE`` write within four cycles of a page start,
so the exact edge that the interface now gives for it is not tested.

Checks outside the bench
------------------------

These checks are the project's own scripts. They cover what sign-off does not
simulate. Each prints its progress and ends with a PASS or FAIL line.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - check
     - what it does
     - last result
   * - four-state reset check, ``tools/reset_xcheck.sh [NETLIST]``
     - Starts the block from the unknown state, holds ``rst_n`` for 4 and
       ``s_axil_aresetn`` for 8 ``clk`` cycles in each release order (core
       first, AXI4-Lite first, together) and then watches every control
       output for 400 cycles. A run that skips the reset must fail.
     - PASS on the RTL and on the final netlist in all three orders; the run
       without reset fails as it must.
   * - BIST on a netlist, ``tools/bist_netlist.sh [NETLIST]``
     - Runs ``+test=bist`` in the four-state simulator on the netlist
       (``build/flow/7_eco.v`` unless given) with the kit's cell models
       of every threshold flavour and the project's memory models. The bench
       holds ``scan_en``, ``scan_mode`` and ``scan_in`` at 0. The script
       decodes ``BIST_STATUS`` and passes only with ``DONE`` and ``PASS`` set,
       ``FAIL`` at 0 on all twelve macros and ``BENCH PASS``. With
       ``--or-writes MACRO`` it swaps that memory's model for one that ORs
       each write into contents cleared to zero, and passes only when
       ``FAIL`` holds exactly the macros of that type. ``make bist-netlist``
       runs the clean run and one OR-write run per memory type.
     - PASS on the final netlist of the release layout. The OR-write runs
       give ``FAIL`` 0x003, 0x004 and 0xff8 on the three types, each exactly
       its own macros (bist-01).
   * - hand-off views, ``make views-check``
     - Holds the abstract LEF to the final DEF (size, pins, layers, shapes,
       supply pins) and each corner's timing model to the routed block timed
       with the same constraints, within a tolerance derived from the model's
       tables (run views-01).
     - PASS at SS, TT and FF on the release layout, 676 items each, and the
       abstract's 193. It failed on the layout before, where the forwarded
       clock port sat on the AXI4-Lite registers' leaf net. On the layouts
       with the reset gates, the model's combinational arcs from ``rst_n``
       and ``s_axil_aresetn`` to the seven gated outputs are noted and not
       compared, since the block report has no clock to time them from.
   * - scan shift simulation, ``make scan-sim``
     - Shifts a pattern through every chain of the final netlist in shift
       mode and compares every bit that comes out.
     - PASS, 8 chains of 996 or 997 flops, 1,061 or 1,062 bits compared on
       each.
   * - floorplan and scan targets, ``scripts/check_floorplan.py``
     - Holds the placed DEF to the outline, utilization, keep-out, pin edges,
       macro placement, supply-only layers and scan chains.
     - PASS on the placed design: 323.46 x 231.12 um (1.400:1), 55.17%
       utilization, 8 chains of 996 to 997 registers.
   * - SLVT share, ``scripts/check_vt_share.py``
     - Counts cells by threshold flavour in a netlist or DEF, physical cells
       excluded, against the specification's 32% SLVT limit.
     - PASS, 5.0% of 29,366 cells in the synthesized netlist and 4.3% of
       31,597 in the placed design.

On release 1.1's ECO layout the reset check (with the patched RTL), the BIST
runs, the views check and the scan shift simulation pass as well, with
chain 6 at 998 flops and 1,062 bits compared on it (r11-eco-01).

On the 900 MHz grade's layout (release-03) every check above passes
too: the reset check with the patched RTL and the grade's netlist, the BIST
on the grade's netlist at a 1.111 ns clock with the same OR-write results,
the views check (676 items at each corner, 0 misses), the scan shift
simulation (8 chains of 996 or 997 flops), the floorplan check on the placed
design (55.23%) and the SLVT share (9.2% synthesized, 6.1% placed and 4.6%
of 40,668 cells final). The grade has no testbench of its own, because its
RTL and testbench are release 1.1's, and sign-off runs that testbench on the
grade's RTL and netlists at the grade's period.

On the two layouts of release 1.3, the spare layout and the metal revision,
every check above passes as well (release-04): the reset check with the
layout's own RTL, the BIST at 1.111 ns with the same OR-write results, the
views check at each corner, the scan shift simulation (the spare flops are
in no chain, so the chains are the grade's), the floorplan check with
utilization only reported, and the SLVT share (4.6% of 41,218 cells). The
BIST takes the bench of the layout's own design description, so the revision
runs the bench that expects its ``ID``.

Two checks are new in release 1.3:

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - check
     - what it does
     - last result
   * - spare reach, ``make spares-reach``
     - Reads the spare layout's DEF and fails where a logic cell (every
       placed standard cell but fill, taps and spares) has no whole spare
       group within 30 um, Manhattan from its centre to the group's farthest
       cell centre. It then writes a copy without the group that alone
       covers the most logic cells and must fail on it.
     - PASS, 40,668 logic cells, worst reach 29.92 um. Without group 31 it
       fails, with 1,222 cells out of reach.
   * - held masks, ``make metal-masks``
     - Compares the spare layout's and the revision's DEF layer by layer,
       regular and special wiring, placement, vias and blockages, and fails
       if a shape on V4 to V9, M5 to M9 or Pad changed.
     - PASS. M1 to M4 and V1 to V3 changed on the 11 rerouted nets, nothing
       else, and the 946,595 cells are in place.

Release 1.3 testbench
---------------------

The metal revision's testbench is release 1.1's with ``eco/metal_tb.patch``,
which makes the ``ID`` check expect this build's own value, 0x4854_1110, in
every run. ``make metal-bench`` (``tools/metal_bench.sh``) runs
``+test=registers`` of that testbench on release 1.1's RTL, where it must fail
on ``ID``, and on the revision's RTL, where it must pass. It passes in
``make`` and in the landing checks:

.. code-block:: text

   ERROR test=registers seed=1 time=44.0 ns cycle=39: ID reads 48540010
   metal_bench: release failed on ID as expected
   [44.0 ns] registers: ID 48541110, 16 primaries
   metal_bench: revision passed as expected

Sign-off runs the patched testbench on the revision's RTL and netlists, with
its coverage and mutants. The spare layout has no testbench of its own,
because its RTL and testbench are the grade's.

A netlist run of the BIST simulates 53 us of the block and checks the page
that follows the BIST as well, so it also shows that the netlist streams
after its macros were overwritten.

Release 1.4 checks
------------------

The recovered 800 MHz layout has no testbench of its own, because its
function is release 1.1's. Release 1.1's testbench runs unchanged on release
1.1's patched RTL with ``eco/power_rtl.patch`` on top, under sign-off's design
and bench checks with the level's configuration,
``signoff/corbina_ht_r14.toml``, and its design description,
``build/r14/design.json``. ``make ci`` runs them as ``ci-signoff-r14`` beside
the other two sign-off runs, and the level's whole sign-off runs the bench on
the netlists too, with coverage and mutants. The bench cannot see whether a
macro got a clock edge, because a gated edge changes nothing at the ports.
What the gates do at the macros is covered by the BIST and by the gating
report below.

The project's own checks of the earlier releases run on the level's final
layout, the spare layout ``build/r14/flow/spares``:

.. list-table::
   :header-rows: 1
   :widths: 22 52 26

   * - check
     - what it does on the recovered layout
     - make target
   * - memory BIST on the final netlist
     - Runs the BIST at a 1.25 ns clock, once clean and once with each
       memory type's OR-write model. All twelve macros are tested at once,
       each through its clock gate, which the BIST's ``test_ce`` opens. The
       clean run must end with ``DONE`` and ``PASS`` and no ``FAIL`` bit, and
       each OR-write run must fail exactly the macros of its type.
     - ``bist-netlist``
   * - scan shift simulation
     - Shifts a pattern through all eight reordered chains, with the lengths
       from the rewritten chain table.
     - ``scan-sim``
   * - four-state reset check
     - Holds the level's RTL and final netlist to known control outputs
       after each reset order. The run without reset must fail.
     - ``reset-xcheck``
   * - chain check
     - Traces every chain of ``spares.v`` and compares it with
       ``reports/scan_chains.tsv``, where it must pass, and with the
       placement's ``reports/scan_chains_place.tsv``, where it must find
       the order changed.
     - ``r14-chains``
   * - hold census
     - Counts the hold-repair cells of the final layout and fails above
       3,825. The same check with a limit of 100 must fail.
     - ``r14-hold``
   * - gating report
     - Finds the gate of each macro through the buffers on its clock pin and
       times the gate's enable, setup and hold, at SS, TT and FF in both
       modes (``build/r14/gating/gates_CORNER.tsv``). It fails on a macro
       without a gate, on a gate count other than 12 and on a negative
       slack.
     - ``gating-report``
   * - power breakdown
     - Groups sign-off's per-instance power by role, unit and threshold
       voltage, and fails on an instance that no rule assigns, an unreadable
       table or a total that differs from ``power_mw``. Six damaged inputs
       (five altered copies of the table and a missing one) must each fail
       with its own message.
     - ``power-breakdown``, ``power-breakdown-bad``
   * - spare reach
     - Fails where a logic cell has no whole spare group within 30 um, and
       must fail on a copy without the group that alone covers the most
       cells.
     - ``r14-reach``
   * - clock report
     - Reports insertion, skew and the slew at every clock pin, each mode
       and corner, with the macros listed apart.
     - ``clock-report``
   * - hand-off views
     - Holds the abstract and each corner's timing model to the final
       block.
     - ``views``
   * - floorplan and SLVT share
     - The floorplan check on the placed DEF and, with utilization only
       reported, on the spare DEF. The SLVT share on the synthesized
       netlist, the placed DEF and the spare DEF.
     - ``r14-checks``
   * - bump-fed IR drop
     - Static IR at 1.25 times the layout's own workload power from its
       sign-off, with both bump assignments, against 3% per rail.
     - ``ir-bumps``, after sign-off

``make r14-checks`` runs every check above but the power breakdown and the
IR drop, and ``make r14`` (``signoff-r14``) adds the whole sign-off and then
those two, since they read its power. ``make power-r11`` runs the breakdown
and its damaged tables on release 1.1's own power run (r11-power-01).

``make gating-report-bad``, part of ``r14-checks``, runs the gating report
on release 1.1's layout, where no macro has a gate, and passes only if the
report fails there. Every check above passed on the layout of r14-route-01,
the power breakdown and the IR drop on its sign-off, r14-signoff-01, and the
clean rebuild of release-05 ran them all again.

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
same files and plusargs, with ``tb/flag_race_check.sv`` added after the bench,
and ``tools/README.rst`` gives its command. Coverage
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
* A write's response comes on the ``clk`` edge on which ``s_axil_bvalid``
  rises, which is where the four cycles around a page start are counted from.
* The data and side-band outputs (``m_pr_tdata``, ``m_pr_tlast``,
  ``m_pr_tuser``, ``s_axil_rdata`` and both responses) must be known only
  while their valid is high. The ready, valid, clock and scan outputs must be
  known at all times after reset.

What is not tested
------------------

* The ``FAIL`` bits of ``BIST_STATUS`` with a failing macro in the bench,
  because a fault cannot be put into a macro from the ports. The netlist
  check shows them with a memory model that ORs its writes.
* Table copies with different contents, because the interface requires you
  to load both copies alike and gives no outcome otherwise.
* The flag race inside the block under sign-off. The bound check runs only in
  the four-state runs of the RTL, and in Verilator and on netlists the race is
  judged at the ports alone, by the set and clear edges that the interface
  gives.
* Scan: ``scan_en`` and ``scan_mode`` are held at 0 in every run. The scan
  shift simulation covers shift mode on the netlist.
* Any number of primaries but the one the RTL is built with, because the
  bench may not override a parameter under sign-off.
* The spare cells' own functions. The spares that the metal revision uses
  are proved by the mapping script and by sign-off's equivalence check, and
  the unused spares only by their tie nets. No simulation drives a spare's
  input, and the spare flops are never clocked.
* The mapping of a change that is not an OR term over existing nets. The
  first revision needs only that form, and the script stops on any other.
* The spare layout's and release 1.2's ``GRADE`` field, which reads 0 in a
  900 MHz layout. Neither is handed off.

Release 1.5 checks
------------------

The 4,096-column derivative runs release 1.4's testbench with
``eco/columns_tb.patch`` on top. The bench reads the column count from the
reference model's package, which takes ``CORBINA_HT_COLUMNS`` (6,144 unless
defined), the macro that also sets the RTL's ``COLUMNS``. The derivative's
design description, ``build/d4096/design.json``, defines it as 4,096 for the
RTL and the bench alike, so the bench overrides no parameter. Every case of
release 1.4's bench runs at the build's column count, and the patch adds
these:

.. list-table::
   :header-rows: 1
   :widths: 16 60 24

   * - run
     - what it checks at 4,096 columns
     - design review row
   * - every run
     - ``ID`` reads 0x4834_00xx (0x4854_00xx at 6,144 columns)
     -
   * - ``bist``
     - the BIST over the nine macros present, and ``FAIL`` bits 27:25 of the
       absent bank reading 0
     -
   * - ``workload``
     - 24,576 columns at full rate, six bands at 4,096 columns and the same
       49,182 cycles as release 1.4's four bands, with ``FIGURE
       pixels_per_cycle`` and the activity for power and IR
     -
   * - ``long_page``
     - nine bands over the tile of distinct thresholds, every continuing band
       compared to its last column, which covers the bank change at column
       2,048 and the wrap from column 4,095 through the error line; then a
       probe page with diffusion off, in which each primary shows the
       threshold used, so a wrong tile row in columns 0 to 7 of any
       continuing band fails, and a new page on column 0 of band 9
     - D1
   * - ``malformed``
     - ``s_px_tlast`` right on column 4,095 (no ``TLAST_ERR``), missing there
       (``TLAST_ERR``) and early on column 100, and a page start on column 0
       of a later band
     -
   * - ``core_reset``
     - the reset point drawn from 500 to ``Columns`` - 1,144 into band 2,
       release 1.4's draw at 6,144 columns
     -

The same patched bench at 6,144 columns passes on release 1.4's RTL, so the
patch weakens no case. ``make d4096-bench`` runs both, and the multi-band page
on RTL whose tile prefetch waits for column 6,136, which must fail
(d4096-bench-01). ``make ci`` runs the derivative's design and bench checks
under sign-off as ``ci-signoff-d4096``, ``make d4096-elab``,
``make d4096-bench`` and ``make d4096-early``.

The project's own checks of release 1.4 run on the derivative's final layout,
``build/d4096/flow/spares``, with its nine macros: the BIST on the final
netlist clean and with each OR-write model, the scan shift through every
chain, the four-state reset check on RTL and netlist, the chain check with
its stale table, the hold census (limit 3,825, and a limit of 100 that must
fail), the gate report for the nine macro gates at three corners with its
failing run on release 1.1's layout, the clock report at every corner and
mode with port-register skew, the floorplan check (``--columns 4096``), the
SLVT check, the reach check with its copy without a group, the views and the
views check, and the bump-fed IR for both assignments. Three checks are the
derivative's own:

.. list-table::
   :header-rows: 1
   :widths: 22 52 26

   * - check
     - what it does
     - make target
   * - equivalence at 6,144 columns
     - Proves release 1.4's RTL and the patched RTL at 6,144 columns equal to
       one netlist of the patched RTL. Any exit but 0 fails. Seen to fail on
       a copy with a wrong part number and on one with a wrong tile group
       (d4096-eq-01).
     - ``d4096-equivalence``
   * - elaboration
     - Elaborates at 6,144 and 4,096 columns in synthesis, the simulator and
       Verilator's lint, and expects all three to stop at 2,048. It fails on
       release 1.4's RTL, which has no stop.
     - ``d4096-elab``
   * - bank paths
     - Reports the worst path into and out of each error-line macro and
       each bank's registers at placement, with its span (review row D2).
     - ``d4096-bank-paths``

The views check missed on the derivative by 0.016 to 0.065 ps on two setup
arcs of ``s_axil_bready`` at each corner. The cause lay in the check's own
timing of the block and was fixed there in release 1.6, as the section
Release 1.6 checks describes.

Release 1.6 checks
------------------

Release 1.6's RTL is release 1.5's with ``eco/revision_rtl.patch``, and its
testbench release 1.5's with ``eco/revision_tb.patch``. The bench takes
``GRADE`` and ``REVISION`` from the macros ``CORBINA_HT_GRADE`` and
``CORBINA_HT_REVISION`` that the RTL reads, 0 unless defined, and every run
checks ``ID`` bits 31:8 against the part number, ``REVISION`` and ``GRADE`` of
the build. Each revision's design description defines its macros, so sign-off
runs the bench of ``corbina_ht_r14_metal`` expecting 0x4854_10xx and that of
``corbina_ht_4096_metal`` expecting 0x4834_10xx. ``make ci`` runs the design
and bench checks of both under sign-off (``ci-signoff-r14-metal``,
``ci-signoff-d4096-metal``) and lints the revised RTL with both revisions'
design descriptions.

Every proof of the project and of sign-off holds ``scan_en`` at 0, where a
clock gate opens on its functional enable whatever drives its test enable.
The proofs therefore cover ``ID`` and the functional mode only, and none of
them sees the tile gate's fault (gate-fault-01, r16-eq-01). Three checks of
the project's own see it, and each runs on every level with that level's
expected outcome. ``make enable-checks`` runs all three on one level, and
``make enable-checks-bad`` the macro-clock self-test on the RTL and on the
final netlist.

.. list-table::
   :header-rows: 1
   :widths: 18 42 26 14

   * - check
     - what it does
     - bad inputs, each of which must fail with its own message
     - make target
   * - test-enable trace, ``scripts/check_gate_enables.py``
     - Reads a final netlist, finds every clock gate and traces its ``SE``
       pin back to a port. Buffers and inverters are told apart by their
       Liberty function. The pin must reach ``scan_en`` through buffers and
       an even number of inverters. The AXI4-Lite divider's gate,
       ``u_clock_divider.u_gate.u_icg``, opens on ``scan_mode`` by design
       (clocking description, Test modes), so its pin must reach that port
       instead, and the check fails if that gate is missing.
     - seven damaged copies of the level's netlist: one inverter added (an
       odd count), a tie cell, an AND2, the ``scan_mode`` port, an undriven
       net, no clock gates, a garbled line
     - ``gate-trace``, ``gate-trace-bad``
   * - lint, ``scripts/lint_rtl.py``
     - Lints the RTL that the level's synthesis reads, with the defines of
       its design description, in Verilator's lint and in Yosys's slang
       frontend. It fails on an implicit net, an undriven signal or an open
       input, and on any tool output that it can't read. Other warnings are
       listed and pass.
     - five damaged copies of the RTL: an empty connection, a removed pin, a
       misspelled net (implicit), a declared net that nothing drives, a
       syntax error
     - ``lint``, ``lint-bad``
   * - macro clocks, ``scripts/macro_clock_sim.sv``
     - A bench of its own, run by ``tools/macro_clock.sh`` on the level's RTL
       and on its final netlist and judged by ``scripts/macro_clock_sim.py``.
       Both resets are held for 8 ``clk`` cycles. In 64 functional cycles no
       macro clock pin may be unknown or floating (clause a), sampled a
       quarter period after both edges. On a gated layout every macro is
       then left idle for 128 cycles, and its clock pin must stay low
       (clause c). In shift (``scan_mode`` and ``scan_en`` at 1, a 10 ns
       clock, random ``scan_in``) every pin must follow ``clk`` on all 128
       cycles after 4 to settle (clause b). The run fails if it finds a
       different number of macros than the level has.
     - one macro more than the level has, a run cut short, a macro clock
       pin held at 0 (clause b must miss), a pin held unknown (clauses a, b
       and, on a gated layout, c must miss), and on an ungated layout the
       idle clause applied, which must miss on every macro. Held pins need a
       netlist or a gated RTL, where each macro clock is a net of its own.
     - ``macro-clock``, ``macro-clock-selftest``

Each level's outcome is the following. The idle clause applies to the gated
layouts, releases 1.4 and 1.5 and both revisions.

.. list-table::
   :header-rows: 1
   :widths: 18 28 26 28

   * - level
     - test-enable trace
     - lint
     - macro clocks, RTL and final netlist
   * - releases 1.0 to 1.3 (five levels)
     - pass, 55 gates each
     - pass, no finding
     - pass, 12 of 12 on both
   * - ``corbina_ht_r14``
     - fail, 1 of 67 gates: the tile gate's ``SE`` ends at its own tie cell
       ``u_icg_3293`` (``TIELOx1``)
     - fail, ``threshold_tile.sv:111``: ``scan_en`` on ``u_tile``'s
       ``test_en`` is an implicit, undriven net
     - fail at the tile macro alone. On the RTL it is unknown after reset
       (112 of 128 samples), follows ``clk`` in 0 of 128 shift cycles and is
       not low while idle. On the netlist it follows ``clk`` in 21 of 128
       shift cycles.
   * - ``corbina_ht_4096``
     - fail, 1 of 62 gates: the same gate, at its tie cell ``u_icg_2732``
     - fail, the same finding at ``threshold_tile.sv:114``
     - fail at the tile macro alone, as release 1.4 on the RTL, and
       following ``clk`` in 7 of 128 shift cycles on the netlist
   * - ``corbina_ht_r14_metal``
     - pass, 67 gates, the tile gate through 4 buffers
     - pass, no finding
     - pass, 12 of 12 on both
   * - ``corbina_ht_4096_metal``
     - pass, 62 gates, the tile gate through 2 buffers
     - pass, no finding
     - pass, 9 of 9 on both

The synthesized netlist of release 1.4 fails the trace at the same gate, with
``SE`` on the shared tie cell of synthesis. The lint lists four other
warnings on every level, the open outputs ``result_last`` and
``result_page_start`` of ``halftone_core``, which are not findings. The three
failures of releases 1.4 and 1.5 stand in ``signoff/pending`` under those
levels' keys, since the released layouts keep the fault, so ``make r14`` and
``make d4096`` run the three checks after sign-off.

Three more checks cover the revision's RTL and ``ID``:

.. list-table::
   :header-rows: 1
   :widths: 22 52 26

   * - check
     - what it does
     - make target
   * - ``ID`` on the final netlist
     - Reads the ``ID`` that the BIST run on the final netlist reports and
       holds it to the level's value, from a table of all nine levels
       (interface description, Register map). The same log held to another
       level's value must fail.
     - ``id-check``, on every level
   * - the revision patch at its defaults
     - Proves the derivative's RTL and the revised RTL, with neither
       ``GRADE`` nor ``REVISION`` defined, equal to one netlist of the revised
       RTL, at 6,144 and at 4,096 columns. Any exit but 0 fails. A copy whose
       default ``GRADE`` is 1 fails at ``s_axil_rdata[8]`` (r16-eq-01).
     - ``r16-equivalence``
   * - held masks
     - Compares each revision's DEF with its base layout's, layer by layer,
       and fails if a shape on V4 to V9, M5 to M9 or Pad changed. It also
       reports the nets whose wiring changed and whether every cell kept its
       place, which sign-off's goals hold at 0 cells added, moved, resized or
       removed.
     - ``r14-metal-checks``, ``d4096-metal-checks``

Every check of the base layouts runs on each revision's final layout as well
(``make r14-metal-checks``, ``make d4096-metal-checks``): the BIST on the final
netlist clean and with each OR-write model, the scan shift through every
chain, the four-state reset check on RTL and netlist, the chain check against
the base layout's chain table with the placement's stale one, the hold
census, the gating report, the clock report, the reach check, the floorplan
and SLVT checks, the views and the views check, and after sign-off the power
breakdown and the bump-fed IR for both assignments.

The views check now times each input of the block with every other input at
its late slew limit, which it reads from the max-slew check of that input's
net, as the timing models are written. Before, it held the other inputs at
0 ps, and on the derivative ``s_axil_rready`` set the slew on the path of
``s_axil_bready`` in one gate of the models but not of the block. With the
fix every level passes at all three corners, with the tolerance unchanged at
0.01 ps, and the check still fails on a setup or hold entry moved by 0.1 ps
(d4096-views-01).

The following are not covered:

* Shift mode in the proofs. The trace and the macro-clock simulation stand
  in for them, and neither covers a scan pattern's capture through the tile
  macro.
* In the macro-clock check, the RTL has no scan chains, so clause b on the
  RTL shows only the gates' test enables. On a netlist clause b depends on
  the random scan data of seed 1, the netlist runs at zero delay and is
  sampled twice a cycle, clause a runs only after reset, and the probe is
  bound to a macro pin named ``clk``. The held-pin self-test can't run on an
  ungated RTL.
* The lint has no self-test for a tool output line that it does not know,
  although it fails on one.
* The trace accepts any chain of buffers and inverter pairs. It does not
  check that the tile gate's ``SE`` shares a net with the tile's other gates,
  which in the revisions it does not ("Placement, scan, clock tree and
  routing", section Metal revisions of release 1.6).
* The views check does not see a clock-to-output arc moved by 0.1 ps,
  because delay arcs keep a 1 ps allowance for the model writer's own
  sampling (d4096-views-01).

Release 1.7 checks
------------------

The 900 MHz layout of release 1.7 (``corbina_ht_900_r17``) runs the testbench
of release 1.6 with ``CORBINA_HT_GRADE=1`` and ``CORBINA_HT_REVISION=2`` at
the grade's clock of 1.111 ns, every case as the grade's earlier layouts run
them, and the sustained workload gives its power. ``make ci`` runs that bench
with the level's defines (``ci-signoff-r17``) and lints its sources.

``make r17-checks`` runs release 1.4's own checks on the level's final
layout: the spare reach check and its copy without the group that covers the
most cells, the chain check with the placement's stale table, the hold census
against 3,807 cells and its failing limit of 100, the SLVT and floorplan
checks on the synthesized, placed and final netlists, scan shift through
every chain, the four-state reset check on RTL and netlist, the BIST on all
twelve macros at once clean and with each OR-write model, the clock report
at three corners in both modes, the gate report at three corners with its
failing run on release 1.1's layout, the views and the views check. It then
reads ``ID`` back from the final netlist (0x4854_2110) and sees the same log
fail as the 900 MHz metal revision's value, and runs release 1.6's gate
trace, lint and macro-clock simulation with the idle clause, with their bad
inputs, all of which must pass here. After sign-off, ``make signoff-r17``
adds the power breakdown and the bump-fed IR for both assignments. The
metal revisions' mask comparison and their bench of release 1.3's sources
don't apply to a new layout and are not run.

The final netlist is proven equal to the RTL at the level's defines by
sign-off's ``equiv`` and ``rtl`` checks. Both hold ``scan_en`` and
``scan_mode`` at 0, so the proofs cover the functional mode and ``ID``, not
shift.

``make signoff`` now keeps one stamp per level for the sign-off and one for
the checks after it. ``scripts/signoff_stamp.py`` lists the content of every
input that the configuration names (the configuration and its includes, the
design description and every file it names, the final DEF, the netlists and
the frozen start) with the sign-off command's version, and a level is
signed off again only when that list changes. The GDS is represented by its
DEF, because its header carries its write time. The checks' stamp adds the
check scripts, so a changed check runs again on every level.

Release 1.8 checks
------------------

The compact layout of release 1.8 (``corbina_ht_compact``) runs the
testbench of release 1.6 with ``CORBINA_HT_GRADE=0`` and
``CORBINA_HT_REVISION=2`` at 1.25 ns, every case as the 800 MHz layouts run
them, and the sustained workload gives its power. ``make ci`` runs that bench
with the level's defines (``ci-signoff-compact``), lints its sources, and
takes the level through its floorplan and global placement
(``ci-compact``): the placement stage stops on an unconstrained endpoint, a
constraint that matches nothing, an illegal macro or an unconnected supply,
and the compact floorplan rules, their doctored inputs and sign-off's early
check follow.

``make compact-checks`` runs release 1.7's own checks with this level's
expected outcomes: the spare reach check and its copy without the group
that covers the most cells, the chain check with the placement's stale
table, the hold census against 3,373 cells and its failing limit of 100, the
SLVT check on the synthesized, placed and final netlists, scan shift through
every chain, the four-state reset check on RTL and netlist, the BIST on all
twelve macros at once clean and with each OR-write model, ``ID`` read back
from the final netlist (0x4854_2010) with the same log failing as
``corbina_ht_r14_metal``'s value, the clock report at three corners in both
modes, the gate report at three corners with its failing run on release
1.1's layout, the views and the views check, and release 1.6's gate trace,
lint and macro-clock simulation with the idle clause, with their bad inputs.
After sign-off, ``make compact-after`` adds the power breakdown and the
bump-fed IR for both assignments against the slice's own limit of 2.0% per
rail (``IR_LIMIT_PCT``). On the recorded layout every one of these checks
passes with its expected outcome (compact-signoff-01). On the first layout
the IR check failed at 2.33%, which led to the heavier M8 and M9 straps.

The floorplan check runs with ``--compact`` on the placed and final layouts
(``make compact-floorplan``): width at most 300 um, 1.4:1 within 0.02, the
keep-out, the macro row with bank 0 at the west end, alternating
orientations and pairs back to back, each channel at least as wide as the
floorplan description derives (16.42 um first, 8.49 um between pairs), the
table copies side by side at the top of the west column with the tile on the
keep-out, pin edges and layers, release 1.1's pin order on each edge, the
layers and the chains. ``make compact-floorplan-bad`` runs the check on seven
doctored copies of the floorplan, one for each new rule, and fails unless each
copy fails its rule. ``make compact-pins`` holds the committed pin table to
release 1.1's final DEF and sees a changed copy fail, and ``make
compact-bumps`` writes the bump file again from the floorplan and compares it
with the committed one.

The final netlist is proven equal to the RTL at the level's defines by
sign-off's ``equiv`` and ``rtl`` checks. Both hold ``scan_en`` and
``scan_mode`` at 0, so the proofs cover the functional mode and ``ID``, not
shift. The metal revisions' mask comparison and their bench of release 1.3's
sources don't apply to a new layout and are not run.
