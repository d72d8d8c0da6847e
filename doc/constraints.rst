Corbina-HT constraints
======================

Corbina-HT runs on one core clock from the module PLL and on an AXI4-Lite
clock divided from it inside the block. Both are timed together, with no
asynchronous crossing between them. Scan shift uses the same clock port at a
lower rate. Each mode has its own SDC in ``constraints/``, and the layout
stages use a third that holds both clocks at once. All files are in ps and fF,
the units of the ASAP7 Liberty.

.. list-table::
   :header-rows: 1

   * - file
     - used by
     - clocks
   * - ``corbina_ht_func.sdc``
     - synthesis, sign-off mode ``func``
     - ``clk``, ``axil_clk``, ``s_axil_aclk``
   * - ``corbina_ht_shift.sdc``
     - sign-off mode ``shift``
     - ``scan_clk``, ``s_axil_aclk``
   * - ``corbina_ht_flow.sdc``
     - floorplan, placement, clock tree, routing
     - ``clk``, ``axil_clk``, ``s_axil_aclk``, ``scan_clk``

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - defined on
     - period
     - waveform
     - mode
   * - ``clk``
     - port ``clk``
     - 1,250 ps
     - rises at 0, falls at 625
     - func
   * - ``axil_clk``
     - output ``GCLK`` of the clock gate in ``u_clock_divider``
       (``u_clock_divider.u_gate.u_icg``)
     - 2,500 ps
     - ``clk`` edges 1, 2 and 5, so high for 625 ps
     - func
   * - ``s_axil_aclk``
     - output port ``s_axil_aclk``
     - 2,500 ps
     - as ``axil_clk``
     - func
   * - ``scan_clk``
     - port ``clk``
     - 10,000 ps
     - rises at 0, falls at 5,000
     - shift
   * - ``s_axil_aclk``
     - output port ``s_axil_aclk``
     - 10,000 ps
     - as ``scan_clk``
     - shift

The divider's clock gate is found by query, as the only integrated clock gate
(``ICG*``) under ``u_clock_divider``. If the netlist holds none or several,
reading the SDC stops with an error, because every AXI4-Lite path depends on
that clock. The gate passes every second ``clk`` pulse, so ``axil_clk`` is high
for a quarter of its period. Every flop on it is clocked on the rising edge,
and the short high phase matters only for pulse width.

``s_axil_aclk`` is the forwarded copy of ``axil_clk``. The AXI4-Lite master
runs on the edge it sees at that pin, so the channel delays count from the
port, and the latency of the divided clock between the gate and the port is
part of every AXI4-Lite path. Note that ``axil_clk`` and ``clk`` are never
grouped apart. Paths between them are ordinary synchronous paths.

Every clock has 35 ps of setup uncertainty and 8 ps of hold uncertainty.

Port budgets
------------

A budget is the time that the outside takes of the period. It counts from the
mean clock arrival at the registers. Before the clock tree, ``at_mean_arrival``
gives only the clock, so the budget counts from the ideal edge. After the tree,
when the layout reads the SDC again, it also gives a ``-reference_pin`` on the
register nearest the mean arrival, so the budget moves with the tree. The
minimum delay of every budget is 0.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - outside
     - left inside
   * - ``s_px_*`` inputs and ``s_px_tready``
     - ``clk``
     - 560 ps
     - 655 ps
   * - ``m_pr_*`` outputs and ``m_pr_tready``
     - ``clk``
     - 500 ps
     - 715 ps
   * - AXI4-Lite channels (``s_axil_aw*``, ``s_axil_w*``, ``s_axil_b*``,
       ``s_axil_ar{valid,ready,addr}``, ``s_axil_r*``)
     - ``s_axil_aclk``
     - 1,250 ps
     - 1,215 ps
   * - ``scan_in*``, ``scan_out*`` (shift)
     - ``scan_clk``
     - 4,000 ps
     - 5,965 ps
   * - ``s_px_*`` and ``m_pr_*`` under the tester (shift)
     - ``scan_clk``
     - 4,000 ps
     - 5,965 ps
   * - AXI4-Lite channels under the tester (shift)
     - ``s_axil_aclk``
     - 4,000 ps
     - 5,965 ps

The inside share is the period less the outside budget and the setup
uncertainty: 1,250 - 560 - 35 = 655 ps for the pixel inputs, and
2,500 - 1,250 - 35 = 1,215 ps for the AXI4-Lite channels. It covers the port
buffer, the wire to the register near the pin and the register's setup time,
or the clock-to-output time and the wire out. Every input and output is
registered near its pin, so each of these paths is a buffer and a wire at
most. The ready and valid outputs add the one gate that holds them low in
reset (clocking description, section Resets).

The AXI4-Lite names are written out because ``s_axil_ar*`` would also catch
``s_axil_aresetn``, which is an asynchronous reset and takes no budget.

Every input is driven by ``BUFx2_ASAP7_75t_R`` and every output carries 4 fF,
clock ports included.

Exceptions
----------

.. list-table::
   :header-rows: 1

   * - exception
     - modes
     - reason
   * - ``set_max_delay 1250 -ignore_clock_latency -from {rst_n s_axil_aresetn}``
     - all
     - Both resets are asynchronous inputs, each into a two-stage synchronizer
       on ``clk``. The bound keeps the wire to the first stage within one core
       period of the pin.
   * - ``set_false_path -hold -from {rst_n s_axil_aresetn}``
     - all
     - Hold has no meaning for an input that has no phase to any clock.
   * - ``set_false_path -from {rst_n s_axil_aresetn}`` to the seven gated
       ready and valid outputs, in ``corbina_ht_reset_gates.sdc``
     - all, in the layouts with the reset gates
     - Only the reset's assertion passes these gates, at any time, while the
       sink or master is held in the same reset. At the release the
       registers behind the gates are still cleared, so no edge reaches the
       port. A one-period bound from the pin can't hold here, because the
       outputs' own budgets take 560 ps to 1,250 ps of it in functional mode
       and 4 ns in shift mode. The testbench's ``reset_ports`` run checks the
       outputs low while each reset input is low and on the edges after its
       release. The synchronizer inputs keep their bound.
   * - ``set_false_path`` from ``u_clock_divider.axil_reset`` to the five
       AXI4-Lite ready and valid outputs, in
       ``corbina_ht_axil_reset_gate.sdc``
     - func, in the layouts of release 1.10
     - ``axil_reset`` holds these outputs low until a divided edge has
       cleared the AXI4-Lite registers (clocking description, section
       Resets), but no change of it reaches a port. It rises only while
       ``s_axil_aresetn`` already holds the outputs low, and it falls only on
       a divided edge on which the registers behind the gates are 0 and stay
       0. Timed as a path from ``clk`` into a port on ``s_axil_aclk``, it
       would get one core period less the 1,250 ps budget. ``make
       axil-reset-proof`` proves on the RTL, from any start state, that no
       change of ``axil_reset`` reaches a port, given the interface's
       minimum length of ``s_axil_aresetn`` and its assertion at power-up,
       and shows that the proof fails on dividers that release
       ``axil_reset`` on the wrong edge. In shift mode the scan chains load
       ``axil_reset`` on every edge, so the path stays timed there.
   * - ``set_disable_timing -from CLK -to QN`` on
       ``u_clock_divider.axil_reset``, in
       ``corbina_ht_axil_reset_model.sdc``
     - the hand-off views only, never sign-off or flat timing
     - The model writer follows arrivals, not exceptions, and gives each
       output the arcs of one launch clock. With ``axil_reset``'s
       ``clk``-launched path beside the registers' it took that path, whose
       clock-to-output delay is up to 48 ps shorter at SS. Since no change of
       ``axil_reset`` reaches a port, the models leave the path out, and
       their AXI4-Lite arcs are the registers' own.
   * - ``set_case_analysis 0`` on ``scan_en`` and ``scan_mode``
     - func
     - Scan is off in functional mode. This also ties the scan data ports,
       which are gated by ``scan_mode`` at the boundary.
   * - ``set_case_analysis 1`` on ``scan_en`` and ``scan_mode``
     - shift
     - Both stay high for the whole shift. ``scan_mode`` opens the divider's
       clock gate, ``scan_en`` selects the chain input of every scan flop and
       opens the other clock gates.
   * - ``set_clock_groups -physically_exclusive`` between ``clk`` (with its
       generated clocks) and ``scan_clk``
     - layout only
     - The two clocks are the same pin in two modes and never run together.

Apart from the reset gates' paths, no path is cut as false as a whole, and no
clock group removes a path between ``clk`` and ``axil_clk``.

In shift mode the tester drives and strobes the functional ports at the shift
rate as well, so they take the 4 ns scan budget. ``scan_mode`` holds the
divider's clock gate open, so ``s_axil_aclk`` carries the shift clock, and a
generated clock on that port plays the part it has in functional mode. The
AXI4-Lite channels count from it, because their registers sit behind the gate
and see the shift clock about 30 ps later than the core registers. Counted from
``scan_clk`` instead, their inputs missed hold by up to 9 ps at the fast
corner. The sign-off configuration lists these ports and the forwarded shift
clock for the shift mode, since the specification's limits name only the scan
ports and ``scan_clk`` there.

Derates
-------

Cells and nets carry 5% on-chip variation, early and late, in every mode. The
memory views are typical-only, so their cell delays take 10% instead
(``set_timing_derate -cell_delay`` on the ``fakeram*`` library cells). Timing
figures that rest on those views are estimates.

Layout constraints
------------------

The layout reads ``corbina_ht_flow.sdc`` at every stage. It creates ``clk`` and
``scan_clk`` on the same port, and leaves ``scan_en`` and ``scan_mode`` free.
The scan ports and both scan controls take the 4 ns budget against
``scan_clk``. One database therefore repairs the functional paths at 800 MHz
and the shift paths at 100 MHz, hold included, and ``scan_en`` gets its
buffer tree. Sign-off then holds the scan controls by case analysis in each
mode.

The resets also get a zero input delay on ``clk`` in this file, so that the
placer's ``check_setup`` sees the synchronizer inputs as constrained. The
maximum delay still overrides it. Note that ``check_setup`` reports the
forwarded clock port ``s_axil_aclk`` as an unconstrained endpoint, because it
is the source of a generated clock and carries no data. The placement stage
accepts that port and no other.

Synthesis
---------

Synthesis reads ``corbina_ht_func.sdc``. Case analysis there only cuts timing,
so the scan gating logic is kept. The synthesis script then raises the late
derate from 5% to 10%, so that the netlist leaves the layout some margin. That
setting is not part of any mode and never reaches sign-off.

900 MHz grade
-------------

The 900 MHz grade has its own three files, ``corbina_ht_900_func.sdc``,
``corbina_ht_900_shift.sdc`` and ``corbina_ht_900_flow.sdc``. They are
arranged as the base files and differ only in the figures below, which the
specification gives. Exceptions, derates, uncertainty, case analysis and the
scan budgets are the base block's.

.. list-table::
   :header-rows: 1

   * - figure
     - 900 MHz grade
     - left inside
   * - ``clk`` period
     - 1,111 ps, so ``axil_clk`` and ``s_axil_aclk`` have 2,222 ps
     -
   * - ``s_px_*`` inputs and ``s_px_tready``
     - 500 ps
     - 576 ps
   * - ``m_pr_*`` outputs and ``m_pr_tready``
     - 445 ps
     - 631 ps
   * - AXI4-Lite channels
     - 1,111 ps
     - 1,076 ps
   * - ``set_max_delay`` on ``rst_n`` and ``s_axil_aresetn``
     - 1,111 ps
     -

The period is written as 1,111 ps, not 1,111.1 ps, because the divided clock
would then be 2,222.2 ps, which the grade's 2.222 ns limit does not allow.
Synthesis of the grade reads ``corbina_ht_900_func.sdc`` (``SYNTH_SDC``), and
its layout stages read ``corbina_ht_900_flow.sdc`` (``FLOW_SDC``).
