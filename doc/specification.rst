Corbina-HT specification
========================

Corbina-HT is one slice of the press ASIC's halftoner. It drives one
6,144-column module of a 1,200 dpi print bar. Pixels arrive as 8-bit
coverage-table indices, four rows of a band in each beat, and leave as 4-bit
Neugebauer primary indices, two pixels per cycle at 800 MHz. The block is
built in ASAP7 as one flat level with twelve SRAM macros. The ports and
registers are in the interface description (``interface.rst``).

Rates
-----

A band is 6,144 columns by four rows, 24,576 pixels. At two pixels per cycle a
band takes 12,288 cycles. The print bar asks for 250,000 lines per second, or
62,500 bands per second, so the 800 MHz clock gives 12,800 cycles per band.
The 512 cycles left over are the source's blanking and are no budget of the
block. Bands stream back to back: row 0 of the next band starts in the slot
after its last column while rows 1 to 3 finish the band before. The sustained
rate must be at least 1.99 pixels per cycle, measured from the first accepted
beat to the last output beat over four or more bands.

Each of two lanes handles one pixel per cycle and alternates between its two
rows. Lane 0 owns rows 0 and 1, lane 1 owns rows 2 and 3. Every row therefore
advances one column every two cycles, one input beat is accepted every two
cycles, and one output beat leaves every two cycles.

Arithmetic
----------

The number of primaries is the parameter ``PRIMARIES``, written P below. The
table entry, the error line and the ports keep their widths whatever P is.
Primaries P to 15 are not used: their coverages are ignored and their error
terms are 0.

For the pixel at row r and column x of a band, with table index i, the lane
computes the following, where every division is of integers.

1. Coverage. ``c[k]`` is bits 8k+7:8k of table entry i, for k < P, an unsigned
   value from 0 to 255.

2. Error. ``e[k] = sat7(b[k] + q[k])``, where ``b[k]`` is the term from the row
   above at column x and ``q[k]`` the term from the same row at column x - 1,
   both defined below. ``sat7(y)`` clamps y to the range -64 to 63. With
   ``MODE.DIFFUSION_OFF`` set, ``e[k] = 0``.

3. Value. ``v[k] = sat8(c[k] + e[k])``, where ``sat8(y)`` clamps y to 0 to 255.

4. Threshold. t is the 8-bit threshold at tile row ``l mod 32`` and tile
   column ``x mod 32``, where l is the page line of the row (four times the
   band's number within the page, plus r). With ``MODE.FIXED_THRESHOLD`` set,
   t = 128.

5. Choice. The prefix sums are ``S[k] = v[0] + ... + v[k]``, 12 bits unsigned.
   The chosen primary p is the smallest k with ``S[k] > t``. If no prefix sum
   exceeds t, p = P - 1.

6. Residual. ``d[k] = v[k] - 255`` for k = p, and ``d[k] = v[k]`` otherwise,
   a value from -255 to 255.

7. Spreading. With ``w(n, d) = floor((n d + 8) / 16)``, the pixel passes
   ``q = w(7, d)`` to column x + 1 of its row, and its row's term for the row
   below at column x is
   ``b_below[x][k] = sat7(w(1, d_x-1[k]) + w(5, d_x[k]) + w(3, d_x+1[k]))``,
   where ``d_x`` is the residual of column x in this row.

The edges are handled by leaving out what does not exist. At column 0 the term
``q`` is 0, and ``b_below[0]`` has no ``w(1, d_-1)`` term. At column 6,143 the
``q`` that would go to column 6,144 is dropped, and ``b_below[6143]`` has no
``w(3, d_6144)`` term. Error never passes from one band's row to the next
band in the same row.

Each of the four parts is rounded on its own, so the parts need not add up to
d. For d = 8 they are 4, 2, 3 and 1, which add up to 10, and for d = 1 or -1
every part is 0. The parts miss 160 of the 511 values of d from -255 to 255,
by -1 to +2 and by +0.125 on average. On flat patches of one page (run
rounding-01), this accounts for at most 0.43 percentage points of a chosen
primary's share in ``MODE`` 0 with the testbench's ordered-dither tile, and a
primary with a coverage of 1 loses nearly all of its 0.39 points because a
residual of 1 passes nothing on. The clipping in ``sat7`` and ``sat8`` moves
the same shares by up to 9.3 points. The arithmetic stays as it is, because
any change to it would change every output.

The term from above, ``b``, for row r > 0 is ``b_below`` of row r - 1 of the
same band. For row 0 it is ``b_below`` of row 3 of the band before, taken from
the error line. For row 0 of the first band of a page it is 0. With
``MODE.DIFFUSION_OFF`` set, every ``b_below`` is 0, so the error line is
written with zeros.

The mode is taken when the first beat of a page is accepted and holds for the
whole page, all four rows of every band included.

Column schedule
---------------

The rows are scheduled in columns, not cycles. Row r + 1 may start column x
only when row r's ``b_below`` for column x is in its skew buffer, which needs
row r's residual at column x + 1, or when x is column 6,143. Each row slot
fires only when its own inputs are present, and each row keeps its own
``q`` register, so gaps on ``s_px_tvalid`` and stalls on ``m_pr_tready`` in
any cycle never change the result. At the end of a band rows 1 to 3 finish
without input for row 0, and row 0 of the next band may start in the next
slot.

The loop from one pixel's choice to the next pixel in the same row (the error
add, prefix sum, compare, select, residual and 7/16 weight) takes exactly two
cycles and is not pipelined further. The row interleave in each lane fills
the loop's two stages.

Memories
--------

.. list-table::
   :header-rows: 1

   * - memory
     - macro
     - count
     - use
   * - table copy
     - ``fakeram_256x128``
     - 2
     - one per lane, 16 coverages of 8 bits per entry, one read per cycle
   * - tile
     - ``fakeram7_128x64``
     - 1
     - 1,024 thresholds of 8 bits, eight per word, word ``(l mod 32) * 4 + (x mod 32) / 8``
   * - error line
     - ``fakeram7_2048x39``
     - 9
     - column x in bank ``x / 2048`` at address ``x mod 2048``, three slices
       of 39 bits per bank

An error-line entry holds ``b_below`` of one column as 16 values of 7 bits,
primary k in bits 7k+6:7k. Slice 0 of a bank holds bits 38:0, slice 1 bits
77:39 and slice 2 bits 111:78 in its low 34 bits. Its top five bits are
written 0.

Every macro is single-port with a registered read. The read data is unknown
after a cycle without ``ce_in``. The kit's simulation models OR a write into
the old word, and the kit ships no model at all for ``fakeram7_128x64``. The
project therefore has its own model for each of the three types, in which a
write replaces the word, the read is registered, and the read data is unknown
after a cycle without ``ce_in`` or with an unknown address. These models are
named as the macros' models in every simulation. Every macro view is
typical-only, so timing takes a 10% derate on its arcs, and figures that rest
on these views are estimates.

RTL freeze
----------

The RTL was frozen at commit ``49756b5``, after the first full pass through
layout and sign-off, and the outline was frozen with it at 323.46 x 231.12 um.
``PRIMARIES`` stays at 16. The whole range from 12 to 16 synthesizes below the
planned 48,000 placed cells, and 16 comes nearest (46,178 cells after
routing, taps and memories included). Any later change to ``rtl/`` needs a
reason from a report, a review finding or a failing test, written in its
commit message.

Release 1.1 leaves ``rtl/`` as frozen. Its one change, at the pixel input,
is a patch in ``eco/`` that the build applies to a copy and makes as an ECO on
release 1.0's layout (design review E1 to E3).

900 MHz grade
-------------

The block is also built as a faster grade for a print bar of 281,250 lines per
second, 9/8 of the base rate. At 900 MHz a band again has 12,800 cycles, so
the blanking and the sustained rate of 1.99 pixels per cycle are those of the
base block. The grade is release 1.1's RTL, ``rtl/`` with the patches in
``eco/``, at ``PRIMARIES`` = 16. It is laid out anew in release 1.1's outline
with release 1.1's pins in the same places and order, so that the chip can
place either grade without change. Its level is ``corbina_ht_900`` and its
limits are in ``signoff/corbina_ht_900.limits.toml``. These targets differ
from the base block's:

.. list-table::
   :header-rows: 1

   * - target
     - 900 MHz grade
   * - ``clk`` period
     - 1.111 ns
   * - ``axil_clk`` and ``s_axil_aclk`` period
     - 2.222 ns
   * - pixel port budget (``s_px_*``)
     - 500 ps
   * - primary port budget (``m_pr_*``)
     - 445 ps
   * - AXI4-Lite port budget, both ways
     - 1.111 ns
   * - reset inputs into their synchronizers
     - 1.111 ns
   * - memory power for IR, per error-line macro, table copy and tile
     - 1.69, 3.38 and 1.13 mW

Each port budget is the base budget's share of the period, rounded up to the
next 5 ps. The AXI4-Lite budget is half the divided period, as in the base
block, and the reset bound is one core period. The memory power is the base
figure times 9/8, because every access rate scales with the clock. The core
period is exactly 1,111 ps, because 1,111.1 ps would divide to 2,222.2 ps,
longer than the grade's 2.222 ns AXI4-Lite period.

Every other target is the base block's: the scan clock and budget, clock
uncertainty, corners and 5% OCV, the two modes with full scan and clock
gating, at most 32% SLVT cells, the PLL keep-out, signals on M1 to M7, the
bump map and the power grid, IR within 3% per rail at 1.25 times the grade's
own peak workload power, the memory BIST and the throughput. The error loop
stays two cycles.

Times that the interface, clocking and integration documents give at 800 MHz
scale by 8/9 in the grade. The AXI4-Lite master sees 450 MHz, and the minimum
reset lengths of 4 and 8 ``clk`` cycles last 4.44 ns and 8.89 ns.

Spare cells and the first metal revision
----------------------------------------

Release 1.3 readies the 900 MHz grade for fixes in metal alone. Spare cells are
placed into release 1.2's final grade layout by a placement ECO (level
``corbina_ht_900_spares``), and the first metal-only revision (level
``corbina_ht_900_metal``) is made on that layout from spares and wiring alone.
The revision puts the grade and revision into ``ID``. Its RTL is the grade's
RTL with the patches ``eco/metal_rtl.patch`` and ``eco/metal_tb.patch`` on top
of release 1.1's. Both levels are held to the grade's limits.

Each layout reads this ``ID``:

.. list-table::
   :header-rows: 1

   * - layout
     - ``GRADE``
     - ``REVISION``
     - ``ID``
     - handed off
   * - releases 1.0 and 1.1, 800 MHz
     - 0
     - 0
     - 0x4854_0010
     - replaced by release 1.4
   * - release 1.4, 800 MHz recovered layout
     - 0
     - 0
     - 0x4854_0010
     - replaced by its metal revision
   * - release 1.6 metal revision of release 1.4, 800 MHz
     - 0
     - 1
     - 0x4854_1010
     - yes
   * - release 1.2, 900 MHz grade
     - 0
     - 0
     - 0x4854_0010
     - replaced by the metal revision
   * - release 1.3 spare layout
     - 0
     - 0
     - 0x4854_0010
     - no, it is the base of the metal revision
   * - release 1.3 metal revision, 900 MHz
     - 1
     - 1
     - 0x4854_1110
     - replaced by release 1.7
   * - release 1.7, 900 MHz grade laid out anew
     - 1
     - 2
     - 0x4854_2110
     - yes
   * - release 1.5, 4,096-column derivative, 800 MHz
     - 0
     - 0
     - 0x4834_0010
     - replaced by its metal revision
   * - release 1.6 metal revision of the derivative
     - 0
     - 1
     - 0x4834_1010
     - yes

Release 1.2's grade and the spare layout read ``GRADE`` 0, because they were
built before the field existed. Every layout handed off as the 900 MHz grade
reads ``GRADE`` 1.

``REVISION`` counts the layouts of one part number and grade that have been
handed to the chip since the field was added, new layouts and metal revisions
alike. Layouts built before the field was added read 0. Each handed-off layout
therefore reads its own ``ID``, and a first metal revision of release 1.7's
layout would read ``REVISION`` 3.

The revision may change only M1 to M4 and V1 to V3. Every cell, fill
included, and every shape on V4 to V9, M5 to M9 and Pad stays as the spare
layout has it. The spare layout adds no cell to release 1.2's layout but the
spares and their tie cells, and moves, resizes or removes none. The 800 MHz
block has no spare cells in release 1.3.

Power recovery of the 800 MHz grade
-----------------------------------

Release 1.4 lays the 800 MHz grade out anew to recover power and area (level
``corbina_ht_r14``). Its function, testbench and ``ID`` are release 1.1's,
and it keeps release 1.1's outline, pins, pin order and power grid. It is the
800 MHz grade's base layer for the chip and replaces release 1.1's layout
there. Releases 1.0 to 1.3 stay buildable and signed off beside it.

The one RTL change is ``eco/power_rtl.patch``, applied after release 1.1's
patches. Each memory wrapper gates its macro's clock with the chip enable
that the macro samples, because release 1.1's power report shows the memory
views charging 25.8 mW on clock edges alone (``power.rst``). The clocking
description gives what the gate does in each mode. Every other change is a
setting of the layout flow that only this level sets (``physical.rst``).

.. list-table::
   :header-rows: 1

   * - figure
     - target
   * - ``power_mw`` at TT on the workload at 1.25 ns
     - at least 15% below release 1.1's 60.67 mW, 51.6 mW or less
   * - logic power, ``power_mw`` less ``macro_power_mw``
     - not above release 1.1's 12.5 mW, gates and spares included
   * - hold-repair cells
     - at most half of release 1.1's 7,650, at the same margins
   * - setup at SS, after 35 ps uncertainty and 5% OCV
     - at least +25 ps
   * - hold at SS and FF, both modes, after 8 ps uncertainty
     - at least +15 ps, the block's reserve for the chip
   * - static IR at 1.25 times the layout's own peak power, both bump
       assignments
     - within 3% per rail, grid unchanged

Every other target is release 1.1's. The layout has spare cells, placed as in
the 900 MHz grade. Its clock insertion and port timing differ from release
1.1's, so it hands over its own views (``integration.rst``).

4,096-column derivative
-----------------------

Release 1.5 adds a slice for a narrower print module of 4,096 columns, 3.41
inches at 1,200 dpi, four of which make a 13.65-inch bar. It is release 1.4's
RTL with the column count as the top's parameter ``COLUMNS``
(``eco/columns_rtl.patch``, applied after release 1.4's patches), laid out in
an outline, floorplan and pin placement of its own. Its level is
``corbina_ht_4096`` and its limits are in
``signoff/corbina_ht_4096.limits.toml``. The clocks, arithmetic, pipeline,
register map and resets are release 1.4's.

A band is 4,096 columns by four rows, 16,384 pixels, and takes 8,192 cycles at
two pixels per cycle. With the block's 4% blanking a band has 8,533 cycles at
800 MHz, so the module runs at 375,000 lines per second (93,750 bands per
second). The sustained rate must still be at least 1.99 pixels per cycle.

``COLUMNS`` is 6,144 unless the macro ``CORBINA_HT_COLUMNS`` sets it, and the
derivative's build defines it as 4,096 on every tool's command line.
Elaboration stops on any other value. Every constant that the column count
sets follows from it:

- the band's last column, ``COLUMNS`` - 1 (4,095), on which ``s_px_tlast`` is
  checked and ``m_pr_tlast`` is high, and at which the terms to column
  ``COLUMNS`` are dropped
- the width of every column counter (12 bits)
- the column from which each row prefetches the next band's tile row,
  ``COLUMNS`` - 8 (4,088)
- the error line's banks, ``COLUMNS`` / 2,048 of three 39-bit slices (two
  banks, six macros), and the wrap after the last bank
- the macros that the BIST runs (nine)
- the part number in ``ID`` bits 31:16, 0x4834 at 4,096 columns, so ``ID``
  reads 0x4834_0010

Column x still lies in bank ``x / 2048`` at address ``x mod 2048``, and the
tile stays 32 x 32, because 4,096 is a multiple of 32. ``BIST_STATUS.FAIL``
keeps its bit positions. Bits 17:16 are the table copies, bit 18 the tile and
bit 19 + 3b + s slice s of bank b, so bits 24:19 are the six error-line macros
and bits 27:25 read 0. With ``COLUMNS`` at 6,144 the patched RTL is proven
equal to release 1.4's RTL, so the parameter leaves the released layouts as
they are. These targets differ from the base block's:

.. list-table::
   :header-rows: 1

   * - target
     - 4,096-column derivative
   * - memory power for IR, per error-line macro, table copy and tile
     - 2.25, 3 and 1 mW, 20.5 mW in all
   * - outline
     - 279.18 x 199.26 um, frozen at the derivative's RTL freeze (die area
       55,621 to 55,637 um2)
   * - hold at SS and FF, both modes, after 8 ps uncertainty
     - at least +15 ps, the block's reserve for the chip
   * - planned size
     - about 42,400 placed cells with taps and memories, set from the first
       synthesis (28,940 cells, d4096-synth-01) and its layout
       (d4096-route-01), against the earlier estimate of 43,000. ``cells``
       in the limits stays at twice that estimate (86,000), and sign-off's
       size check allows 1.5 times ``cells`` in the synthesized netlist.
   * - BIST
     - all nine macros at once, on the final netlist

The error line makes the block's 112-bit read and write per column pair over
six macros instead of nine, so each bank is enabled for half of the band
instead of a third, and each macro draws 1.5 mW x 9/6. The outline is solved
by the block's rules (54% utilization, 1.4:1, long side east-west) from the
derivative's own netlist.

Every other target is the base block's at 4,096 columns: the clocks,
uncertainty, corners and 5% OCV, setup at SS in both modes, the port budgets,
the reset bound, the two modes with full scan and clock gating, at most 32%
SLVT cells, the PLL keep-out, the pin edges, signals on M1 to M7, the bump
map, IR within 3% per rail at 1.25 times the derivative's own peak workload
power for both bump assignments, and the hand-off views. The floorplan and
power grid documents derive the derivative's floorplan and grid.

Metal revisions of the 800 MHz grade and the derivative
-------------------------------------------------------

Release 1.4's memory clock-gating patch left the tile macro's clock gate
with its test enable on a tie cell, in release 1.4's layout and in the
derivative's. Release 1.6 fixes both hand-offs as metal-only revisions by
release 1.3's method (levels ``corbina_ht_r14_metal`` and
``corbina_ht_4096_metal``). Their RTL is the derivative's RTL with
``eco/revision_rtl.patch``: the tile wrapper's test enable takes
``threshold_tile``'s ``test_en``, and ``ID`` reports ``GRADE`` and
``REVISION`` from the defines ``CORBINA_HT_GRADE`` and
``CORBINA_HT_REVISION`` (0 unless defined). Each revision defines
``REVISION`` 1. A revision may change only M1 to M4 and V1 to V3, keeps every
cell, and meets every target of its base layout with release 1.4's goals on
power, logic power and setup for the 800 MHz revision and the 15 ps hold
reserve for both.

Power recovery of the 900 MHz grade
-----------------------------------

Release 1.7 lays the 900 MHz grade out anew (level ``corbina_ht_900_r17``)
from release 1.6's RTL at 6,144 columns with ``CORBINA_HT_GRADE`` 1 and
``CORBINA_HT_REVISION`` 2, so ``ID`` reads 0x4854_2110. Every macro clock is
gated, and every gate's test enable comes from ``scan_en``. The layout keeps
release 1.1's outline and pins and is held to the grade's limits, with
``power_mw`` at most 51.0 mW, logic power not above the metal revision's,
setup at least +25 ps, hold at least 15 ps at every corner and mode, and at
most 3,807 hold-repair cells. It replaces release 1.3's metal revision for the
chip.
