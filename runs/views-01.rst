views-01: hand-off views against the routed block
==================================================

The hand-off views of the finished layout (``6_final``, before any ECO) were
held to the block they stand for. The abstract LEF was compared with the final
DEF, and each corner's timing model with the routed block timed at that
corner. The block side used the same extracted SPEF and the same constraints
as the model, which is the functional SDC without its ``set_driving_cell``
lines. The database, DEF, SPEF and views were copied out of the build folder
before the run, so that a rebuild could not change them underneath. Each
corner took about three seconds of timing and one second of comparison on
four threads.

The check is ``scripts/views_timing.tcl``, which writes the block's figures
for one corner, and ``scripts/check_views.py``, which compares. It prints
every item with both figures and exits nonzero on a miss, a missing file, a
missing arc or a line it can't parse.

What the timing model holds
---------------------------

The input arcs were read against the block's paths by hand first. A setup
table entry is the data delay from the port with the late derate, less the
early latency of the capture clock, plus the library setup time. Clock
uncertainty is not in it. For ``m_pr_tready`` rising at the slow corner the
block gives 181.075 ps of data delay, 313.663 ps of latency and 42.870 ps of
setup, so -89.718 ps, and the model's first entry is -89.72 ps. Hold mirrors
this with the late latency and the early data delay (240.332 ps against
240.33 ps). The two reset inputs are bounded by ``set_max_delay`` in the
constraints, and the model turns them into plain setup arcs against ``clk``
with the clock latency counted (``rst_n``: -209.726 ps against -209.73 ps).

The clock-to-output arcs carry no on-chip-variation derate, because the level
above applies its own derate to the block's arcs. The early arcs are the
groups with an ``sdf_cond``. Each load axis starts at the port's own
capacitance. A one-instance top read the model both in OpenSTA and in the
layout tool, and both added the pin's capacitance to the outside load, the
low end of its range for early arcs and the high end for late ones. Both gave
``m_pr_tlast`` 658.215 to 690.189 ps rising and 652.180 to 683.935 ps falling
at the slow corner with 4 fF outside, and the check's interpolation gives the
same figures. The forwarded ``s_axil_aclk`` is a combinational arc from
``clk``.

The constraints leave every transition at 0 ps, which is the first index of
every slew axis, and put 4 fF on every output, which falls between load
indices.

Tolerance
---------

Setup and hold are compared within 0.01 ps. The model prints 0.01 ps and the
block report 0.001 ps, and the comparison point lies on an index of both axes.

Clock-to-output and the forwarded clock are compared within the sum of three
terms:

* 0.01 ps of rounding, as above.
* The interpolation bound. A chord from x0 to x1 departs from a curve whose
  slope spans ds inside the interval by at most ds (x - x0)(x1 - x) / (x1 -
  x0). Delay is convex or concave in load, so ds lies between the chord
  slopes of the two neighbouring intervals. At the first interval, twice the
  step to the next one is taken. This came to 0.03 to 1.24 ps per arc here.
* 1 ps for the model writer's own sampling. At zero outside load, where no
  interpolation enters, the late tables stand 0.45 to 0.69 ps (slow), 0.32 to
  0.88 ps (typical) and 0.36 to 0.44 ps (fast) above the block, and the early
  ones 0.10 to 0.11 ps below at the slow corner and within rounding at the
  others. One picosecond covers this and is an eighth of the 8 ps hold
  uncertainty.

Result on the finished layout
-----------------------------

The abstract passed. All 188 ports of the DEF are pins of the LEF and no
others, with their layer, rectangles, direction and use. The size is the die,
323.460 x 231.120 um. The 32 M9 straps of each of VDD and VSS lie on special
wiring of their own net. ::

    ok   pin m_pr_tlast: 1 LEF and 1 DEF shapes, OUTPUT/OUTPUT SIGNAL/SIGNAL, first M4 (323.376 177.984 323.460 178.008) / M4 (323.376 177.984 323.460 178.008)
    ok   supply VDD: 32 LEF shapes, 0 not on a VDD special wire
    abstract: 193 items, 0 misses

The timing models failed at every corner, with 108 of 676 items missed each
time. Every other item was within its tolerance. ::

    ok   ss m_pr_tready setup rise: model -89.720 ps, block -89.718 ps, difference -0.002, tolerance 0.010
    ok   ss m_pr_tlast max rise: model 690.189 ps at 4.111 fF, block 689.875 ps, difference +0.314, tolerance 1.836
    MISS ss s_axil_araddr[8] hold fall: model 681.540 ps, block 300.655 ps, difference +380.885, tolerance 0.010
    MISS ss s_axil_awready max rise: model 888.021 ps at 4.265 fF, block 541.540 ps, difference +346.481, tolerance 1.936
    MISS ss s_axil_aclk min rise: model 340.622 ps at 10.587 fF, block 343.953 ps, difference -3.331, tolerance 1.236
    timing ss: 676 items, 108 misses

.. list-table::
   :header-rows: 1

   * - items missed, each corner
     - worst at SS
     - worst at TT
     - worst at FF
   * - setup of ``s_axil_araddr[12:2]`` and ``s_axil_awaddr[12:2]``, 44
     - +12.3 ps
     - +7.3 ps
     - +5.3 ps
   * - hold of the same ports, 44
     - +380.9 ps
     - +221.8 ps
     - +137.3 ps
   * - hold of ``s_axil_arvalid``, ``s_axil_awvalid`` and ``s_axil_wvalid``, 6
     - +344.5 ps
     - +192.7 ps
     - +114.6 ps
   * - late clock-to-output of ``s_axil_arready``, ``s_axil_awready`` and ``s_axil_wready``, 6
     - +346.7 ps
     - +188.2 ps
     - +106.8 ps
   * - early clock-to-output of the same ports, 6
     - -11.8 ps
     - -7.1 ps
     - -4.4 ps
   * - early arcs of ``s_axil_aclk``, 2
     - -3.3 ps
     - -2.1 ps
     - -1.5 ps

Cause
-----

The net of the output port ``s_axil_aclk`` is driven by the leaf buffer
``clkbuf_leaf_23_net3104``, which also clocks 13 registers of the AXI4-Lite
slave: ``address[12:2]``, ``s_axil_arready`` and ``write_ready``. Every missed
item of the AXI4-Lite ports has a path that ends at or starts from one of
them. In the block's own timing these registers see ``axil_clk`` alone. The
model writer adds 290 to 380 ps to their late clock arrival at the slow
corner, about the forwarded clock's own latency, and takes about 12 ps off
the early one. The same net also gives the port a capacitance range of 6.55
to 8.21 fF from the registers' clock pins. The tables of ``s_axil_aclk`` were
sampled at the high end, while the reader evaluates its early arcs at the low
end.

Three runs on copies of the database narrowed this down:

* The model written without the generated clock on the port gave the same
  misses, so the constraints are not the cause.
* With the 13 clock pins moved behind a new buffer, still fed from the port's
  net, the misses stayed.
* With a buffer in front of the port alone, placed, routed with no
  violations and extracted, all three corners passed, 676 of 676 items. That
  buffer made the forwarded clock about 40 ps later (``s_axil_aclk`` early
  rise 343.95 ps to 384.23 ps at the slow corner), so the AXI4-Lite port
  budgets would move with it.

The fix is a clock-tree branch of its own for ``s_axil_aclk``, balanced
against the AXI4-Lite registers.

After the fix
-------------

The clock-tree stage now drives the port from a twin of the nearest AXI4-Lite
leaf buffer, hung on that buffer's input net, and the port's net carries no
register (layout e of eco-01). The forwarded clock then reached the port at
384.6 ps at SS, against a mean of 391.8 ps at the AXI4-Lite registers. On
that layout's ECO database (``7_eco``) the check passed at every corner::

    abstract: 193 items, 0 misses
    timing ss: 676 items, 0 misses
    timing tt: 676 items, 0 misses
    timing ff: 676 items, 0 misses
    check_views: PASS

The check seen to fail
----------------------

Each input below was made from a view that passes, by one edit.

.. list-table::
   :header-rows: 1

   * - input
     - result
   * - LEF with ``m_pr_tlast`` moved up by 0.048 um
     - miss, exit 1
   * - LEF with ``m_pr_tlast`` moved up by 0.001 um, one database unit
     - miss, exit 1
   * - LEF without ``scan_out[7]``
     - miss ("in the DEF, not in the LEF"), exit 1
   * - model with setup of ``s_px_tvalid`` rising 1 ps higher
     - miss (+0.995 ps against 0.010 ps), exit 1
   * - model with the late rising arc of ``m_pr_tlast`` 3 ps higher at the first slew
     - miss (+3.314 ps against 1.836 ps), exit 1
   * - model without the hold arc of ``m_pr_tready``
     - two misses ("model has 0 arcs"), exit 1
   * - model cut off in the middle
     - unparsed text, exit 2
   * - block report with one short line, or without its end line
     - unparsed line or report not whole, exit 2
   * - a view or SPEF that is missing
     - exit 2 from the comparison, exit 1 from the timing script
   * - a database with one net that the SPEF does not cover
     - timing script stops, exit 1

Not compared
------------

* The arcs of ``clk`` itself: minimum pulse width, minimum period and the
  clock-tree path delays. The model's late clock-tree path is 643 ps at the
  slow corner, against 378 ps of latency at the latest core register, and
  this was not followed up.
* Transition tables, pin capacitance other than as the load that the reader
  adds, and the limits, area and power of the model.
* Table entries other than the point of the constraints.
* Shift mode. The views are written from the functional constraints, where
  the scan ports are constant and have no arcs, as the check confirms.
* The LEF's obstructions, and the copies of GDS, netlist, SPEF and SDC.

The memory views are typical-only, so every timing figure here is an
estimate.
