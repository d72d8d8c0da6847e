ci-01: landing checks on a clean copy
=====================================

The landing checks ran on a copy of the work tree without ``build/``, first
step by step and then through ``.ci/run`` with an empty ``HOME`` and neither
``FLOW_HOME`` nor ``PDK_ROOT`` set. Both passed. The layout stages ran on four
threads.

.. list-table::
   :header-rows: 1

   * - step
     - result
     - time
   * - design and bench checks of sign-off (12 bench runs)
     - PASS, 1.9988 pixels per cycle in the workload run
     - 260 s
   * - synthesis
     - 31,030 cells
     - 6 s
   * - floorplan and placement, scan included
     - 42,875 cells, checks of the stage clean
     - 14 s
   * - SLVT share, floorplan and scan checks
     - PASS
     - 4 s
   * - netlist, reference and equivalence proof
     - EQUIVALENT
     - 10 s
   * - early sign-off on the placed DEF
     - PARTIAL, with placement, constrained, exceptions and sdc passing
     - 80 s
   * - total
     -
     - 374 s step by step, 6 min 14 s through ``.ci/run``

::

    PASS  bench        15 of 15 items passed, 254 s
    figures: bench_pixels_per_cycle=1.9988 bench_cycles=49181
    PASS  placement    2 of 2 items passed, 7 s
    PASS  constrained  19 of 19 items passed, 82 s
            note: timed by set_max_delay alone, with no port budget: rst_n, s_axil_aresetn
    PASS  exceptions   3 of 3 items passed, 82 s
    PASS  sdc          22 of 22 items passed, 82 s
    SIGNOFF PARTIAL corbina_ht (not signed off): 4 passed; not applicable: lock

Placement of this RTL reads -139.7 ps of setup slack (-730.6 ps in total),
with placement parasitics and ideal clocks, before timing repair. The worst
paths end in the prefix sums of the error loop
(``u_core.u_lane1.u_loop.mid_sum[14][8]``). Hold reads -7.2 ps before repair.

The mutant check was timed apart on the same copy with four cores: it passed
in 8 min 6 s (484 s for the check), with 3 survivors noted, and was then added
to the landing checks, which brings them to about 15 minutes::

    PASS  mutants      2 of 2 items passed, 484 s
            note: survivor 1 (all): rtl/pr_out.sv:129: 'read_pointer == POINTER_BITS'(i)' stuck at 0
            note: survivor 2 (all): rtl/skew_buffer.sv:35: u_core.u_skew23.filled[1] stuck at 0 in 'filled != '0'
            note: survivor 94 (control): rtl/mem_load.sv:80: the case match for 'if (request && refused) begin' stuck at 1

Not run in CI: coverage, the stages after placement, and the whole sign-off. ``lock`` is not applicable outside the team's work area, because the
locked files are not beside the checkout.

With the synthesis margin of place-02 and the mutant check added, the whole
of ``.ci/run`` passed again on a clean copy in 14 min 9 s (ci-02), with four
cores for sign-off and the layout stages. The mutant check then took 700 s,
alongside the 265 s of the bench.
