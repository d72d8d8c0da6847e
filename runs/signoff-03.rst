signoff-03: whole sign-off after the port buffers
=================================================

After signoff-01 the placement stage buffers every port, and the sign-off
configuration lists the lockup latches and the two constant response bits
and drops the reset entry of the shift mode. The flow was rebuilt from
placement (route-02, 1 min 55 s). A run of the touched checks alone
(signoff-02, 7 minutes) passed them all. The whole sign-off then ran once on
eight cores with ``--record``, which wrote ``runs/signoff.csv``. It took
43 minutes, longer than signoff-01 because simulations of others shared the
machine.

::

    OPEN  drc          3 of 4 items passed, 2575 s
            fail rule/M4.S.2: 152 of 'Min. horizontal spacing between M4 : 40nm' at (175.97, 125.00) in corbina_ht, ...
    figures: ... power_mw=60.554 period_ns=1.25 setup_slack_ns=0.059812 hold_slack_ns=0.009111 ...
    SIGNOFF OPEN corbina_ht (not signed off): 27 passed; open: drc; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check passed but drc. Its one failing rule is M4.S.2 at the pins of the
fakeram abstracts, which signoff-01 traced to the kit's LEF views. It stands
in ``signoff/pending`` with its figure. The block is therefore not signed
off.

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-01
     - signoff-03
   * - verdict
     - FAIL
     - OPEN (drc only)
   * - setup slack, func SS
     - +68.5 ps
     - +59.8 ps
   * - hold slack, func FF and shift FF
     - +10.1 ps, +10.1 ps
     - +9.1 ps, +9.5 ps
   * - ports that meet logic unbuffered
     - 68
     - 0
   * - M4.S.2 markers (159 of 792 windows)
     - 148
     - 152
   * - placed logic cells, cell area
     - 35,851, 5,752.6 um2
     - 36,488, 5,835.7 um2
   * - utilization by sign-off's count
     - 53.9%
     - 54.1%
   * - clock skew, port-register skew, clock slew at TT
     - 48 ps, 19 ps, 36 ps
     - 38 ps, 12 ps, 35 ps
   * - power of the workload
     - 60.3 mW
     - 60.6 mW
   * - IR drop, VDD and VSS at the workload's power
     - 1.56%, 1.06%
     - 1.57%, 1.06%

The worst setup path is still the error loop
(``u_lane0.u_loop.right_term[0][48]`` to ``mid_sum[11][9]``), which the port
buffers do not touch. It lost 9 ps with the new placement.
The worst hold path at FF is now the pixel input ``s_px_tdata[7]`` into
``u_px_in.entry_data[7]``, through its new port buffer.

With the port buffers, the landing checks on the placed design still pass:
sign-off's early check on ``3_place.def`` (lock, placement, constrained,
exceptions and sdc, 2 min 18 s) and the equivalence check of the placed
netlist with the RTL (passes, 14 s). The project's own checks pass
on this layout too: the floorplan and SLVT checks, the scan shift through all
eight chains, the four-state reset check on the RTL and the final netlist,
and the clock report at every corner of both modes.

The deck reads 159 of the die's 792 windows, drawn by the seed. A second
run of drc alone with ``--seed 2`` (signoff-04, 14 min) again found only
M4.S.2, with 140 markers, every one on a macro's pin edge.

Not judged: the windows that neither draw took, and 75,630 markers in 12
rules that stock blocks also break, which the deck does not count. No ECO was
needed, so ``flow/7_eco.tcl`` does not exist. Every timing and power figure
rests on typical-only memory views and is an estimate.
