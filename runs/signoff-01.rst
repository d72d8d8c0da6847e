signoff-01: first whole sign-off on a routed layout
===================================================

The whole sign-off ran on the layout of route-01, all checks, both modes and
every corner, on eight cores. It took 29 minutes and about 15 GB. The verdict
was ``SIGNOFF FAIL``, but most failures were pending rows under which nothing
failed any more. Timing, the layout checks, LVS, equivalence, the netlist
simulations, power and IR passed. Five items failed on their own:

::

    fail latch: 2 latches not listed under [[allow]] what = "latch": scan_lockup_6_0, scan_lockup_7_0
    fail constant_output: 2 constant outputs not listed under [[allow]] what = "constant_output": s_axil_bresp[0], s_axil_rresp[0]
    fail other/rst_n: rst_n, s_axil_aresetn: matches no crossing that an earlier entry has not taken
    fail port_buffers: 68 ports meet logic with no buffer or pad between: s_axil_araddr[0], s_axil_araddr[10], ...
    fail rule/M4.S.2: 148 of 'Min. horizontal spacing between M4 : 40nm' at (175.97, 125.00) ... stock blocks have none

Diagnosis and fixes
-------------------

The two latches are the lockup latches that scan stitching puts between the
core and AXI4-Lite clock branches. Bit 0 of both AXI4-Lite responses is
constant, because the slave answers only OKAY or SLVERR. Both are now listed
under ``[[allow]]`` in the sign-off configuration with their reasons.

The crossings check searches only the functional mode, since the shift mode
only shifts the chains. The configuration's second reset entry, for the shift
mode, therefore matched nothing and failed. It was removed.

The AXI4-Lite inputs and several outputs met logic gates directly at the
port. The placement stage now runs ``buffer_ports`` on inputs and outputs
after the chains are stitched, which put 114 buffers on inputs and 68 on
outputs. The clock input ``clk`` is left out. The buffer on the forwarded clock
``s_axil_aclk`` is dropped again by the clock tree stage, which moves that port
onto a leaf buffer of the divided branch.

Every M4.S.2 marker lies on the pin edge of a macro (x = 17.8, 50.0, 64.2,
105.8, 120.1, 161.7, 176.0, 217.5 and 287.7 um). The kit's fakeram LEF
abstracts place a quarter of their signal pins, 24 nm squares on the macro
edge, on the same M4 track as a supply stripe that starts 24 nm further in.
That is 23 of 92 pins on ``fakeram7_2048x39``, 67 of 267 on
``fakeram_256x128`` and 34 of 138 on ``fakeram7_128x64``. The deck reads the
abstracts' pin shapes as M4. A GDS holding only one ``fakeram7_2048x39``
abstract, with no wire at all, gave 46 M4.S.2 markers under the same deck,
two for each of its 23 such pins. The markers therefore come from the kit's
abstract and not from the routing, and no layout change can remove them. The
item stands in ``signoff/pending`` as a fault of the tools' view of the kit.

The project's own reset check also failed on the final netlist before it
simulated anything. It listed the prepared cell models in name order, so the
LVT copies came before the RVT copies that define the primitives, and the
simulator stopped on the first primitive instance. It now keeps the order of
the file list that the scan simulation writes, and passes.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func SS
     - +68.5 ps (``u_lane1.u_loop.right_term[1][56]`` to ``mid_sum[11][8]``)
   * - hold slack, func and shift FF
     - +10.1 ps (error-line prefetch slot to ``u_lane0.s5_last`` SI)
   * - clock slew at TT, port-register skew at SS
     - 36.1 ps, 6.3 ps (clk) and 10.4 ps (axil_clk)
   * - router violations, LVS, antenna
     - 0, pass, pass
   * - power of the workload at TT
     - 60.3 mW, 48.1 mW of it in the macros
   * - IR drop at the workload's power
     - VDD 1.56% (10.9 mV), VSS 1.06%, at most 2.4%
   * - mutants caught
     - 93.3% overall, 95.0% in control logic

Not judged: the deck ran on 159 of the 792 windows of the die, and the
sign-off tools' note says that 75,353 markers in 14 rules that stock blocks
also break were not counted. Every timing and power figure rests on
typical-only memory views and is an estimate.
