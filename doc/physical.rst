Placement, scan, clock tree and routing
=======================================

Corbina-HT is placed and routed flat, as one block of about 48,000 placed
cells and twelve SRAM macros. The floorplan fixes the outline, the macros, the
PLL keep-out, the pins and the power grid. The stages described here take that
database to a routed, filled layout and a merged GDS. Each stage is a Tcl
script of OpenROAD commands in ``flow/`` that reads the previous stage's
database from ``build/flow/`` and writes its own. ``tools/README.rst`` names
the tool that runs each script.

.. list-table::
   :header-rows: 1

   * - stage
     - script
     - reads
     - writes
   * - placement
     - ``flow/3_place.tcl``
     - ``2_floorplan.odb``
     - ``3_place.odb``, ``3_place.def``, ``reports/scan_chains.tsv``
   * - clock tree
     - ``flow/4_cts.tcl``
     - ``3_place.odb``
     - ``4_cts.odb``
   * - routing
     - ``flow/5_route.tcl``
     - ``4_cts.odb``
     - ``5_route.odb``
   * - finishing
     - ``flow/6_finish.tcl``
     - ``5_route.odb``
     - ``6_final.odb``, ``.def``, ``.v``, ``.spef``
   * - ECO
     - ``flow/7_eco.tcl``
     - ``6_final.odb``
     - ``7_eco.odb``, ``.def``, ``.v``, ``.spef``, ``.gds``

You run them with ``make place``, ``make cts``, ``make route``,
``make finish`` and ``make eco``. The ECO stage's outputs are the final
layout, which sign-off, the hand-off views and the project's own checks read. Every stage times the design against
``constraints/corbina_ht_flow.sdc``, which holds ``clk`` and ``scan_clk`` on
one port as physically exclusive clocks. One database therefore closes setup
and hold of the functional paths and hold of the shift paths together.

Placement
---------

The placement stage first checks the floorplan and the constraints, and it
stops with an error on any of the following:

- a warning while the constraints are read, such as a pattern that matches
  nothing,
- a macro that is not fixed, lies outside the die, is off the manufacturing
  grid or overlaps another macro,
- a supply net whose shapes are not all connected (``check_power_grid``),
- a register clock pin without a clock, a generated clock without a master or
  a combinational loop,
- an unconstrained endpoint. The output port ``s_axil_aclk`` carries the
  forwarded clock itself and is the only exception.

The stage then swaps in the scan flops, places the design globally, stitches
the scan chains by location, puts a buffer on every port but the clock input,
repairs slew, capacitance and fanout, and legalizes. The port buffers come
after stitching, so that the scan ports are buffered ahead of their gates as
well. It reports timing at the slow corner (SS, 0.63 V, 100 C) with ideal
clocks, 5% OCV and the specification's uncertainty.

The core is 322.4 by 230.0 um, or 74,160 um2. Less the macros (33,653 um2)
and the keep-out (2,500 um2), about 38,000 um2 of rows are left for about
5,900 um2 of standard cells and taps, an average density of 16%. Global
placement is run at a target density of 0.68 so that the logic gathers beside
the table copies, the pixel pins and the error-line channels instead of
spreading over the whole band. A padding of one site on each side of every
cell leaves room for the repair and hold buffers that the later stages add.
Global routing of this placement uses 7.4% of the routing resources and has no
overflow.

Scan
----

Every flop is a scan flop. ``flow/scan_swap.tcl`` runs on the floorplan and
replaces each ``DFFHQNx*`` by the ``SDFHx*`` of the same drive and threshold
voltage (``DFFLQNx*`` by ``SDFLx*``). The scan flops have only an inverted
output, like the flops that they replace, so each flop keeps the state and the
polarity of the synthesized netlist. Synthesis uses no other flop, and the swap
stops with an error if it finds one.

``flow/scan_stitch.tcl`` runs after global placement and builds eight chains
from ``scan_in[i]`` to ``scan_out[i]``:

1. The die is cut into eight vertical stripes that hold equal numbers of
   flops. Each stripe becomes one chain, matched to the ``scan_in`` pins from
   west to east, so chains differ in length by at most one flop.
2. Within a stripe the flops of the core clock are linked down the west half
   and back up the east half in bands 2.16 um high, alternating direction from
   band to band, so both ends of the chain lie near the north edge where the
   scan pins are.
3. Flops of another clock branch (the divider's ``axil_clk``) follow in a
   group of their own at the end of the chain. A lockup latch
   (``DLLx1_ASAP7_75t_R``) on the clock of the flop before it sits at the one
   crossing. The latch is transparent while its clock is low, which gives the
   crossing half a shift period (5 ns) of hold margin against the skew
   between the branches.
4. A flop that samples an input port and feeds exactly one other flop, which
   is the first stage of a reset synchronizer, is kept directly ahead of its
   second stage. No chain ends on a first stage, and the first stage feeds
   nothing but its second stage.
5. ``scan_in[i]`` reaches the chain through an ``AND2x2`` with ``scan_mode``,
   and the last flop drives ``scan_out[i]`` through another, so that both
   ports are constant in functional mode.
6. ``scan_en`` drives every scan flop and every clock gate's test enable
   through a buffer tree of ``BUFx4`` cells, each driving at most 32 pins of a
   cluster cut from the placement by repeated halving.

The chain order is written to ``build/flow/reports/scan_chains.tsv``, which the
scan shift simulation and the floorplan check read.

.. list-table::
   :header-rows: 1

   * - column
     - content
   * - ``chain``
     - chain number i, from ``scan_in[i]`` to ``scan_out[i]``
   * - ``position``
     - place in the chain, 0 next to ``scan_in``
   * - ``kind``
     - ``flop`` or ``lockup``
   * - ``instance``
     - instance name in the netlist
   * - ``clocks``
     - clocks at the clock pin in the flow constraints
   * - ``x_um``, ``y_um``
     - placed location after global placement

Note that each scan flop inverts the bit that it shifts, and a lockup latch
does not. A chain of n flops therefore delivers the input bit at ``scan_out``
after n shift cycles, inverted when n is odd.

``scripts/scan_shift_sim.py prepare`` writes the chain lengths and the
instance of the top into ``build/scan_sim`` with copies of the kit's cell
models. ``scripts/scan_shift_sim.sv`` is the testbench. It shifts a random
pattern of twice the longest chain plus 64 bits through all eight chains at
100 MHz on the final netlist, with ``scan_mode`` and ``scan_en`` high, drives
the inputs after the falling edge and strobes the outputs 1 ns ahead of the
rising edge. Every bit after the first n cycles of a chain is compared, and an
unknown or wrong bit fails the run. ``scripts/scan_shift_sim.py check LOG``
then fails unless all eight chains pass. The copies of the flop and latch
models get a 20 ps output delay. In a zero-delay netlist a flop behind more
clock buffers could otherwise take its neighbour's new value in the same edge,
depending on the order in which the simulator runs the events.

Clock tree
----------

The ``clk`` pin lies on the south edge just east of the PLL keep-out. The
tree is built from that pin into the logic band by ``clock_tree_synthesis``
with ``BUFx16f`` at the root and ``BUFx4`` to ``BUFx12f`` below, clusters of at
most 20 sinks within 40 um, and the branches behind clock gates balanced
against the rest of the tree. Clock wires are estimated as M5 wires
(19 ohm/um), in place of the platform's clock estimate (51 ohm/um), which
overstates the latency.

The tree is built to a clock-path slew of 60 ps at the slow corner. That is
ASAP7's limit on clock pins at the typical corner, where slews are about a
third lower. The divider's ``axil_clk`` branch hangs behind the
divider's clock gate and is balanced against the core tree like any gated
branch.

The tree builder drives the output port ``s_axil_aclk`` from high up in the
divided branch, about 100 ps ahead of the AXI4-Lite registers at the slow
corner. The AXI4-Lite port delays count from that port, so the stage finds the
leaf of the AXI4-Lite registers that lies nearest to the port, places a twin of
that leaf's buffer on the same input net, and drives the port from the twin
alone. The port buffer of the placement stage is dropped. The port's edge then
comes within a few picoseconds of the registers' edges. The port must not sit
on the registers' own leaf net, because the timing model written from such a
layout counts the forwarded clock's latency into those registers a second time
(up to 381 ps on the AXI4-Lite input arcs at SS, run views-01). The twin's
output net carries the port's name, so that the netlist, SPEF and SDC agree.

The SRAM clock pins stay on ``clk`` through the build and come out on the
register tree. The stage reads the clock arrival of every register and every
SRAM at the slow corner and stops with an error if an SRAM is clocked more than
30 ps outside the registers' range, which is the sign-off window for port
registers. A tree builder that puts the macros on a separate, earlier tree
fails here.

After the tree is built, the constraints are read again with
``::clock_tree_built`` set, so that the port delays count from the mean clock
arrival, and the clocks are propagated. Setup is then repaired with a margin of
10 ps, and hold with a margin of 25 ps at the slow and the fast corner (see
Hold margin below). Because
the flow constraints hold both modes, the hold repair covers the shift paths
through ``SI`` as well. Most hold buffers lie on those paths, where a flop
drives the next one directly.

``scripts/clock_report.tcl`` reports the clock tree of a database for one
mode and one corner. You run it with ``CLOCK_MODE`` set to ``func`` or
``shift``, ``CLOCK_CORNER`` set to ``ss``, ``tt`` or ``ff``, and optionally
``CLOCK_DATABASE`` (default ``build/flow/7_eco.odb``). It extracts a routed
database and estimates an unrouted one. For each clock it writes the number of
sinks, the least, greatest and mean insertion delay and the skew to
``build/flow/reports/clock_MODE_CORNER.rpt``, with the SRAMs listed apart. It
then reads the slew at every pin of every clock network, from the source port
through buffers, gates and muxes to the register, latch and macro clock pins.
If the mode's constraints set ``set_max_transition -clock_path``, the script
fails on any pin over that limit. The report also gives the clock arrival at each
forwarded clock port and, for each clock, the mean clock arrival of the port
registers (those that a path from or to a data port starts or ends on) with
how far the earliest and latest lie from it.

Routing
-------

Signals are routed on M2 to M7 and clocks on M4 to M7. M8 and M9 carry only
the supply straps under the bumps, and M1 is used only to reach cell pins.
Every routing layer has its capacity reduced by a quarter for global routing,
and global routing must end with no overflow, since ``global_route`` stops
with an error otherwise. Timing is then repaired once more on the global
routes, with a setup margin of 5 ps and a hold margin of 25 ps, and the cells
are legalized again.

Antenna repair runs before detailed routing. ASAP7's technology LEF has no
antenna rules, so it finds nothing, and it is kept for a kit that has them.

Detailed routing runs up to 64 iterations and writes its remaining violations
to ``build/flow/reports/5_route_drc.rpt``. The stage writes ``5_route.odb``
and then stops with an error if any violation remains. Otherwise it extracts
the routed wires and reports setup at the slow corner and hold at the fast
corner.

Finishing
---------

The finishing stage fills the empty sites with ``FILLER`` and ``FILLERxp5``
cells. Decap cells are not used there, because decap placed after routing
can break spacing to the wires above it. It checks the placement and both
supply nets again, and writes the database, DEF, netlist (without fillers
and taps) and SPEF that the ECO stage starts from.

ECO
---

The ECO stage repairs what still misses on the routed wires. It extracts the
routed database and loads the result for the slow and the fast corner, each
for its own corner (the kit has one set of extraction rules, so both corners
read the same file). It reports setup, hold and the slew, capacitance and
fanout limits, and then removes the fillers and opens an incremental global
route. ``repair_design`` repairs slew, capacitance and fanout,
``repair_timing -setup`` setup to a margin of 5 ps without moving cells, and
``repair_timing -hold -hold_missed_only`` hold to a margin of 25 ps, touching
only the endpoints under that margin.

The new and resized cells are then legalized while every other cell is locked,
so that routed cells stay under their wires. The stage compares every cell's
master and location with those before the repair, removes the wires of every
net that touches a new, resized or moved cell, closes the incremental global
route and routes in detail. Where the router leaves violations, the nets named
in its report are rerouted in full and the detailed route is run again, since
a detailed route on a routed block can leave pins without access on nets that
were not touched. The stage stops with an error if any violation remains. It
then fills the rows again, checks the placement and supply nets, extracts
and reports once more, and writes ``7_eco.odb``, ``.def``, ``.v`` and
``.spef``, and merges the GDS into ``7_eco.gds``.

``flow/merge_gds.py`` reads the final DEF into KLayout with the platform's
layer map and the technology, cell and macro LEF files, replaces every
standard cell's abstract with its layout from the platform's GDS files, and
writes ``build/flow/7_eco.gds``. The kit ships no layout for the fakeram
macros, so each macro's cell is left empty in the GDS, as a stock block's
are. The script stops with an error if any other cell has no layout.

``build/flow/reports/7_eco_summary.txt`` lists the slack and limit figures
before and after, and the cells added, resized or moved and removed, the nets
rerouted and the router violations. The stage prints a line saying so if no
cell changed.

Functional ECO
--------------

Release 1.1 changes the pixel input as an ECO on release 1.0's final
database, ``build/flow/7_eco.odb``, which is never rebuilt for it. The RTL
change is a patch, ``eco/rtl.patch``, that ``make eco-src`` applies to a copy
of ``rtl/`` in ``build/eco/src``. Synthesis runs on that copy with the same
script and constraints as for release 1.0, into ``build/eco/flow/1_synth.v``.

No tool computes a functional patch, so ``scripts/eco_cones.py`` finds it.
It reads the new netlist and release 1.0's final netlist, gives every net a
value over 4,096 random patterns of the registers, memories and input ports
(drawn in blocks with different probabilities of a 1, so that wide AND terms
such as a full counter are exercised), and compares the inputs of every
register, memory and output port. An input whose value differs, and every
register that is new, is rebuilt from the new netlist backwards. A net of the
new cone is taken from the routed netlist where a routed net has the same
value and depends on the same registers and ports, and its gate is copied
otherwise. Every reused net is checked again on eight independent draws, and
the patched netlist is simulated on the same draws and must equal the new one
at every changed input. Values alone once matched a net that differed only
when an AXI4-Lite write to ``CTRL`` was decoded, which the equivalence check
found, so the support must match as well. The script writes the patch as
database edits, ``build/eco/flow/eco_edits.tcl``, and lists it in
``reports/eco_cones.txt``. The release 1.1 patch has 27 gates and two flops,
rewires seven register inputs and reuses 45 routed nets.

``flow/eco_r11.tcl`` applies the edits and puts each new cell at the middle of
the pins it connects to. Each new flop is clocked from the leaf of the
nearest flop whose clock comes from the same source (the ``clk`` port or a
clock gate, found through the tree's buffers), and it joins the scan chain
of the nearest flop on that source, just ahead of it. The chain table is
written again to ``build/eco/flow/reports/scan_chains.tsv`` for the scan shift
simulation. Every released cell is then marked do-not-touch, so that
``repair_design`` and the hold and setup repairs, with the margins of release
1.0's ECO stage, can only add buffers and size new cells. The new cells are
legalized with every released cell locked, and the stage stops if any
released cell has moved, changed master or gone. The touched nets are
rerouted as in the ECO stage, the rows are filled again, and the stage writes
``eco.odb``, ``.def``, ``.v``, ``.spef`` and ``.gds`` in ``build/eco/flow``
with ``reports/eco_summary.txt``. Released gates whose only load was an old
cone are left in place without a load (seven in release 1.1), since no
released cell may be removed.

``signoff/corbina_ht_r11.toml`` signs off the result with the same limits and
bumps as release 1.0. Its ``[frozen]`` table compares the ECO layout with
release 1.0's final DEF and keeps pins, pin order, outline and placement, and
its goals bound the cells added and the nets rerouted by the size of the
patch. ``make signoff`` builds and signs off release 1.0 and then the ECO,
and ``make eco-checks`` runs the project's own checks and writes the views of
the ECO layout.

900 MHz grade
-------------

The 900 MHz grade is release 1.1's RTL laid out anew by the same scripts, in
its own build folder, ``build/g900/flow``. ``flow/settings.tcl`` gives every
stage its folder and layout constraints from ``FLOW_DIR`` and ``FLOW_SDC``,
with release 1.0's as defaults, so release 1.0's stages run as before and
rebuild its database exactly. ``make g900`` builds and signs off the grade
alone.

.. list-table::
   :header-rows: 1

   * - step
     - what differs from release 1.0
   * - synthesis
     - the patched sources of ``build/eco/src`` and the grade's functional
       constraints, through ``SYNTH_SDC``
   * - floorplan
     - ``FLOW_PINS`` names release 1.1's final DEF, and every signal pin is
       placed where it lies there, on its layer and with its size, in place
       of the pin placer. The stage stops unless every signal port gets a pin.
   * - placement to the ECO stage
     - the grade's layout constraints, ``constraints/corbina_ht_900_flow.sdc``
   * - sign-off
     - ``signoff/corbina_ht_900.toml``, with a ``[frozen]`` table that holds
       pins, pin order and outline to release 1.1's final DEF

The outline, macro placement, taps and power grid come from the same
queries on the same outline, so they equal release 1.0's, and the pins equal
release 1.1's. The grade needed no other change. Synthesis at 1,111 ps left
the error loop about as long as at 800 MHz. Placement read -59.4 ps, because
the loop registers and their first gates were too small for their wires, and
the clock-tree stage's setup repair closed it by sizing and threshold swaps
(g900-place-01, g900-route-01). No useful skew is built, because the loop's
two segments, with 213.7 ps of slack together at 800 MHz, could not both
close by skew alone.

.. list-table::
   :header-rows: 1

   * - figure
     - 900 MHz grade
   * - synthesized cells, final logic cells (taps and macros aside)
     - 29,976, 40,668
   * - final cells with the taps, end caps and macros
     - 50,358
   * - SLVT cells, synthesized, placed, final
     - 9.2%, 6.1%, 4.6%
   * - hold buffers in the final design
     - 7,615, 5,206 of their chains ending on a scan input
   * - utilization, placed and final
     - 55.23%, 56.35%
   * - global route overflow, router violations
     - none, none
   * - cells added by the ECO stage, nets rerouted
     - 147 hold buffers, 378 nets
   * - setup slack, functional mode at SS
     - +48.3 ps
   * - hold slack at FF, functional and shift mode
     - +22.9 ps, +22.9 ps
   * - hold slack at SS, both modes
     - +37.2 ps
   * - register clock arrival at SS
     - 395.5 to 449.0 ps
   * - port registers from their mean at SS
     - -19.1 to +6.3 ps (``clk``), -2.6 to +3.0 ps (``axil_clk``)
   * - ``s_axil_aclk`` port and AXI4-Lite registers' mean at SS
     - 402.7 and 408.9 ps
   * - worst clock-tree slew at SS
     - 46.3 ps

The figures come from g900-signoff-01 and the project's own checks of the
same layout. The picture shows that layout (run g900-route-01), drawn by
``flow/layout_image.tcl`` with ``IMAGE_DEF=build/g900/flow/7_eco.def``. Its
logic fills the same band as release 1.1's.

.. image:: layout_900.png
   :alt: Final layout of the 900 MHz grade, run g900-route-01

Spare cells
-----------

Release 1.3 places spare cells into the 900 MHz grade's final layout, so that
a later fix can be made in metal alone. ``flow/spares.tcl`` is a placement
ECO on release 1.2's final database, ``build/g900/flow/7_eco.odb``, which is
never rebuilt for it, and writes ``spares.odb``, ``.def``, ``.v``, ``.spef``
and ``.gds`` in ``build/spares/flow``. ``make spares`` builds, checks and
signs off the spare layout.

Each group holds ten RVT cells and one tie cell:

.. list-table::
   :header-rows: 1

   * - cells
     - master
     - names
   * - two inverters
     - ``INVx1_ASAP7_75t_R``
     - ``spare_NN_inv0``, ``spare_NN_inv1``
   * - a buffer
     - ``BUFx2_ASAP7_75t_R``
     - ``spare_NN_buf``
   * - two NAND2
     - ``NAND2xp5_ASAP7_75t_R``
     - ``spare_NN_nand0``, ``spare_NN_nand1``
   * - two NOR2
     - ``NOR2xp33_ASAP7_75t_R``
     - ``spare_NN_nor0``, ``spare_NN_nor1``
   * - an AOI22 and an OAI22
     - ``AOI22xp5_ASAP7_75t_R``, ``OAI22xp5_ASAP7_75t_R``
     - ``spare_NN_aoi``, ``spare_NN_oai``
   * - a plain flop
     - ``DFFHQNx1_ASAP7_75t_R``
     - ``spare_NN_flop``
   * - the tie cell
     - ``TIELOx1_ASAP7_75t_R``
     - ``spare_NN_tielo``, driving ``spare_NN_tie``

The tie cell holds every input of its group low, so each output is static.
The flop's clock and data are tied low too, so it never loads, and it joins
neither the clock tree nor a scan chain. Outputs stay open. Every spare and
tie cell is marked do-not-touch in the database. The DEF does not carry that
mark, so the revision's last stage sets it again on every ``spare_*`` cell.

Every logic cell must have a whole group within 30 um, measured Manhattan
from the cell's centre to the farthest cell centre of the group, because a
spare farther away costs a long M2 to M4 wire and a slow edge. Clock-tree,
hold and repair buffers count as logic cells. A group spans 3.35 um of sites,
and packed into two rows its farthest cell centre lies at most 0.97 um from
its middle. With 2 um more to find free sites in part-filled rows, a group
stands within 2.97 um of its grid node. On a square grid of pitch P every
point lies within P of a node, Manhattan, so P may be at most 30 - 2.97 =
27.03 um, and it is rounded down to whole row pairs, 27.0 um. The grid is
centred on the core.

The script finds the rows, the macros, their halos (the gap between a macro
and the rows cut around it) and the PLL keep-out by query, and names the parts
of the core where logic stands: the north band above the error-line row, the
west column beside the table copies, and the five channels between the
keep-out and the error-line macros, down to their south pins. A group is
placed at every grid node, the tie cell in the free site nearest the node and
the other cells in the free sites nearest the tie. A node on a macro, halo or
the keep-out thus moves into the nearest free rows. Sites under M1 or V1
wiring of another net are taken last, so that no spare lands under a pin
access that the router would then have to move. Groups that no logic cell
needs are then dropped, those covering the fewest cells first. The release
1.3 layout keeps 50 groups (north band 19, west column 6, channels 4, 6, 6, 4
and 5), 500 spares and 50 tie cells, 550 cells in all.

Only the fill in the way is removed (1,685 fill cells), and the rows are
filled again after legalization with new fill named ``FILLER_SPARES_*``, so
the rest of the fill keeps its names and places. The spares are legalized
with every released cell locked, and the stage stops if a released cell or a
clock-tree cell has moved, changed master or gone. The tie nets are routed on
M2 to M4 (the global router's signal layers are set to M2 to M4 before the
incremental route ends), so that the revision can cut them without touching a
held layer, and the stage stops if any tie-net shape lies above M4. Three
other nets near the groups were rerouted by the router.

``scripts/check_spare_reach.py`` is the project's own reach check. It reads
the spare layout's DEF and fails where a logic cell has no whole group within
30 um. ``make spares-reach`` runs it, writes a copy of the DEF without the
group that alone covers the most logic cells, and requires the check to fail
on that copy.

.. list-table::
   :header-rows: 1

   * - figure
     - spare layout
   * - groups, spares, tie cells
     - 50, 500, 50
   * - worst reach from a logic cell to a whole group
     - 29.92 um (``hold11423`` to group 02)
   * - logic cells that only one group reaches, most for a group
     - 1,222 (group 31)
   * - released cells moved, resized, removed
     - 0, 0, 0
   * - nets rerouted, router violations
     - 53 (50 tie nets), 0
   * - setup at SS, hold at SS and FF, in the ECO's own timing
     - +34.6, +37.3, +25.1 ps, as before the ECO

The picture shows the groups (red, drawn 1.5 um larger than they are) and
the 30 um diamond around each over the logic cells (grey) and the macros
(blue) of the metal revision's layout (run metal-eco-01). ``make spare-map``
draws it with ``scripts/spare_map.py``.

.. image:: spare_map.png
   :alt: Spare groups and their 30 um reach over the logic cells, run metal-eco-01

Metal-only revisions
--------------------

A metal revision changes the spare layout's wiring on M1 to M4 and V1 to V3
only. Every cell, fill included, stays where it is, and every shape on V4 to
V9, M5 to M9 and Pad stays as it was. The first revision puts ``GRADE`` and
``REVISION`` into ``ID``. ``make metal`` builds, checks and signs off the
revision in ``build/metal``.

The router moves neighbouring nets and clock trunks whatever their wire type,
and lowering the top routing layer on a routed database stops at the old
guides, so the changed nets are routed in a session of their own in which
every other net is held as special wiring. The steps are:

#. ``make metal-src`` copies release 1.1's patched sources and applies
   ``eco/metal_rtl.patch`` and ``eco/metal_tb.patch``. Synthesis of that copy
   at the grade's period, ``build/metal/flow/1_synth.v``, is the equivalence
   reference of the revision.
#. ``scripts/rtl_changes.py`` compares the released and the patched RTL
   signal by signal with Yosys, and lists the registers that take a signal
   which could not be proved equal. For the first revision that is
   ``u_axil_regs.s_axil_rdata``.
#. ``scripts/eco_spares.py`` compares the fan-in cones of those registers in
   the new netlist and the spare layout's netlist with an SMT solver (Z3), and
   finds that bits 8 and 12 change. Each changed input only turns from 0 to 1,
   so it is written as the old input ORed with a term. The term is searched
   among the spare layout's nets whose wiring stays on M1 to M4, first as one
   net, then as the AND of two, with solver models giving the patterns where
   the term must be 1. Every candidate is proved with the solver, and so is
   the patched netlist at each changed input. The gates are then taken from
   the spares nearest to their loads: a NAND2 for the shared term, and an
   inverter on the old input and a NAND2 for each bit. The script writes
   database edits and the list of nets to reroute.
#. ``flow/metal_eco.tcl`` applies the edits on ``spares.odb`` (reconnecting
   spare pins, cutting them from their tie nets, and moving the two data
   pins), stops if any cell was added, moved, resized or removed, removes the
   wires of the listed nets and writes ``metal_patched.def``.
#. ``flow/metal_route.tcl`` reads that DEF in a new session, copies every
   other net's wiring into special wiring, shape by shape, routes the listed
   nets on M2 to M4 and stops on any violation, open net or shape above M4.
#. ``scripts/splice_def.py`` puts the listed nets' entries of the session's
   DEF into the patched DEF and copies every other line unchanged.
#. ``flow/metal_final.tcl`` reads the spliced DEF, extracts it and writes
   ``metal.odb``, ``.v``, ``.spef`` and ``.gds``. ``scripts/compare_masks.py``
   compares the wiring of the spare layout and the revision layer by layer
   and fails if a held layer changed.

The first revision uses five spares of groups 39 and 45, adds five nets and
reroutes eleven: the new nets, the two nets of the shared term (``_10517_``
and ``net1491``), the two old data nets, and the two tie nets.

To map a later fix onto spares:

#. Write the RTL change as a new patch in ``eco/`` on top of the earlier ones
   and add it, with its testbench patch, to ``METAL_PATCHES`` in the
   Makefile.
#. Start from the last handed-off layout. The scripts start from the spare
   layout, so for a second revision you point ``flow/metal_eco.tcl`` and the
   mapping script's ``--routed``, ``--def`` and ``--groups`` inputs at the
   first revision's ``metal.odb``, ``metal.v`` and ``metal.def``, and remove
   the spares that the first revision used from the group table.
#. Run ``make metal``. The RTL comparison names the registers, and the mapping
   script proves and maps the change. If the change is not an OR of one net
   or of the AND of two to four nets into register inputs, the script stops
   and says so. You then write the gates from the spare types by hand in the
   same edit format (``metal_net`` and ``metal_connect``), and the rest of
   the flow and its checks run as before.
#. Raise the ``nets_rerouted`` goal of the revision's configuration to the new
   change's net count, and give the revision its own ``REVISION`` value.

Recovered 800 MHz layout
------------------------

Release 1.4 lays the 800 MHz grade out anew to recover power and area. The
level, ``corbina_ht_r14``, builds in its own folder, ``build/r14``.
``make r14-src`` copies release 1.1's patched sources to ``build/r14/src``
and applies ``eco/power_rtl.patch``, which puts a clock gate in front of every
macro. Synthesis runs on that copy with release 1.1's constraints. The
floorplan's queries give release 1.1's outline, macros, taps and power grid,
and ``FLOW_PINS`` places every pin as in release 1.1's final DEF, as for the
900 MHz grade. The stages then run with ``FLOW_DIR=build/r14/flow``,
``FLOW_SDC=constraints/corbina_ht_flow.sdc`` and
``FLOW_LEVERS=flow/levers_r14.tcl``. You build, check and sign off the level
with ``make r14``, which signs off with ``signoff/corbina_ht_r14.toml``.
``make r14-gds`` stops at the layout with its spares.

Levers
~~~~~~

``flow/settings.tcl`` gives every lever the value that releases 1.0 to 1.3
were built with, and then reads the file named in ``FLOW_LEVERS``. Only
``corbina_ht_r14`` names one, so the older levels build as before. At the
release their final DEFs are compared byte for byte with those of their last
clean rebuild.

.. list-table::
   :header-rows: 1
   :widths: 18 20 26 36

   * - setting
     - releases 1.0 to 1.3
     - release 1.4
     - reason
   * - ``flow_dont_use``
     - ``{*x1p*_ASAP7* *xp*_ASAP7*}``
     - the same cells, written by family (below)
     - Each family is kept out for a reason of its own, and the delay cells
       can then be let back for hold repair alone.
   * - ``flow_hold_dont_use``
     - equal to ``flow_dont_use``
     - ``flow_dont_use`` without ``HB*xp67_ASAP7*``, with
       ``HB*xp67_ASAP7_75t_SL``
     - Hold repair may use the RVT and LVT delay cells, which need fewer
       cells per path than ``BUFx2`` and ``BUFx4``.
   * - ``flow_cts_args``
     - empty
     - ``-sink_clustering_size 30 -sink_clustering_max_diameter 50``
     - Larger leaves take about 180 of the 720 tree buffers out and 0.35 mW
       of logic power (power-levers-01). Judged on hold alone at the tree
       stage, they had looked no better (hold-levers-01).
   * - ``flow_scan_reorder``
     - 0
     - 1
     - The chains are ordered by clock leaf after the tree, so that fewer
       scan hops need hold repair.

The clock-network and datapath trials are recorded in run power-levers-01.
Power recovery after routing was tried there as a setting of the ECO stage.
It changed 382 cells to a smaller drive or a higher threshold voltage, took
the flow's setup from +60.4 to +40.5 ps, rerouted 1,325 nets and left hold at
24.8 ps with ten endpoints under the margin, so it was dropped before a power
run and the flow has no such setting.

``hold_repair_cells`` in ``flow/settings.tcl`` swaps the main list for the
hold list around every ``repair_timing -hold`` of the tree, global-route and
ECO stages. It does nothing where both lists are equal.

The dont-use list of release 1.4 holds the same cells as the stock patterns,
so setup repair and sizing see the same library as in release 1.1:

.. list-table::
   :header-rows: 1
   :widths: 24 36 40

   * - family
     - patterns
     - reason
   * - fractional logic drives
     - ``*xp33_ASAP7*``, ``*xp25_ASAP7*``, ``*xp2_ASAP7*``, ``*xp5_ASAP7*``,
       ``*xp75_ASAP7*``
     - Their outputs are weak. The platform's own settings keep them out.
   * - logic cells of drive xp67
     - ``INVxp67_ASAP7*``, ``NAND2xp67_ASAP7*``, ``NOR2xp67_ASAP7*``,
       ``AOI31xp67_ASAP7*``, ``OAI31xp67_ASAP7*``
     - The same, named one by one because the delay cells share the drive
       name.
   * - drive 1.5
     - ``*x1p5_ASAP7*`` (``NAND2x1p5``, ``NOR2x1p5``)
     - The platform's own settings keep them out.
   * - delay cells
     - ``HB*xp67_ASAP7*`` (HB1xp67 to HB4xp67)
     - They add 15 to 45 ps at the fast corner and 30 to 100 ps at the slow
       one on a light load, so setup repair and buffering must not use them.
       Hold repair takes them back in RVT and LVT. The SLVT ones stay out,
       because they leak most for the least delay and count against the
       specification's 32% SLVT share.

Scan flops, clock gates and lockup latches match none of these and stay
allowed, because the layout scripts place them and repair sizes them.

Chain order after the tree
~~~~~~~~~~~~~~~~~~~~~~~~~~

With ``flow_scan_reorder`` set, the tree stage runs ``flow/scan_reorder.tcl``
after the forwarded clock port has its leaf and before setup and hold repair.
The placement's order takes no account of the tree, so most hops join flops
on two leaves, and the later-clocked capture flop then needs hold delay. The
script orders each chain again within itself:

#. It traces each chain in the netlist from ``scan_in_gate_N`` through
   repeaters to ``scan_out_gate_N``, and reads every flop's clocks, clock
   leaf (the net on ``CLK``) and clock arrival at the slow corner.
#. It checks the placement's ``reports/scan_chains.tsv`` against the traced
   chains and keeps it as ``reports/scan_chains_place.tsv``. A second run of
   the stage on the same folder finds the kept copy matching instead. The
   script stops if neither table matches.
#. It forms the units of the stitch script. A flop that samples an input
   port through repeaters and feeds exactly one other flop's ``D`` is the
   first stage of a reset synchronizer, and the pair is one unit, first stage
   directly ahead of its second (``u_reset_core`` and ``u_reset_axil``).
#. Within each chain the units stay in their clock groups (core, then the
   divider's ``axil_clk``), in the order that the placement met the groups.
   In a group, each leaf's units are sorted by falling clock arrival, so
   that within a leaf no flop is clocked later than the flop that shifts
   into it. The leaves are walked as a short path from the input gate, and
   the last group ends at the output gate. A hop into a leaf clocked later than the one it leaves costs
   1 um of path for each ps. A greedy walk is improved by reversing segments.
#. A ``scan_lockup_*`` latch (``DLLx1_ASAP7_75t_R``) sits at every change
   of clock group, clocked by the leaf of the flop before it and placed at
   that flop. The placement's latches are reused, and any that no change
   needs are removed.
#. Every scan input is cut and linked again to the output before it in the
   new order, and repeaters that then drive nothing are removed. The script
   stops if a chain would gain or lose a flop.
#. The chains are traced again, the stage stops if a trace differs from the
   new order, and ``reports/scan_chains.tsv`` is written from the trace.

The shift simulation reads the rewritten table. The figures of the layout
of run hold-levers-01:

.. list-table::
   :header-rows: 1

   * - figure
     - placement order
     - after the tree
   * - flops per chain, lockup latches
     - 996 or 997, 2
     - 996 or 997, 2
   * - hops between two clock leaves
     - 4,419
     - 806
   * - hops clocked later at the capture flop
     - 3,128
     - 460
   * - chain wire, Manhattan
     - 13.3 mm
     - 29.4 mm

Ordering by arrival inside a leaf costs wire. A short path inside each leaf
cut the wire to 21.3 mm but needed more hold cells than the limit allows
(hold-levers-01).

The shift simulation takes only the chain lengths from the table, so a stale
order would pass it. ``scripts/check_scan_chains.py`` holds the table to the
final netlist. It traces every chain from ``scan_in[n]`` through the input
AND gate (which must be gated by ``scan_mode``), repeaters and hold cells,
each flop's ``SI`` and ``QN`` and each lockup latch's ``D`` and ``Q``, to the
AND gate that drives ``scan_out[n]``, and compares the order with the table.
It fails on a difference, a chain that branches, loops or inverts between two
elements, a scan flop on no chain, an unparsed line and a missing file.
``make r14-chains`` runs it on ``build/r14/flow/spares.v`` with the rewritten
table, where it must pass, and with ``scan_chains_place.tsv`` and
``--expect-mismatch``, where the stale table must differ.

Hold census
~~~~~~~~~~~

``make r14-hold`` counts the hold-repair cells of the final layout with
``scripts/hold_buffers.tcl`` into ``build/r14/hold_buffers.tsv``, by what
each chain of them feeds. ``scripts/check_hold_census.py`` then fails if the
count is above 3,825, the specification's limit of half of release 1.1's
7,650, and the same check with a limit of 100 must fail.

Spares of the recovered layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The spares are placed into the final database by ``flow/spares.tcl``, the
900 MHz grade's spare script, after the ECO stage. ``SPARES_DB`` names
``build/r14/flow/7_eco.odb``, ``SPARES_SDC`` the layout constraints and
``SPARES_DIR`` the folder, and the script writes ``spares.odb``, ``.def``,
``.v``, ``.spef`` and ``.gds`` in ``build/r14/flow``, which sign-off and the
project's own checks read. Groups, reach, tie-net layers and the locked
released cells are as described in the section Spare cells above.

The spares come after the post-route ECO stage for two reasons. Placed before
the tree, the do-not-touch spare flop would stop the tree builder. The step
that drops unneeded groups would also size them for a design without the
clock and hold cells that the later stages add. ``make r14-reach`` runs the
reach check on the result and on a copy without one group.

Memory clock gates
~~~~~~~~~~~~~~~~~~

Each macro is clocked through its own gate (``u_gate.u_icg`` in its memory
wrapper), so its clock passes one cell more than in release 1.1. The tree
builder balances the gated branches against the rest of the tree, and the
tree stage's check that every macro is clocked within 30 ps of the
registers' range still passes. In the tree stage of run hold-levers-01 the
registers arrived at 467.3 to 499.4 ps at the slow corner and the macros at
485.7 to 500.1 ps. ``make gating-report`` times each gate's enable.

Hold margin
-----------

The chip times its four slices flat, and hold inside a block reads 4 to 6 ps
worse in that timing than in the block alone, because the chip's clock tree
drives the block's. The block therefore keeps at least 15 ps of hold slack at
SS and FF in both modes, on top of the 8 ps hold uncertainty that the
specification sets. Each hold repair of the flow aims past 15 ps by what its
own timing can differ from sign-off's.

All three hold repairs of the flow aim at 25 ps. The excess of 10 ps over
15 ps covers what the flow's own timing can read better than sign-off. On
routed wires the flow read the pixel-input hold paths up to 7.7 ps better than
sign-off, because the input delays count from a reference register that the
flow picks over both corners at once and sign-off picks for each corner alone.
The other 2 ps cover the difference between the two extractions, which was
under 1 ps on register paths (route-02 and signoff-05). The clock-tree and
global-route repairs use the same margin, so that the ECO stage only picks up
what detailed routing moves. The flow's worst hold fell by up to 10 ps from
global to detailed routing (eco-01).

Most endpoints near the margin are scan paths into ``SI``, where a flop drives
its neighbour in the chain directly, and the pixel inputs ``s_px_tdata`` into
``u_px_in``, whose minimum input delay is 0 ns at the mean clock arrival.
Neither the port registers, the AXI4-Lite registers behind the divider's gate
nor the memory clock pins share a clock-arrival cause. The buffers therefore
go on the data paths. Setup slack at SS did not fall (eco-01).

Results
-------

These figures come from the release layout, which the flow rebuilds from the
committed scripts (eco-01 layout e, signed off as signoff-06). Sign-off reads
timing in a fresh session for each mode and corner, from its own extraction.
The fakeram views are typical-only, so every figure that includes a macro arc
is an estimate.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - scan flops, chains
     - 7,969 in 8 chains of 996 or 997 flops
   * - lockup latches, synchronizer pairs
     - 2 and 2
   * - ``scan_en`` tree
     - 264 buffers in 2 levels
   * - logic cells (taps and macros aside), synthesized, placed, final
     - 29,366, 31,511, 40,220
   * - final cells with the 9,678 taps and end caps and the 12 macros
     - 49,910
   * - hold buffers in the final design
     - 7,651
   * - SLVT cells, final
     - 2,116 (5.3%)
   * - utilization, final (cells, taps and macros over the core less the
       keep-out)
     - 56.3%
   * - global route usage and overflow
     - 7.4%, none
   * - router violations, wiring above M7
     - none, none
   * - cells added by the ECO stage, nets rerouted
     - 171 hold buffers, 406 nets
   * - setup slack, functional mode at SS
     - +69.9 ps
   * - hold slack at FF, functional and shift mode
     - +20.6 ps, +20.5 ps
   * - hold slack at SS, both modes
     - +51.8 ps
   * - register clock arrival, SS / TT / FF
     - 373 to 416 / 268 to 297 / 209 to 229 ps
   * - port registers from their mean at SS
     - -6.7 to +6.6 ps (``clk``), -3.1 to +1.3 ps (``axil_clk``)
   * - ``s_axil_aclk`` port and AXI4-Lite registers' mean at SS
     - 384.6 and 391.8 ps
   * - worst clock-tree slew, SS / TT / FF
     - 46 / 33 / 30 ps

Detailed routing of the previous floorplan left two M4 spacing violations
where the table copies stood 48 nm apart. With the 1 um gap the router
clears every violation (route-01). The shift-mode hold misses of the first
routed layout were removed by the shift constraints (sta-01).

4,096-column derivative
-----------------------

Release 1.5 adds the 4,096-column derivative as the level
``corbina_ht_4096``, built in ``build/d4096``. ``make d4096-src`` copies
release 1.4's patched sources to ``build/d4096/src`` and applies
``eco/columns_rtl.patch`` and ``eco/columns_tb.patch``. Synthesis reads that
copy with ``SYNTH_DEFINES=CORBINA_HT_COLUMNS=4096`` and release 1.1's
constraints. The floorplan is the derivative's own,
``flow/2_floorplan_4096.tcl``, which shares its helpers with the block's
floorplan in ``flow/floorplan_procs.tcl`` and places the pins in the order
of release 1.1's final DEF (``FLOW_PIN_ORDER``). The floorplan document
derives its outline, regions and pins. The grid is the block's
(``flow/pdn.tcl``), derived again for the derivative's current in the power
grid document.

The later stages are the block's scripts with ``FLOW_DIR=build/d4096/flow``,
``FLOW_SDC=constraints/corbina_ht_flow.sdc`` and release 1.4's levers,
``FLOW_LEVERS=flow/levers_r14.tcl``: the delay cells for hold repair alone,
the chains ordered by clock leaf after the tree, and tree leaves of up to 30
sinks within 50 um. The spare script then runs on the ECO stage's database
with ``SPARES_DB=build/d4096/flow/7_eco.odb`` and
``SPARES_DIR=build/d4096/flow``. The derivative sets no lever of its own, and
no older level reads any of these settings, so releases 1.0 to 1.4 rebuild to
the same final DEFs.

You build, check and sign off the level with ``make d4096``, which signs off
with ``signoff/corbina_ht_4096.toml`` and then runs the own checks
(``make d4096-checks``). ``make d4096-gds`` stops at the layout with its
spares. The whole layout takes about four minutes on eight threads.

.. list-table:: Layout of d4096-route-01
   :header-rows: 1

   * - figure
     - release 1.4 (r14-route-01)
     - derivative
   * - cells, taps and memories included
     - 46,059
     - 42,440
   * - logic cells, spare and tie cells among them
     - 36,369 (517)
     - 35,103 (440)
   * - chains, flops per chain, lockup latches
     - 8, 996 or 997, 2
     - 8, 965 or 966, 2
   * - tree buffers, leaf buffers
     - 540, 432
     - 541, 396
   * - register clock arrival at SS, tree stage
     - 411.5 to 440.9 ps
     - 388.9 to 416.5 ps
   * - chain wire, placement order to after the tree
     - 13.6 to 31.8 mm
     - 13.6 to 31.2 mm
   * - flow's setup at SS, hold at FF after the ECO stage
     - +55.4 ps, +25.0 ps
     - +32.8 ps, +24.9 ps
   * - cells added and nets rerouted by the ECO stage
     - 146, 298
     - 120, 242
   * - hold-repair cells (census)
     - 3,373
     - 2,840
   * - spare groups, cells, worst reach
     - 47, 517, 29.862 um
     - 40, 440, 29.781 um
   * - SLVT share, synthesized and final
     - 7.1%, 3.9%
     - 6.0%, 2.5%

The worst setup path is the error loop's, from lane 1's ``right_term`` to
``mid_sum``, as in the block. The lanes sit in a logic region 60 um wide
between the table column and the error-line row instead of the block's band,
and the loop keeps 47.4 ps at sign-off (release 1.4: 74.0 ps).

Metal revisions of release 1.6
------------------------------

Release 1.6 fixes the tile gate of release 1.4's layout and of the
derivative's in metal alone, by the method of the section Metal-only
revisions, and puts ``REVISION`` 1 into ``ID``. Each revision starts from its
base layout with spares, ``build/r14/flow/spares`` and
``build/d4096/flow/spares``, and writes ``metal.odb``, ``.def``, ``.v``,
``.spef`` and ``.gds`` into ``build/r14_metal/flow`` and
``build/d4096_metal/flow``. Every cell, fill included, keeps its master,
place and orientation, and only M1 to M4 and V1 to V3 may change.

.. list-table::
   :header-rows: 1

   * - level
     - base layout
     - defines
     - make target
   * - ``corbina_ht_r14_metal``
     - release 1.4's ``spares.odb``
     - ``CORBINA_HT_REVISION=1``
     - ``make r14-metal``
   * - ``corbina_ht_4096_metal``
     - the derivative's ``spares.odb``
     - ``CORBINA_HT_COLUMNS=4096 CORBINA_HT_REVISION=1``
     - ``make d4096-metal``

``make r16-src`` copies the derivative's patched sources to ``build/r16/src``
and applies ``eco/revision_rtl.patch`` and ``eco/revision_tb.patch``, so both
revisions and every later layout share one RTL. Synthesis of that copy with
each level's defines is the revision's equivalence reference
(``build/r14_metal/flow/1_synth.v``, 29,630 cells, and
``build/d4096_metal/flow/1_synth.v``, 30,787 cells, run r16-metal-01). The
steps are those of release 1.3, with the base database given by
``METAL_DB`` and the revision's folder by ``METAL_DIR``:

#. ``scripts/rtl_changes.py`` compares each released RTL with the revised one
   at the level's defines and finds one changed signal in both,
   ``u_axil_regs.register_value``, which only ``s_axil_rdata`` takes. The
   gate's test enable does not show there, because the memories and the
   clock gate are empty modules in that comparison.
#. ``scripts/gate_enable_fix.py`` writes the gate's edit from the released
   netlist and DEF. It cuts ``SE`` of ``u_core.u_tile.u_tile.u_gate.u_icg``
   from its tie cell and joins it to a net of the ``scan_en`` tree.
#. ``scripts/eco_spares.py`` finds that ``s_axil_rdata[12]`` is the one
   changed register input of 32 and maps its new term onto spares.
#. ``flow/metal_eco.tcl`` makes both edits, ``flow/metal_route.tcl`` routes
   the listed nets on M2 to M4 with every other net held as special wiring,
   ``scripts/splice_def.py`` puts their wiring into the patched DEF, and
   ``flow/metal_final.tcl`` writes the revision's database, netlist,
   parasitics and GDS.

The tile's own three gate kinds (12 gates) share a buffered scan-enable net,
``net14`` in release 1.4 and ``net2830`` in the derivative, and both nets have
wiring above M4. A rerouted net is routed again on M2 to M4 alone, so taking
that net would change held masks. The script therefore takes the net of the
``scan_en`` tree whose wiring stays on M1 to M4 and whose nearest load lies
closest to the gate, and first traces it back to ``scan_en`` through buffers.
The tie cells stay in place without a load, since no cell may be removed.

.. list-table:: The gate's edit (r16-metal-01)
   :header-rows: 1

   * - revision
     - old driver of ``SE``
     - net joined
     - its driver and loads before
     - nearest load
   * - ``corbina_ht_r14_metal``
     - ``u_icg_3293`` (``TIELOx1``), ``net3293``
     - ``scan_en_buf_0_0_y``
     - ``BUFx4``, 31
     - 38.6 um
   * - ``corbina_ht_4096_metal``
     - ``u_icg_2732`` (``TIELOx1``), ``net2732``
     - ``scan_en_buf_0_73_y``
     - ``BUFx4``, 30
     - 1.8 um

On the derivative the new term of bit 12 is the AND of two nets, as in the
900 MHz revision, and three spares of group 24 build it: two NAND2 and an
inverter. On release 1.4's layout the only single net that gives the term,
``_10556_``, has wiring on M5, and no pair of nets on M1 to M4 gives it, so
the term search goes on to AND terms of three and four nets. It found
``_10380_ AND _10385_ AND _10400_ AND _10444_``, built as the NOR2 of two
NAND2 and ORed into the old data with a NOR2 and an inverter, five spares of
groups 28 and 37. With the four-net search, the script writes release 1.3's
change list as before, and release 1.3's rebuilt ``metal.def`` has
release-06's checksum.

.. list-table:: Change and reroute (r16-metal-01)
   :header-rows: 1

   * - figure
     - ``corbina_ht_r14_metal``
     - ``corbina_ht_4096_metal``
   * - spares used
     - ``spare_28_nand0``, ``spare_28_nand1``, ``spare_28_nor0``,
       ``spare_28_nor1``, ``spare_37_inv0``, 21.9 to 22.4 um from the
       register
     - ``spare_24_nand0``, ``spare_24_nand1``, ``spare_24_inv1``, 14.8 to
       15.5 um from the register
   * - nets rerouted
     - 14: the gate's 2, the 5 new nets, the 4 decode nets, the old data net,
       2 tie nets
     - 9: the gate's 2, the 3 new nets, the 2 decode nets, the old data net,
       1 tie net
   * - nets held, shapes held
     - 38,348, 692,567
     - 36,948, 671,634
   * - new wire on M2, M3, M4
     - 8.6, 201.3, 120.9 um
     - 4.0, 73.9, 46.5 um
   * - router violations, shapes above M4
     - 0, 0
     - 0, 0
   * - cells in place, fill included
     - 957,702
     - 704,286

``scripts/compare_masks.py`` compared each revision with its base layout.
M1 to M4 and V1 to V3 changed on the listed nets alone, every placement is
the same, and V4 to V9, M5 to M9 and Pad are unchanged. The flow's timing of
each revision equals that of its base layout to 0.1 ps: setup +55.4 ps at
SS and hold +45.2 ps at SS and +25.0 ps at FF on release 1.4's revision,
+32.8, +55.8 and +24.9 ps on the derivative's.

Each level's sign-off configuration, ``signoff/corbina_ht_r14_metal.toml``
and ``signoff/corbina_ht_4096_metal.toml``, includes its base layout's locked
limits and freezes ``base_layers``, ``clock_tree``, ``pins``, ``pin_order``
and ``outline`` against the base layout's ``spares.def``, with V4 to V9, M5
to M9 and Pad held. Its goals are the change list's net count as the ceiling
on ``nets_rerouted`` (14 and 9), no cell added, moved, resized or removed,
and the base layout's goals: release 1.4's power, logic power, setup and
hold for the first, the derivative's die area (in its locked limits) and
hold for the second.

The reach check counts a group as whole while all its cells stand, used or
not, so on the revisions it still counts groups 24, 28 and 37 as whole,
although some of their spares are now in use.

900 MHz layout of release 1.7
-----------------------------

Release 1.7 lays the 900 MHz grade out anew from release 1.6's RTL, with its
memory clock gates, in release 1.1's outline, pins and grid. The level,
``corbina_ht_900_r17``, builds in ``build/r17``. Synthesis reads
``build/r16/src`` with ``CORBINA_HT_GRADE=1`` and ``CORBINA_HT_REVISION=2``
and the grade's constraints, and the stages run with
``FLOW_DIR=build/r17/flow``, ``FLOW_SDC=constraints/corbina_ht_900_flow.sdc``,
``FLOW_PINS`` on release 1.1's final DEF and
``FLOW_LEVERS=flow/levers_r17.tcl``. Spares are placed into the final
database as for release 1.4. You build, check and sign off the level with
``make r17``; ``make r17-gds`` stops at the layout with its spares.

``flow/levers_r17.tcl`` starts from release 1.4's levers and adds one
setting. Each lever was judged at the tree stage from one placement, with
that lever alone changed, and the tree leaves also by the power of a final
layout (run r17-route-01):

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - lever
     - release 1.7
     - effect
   * - delay cells for hold repair (``flow_hold_dont_use``)
     - kept
     - 1,417 hold cells at the tree stage against 2,026 without them
   * - chains reordered by clock leaf after the tree
     - kept
     - 1,417 hold cells against 4,655 without it; the scan wire grows from
       12.8 to 29.7 mm, and two lockup latches are added
   * - larger tree leaves (``flow_cts_args``)
     - kept
     - 778 against 787 clock buffers at the tree stage, with 93 um less tree
       wire, 21 ps less insertion and 62 fewer hold cells without them; in
       the final layout the clock buffers draw 3.01 against 3.20 mW
   * - one-leaf scan hops repaired to 20 ps (``flow_leaf_hold_margin``)
     - new
     - 1,417 hold cells against 3,126 at the 25 ps margin

``flow_leaf_hold_margin`` is read by ``repair_hold`` in ``flow/settings.tcl``,
which the tree, global-route and ECO stages call for every hold repair. With
the setting empty, as on every other level, it repairs all endpoints to the
stage's margin as before. With it set, the hold checks into ``SI`` of the
flops whose chain predecessor hangs on the same clock leaf (7,148 here,
found through any hold cells of an earlier stage) are disabled while every
other endpoint is repaired to the stage's margin, and are then repaired to
their own margin. The chip cannot skew one leaf against itself, so those hops
need no share of the block's reserve for the chip's flat timing, and sign-off
read hold 2 to 3 ps under the flow's own figure on release 1.4's layout. The
ECO stage's count of endpoints under its 25 ps margin therefore holds these
hops after repair.

The final layout has 778 clock buffers with 426.6 to 455.1 ps of insertion
at the tree stage, no global-route overflow, 2,393 hold-repair cells and 48
spare groups with a worst reach of 29.916 um. The memory gates add one cell
level to each macro clock. Their enable paths are clock-gating checks at
1.111 ns, with at least +229.3 ps of setup and +100.1 ps of hold over the
three corners (``make gating-report``).

Compact layout of release 1.8
-----------------------------

Release 1.8 lays the 800 MHz grade out in a compact outline of its own,
299.70 x 213.84 um, described in the floorplan and power grid descriptions.
The level, ``corbina_ht_compact``, builds in ``build/compact``. Synthesis
reads ``build/r16/src`` with ``CORBINA_HT_GRADE=0`` and
``CORBINA_HT_REVISION=2`` and the 800 MHz constraints, and keeps the best of
four draws. The stages run with ``FLOW_DIR=build/compact/flow``, the 800 MHz
layout constraints, ``FLOW_PIN_TABLE=flow/pins_r11.tsv`` and
``FLOW_LEVERS=flow/levers_compact.tcl``, and the floorplan is
``flow/2_floorplan_compact.tcl``. Spares are placed into the final database
as for release 1.4. You build, check and sign off the level with
``make compact``; ``make compact-gds`` stops at the layout with its spares.

``flow/levers_compact.tcl`` starts from release 1.7's levers and adds power
recovery on global routes. The levers were judged by sign-off's power on the
workload, the figure that the level's goals use (run compact-route-01):

.. list-table::
   :header-rows: 1
   :widths: 24 16 60

   * - lever
     - release 1.8
     - effect
   * - delay cells for hold repair, chains reordered by clock leaf after the
       tree, one-leaf scan hops repaired to 20 ps
     - kept from release 1.7
     - 1,939 hold-repair cells in the final layout (release 1.4: 3,373)
   * - larger tree leaves (``flow_cts_args``)
     - kept
     - 43.24 mW against 43.70 mW with the tree builder's own leaves
   * - best of four synthesis draws (``SYNTH_TRIES``)
     - new
     - 29,484 cells against 31,197 for the first draw, 43.12 against
       43.24 mW
   * - power recovery on global routes (``flow_recover_power``,
       ``flow_recover_margin``)
     - new
     - paths with more than 20 ps of setup are sized down or raised in
       threshold before detailed routing, 43.17 against 43.24 mW
   * - table copies at the top of the west column
     - new (floorplan)
     - 42.91 mW with the two levers above, against 43.32 mW with the copies
       on the keep-out

``flow_recover_power`` and ``flow_recover_margin`` are read by the route
stage. With the first empty, as on every other level, the stage runs as
before, and release 1.4's layout rebuilds byte for byte with it.

The final layout has 649 clock buffers with 437.8 to 464.7 ps of insertion
and 26.9 ps of skew at the tree stage, no global-route overflow, 0 router
violations, 1,939 hold-repair cells and 46 spare groups with a worst reach of
29.916 um. The tree's size depends on the placement more than on its
settings here: over the trials it ranged from 592 to 951 buffers with the
same leaf bounds, because the tree builder takes smaller leaves where the
rows beside the registers are full.

Reset ECO of release 1.9
------------------------

Release 1.9's RTL change (``eco/reset_rtl.patch``) reaches each of the four
hand-off layouts as an ECO on its released layout, in ``reset/`` under the
level's flow folder. The level's synthesis of release 1.9's RTL with its own
defines and constraints is the reference. ``scripts/eco_cones.py`` finds the
register inputs and outputs whose function changed, copies their cones from
the reference with the layout's nets reused where their values agree, and
proves with ABC every register input and output whose support changed, and
every patched cone, equal to the reference. ``flow/eco_reset.tcl`` then:

1. takes out the fill and applies the edits;
2. puts each new cell at the middle of its pins, locks every cell of the
   layout and repairs slew, capacitance and setup on the new nets only,
   with a setup margin of 5 ps (hold is timed, not repaired, because the
   layout's own paths sit below a repair margin of 25 ps by design);
3. moves any new cell that repair left out of every whole spare group's
   reach towards its nearest group (``scripts/check_spare_reach.py mend``),
   and legalizes the new cells;
4. stops if a cell of the layout moved, changed or went;
5. routes the touched nets incrementally, and reroutes in full any net with a
   router violation;
6. fills the rows again, ties the new cells and the fill to the supplies
   (adding the global connection rules where the database has none) and
   stops on any supply pin on no net;
7. extracts each corner, times the paths through the new cells and stops if
   their hold is below the block's 15 ps reserve.

On the four levels it adds 33 to 37 cells and reroutes 81 to 85 nets, with
the stage's setup and hold at each level's figures before the change within
0.1 ps (reset-eco-01).

Power-up ECO of release 1.10
----------------------------

Release 1.10's RTL change (``eco/powerup_rtl.patch``) adds ``!axil_reset``
to the five AXI4-Lite output gates. It reaches each hand-off layout as a
second ECO, on release 1.9's layout, in ``powerup/`` under the level's flow
folder. The same cone script and stage run with their own name, cell prefix
(``eco110_``) and constraint files, and the level's synthesis of release
1.10's RTL is the reference. The stage reads
``corbina_ht_axil_reset_gate.sdc`` as well as the reset gates' file, so it
leaves ``axil_reset``'s new paths to the ports untimed (constraints
description, section Exceptions).

On each level the cone script finds the five outputs changed and no
register input, proves each patched output equal to the reference, and adds
four three-input gates (AND3, with one NOR3 on ``corbina_ht_4096_metal``)
and a buffer. ``s_axil_awready`` and ``s_axil_wready`` come from one
register, so they share a gate, and the buffer drives the second port. The
edits move the five port buffers onto the new gates, so release 1.9's four
gates and buffer for those ports drive nothing. The stage takes out such
cells of the earlier change (``ECO_REPLACES``, prefix ``eco19_``), since a
floating output leaves an endpoint with no clock, and every other cell stays
locked and checked. Repair adds nothing. Each ECO adds five cells, removes
five and reroutes 11 to 14 nets, and the stage's setup and hold stay at the
figures before the change (powerup-eco-01). The revisions therefore keep the
cell counts of release 1.9's ECO against the metal revision (37 added on
``corbina_ht_r14_metal`` and 34 on ``corbina_ht_4096_metal``).
