bench-02: cut window accesses and the W1C race
==============================================

Three cases where requests meet were added to existing runs, so the bench
still has twelve runs. ``+test=axil_reset`` now ends with a window write to
``TABLE0``, ``TABLE1`` or ``TILE`` cut by ``s_axil_aresetn`` in each of 16
core cycles of the write, and reads the entry back in the first cycle after
the reset. ``+test=bist`` cuts a window read and a window write, each during
a BIST of its own, with ``rst_n`` in each of 16 cycles of the access, before
the BIST that must pass. ``+test=malformed`` sweeps a malformed beat across
the W1C write of ``TLAST_ERR`` and then of ``TUSER_ERR``, and repeats four
times the offset at which the bit is set on its clearing edge.

The interface said that an error event in the same cycle as the clearing
write wins, but not which cycle that is at the ports, so the bench could only
see a step somewhere in its sweep. The interface now gives both edges: the
bit is set on the second ``clk`` edge after the edge that takes the beat, and
cleared on the first edge after the one on which ``s_axil_bvalid`` rises.
This is what the RTL does, and the bench judges every try by it. A check bound
to the flag registers (``tb/flag_race_check.sv``) counts the same races inside
the block in the four-state runs of the RTL::

    [73163.0 ns] flag race 2: TUSER_ERR set and cleared on one edge, kept
    [73184.0 ns] malformed: malformed beat -1 cycles after the clearing response: TUSER_ERR kept
    [85313.0 ns] malformed: error bit set on its clearing edge 5 times for TLAST_ERR and 5 for TUSER_ERR, kept every time
    flag races: 5 on TLAST_ERR, 5 on TUSER_ERR

Sign-off's runs leave the bound check out, because their bench may not reach
inside the design. They judge the race at the ports alone.

Each case fails on a copy of the RTL with one change. The bench as it stood
before passed the extended run on every one of these copies. The first three
were already caught by other runs (``min_reset``, ``core_reset`` and
``disable``), while no run caught the last two.

.. list-table::
   :header-rows: 1

   * - case
     - change to the RTL
     - run
   * - window write cut by ``s_axil_aresetn``
     - ``window_request`` left out of the reset of the AXI4-Lite slave
     - ``axil_reset``
   * - window access during a BIST cut by ``rst_n``
     - ``core_reset`` left out of the SLVERR condition in ``WINDOW_WAIT``
     - ``bist``
   * - the same
     - the BIST reset by ``axil_reset`` instead of ``core_reset``
     - ``bist``
   * - W1C race
     - the clear of ``TLAST_ERR`` winning over its event
     - ``malformed``
   * - the same
     - the clear of ``TUSER_ERR`` winning over its event
     - ``malformed``

::

    ERROR test=axil_reset seed=5 time=54403.0 ns cycle=43522: window write to TABLE0[117] cut by s_axil_aresetn at offset 3: the next access got no response
    ERROR test=bist seed=1 time=6827.0 ns cycle=5461: window read of TABLE1 during a BIST cut by rst_n at offset 4 gave 00000000 resp 00, expected SLVERR with data 0
    ERROR test=bist seed=1 time=6412.0 ns cycle=5129: STATUS 0000000a after the window read of TABLE0 during a BIST cut by rst_n at offset 0, expected BIST_RUN and CORE_RESET low
    ERROR test=malformed seed=1 time=54287.0 ns cycle=43429: TLAST_ERR cleared although the beat -1 cycles after the clearing response set it on the clearing edge
    ERROR time=54268.0 ns: TLAST_ERR cleared on an edge on which its error event came
    ERROR test=malformed seed=1 time=70922.0 ns cycle=56737: TUSER_ERR cleared although the beat -1 cycles after the clearing response set it on the clearing edge

The fourth mutant was run in Verilator as sign-off builds the bench and in the
four-state simulator, with and without the bound check. The others were run in
the four-state simulator. With ``error_clear`` tied to 0 the bound check
printed ``flag races: 0 on TLAST_ERR, 0 on TUSER_ERR`` and failed the run.

In the sweep of ``s_axil_aresetn``, the first three offsets keep the old
entry, the next seven take the new one without a response, and the last six
are answered before the reset. Both simulators agree. All twelve runs pass in
sign-off's Verilator build and in the four-state simulator, and the workload
still reads 1.9988 pixels per cycle (98,304 pixels in 49,181 cycles).

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - ``axil_reset``, simulated time
     - 53.5 us
     - 55.7 us
   * - ``bist``, simulated time
     - 53.5 us
     - 55.5 us
   * - ``malformed``, simulated time
     - 68.5 us
     - 85.3 us
   * - ``malformed``, Verilator, best of five
     - 0.29 s
     - 0.36 s
   * - all twelve runs, Verilator, best of five
     - 4.00 s
     - 4.08 s
   * - all twelve runs, sign-off's ``rtl_simulation_s``
     - 6.1 s
     - 4.2 s
   * - mutants over all modules
     - 28 of 30, 1 set aside
     - 28 of 30, 1 set aside
   * - mutants in control logic
     - 19 of 20
     - 19 of 20
   * - lines, branches
     - 100%, 99.7% (346 of 347)
     - 100%, 99.7% (346 of 347)

Sign-off's own time swings with the load of the machine, so the best of five
runs of each build is the figure to compare. The mutant and coverage figures
did not move. Sign-off's default draw holds none of the mutants above, and
the same three survivors and the same untaken branch remain. The cut BIST
always reads ``BIST_STATUS`` 0, because a start clears it and no macro fails,
so that check rests on ``BIST_RUN`` falling.
