g900-place-01: the 900 MHz grade at synthesis and placement
===========================================================

Release 1.1's patched RTL was synthesized against the grade's functional
constraints (``constraints/corbina_ht_900_func.sdc``, 1,111 ps) and placed on
a floorplan made by the base floorplan script, with every signal pin copied
from release 1.1's final DEF. The outline, macros, taps and power grid of the
grade's floorplan equal release 1.0's (the macro lines and the special nets of
both DEFs are identical), and its 186 signal pins equal release 1.1's in
layer, place and order.

Before reading the placement, the 800 MHz endpoints were counted against the
grade. Release 1.1's sign-off at SS has 62 functional endpoints with less than
139 ps of setup slack, every one a ``mid_sum`` register of the error loop. The
loop's two segments have +69.9 ps (into ``mid_sum``) and +143.8 ps (into
``right_term``) at 800 MHz. Together that is 213.7 ps, short of the
2 x 138.9 ps that skew alone would need to close both at 1,111 ps, so the
grade cannot rest on useful skew at the loop registers.

Synthesis at the grade's period estimated the clock as met with 2 ps to spare
(release 1.0's synthesis: 3 ps at 1,250 ps) and gave 29,976 cells, 598 more
than release 1.0, with 9.2% SLVT. Placement with ideal clocks and placement
parasitics, before any timing repair, read -59.4 ps::

    wns max -59.4
    tns max -462.5
    worst slack min 0.3
    Design area 39311 um^2 53% utilization.

The ten worst paths all run inside lane 1's error loop into ``mid_sum``,
eight of them from one register of the previous pixel's 7/16 term::

    Startpoint: u_core.u_lane1.u_loop.right_term[0][40]$_SDFFE_PP0P_
    Endpoint: u_core.u_lane1.u_loop.mid_sum[10][7]$_DFF_P_
     4   17.94  226.28  151.79  151.79 ^ ...right_term[0][40]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_L)
     1    8.66  113.75   90.58  242.37 ^ _42092_/Y (AO21x1_ASAP7_75t_L)
     ...
                               1092.84   data arrival time
                               -59.38   slack (VIOLATED)

The logic of the segment is no longer than at 800 MHz: release 1.0's placed
loop arrived at about 1,100 ps too. What is lost lies in the first two cells.
The launching flop is the smallest scan flop, driving 17.9 fF of wire and
four loads with a 226 ps slew, and the AO21x1 behind it drives another 8.7 fF.
Synthesis had left this net's buffering to layout, and placement does no
timing repair. Sizing these cells, and threshold swaps on the loop's cones,
are enough to recover the 60 ps, so the grade's first try kept release 1.0's
layout scripts unchanged and left the repair to the clock-tree stage. Neither
skew nor a new placement of the loop was needed (g900-route-01).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (place-02)
     - 900 MHz grade
   * - period
     - 1,250 ps
     - 1,111 ps
   * - synthesized cells, SLVT share
     - 29,378, 5.0%
     - 29,976, 9.2%
   * - placed logic cells (taps and macros aside)
     - 31,511
     - 32,048
   * - setup WNS and TNS at placement
     - 0.0 ps (worst path +69.8 ps), 0.0 ps
     - -59.4 ps, -462.5 ps
   * - hold at placement, before repair
     - -4.1 ps
     - +0.3 ps
   * - SLVT share placed
     - 3.1%
     - 6.1%
   * - utilization at placement
     - 55.17%
     - 55.23%

Placement timing uses ideal clocks and estimated wires, so it is no sign-off
figure. The equivalence of the grade's placed netlist was not run at this
step; sign-off's ``equiv`` check proves the grade's final netlist equal to
its RTL (g900-signoff-01).
