eco-01: hold margin and the post-route ECO stage
================================================

Sign-off of signoff-05 gave +9.1 ps of hold at FF in the functional mode and
+9.5 ps in the shift mode. The chip times its slices flat and reads hold
inside a block 4 to 6 ps worse than the block alone, so the block is to keep
at least +15 ps at SS and FF in both modes. This run series put that margin
into the flow's hold repairs and wrote the ECO stage, ``flow/7_eco.tcl``.
Every layout was rebuilt from synthesis, and each was judged by sign-off's
slack check alone (``signoff run --only slack``, about 5 minutes on four
cores).

The paths
---------

Sign-off timing of the signoff-05 layout at FF was read again with every
endpoint under 25 ps listed. Of the 279 endpoints under 15 ps, 257 were scan
paths into ``SI``, where a flop drives its neighbour in the chain with no
logic between, and 22 were pixel inputs ``s_px_tdata`` into
``u_px_in.entry_data``. No memory pin, no register behind the divider's clock
gate and no forwarded-clock path was among them, so no clock-arrival cause
was shared, and the margin goes into the data paths::

    9.11  s_px_tdata[7] -> u_core.u_px_in.entry_data[7]/D
    9.49  u_core.u_error_line.g_bank[1].return_value[7]/QN -> g_bank[0].return_value[6]/SI
    9.69  u_core.u_skew23.g_slot[1].slot_value[66]/QN -> g_slot[2].slot_value[66]/SI

The shift mode gave the same kinds of path (54 under 15 ps).

Runs
----

.. list-table::
   :header-rows: 1

   * - layout
     - hold margins (clock tree, global route, ECO)
     - ECO hold repair
     - cells the ECO added
     - flow's hold after the ECO
     - sign-off hold, FF
     - sign-off setup, SS
   * - signoff-05
     - 10, 5, none
     - none
     - none
     - +9.8 ps
     - +9.1 ps
     - +59.8 ps
   * - a
     - 20, 18, 17
     - pads every endpoint
     - 2,398
     - +19.7 ps
     - +19.4 ps
     - +60.0 ps
   * - b
     - 20, 18, 17
     - endpoints under the margin only
     - 2
     - +17.7 ps
     - +12.3 ps
     - +60.0 ps
   * - c
     - 20, 18, 22, forwarded clock on a twin buffer
     - endpoints under the margin only
     - 579
     - +22.0 ps
     - +14.3 ps
     - +69.8 ps
   * - d
     - 20, 18, 25, as c
     - endpoints under the margin only
     - 2,330
     - +24.8 ps
     - +17.5 ps
     - +69.8 ps
   * - e
     - 25, 25, 25, as c
     - endpoints under the margin only
     - 171
     - +25.0 ps
     - +20.5 ps
     - +69.9 ps

Layout a met the target, but its ECO padded 2,398 endpoints that already met
the margin, which is the hold repair's default. With only the endpoints under
the margin repaired (b), the ECO changed two cells and sign-off read +12.3 ps,
5.4 ps under the flow's own figure. The worst paths of b at sign-off were all
pixel inputs::

    Startpoint: s_px_tdata[0] (input port clocked by clk)
    Endpoint: u_core.u_px_in.entry_data[0]$_DFF_P_
                                            0.0123   slack (MET)

The input delays count from the register whose clock arrival lies nearest
the mean of the port registers. The flow, which times both corners in one
session, picks that register over both corners at once. Sign-off times each
corner alone and picks another one. On ``s_px_tdata[11]`` of layout c the
flow's reference register (``u_skew23.g_slot[2].slot_value[37]``) was
clocked at 194.8 ps early at FF and sign-off's
(``u_px_in.g_row[3].write_pointer[0]``) at 189.9 ps, and the two slacks read
22.2 and 14.3 ps. The margin therefore has to cover up to 7.7 ps of this
difference, and 2 ps for the two extractions, whose hold figures on register
paths agreed within 1 ps (route-02 against signoff-05). That gives 25 ps.

Layout c also drove ``s_axil_aclk`` from a twin of the nearest AXI4-Lite leaf
buffer in place of the leaf net itself (views-01 gives the cause). Setup at
SS rose by 10 ps with that rebuild.

With 25 ps in the ECO alone (d), the ECO added 2,330 cells. The flow's worst
hold fell from 25 ps at global routing to 15.0 ps after detailed routing, so
the clock-tree and global-route repairs were given the same 25 ps (e). The
ECO then found 356 endpoints under the margin, added 171 buffers, resized or
moved 33 cells and rerouted 406 nets with no router violation::

    eco: before setup 53.7 ps (ss 53.7), hold 20.7 ps (ss 48.6, ff 20.7), 356 ends under 25 ps hold, slew 0, capacitance 0, fanout 0
    eco: 171 cells added, 33 resized or moved, 0 removed, 406 nets to reroute
    eco: 0 router violations left
    eco: after setup 53.7 ps (ss 53.7), hold 25.0 ps (ss 53.8, ff 25.0), 0 ends under 25 ps hold, slew 0, capacitance 0, fanout 0

Result
------

Layout e is the flow as committed. Sign-off's slack check gave:

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS
     - hold SS
     - hold TT
     - hold FF
   * - func
     - +69.9 ps
     - +51.8 ps
     - +34.5 ps
     - +20.6 ps
   * - shift
     - +1,118.3 ps
     - +51.8 ps
     - +35.5 ps
     - +20.5 ps

The clock-tree repair added 6,816 hold buffers (2,198 with the old margin of
10 ps), global routing 664 and the ECO 171. No path was listed as unable to
take the margin, since the pixel inputs took buffers too. These figures come
from the slack check only; the whole sign-off of this layout is a separate
run. Every timing figure rests on typical-only memory views and is an
estimate.
