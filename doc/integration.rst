Integration notes
=================

Corbina-HT is one slice of the halftoner. The chip holds four of them, each
driving one 6,144-column module of the print bar. This page gives you what you
need to place, time and bring up four slices: the hand-off views, the clock
insertion, the port timing, scan, BIST and resets, the bumps and the rules
over the block. Ports and registers are in the interface description, the
sizes in the floorplan and power-grid descriptions. Unless a figure names
another run, it comes from the release 1.0 layout of run signoff-06. Release
1.1 adds 31 cells to that layout and moves none (r11-eco-01). Its timing
models differ from release 1.0's by at most 0.03 ps, so the clock, port and
IR figures below hold for both releases. Release 1.1's views are in
``build/eco/flow/views/``. The 900 MHz grade of release 1.2, the recovered
800 MHz layout of release 1.4, which replaces release 1.1's layout for the
chip, the 4,096-column derivative of release 1.5 and the metal revisions of
release 1.6, which replace the layouts of releases 1.4 and 1.5 for the chip,
have their own sections below.

Hand-off views
--------------

``make views`` writes the views into ``build/flow/views/`` from the final
database of the ECO stage, and then holds the abstract and the timing models
to that database (``scripts/check_views.py``, run views-01).

.. list-table::
   :header-rows: 1

   * - view
     - file
     - notes
   * - layout
     - ``corbina_ht.gds``
     - the SRAM cells are empty, since the kit ships no layout for them; the
       chip merges the memories' own layout
   * - abstract
     - ``corbina_ht.lef``
     - pins on the edges given below, obstructions on M1 to M9
   * - timing
     - ``corbina_ht_ss.lib``, ``corbina_ht_tt.lib``, ``corbina_ht_ff.lib``
     - one session per corner, written without the boundary driving cells
   * - netlist
     - ``corbina_ht.v``
     - the final netlist with scan, without fill and tap cells
   * - parasitics
     - ``corbina_ht.spef``
     - extracted from the routed layout
   * - constraints
     - ``corbina_ht_func.sdc``, ``corbina_ht_shift.sdc``
     - one file per mode

Every timing figure rests on the typical-only views of the SRAM macros,
derated by 10%, and is an estimate until the chip has characterized memories.
That covers every slack, every arc of the timing models that passes a memory,
the power and the IR drop.

Placement on the chip
---------------------

The outline is 323.46 x 231.12 um, long side east-west. The module PLL sits
in the 50 x 50 um keep-out at the southwest corner, which blocks cells and M1
to M7. Pixels enter on the west edge, primaries leave on the east edge, and
the AXI4-Lite and scan ports are on the north edge. ``clk`` and ``rst_n``
enter on the south edge just east of the keep-out, where the clock trunk
starts.

You must place each slice with its origin on the bump grid, so that bumps lie
at (25 + 50i, 25 + 50j) um from the slice's origin. M8 and M9 carry
interleaved VDD and VSS straps under every bump pad, so either net assignment
serves. The block uses M1 to M7 for signals and M8 and M9 for its supply
straps alone. The chip must not route signals over the block on any layer,
and must keep its own cells and wires out of the PLL keep-out.

Clock insertion
---------------

The chip balances its clock to the ``clk`` pin of each slice. The figures
below are the late arrivals from the ``clk`` pin, with the constraints' 5%
late derate, read by ``make clock-report`` on the final layout.

.. list-table::
   :header-rows: 1

   * - corner
     - registers on ``clk``, least / mean / greatest
     - SRAM clock pins, least / mean / greatest
     - AXI4-Lite registers, mean
     - ``s_axil_aclk`` port
   * - SS
     - 372.9 / 393.3 / 415.8 ps
     - 383.2 / 391.7 / 397.0 ps
     - 391.8 ps
     - 384.6 ps
   * - TT
     - 268.4 / 281.9 / 297.0 ps
     - 275.1 / 279.7 / 283.4 ps
     - 283.0 ps
     - 278.3 ps
   * - FF
     - 209.2 / 218.8 / 229.2 ps
     - 212.8 / 216.0 / 219.1 ps
     - 221.4 ps
     - 217.7 ps

Shift mode has the same tree, with ``scan_clk`` on the same pin. The timing
models give the arc from ``clk`` to ``s_axil_aclk`` without derate: 333 to
366 ps at SS, 243 to 262 ps at TT and 191 to 205 ps at FF.

Port timing
-----------

The chip must meet the port budgets of the specification, which the
constraints hold. Each budget counts from the mean clock arrival of the
block's port registers (the table above), the minimum delay is 0 and the
uncertainty is 35 ps for setup and 8 ps for hold.

.. list-table::
   :header-rows: 1

   * - interface
     - clock
     - the chip's share of the period
   * - ``s_px_*`` inputs, ``s_px_tready`` output
     - ``clk``
     - 560 ps
   * - ``m_pr_*`` outputs, ``m_pr_tready`` input
     - ``clk``
     - 500 ps
   * - AXI4-Lite channels
     - ``s_axil_aclk``
     - 1,250 ps
   * - ``scan_in*``, ``scan_out*``, ``scan_en``, ``scan_mode`` (shift)
     - ``scan_clk``
     - 4,000 ps

The timing models hold the same ports as arcs against the ``clk`` pin at 0 ps
input slew and 4 fF load, with the block's clock insertion included. Setup
values are negative because the insertion delays the capture.

.. list-table::
   :header-rows: 1

   * - arcs at the ``clk`` pin
     - SS
     - FF
   * - ``s_px_*`` setup / hold
     - -159 to -33 / 199 to 248 ps
     - -102 to -43 / 131 to 153 ps
   * - ``m_pr_tready`` setup / hold
     - -122 to -91 / 226 to 241 ps
     - -81 to -69 / 136 to 146 ps
   * - ``m_pr_*`` clock to output
     - 565 to 701 ps
     - 300 to 357 ps
   * - ``s_px_tready`` clock to output
     - 573 to 618 ps
     - 304 to 321 ps
   * - AXI4-Lite outputs, clock to output
     - 481 to 598 ps
     - 261 to 310 ps

Hold inside the block is at least +20.5 ps in both modes at FF (signoff-06),
which leaves more than the 4 to 6 ps that the chip's flat timing reads worse
than the block alone. The AXI4-Lite master must run on ``s_axil_aclk``,
because the divider's phase is the block's own and the channel budgets count
from that pin.

Clocks
------

``clk`` comes from the module PLL at 800 MHz. The block divides it by two for
its AXI4-Lite logic and forwards the divided clock on ``s_axil_aclk``. The
forwarded clock never runs faster than 400 MHz. It stops, low, only while
both resets are asserted together.

Scan
----

There are eight chains, ``scan_in[i]`` to ``scan_out[i]`` for i from 0 to 7,
seven of 996 flops and one of 997 in release 1.0. Release 1.1 puts its two
new flops into chain 6, which then has 998. Chains 6 and 7 cross from the core branch
of the clock tree to the AXI4-Lite branch through the lockup latches
``scan_lockup_6_0`` and ``scan_lockup_7_0``. Each scan flop passes its bit on
from its inverted output, so a bit is inverted once for every flop it passes
through. The order of every chain is in ``build/flow/reports/scan_chains.tsv``,
and for release 1.1 in ``build/eco/flow/reports/scan_chains.tsv``.

To shift, you hold ``scan_mode`` at 1, which opens the divider's gate so that
every flop runs on ``clk``, and ``scan_en`` at 1, and apply up to 100 MHz on
``clk``. Data enters on ``scan_in[i]`` and leaves on ``scan_out[i]`` within the
4 ns port budget. Both scan data ports are gated by ``scan_mode``, so they are
constants in functional mode. ``make scan-sim`` shifts a pattern through every
chain of the final netlist.

BIST and resets
---------------

Both resets are asynchronous inputs, synchronized inside the block. Assert
both together at power-up, each for at least its minimum length.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - use
   * - ``rst_n``
     - 4 ``clk`` cycles
     - core: streams, lanes, BIST and memory windows
   * - ``s_axil_aresetn``
     - 8 ``clk`` cycles
     - AXI4-Lite registers and channels

Either reset alone leaves the other side working, as the interface
description states.

In the four layouts that the chip takes, each reset input also pulls its
port's ready and valid outputs low at once, through one gate each (release
1.9). Your timing then sees paths from ``rst_n`` to ``s_px_tready`` and
``m_pr_tvalid``, and from ``s_axil_aresetn`` to the five AXI4-Lite readies
and valids. Only the reset's assertion travels them, so the hand-off views
carry ``corbina_ht_reset_gates.sdc``, which removes them beside the mode's
own constraints. The outputs then fall one gate and the port buffer after
the reset input, with no bound in the constraints, so a chip that needs one
times these paths from the layout's parasitics.

From release 1.10 the five AXI4-Lite outputs are also held low by
``axil_reset``, a ``clk`` register, until the AXI4-Lite registers have been
cleared. No change of it reaches a port, so the hand-off views carry
``corbina_ht_axil_reset_gate.sdc``, which removes its paths to those ports
in functional mode. Apply that file in the functional mode only, after the
mode's own constraints. The timing models leave the paths out as well, so
their AXI4-Lite arcs are those of the registers, as before.

To run the memory BIST, clear ``CTRL.ENABLE``, wait for ``STATUS.BUSY`` to
fall, write 1 to ``BIST_CTRL`` and poll ``BIST_STATUS`` until ``DONE`` is
set. March C- runs on all twelve macros at once and takes about 20,500
``clk`` cycles. ``PASS`` must then be 1 and every ``FAIL`` bit (16 to 27, one
per macro) 0. The tables and tile must be loaded again afterwards. On the
final netlist the BIST passes, and with a memory model that ORs its writes it
reports exactly the macros of that type (bist-01).

Power and IR drop
-----------------

The block draws 60.7 mW at TT on the sustained workload (signoff-06), and its
own static drop at 1.25 times that power is at most 1.88% of 0.70 V per rail
for either bump assignment (ir-02). The specification allows 3% per rail in
all, and the drops of the levels add, so the chip's bumps, package and own
grid may take the remaining 1.12% (7.8 mV) at that load.

900 MHz grade
-------------

The 900 MHz grade (release 1.2) has release 1.1's outline, pins, bumps and
grid, so it drops into the same place on the chip as either 800 MHz release.
``make g900`` builds its views into ``build/g900/flow/views/``, with the
grade's constraints ``corbina_ht_900_func.sdc`` and ``corbina_ht_900_shift.sdc``.
What the chip sees differently is listed below. The grade's figures come from
run g900-signoff-01 and the project's own checks of that layout.

.. list-table::
   :header-rows: 1

   * - item
     - 900 MHz grade
   * - ``clk`` from the module PLL, forwarded ``s_axil_aclk``
     - 900 MHz, 450 MHz
   * - the chip's share of the period: ``s_px_*``, ``m_pr_*``, AXI4-Lite
     - 500 ps, 445 ps, 1,111 ps
   * - registers on ``clk`` at SS, least / mean / greatest
     - 395.5 / 414.1 / 449.0 ps
   * - registers on ``clk`` at TT and FF, mean
     - 296.3 ps and 229.4 ps
   * - ``s_axil_aclk`` port at SS / TT / FF
     - 402.7 / 290.9 / 227.2 ps
   * - hold inside the block at FF, both modes
     - +22.9 ps
   * - workload power at TT
     - 68.2 mW
   * - the block's own static drop at 1.25 times that power
     - at most 2.11% of 0.70 V per rail, which leaves the chip 0.89%
       (6.2 mV)

The clock insertion is about 20 ps later than in the 800 MHz releases, so the
chip balances its clock to the grade's own timing models. Scan, the BIST,
resets, bring-up and the register map are the same in both grades. Reset
lengths are counted in ``clk`` cycles, so in time they shrink by 8/9 with the
clock.

The grade is signed off at 900 MHz only. Each of its setup checks at
1.111 ns is stricter than the same check at 1.25 ns, ports included, and hold
does not depend on the period, so it can also run at 800 MHz, but no sign-off
run covers that.

Metal revision of the 900 MHz grade
-----------------------------------

Release 1.3 hands off the 900 MHz grade as its first metal revision, which
replaces release 1.2's grade for the chip. It is release 1.2's layout with 550
spare and tie cells added (the spare layout) and a change in M1 to M4 and V1
to V3 alone, so its outline, pins, bumps, grid and clock tree are release
1.2's, and it drops into the same place. ``make metal`` builds its views into
``build/metal/flow/views/``, with the grade's constraints. Its figures in the
table above are replaced by those of run metal-signoff-01, which differ from
release 1.2's only within the noise of the spares' tie nets.

Software tells the builds apart by ``ID``:

.. list-table::
   :header-rows: 1

   * - layout
     - ``ID``
   * - release 1.6 metal revision of release 1.4's layout, 800 MHz (handed off)
     - 0x4854_1010
   * - release 1.6 metal revision of the derivative, 800 MHz (handed off)
     - 0x4834_1010
   * - release 1.7 layout, 900 MHz (handed off)
     - 0x4854_2110
   * - release 1.8 compact outline, 800 MHz (handed off)
     - 0x4854_2010
   * - release 1.3 metal revision, 900 MHz
     - 0x4854_1110
   * - release 1.4 recovered layout, or release 1.0 or 1.1, 800 MHz
     - 0x4854_0010
   * - release 1.5 derivative, 800 MHz
     - 0x4834_0010

Bits 11:8 (``GRADE``) tell the boot code which clock to program into the
module PLL, 1 for 900 MHz and 0 for 800 MHz. Release 1.2's grade and the spare
layout also read 0x4854_0010. Neither is handed off, so a slice that reads
``GRADE`` 0 is an 800 MHz slice. The spare layout is signed off only as the
base of the metal revision. Bits 15:12 (``REVISION``) count the layouts of
one part number and grade that have been handed to the chip since the field
was added, new layouts and metal revisions alike, and layouts built before it
read 0. On an 800 MHz slice ``REVISION`` 0 marks a layout of releases 1.0 to
1.5, and 1 one of release 1.6's revisions. On a 900 MHz slice 1 marks release
1.3's metal revision and 2 release 1.7's layout, whose first metal revision
would read 3.

The spares add nothing that the chip sees: their outputs are open, their
inputs tied low in each group, and the spare flops are outside the clock tree
and the scan chains. A later fix in metal alone starts from the revision's
layout, as the section "Metal-only revisions" of "Placement, scan, clock tree
and routing" describes.

Recovered 800 MHz layout
------------------------

Release 1.4 hands off a new layout of the 800 MHz grade, which replaces
release 1.1's layout for the chip. It has release 1.1's function, outline,
pins, pin order, bumps and grid, reads the same ``ID`` (0x4854_0010), and
draws 42.95 mW on the workload where release 1.1 draws 60.67 mW
(r14-signoff-01). Each macro's clock now passes a clock gate, and the tree is
built anew with larger leaves, so the layout is not a timing drop-in for
release 1.1. The chip balances its clock to the new layout's own timing
models, which ``make r14`` writes into ``build/r14/flow/views/`` with release
1.1's constraints. The figures below come from ``make clock-report`` and the
views of release 1.1 (r11-eco-01) and of release 1.4 (r14-signoff-01), read
the same way as the tables above.

.. list-table:: Clock insertion from the ``clk`` pin, late, with 5% derate
   :header-rows: 1

   * - corner
     - layout
     - registers on ``clk``, least / mean / greatest
     - SRAM clock pins, least / mean / greatest
     - AXI4-Lite registers, mean
     - ``s_axil_aclk`` port
   * - SS
     - release 1.1
     - 373.0 / 393.3 / 415.8 ps
     - 383.2 / 391.7 / 397.0 ps
     - 391.8 ps
     - 384.6 ps
   * - SS
     - release 1.4
     - 361.5 / 381.2 / 397.9 ps
     - 354.8 / 372.7 / 398.1 ps
     - 385.4 ps
     - 377.8 ps
   * - TT
     - release 1.1
     - 268.4 / 282.0 / 297.0 ps
     - 275.1 / 279.7 / 283.4 ps
     - 283.0 ps
     - 278.3 ps
   * - TT
     - release 1.4
     - 258.3 / 270.7 / 281.9 ps
     - 253.5 / 266.3 / 280.7 ps
     - 273.4 ps
     - 268.2 ps
   * - FF
     - release 1.1
     - 209.2 / 218.8 / 229.2 ps
     - 212.8 / 216.0 / 219.1 ps
     - 221.4 ps
     - 217.7 ps
   * - FF
     - release 1.4
     - 198.8 / 208.3 / 219.0 ps
     - 196.4 / 206.3 / 214.5 ps
     - 209.7 ps
     - 205.8 ps

The core port registers' mean arrival, from which the pixel and primary
budgets count, moves from 391.8 to 373.8 ps at SS, 281.4 to 266.1 ps at TT
and 218.7 to 205.1 ps at FF.

.. list-table:: Arcs at the ``clk`` pin, 0 ps input slew, 4 fF load
   :header-rows: 1

   * - arc
     - release 1.1, SS
     - release 1.4, SS
     - release 1.1, FF
     - release 1.4, FF
   * - ``s_px_*`` setup / hold
     - -159 to -92 / 188 to 245 ps
     - -147 to -73 / 166 to 228 ps
     - -102 to -77 / 127 to 153 ps
     - -91 to -60 / 107 to 139 ps
   * - ``m_pr_tready`` setup / hold
     - -122 to -91 / 226 to 241 ps
     - -43 to 11 / 175 to 176 ps
     - -81 to -69 / 136 to 146 ps
     - -44 to -28 / 112 to 120 ps
   * - ``m_pr_*`` clock to output
     - 565 to 701 ps
     - 548 to 677 ps
     - 300 to 357 ps
     - 289 to 343 ps
   * - ``s_px_tready`` clock to output
     - 573 to 618 ps
     - 611 to 652 ps
     - 303 to 320 ps
     - 320 to 337 ps
   * - AXI4-Lite outputs, clock to output
     - 480 to 598 ps
     - 482 to 614 ps
     - 261 to 310 ps
     - 254 to 311 ps

The block still meets every port budget of the specification against its own
port registers, so a chip that times the slice from the new models needs no
other change. A chip that kept release 1.1's models would misjudge the
``m_pr_tready`` setup by up to 102 ps at SS and ``s_px_tready`` by up to
38 ps. Hold inside the block is at least +22.1 ps at FF in both modes.

The gates add no port and change no register, so scan, the BIST, resets and
bring-up are as for release 1.1. The chains keep their ports but not their
order, which is in ``build/r14/flow/reports/scan_chains.tsv``. Chains 6 and 7
still cross to the AXI4-Lite branch through one lockup latch each. The spare
cells add nothing that the chip sees, as in the 900 MHz grade.

4,096-column derivative
-----------------------

Release 1.5 hands off a second slice for a narrower print module, 4,096
columns wide, which runs at 375,000 lines per second at the same 800 MHz
clock. It is release 1.4's function at 4,096 columns with six error-line
macros, in its own outline of 279.18 x 199.26 um (1.401:1). It reads ``ID``
0x4834_0010, so software tells it from the 6,144-column slice (0x4854) by
bits 31:16. A band is 4,096 columns, ``s_px_tlast`` marks column 4,095, and
``BIST_STATUS.FAIL`` bits 27:25 read 0 because bank 2 is absent. The
registers, ports, resets, modes and port budgets are the block's.

The chip places the derivative on the bump grid like the block, with its
origin on a bump-grid point, so that it sees bumps at (25 + 50i, 25 + 50j) um.
It has six columns and four rows of bumps, 12 of each net. Its pins are on
the block's edges and in release 1.1's order on each edge, at its own
positions (``build/d4096/flow/views/corbina_ht.lef``):

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - span along the edge
   * - west
     - 36 pixel input pins, above the tile
     - y 177.228 to 180.588 um
   * - east
     - 20 primary output pins, above the error-line row
     - y 178.956 to 188.940 um
   * - north
     - 128 AXI4-Lite and scan pins
     - x 3.564 to 275.628 um
   * - south
     - ``rst_n``, ``clk``, just east of the keep-out
     - x 51.996 and 62.076 um

The figures below come from ``make clock-report`` and the views of release
1.4 (r14-signoff-01) and of the derivative (d4096-signoff-01).

.. list-table:: Clock insertion from the ``clk`` pin, late, with 5% derate
   :header-rows: 1

   * - corner
     - layout
     - registers on ``clk``, least / mean / greatest
     - SRAM clock pins, least / mean / greatest
     - AXI4-Lite registers, mean
     - ``s_axil_aclk`` port
   * - SS
     - release 1.4
     - 361.5 / 381.2 / 397.9 ps
     - 354.8 / 372.7 / 398.1 ps
     - 385.4 ps
     - 377.8 ps
   * - SS
     - derivative
     - 338.3 / 358.9 / 377.7 ps
     - 353.1 / 358.1 / 364.2 ps
     - 361.3 ps
     - 346.9 ps
   * - TT
     - release 1.4
     - 258.3 / 270.7 / 281.9 ps
     - 253.5 / 266.3 / 280.7 ps
     - 273.4 ps
     - 268.2 ps
   * - TT
     - derivative
     - 244.1 / 258.7 / 270.0 ps
     - 253.4 / 258.6 / 263.7 ps
     - 261.8 ps
     - 253.4 ps
   * - FF
     - release 1.4
     - 198.8 / 208.3 / 219.0 ps
     - 196.4 / 206.3 / 214.5 ps
     - 209.7 ps
     - 205.8 ps
   * - FF
     - derivative
     - 191.2 / 202.0 / 210.6 ps
     - 197.4 / 202.8 / 207.1 ps
     - 205.5 ps
     - 200.5 ps

The core port registers' mean arrival, from which the pixel and primary
budgets count, is 360.2 ps at SS, 259.0 ps at TT and 201.9 ps at FF
(release 1.4: 373.8, 266.1 and 205.1 ps).

.. list-table:: Arcs at the ``clk`` pin, at the first point of each table (0 ps slews, the smallest load)
   :header-rows: 1

   * - arc
     - release 1.4, SS
     - derivative, SS
     - release 1.4, FF
     - derivative, FF
   * - ``s_px_*`` setup / hold
     - -147 to -73 / 166 to 256 ps
     - -107 to -14 / 149 to 193 ps
     - -91 to -57 / 107 to 139 ps
     - -74 to -36 / 108 to 125 ps
   * - ``m_pr_tready`` setup / hold
     - -43 to 11 / 175 to 176 ps
     - -77 to -50 / 186 to 187 ps
     - -44 to -28 / 112 to 120 ps
     - -62 to -52 / 120 to 121 ps
   * - ``m_pr_*`` clock to output, early to late
     - 536 to 685 ps
     - 546 to 661 ps
     - 282 to 347 ps
     - 288 to 336 ps
   * - ``s_px_tready`` clock to output, early to late
     - 599 to 638 ps
     - 456 to 494 ps
     - 314 to 331 ps
     - 248 to 263 ps
   * - AXI4-Lite outputs, clock to output, early to late
     - 471 to 600 ps
     - 428 to 563 ps
     - 249 to 305 ps
     - 243 to 299 ps

The derivative meets every port budget of the specification against its own
port registers. Its views check missed at the release by up to 0.065 ps on
the setup of ``s_axil_bready``, the models being the pessimistic side. The
cause lay in the check's own timing of the block, and with the check fixed
the models, which are unchanged, agree with the block (d4096-views-01).
Scan has the block's eight chains (965 or 966 flops, one lockup latch in each
of chains 6 and 7), and the BIST runs all nine macros at once. The spare
cells add nothing that the chip sees.

Metal revisions of release 1.6
------------------------------

In releases 1.4 and 1.5 the tile macro's clock gate has its test enable tied
low, so ``scan_en`` does not open it, and in shift the tile macro is clocked
only in the cycles in which its chip enable happens to be 1 (run
gate-fault-01). The functional mode, capture and the BIST are not affected,
and neither is any figure above. A chip that holds either layout and relies
on the tile macro's clock in shift, for example to test the macro or to
count its edges in a power or IR analysis of shift, will see it stop.

Release 1.6 fixes both hand-offs as metal revisions, which replace release
1.4's layout and the derivative for the chip:

.. list-table::
   :header-rows: 1

   * - level
     - replaces
     - ``ID``
     - views
   * - ``corbina_ht_r14_metal``
     - release 1.4's recovered layout
     - 0x4854_1010
     - ``build/r14_metal/flow/views/``, ``make r14-metal``
   * - ``corbina_ht_4096_metal``
     - release 1.5's 4,096-column derivative
     - 0x4834_1010
     - ``build/d4096_metal/flow/views/``, ``make d4096-metal``

Each revision is its base layout with a change in M1 to M4 and V1 to V3
alone. Every cell and fill cell is in place, and every shape on V4 to V9, M5
to M9 and Pad is unchanged (r16-metal-01). The outline, pins, pin order,
bumps, grid and clock tree are those of the base layout, and each abstract
holds the same pins and shapes as its base layout's. The chip therefore
places a revision where it placed the base layout, and it is a drop-in at
every mask from V4 up. The constraints are the base layout's.

The clock tree is unchanged, so the clock insertion is the base layout's.
``make clock-report`` on each revision gives the same figures as on its base
layout for the registers on ``clk``, the SRAM clock pins and the core port
registers, at every corner in the functional mode. The AXI4-Lite branch and
the port registers of the shift mode differ by at most 0.2 ps.

.. list-table:: Clock insertion of the revisions from the ``clk`` pin, late, with 5% derate
   :header-rows: 1

   * - corner
     - revision
     - registers on ``clk``, least / mean / greatest
     - SRAM clock pins, least / mean / greatest
     - AXI4-Lite registers, mean (base layout)
     - ``s_axil_aclk`` port (base layout)
   * - SS
     - release 1.4's
     - 361.5 / 381.2 / 397.9 ps
     - 354.8 / 372.7 / 398.1 ps
     - 385.5 ps (385.4 ps)
     - 377.9 ps (377.8 ps)
   * - SS
     - derivative's
     - 338.3 / 358.9 / 377.7 ps
     - 353.1 / 358.1 / 364.2 ps
     - 361.4 ps (361.3 ps)
     - 346.9 ps (346.9 ps)
   * - TT
     - release 1.4's
     - 258.3 / 270.7 / 281.9 ps
     - 253.5 / 266.3 / 280.7 ps
     - 273.5 ps (273.4 ps)
     - 268.3 ps (268.2 ps)
   * - TT
     - derivative's
     - 244.1 / 258.7 / 270.0 ps
     - 253.4 / 258.6 / 263.7 ps
     - 261.8 ps (261.8 ps)
     - 253.4 ps (253.4 ps)
   * - FF
     - release 1.4's
     - 198.8 / 208.3 / 219.0 ps
     - 196.4 / 206.3 / 214.5 ps
     - 209.8 ps (209.7 ps)
     - 205.8 ps (205.8 ps)
   * - FF
     - derivative's
     - 191.2 / 202.0 / 210.6 ps
     - 197.4 / 202.8 / 207.1 ps
     - 205.5 ps (205.5 ps)
     - 200.5 ps (200.5 ps)

The core port registers' mean arrival is 373.8, 266.1 and 205.1 ps on
release 1.4's revision and 360.2, 259.0 and 201.9 ps on the derivative's, at
SS, TT and FF, as on the base layouts.

The timing models of each revision, read at the first point of each table as
in the table of the section 4,096-column derivative, give the same ranges as
its base layout's in every row of that table but one: the AXI4-Lite clock to
output of release 1.4's revision reaches 601 ps at SS instead of 600 ps.
At the first point of every table, no arc of either revision's models
differs from its base layout's by more than 1.25 ps at SS, 0.79 ps at TT and
0.52 ps at FF. The largest differences are the later clock to output of
``s_axil_rdata[16]`` on release 1.4's revision and of ``s_axil_rdata[27]`` on
the derivative's. Release 1.4's revision passes sign-off, the port budgets
and the skew at the port registers included, with hold inside the block at
least +21.9 ps at FF in both modes. The derivative's revision passes sign-off
with hold at +22.5 ps at FF in both modes, as its base (r16-signoff-01). The
chip should time each revision from its own views.

The revisions add no port and change no register field but ``REVISION``.
Scan, the BIST, resets and bring-up are those of the base layouts, and the
spares that the revisions use (five in release 1.4's layout, three in the
derivative's) drive only the read data of ``ID``. The chains keep the base
layouts' order (``build/r14/flow/reports/scan_chains.tsv`` and
``build/d4096/flow/reports/scan_chains.tsv``).

900 MHz layout of release 1.7
-----------------------------

Release 1.7 hands off a new layout of the 900 MHz grade (``corbina_ht_900_r17``),
which replaces release 1.3's metal revision for the chip. It has the grade's
function, outline, pins, pin order, bumps and grid, and reads ``ID``
0x4854_2110. Each macro's clock now passes a clock gate, the tree is built
anew and the chains are ordered by clock leaf, so the layout is not a timing
drop-in for the metal revision. The chip balances its clock to the new
layout's own timing models, which ``make r17`` writes into
``build/r17/flow/views/`` with the grade's constraints. The figures below come
from ``make clock-report`` and the views of the metal revision and of release
1.7 (r17-signoff-01), read the same way as the tables above. The arcs are read
at each table's lowest slew and 4 fF over every pin of the group.

.. list-table:: Clock insertion from the ``clk`` pin, late, with 5% derate
   :header-rows: 1

   * - corner
     - layout
     - registers on ``clk``, least / mean / greatest
     - SRAM clock pins, least / mean / greatest
     - AXI4-Lite registers, mean
     - ``s_axil_aclk`` port
   * - SS
     - metal revision
     - 395.5 / 414.1 / 449.0 ps
     - 412.1 / 417.9 / 422.5 ps
     - 409.4 ps
     - 402.7 ps
   * - SS
     - release 1.7
     - 389.4 / 416.1 / 436.6 ps
     - 399.1 / 410.3 / 429.3 ps
     - 416.8 ps
     - 410.8 ps
   * - TT
     - metal revision
     - 282.7 / 296.3 / 319.8 ps
     - 294.6 / 298.5 / 301.9 ps
     - 295.1 ps
     - 290.9 ps
   * - TT
     - release 1.7
     - 278.1 / 298.8 / 310.7 ps
     - 287.3 / 294.9 / 307.6 ps
     - 302.0 ps
     - 298.6 ps
   * - FF
     - metal revision
     - 217.1 / 229.4 / 246.0 ps
     - 226.5 / 230.2 / 234.5 ps
     - 230.3 ps
     - 227.2 ps
   * - FF
     - release 1.7
     - 214.9 / 232.0 / 242.2 ps
     - 223.9 / 229.4 / 238.4 ps
     - 236.6 ps
     - 234.4 ps

The core port registers' mean arrival, from which the pixel and primary
budgets count, moves from 417.0 to 408.1 ps at SS, 298.8 to 293.4 ps at TT
and 231.5 to 228.5 ps at FF.

.. list-table:: Arcs at the ``clk`` pin
   :header-rows: 1

   * - arc
     - metal revision, SS
     - release 1.7, SS
     - metal revision, FF
     - release 1.7, FF
   * - ``s_px_*`` setup / hold
     - -148 to -50 / 216 to 268 ps
     - -155 to -21 / 163 to 250 ps
     - -98 to -40 / 137 to 154 ps
     - -101 to -43 / 119 to 157 ps
   * - ``m_pr_tready`` setup / hold
     - -130 to -108 / 241 to 245 ps
     - -106 to -60 / 222 to 228 ps
     - -84 to -75 / 142 to 146 ps
     - -78 to -63 / 141 to 150 ps
   * - ``m_pr_*`` clock to output
     - 599 to 686 ps
     - 598 to 694 ps
     - 316 to 348 ps
     - 320 to 361 ps
   * - ``s_px_tready`` clock to output
     - 583 to 626 ps
     - 595 to 653 ps
     - 311 to 331 ps
     - 316 to 334 ps
   * - AXI4-Lite outputs, clock to output
     - 497 to 643 ps
     - 514 to 651 ps
     - 270 to 331 ps
     - 281 to 338 ps

The block meets every port budget of the grade against its own port
registers, so a chip that times the slice from the new models needs no other
change. A chip that kept the metal revision's models would misjudge the
``m_pr_tready`` setup by up to 48 ps and the ``s_px_*`` setup by up to 29 ps
at SS. The gates add no port, so scan,
the BIST, resets and bring-up are as for the grade's earlier layouts. The
chains keep their ports but not their order, which is in
``build/r17/flow/reports/scan_chains.tsv``, and chains 6 and 7 cross to the
AXI4-Lite branch through one lockup latch each. Boot code reads ``GRADE`` 1
and programs the module PLL for 900 MHz as before.

Compact slice of release 1.8
----------------------------

Release 1.8 offers a compact slice of the 800 MHz grade, level
``corbina_ht_compact``, for a chip floorplan that gives each slice a
300 x 250 um slot on the 50 um bump grid instead of the block's
350 x 250 um. It is ``corbina_ht_r14_metal``'s function from release 1.6's
RTL, with the same registers, ports, resets, modes, port budgets, scan
chains and BIST, and reads ``ID`` 0x4854_2010, so software tells it from
``corbina_ht_r14_metal`` (0x4854_1010) by ``REVISION``. The current chip
floorplan keeps ``corbina_ht_r14_metal``.

The die is 299.70 x 213.84 um (1.402:1), with the 50 x 50 um PLL keep-out at
its southwest corner. The chip places it with its origin on a bump-grid
point, so that it sees bumps at (25 + 50i, 25 + 50j) um: six columns and
four rows on the die, 12 of each net in either assignment. The slot's bump
row at y = 225 um lies beyond the die's north edge. The pins are on the
block's edges and in release 1.1's order on each edge, at the slice's own
positions (``build/compact/flow/views/corbina_ht.lef``):

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - span along the edge
   * - west
     - 36 pixel input pins, between the tile and the table copies
     - y 87.676 to 91.020 um
   * - east
     - 20 primary output pins, above the error-line row
     - y 186.228 to 196.188 um
   * - north
     - 128 AXI4-Lite and scan pins
     - x 3.580 to 296.124 um
   * - south
     - ``rst_n``, ``clk``, just east of the keep-out
     - x 52.000 and 62.076 um

The slice's own static drop at 1.25 times its peak power is held to 2.0%
per rail for both assignments, and measured 1.39% (VDD, nominal bumps) at
worst (compact-signoff-01). Of the specification's 3%, the chip's bumps,
package and grid therefore keep at least 1.0%, and 1.61% with the measured
drop.

The figures below come from ``make clock-report`` and the views of
``corbina_ht_r14_metal`` (r16-signoff-01) and of the compact slice
(compact-signoff-01). The compact slice's tree is deeper and its insertion
about 50 ps longer at SS, so the chip's tree must launch its clock earlier
into this slot.

.. list-table:: Clock insertion from the ``clk`` pin, late, with 5% derate
   :header-rows: 1

   * - corner
     - layout
     - registers on ``clk``, least / mean / greatest
     - SRAM clock pins, least / mean / greatest
     - AXI4-Lite registers, mean
     - ``s_axil_aclk`` port
   * - SS
     - ``corbina_ht_r14_metal``
     - 361.5 / 381.2 / 397.9 ps
     - 354.8 / 372.7 / 398.1 ps
     - 385.5 ps
     - 377.9 ps
   * - SS
     - compact
     - 410.1 / 431.3 / 448.9 ps
     - 414.4 / 426.0 / 440.8 ps
     - 433.9 ps
     - 433.0 ps
   * - TT
     - ``corbina_ht_r14_metal``
     - 258.3 / 270.7 / 281.9 ps
     - 253.5 / 266.3 / 280.7 ps
     - 273.5 ps
     - 268.3 ps
   * - TT
     - compact
     - 291.5 / 307.5 / 321.3 ps
     - 296.3 / 304.6 / 315.8 ps
     - 311.5 ps
     - 311.2 ps
   * - FF
     - ``corbina_ht_r14_metal``
     - 198.8 / 208.3 / 219.0 ps
     - 196.4 / 206.3 / 214.5 ps
     - 209.8 ps
     - 205.8 ps
   * - FF
     - compact
     - 224.1 / 237.8 / 250.0 ps
     - 229.4 / 235.9 / 244.7 ps
     - 242.7 ps
     - 242.6 ps

The core port registers' mean arrival, from which the pixel and primary
budgets count, is 435.4 ps at SS, 310.9 ps at TT and 240.6 ps at FF
(``corbina_ht_r14_metal``: 373.8, 266.1 and 205.1 ps).

.. list-table:: Arcs at the ``clk`` pin, at the first point of each table (0 ps slews, the smallest load)
   :header-rows: 1

   * - arc
     - ``corbina_ht_r14_metal``, SS
     - compact, SS
     - ``corbina_ht_r14_metal``, FF
     - compact, FF
   * - ``s_px_*`` setup / hold
     - -147 to -73 / 166 to 256 ps
     - -180 to -4 / 183 to 270 ps
     - -91 to -57 / 107 to 139 ps
     - -111 to -34 / 119 to 163 ps
   * - ``m_pr_tready`` setup / hold
     - -43 to 11 / 175 to 176 ps
     - -116 to -88 / 247 to 252 ps
     - -44 to -28 / 112 to 120 ps
     - -82 to -72 / 148 to 158 ps
   * - ``m_pr_*`` clock to output, early to late
     - 536 to 685 ps
     - 579 to 681 ps
     - 282 to 347 ps
     - 308 to 351 ps
   * - ``s_px_tready`` clock to output, early to late
     - 599 to 638 ps
     - 543 to 581 ps
     - 314 to 331 ps
     - 288 to 303 ps
   * - AXI4-Lite outputs, clock to output, early to late
     - 471 to 601 ps
     - 520 to 641 ps
     - 249 to 305 ps
     - 282 to 331 ps

The compact slice meets every port budget of the specification against its
own port registers, and its views agree with the block (0 misses at SS, TT
and FF). Its hold arcs at the inputs are up to 76 ps longer at SS than
``corbina_ht_r14_metal``'s, because of the longer insertion, which the chip's
flat timing takes from the views. Scan has the block's eight chains (996 or
997 flops, one lockup latch in each of chains 5 to 7), and the BIST runs all
twelve macros at once. The spare cells add nothing that the chip sees.

Bring-up
--------

Software brings a slice up in this order.

1. Release both resets and read ``ID``. Bits 7:0 give the number of
   primaries, bits 11:8 the grade, bits 15:12 the metal revision and bits
   31:16 the part (0x4834 for the 4,096-column derivative).
2. Optionally run the memory BIST as above.
3. Load every table entry into both table copies and every tile word, through
   ``WDATA0`` to ``WDATA3`` and the windows.
4. Write ``MODE``, then set ``CTRL.ENABLE``.
5. Start each page with ``s_px_tuser`` on its first beat, and send bands of
   6,144 columns (4,096 on the derivative) back to back with
   ``s_px_tlast`` on the last column.

To load new tables, clear ``CTRL.ENABLE``, wait for ``STATUS.BUSY`` to fall,
which happens after the current band has finished, and then load. After a
BIST or a core reset the next beat must start a page.

The source may pause ``s_px_tvalid`` and the sink may hold ``m_pr_tready``
low at any time without changing the result. The sustained rate is two pixels
per cycle, one beat every two cycles in each direction.
