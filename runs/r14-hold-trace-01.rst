r14-hold-trace-01: cause of the hold chains left in release 1.4
===============================================================

Release 1.4's final layout (``build/r14/flow/7_eco.odb`` with its extracted
parasitics ``7_eco.spef``) still holds 1,929 chains of hold cells on scan hops
between two flops of one clock leaf and 391 chains that end on memory inputs.
Both were traced on that layout with ``scripts/hold_trace.tcl``, one session
for each mode (functional, shift and the flow's own constraints) and corner
(FF, SS), on four threads. For every load of a hold chain, every scan hop and
every memory input, the script times the worst hold path and splits it into
the launch clock arrival (early), the launching flop's clock-to-output, the
capture clock arrival (late), the reconvergence credit (CRPR), the hold time,
the uncertainty and the hold cells. The slack less the chain takes out each
hold cell's arc and the wire into it, so the short direct wire that would
replace them counts as zero. ``scripts/hold_trace.py`` summarizes the six
tables. The trace finds the census exactly: 1,929 hops on one leaf, 521
between leaves, 6 from the scan-in gates, 391 memory loads, 211 flop data
loads and 189 logic loads.

To see what a change of the repair would do, the tree database
(``build/r14/flow/4_cts.odb``, read only) was also probed in single sessions:
its 2,723 hold cells were removed with ``remove_buffers``, and hold repair was
run again at 25 ps with placement-estimated wires, as the tree stage does. The
probe script and its logs stay in ``build/h_hold/repair``.

Scan hops on one clock leaf
---------------------------

The release notes' guess holds, and the figures now stand behind it. On one
leaf the launch and capture clocks share every buffer down to the leaf, so the
CRPR credit (-28 to -32 ps) returns almost the whole early and late derate,
and the skew that is left lies between -1.3 and +1.7 ps. What remains is the
flop's own clock-to-QN against its hold time on ``SI``, the 8 ps uncertainty
and the flow's 25 ps margin. A typical chained hop at FF in shift mode::

     35.36  214.90 v u_core.u_lane0.u_loop.right_term[0][88]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_L)
     17.48  232.38 v hold5953/Y (HB1xp67_ASAP7_75t_R)
    207.83  207.83   clock network delay (propagated)
      8.00  215.83   clock uncertainty
    -28.42  187.41   clock reconvergence pessimism
      7.32  194.73   library hold time
             37.68   slack (MET)

Without ``hold5953`` the hop has 20.2 ps, which is over the level's +15 ps
goal but under the 25 ps that the tree, route and ECO stages repair to. Of the
7,263 hops on one leaf at FF in shift mode, the ones with a chain differ from
the rest by a faster clock-to-QN (lighter ``QN`` loads) and a slightly larger
hold time:

.. list-table::
   :header-rows: 1

   * - FF, shift mode (min / median / max, ps)
     - 1,929 hops with a chain
     - 5,334 hops without
   * - clock-to-QN of the launching flop
     - 22.9 / 37.5 / 41.1
     - 36.4 / 43.4 / 63.8
   * - hold time on ``SI``
     - 3.6 / 8.8 / 10.3
     - -2.2 / 6.1 / 9.0
   * - skew after CRPR
     - -1.3 / 0.3 / 1.7
     - -2.1 / 0.3 / 3.3
   * - slack less the chain
     - 5.6 / 20.5 / 25.5
     - 25.1 / 29.3 / 58.5

The launching flops are mostly ``SDFHx1_ASAP7_75t_R`` (1,725 of 1,929). The
LVT and SLVT launchers are chained more often (143 of 169 LVT ``SDFHx1``,
against 1,725 of 6,747 RVT ``SDFHx1``), but they hold only 185 of the
chains. FF binds every one of these hops, and the
functional, shift and flow constraints give the same slack on each, because
the flow's timer keeps the ``SI`` hold check in functional mode (the cell's
check is conditioned on ``SE``, and the constant on ``scan_en`` does not drop
it). At SS the least slack less the chain is 17.9 ps. Of the 1,929 chains, 1,882
hold one ``HB1xp67`` (16.3 ps median at FF), 23 a ``BUFx2`` from the setup
stage and 24 a larger delay cell. Without their chains, 44 hops would stand
under 15 ps, 740 under 20 ps and 1,928 under 25 ps.

Ordering inside a leaf cannot remove these chains, since every flop but the
last of a leaf launches exactly one hop and the skew after CRPR is within
2 ps anyway. The margin is what sets the count. It keeps 15 ps for the chip's
flat timing and 10 ps for the difference to sign-off, and neither share
applies fully to a hop on one leaf: the chip's clock cannot move one leaf
against itself, and sign-off's worst hold on this layout (+22.1 ps functional,
+22.9 ps shift, at FF) was 2.1 to 2.9 ps under the flow's +25.0 ps.

Proposed fix. Each hold repair (tree, route and ECO stage) runs in two steps.
The hold checks from ``CLK`` to ``SI`` of the flops whose chain predecessor
sits on the same leaf are switched off with ``set_disable_timing``, every
other endpoint is repaired to 25 ps, the checks are switched on again, and
``repair_timing -hold -hold_margin 20`` repairs those hops alone. 20 ps keeps
the +15 ps goal with twice the measured difference to sign-off. A first probe
held the scan nets with ``set_dont_touch`` instead and gave the same count,
but it also blocks repair of the functional loads on those nets, so the
disabled check is the form to use.

Memory inputs
-------------

Every memory input at FF must meet a hold time of 50 ps, which is the flat
value of all three typical-only memory views at every corner. The launching
flops' clock-to-QN (33 to 61 ps, 42.5 ps median) covers most of it. The macro clocks
arrive early between 170.1 and 186.1 ps at FF, inside the registers' 171.7 to
188.1 ps, so the tree has balanced out the memory clock gate's extra level.
What the flops lack is the reconvergence credit: their clock paths and the
macro's part high in the tree, the CRPR credit is only about 10 ps, and the
capture clock stays 7 to 31 ps later than the launch after it. With 8 ps of
uncertainty and the 25 ps margin, 446 memory inputs need more delay than
their logic gives, from 0.3 to 57.9 ps (19.1 ps median). An error-line address shows the pattern::

     37.18  215.05 v u_core.u_error_line.request_address[0][10]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
      9.67  224.72 ^ _32989_/Y (OAI21x1_ASAP7_75t_R)
     19.66  244.38 ^ hold7783/Y (HB2xp67_ASAP7_75t_R)
     22.53  266.91 ^ rebuffer920/Y (BUFx4_ASAP7_75t_R)
     50.62  317.53 ^ hold7914/Y (HB1xp67_ASAP7_75t_R)
    213.53  213.53   clock network delay (propagated)
    -10.26  211.27   clock reconvergence pessimism
     50.00  261.27   library hold time
             56.81   slack (MET)

The census counts ``hold7914`` as a memory load and ``hold7783`` as a logic
load. Taken by path, 511 of the 817 memory inputs have hold cells (780
cells):

.. list-table::
   :header-rows: 1

   * - memory, pins
     - inputs
     - with hold cells
     - cells
     - slack less the cells at FF, min / median (ps)
     - skew after CRPR, median (ps)
   * - error line, ``addr_in``
     - 99
     - 99
     - 130
     - -14.9 / 6.9
     - 14.5
   * - error line, ``wd_in``
     - 351
     - 203
     - 235
     - -24.9 / 18.7
     - 16.2
   * - error line, ``ce_in`` and ``we_in``
     - 18
     - 12
     - 14
     - -4.0 / 20.2
     - 15.2
   * - tables, ``addr_in``
     - 16
     - 16
     - 28
     - -32.9 / -23.8
     - 23.9
   * - tables, ``wd_in``
     - 256
     - 147
     - 337
     - -12.6 / 26.1
     - 22.2
   * - tables, ``ce_in`` and ``we_in``
     - 4
     - 3
     - 3
     - -0.3 / 13.1
     - 20.7
   * - tile, all inputs
     - 73
     - 31
     - 33
     - -11.7 / 58.5
     - 25.1

FF binds in both modes, which time every memory input alike. The table
addresses also miss at SS without their cells (-8.0 ps). The 22 tile data
inputs that carry a hold cell have 46 to 81 ps to spare, so their cells serve
another load of the same path, which was not traced further.

The delay cells did not make more memory paths need repair. They moved the
chain. On the tree database, repair with the stock cell list and with the
release 1.4 list gave:

.. list-table::
   :header-rows: 1

   * - tree database, hold cells removed, repaired to 25 ps
     - stock cells (``BUFx2``, ``BUFx4``)
     - release 1.4 levers
     - levers, one-leaf hops at 20 ps
     - levers, memory gates one level up
   * - hold cells
     - 3,088
     - 2,707
     - 1,152
     - 2,546
   * - census loads: scan input, flop data, logic, memory
     - 2,243, 118, 370, 82
     - 2,235, 127, 143, 292
     - 567, 190, 28, 328
     - 2,237, 127, 115, 139
   * - memory inputs with hold cells on the path
     - 409
     - 435
     - 384
     - 193
   * - hold cells on those paths, their delay at FF
     - 619, 11.7 ns
     - 454, 14.8 ns
     - 412, 14.5 ns
     - 206, 6.7 ns
   * - worst hold at FF, SS (ps)
     - +25.0, +51.2
     - +25.0, +51.2
     - +20.0 (one-leaf hops only), +41.3
     - +25.0, +51.2
   * - worst setup at SS (ps)
     - +58.7
     - +58.7
     - +58.7
     - +58.7

Buffers went ahead of shared gates and flop outputs, where the census counts a
logic load, and the delay cells go onto the macro pin, where it counts a
memory load. So the rise from 129 to 391 follows where the cells sit. The need
itself (about 410 to 435 memory paths) comes from the 50 ps hold time and the
small CRPR credit. The cells also lie on the setup paths into the memories.
With the release 1.4 levers the worst setup into a memory at SS on the tree
database is +85.1 ps.

Proposed fix. Add a skew step to the tree stage that drives each memory clock
gate from the input net of its leaf buffer, one level nearer the root, so that
each macro is clocked about one leaf buffer earlier (the memory outputs' hold
at FF fell by 23.6 ps). In the
probe, memory inputs with hold cells fell from 435 to 193, their cells from
454 to 206, and all hold cells from 2,707 to 2,546. Setup into the memories
at SS rose from +85.1 to +209.4 ps, because the delay cells left those paths.
The memory outputs lost what the inputs gained (hold at FF +171.1 to
+147.5 ps, setup at SS +334.5 to +355.3 ps). One macro,
``u_core.u_error_line.g_bank[1].g_slice[0]``, then arrives at 379.8 ps late
at SS, 1.7 ps ahead of the window that the tree stage's check allows (30 ps
before the registers' 411.5 ps). The check must allow that step, or that gate
takes a smaller one. The census should also count memory paths that carry hold
cells, not only chains that end on a macro pin, so that its figure follows the
need.

For a new 900 MHz layout
------------------------

Both changes keep release 1.4's levers. The hold figures do not depend on the
period, since the 900 MHz constraints keep the 8 ps hold uncertainty and the
derates. Setup does. The core period is 138.9 ps shorter, so the +85.1 ps
into the memories with the release 1.4 levers would become about -54 ps,
while the skew step leaves about +70 ps. That is an estimate by the period
difference alone. No session was timed with the 900 MHz constraints.

What failed or went unchecked
-----------------------------

No flow stage was run with either change. The two figures above come from
single probes at the tree stage with estimated wires, and neither the route
and ECO stages, which would need the same two-step repair, nor sign-off, the
shift simulation or the crossing check was run on such a layout. The fix for
the one-leaf hops is judged against the final layout's trace only as an
estimate: 1,189 of the 1,929 chains hold hops that have 20 ps or more without
them. In the trace, 13 rows in functional mode and one in shift mode have no
timed path. They are the scan-in gates, which ``scan_mode`` closes, and none
is a one-leaf hop or a memory input. Every memory figure rests on the
typical-only memory views, whose 50 ps hold time sets most of that need, so
each is an estimate. A compiled memory's own hold time would change the count.
