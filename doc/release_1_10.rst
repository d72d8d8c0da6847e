Release 1.10
============

Release 1.10 mends the power-up part of a reset fault that release 1.9 left
in the AXI4-Lite port, and gives the four hand-off levels the change by a
second ECO on their release 1.9 layouts. The levels keep their names,
outlines, pins, clock trees and every placed cell of release 1.9 apart from
five replaced gates, and the chip takes the same four products.

.. list-table::
   :header-rows: 1

   * - product
     - level
     - layout
   * - 800 MHz, 6,144 columns
     - ``corbina_ht_r14_metal``
     - release 1.6's metal revision of release 1.4's layout, with both ECOs
   * - 800 MHz, 6,144 columns, compact (300 x 250 um slot)
     - ``corbina_ht_compact``
     - release 1.8's layout, with both ECOs
   * - 900 MHz, 6,144 columns
     - ``corbina_ht_900_r17``
     - release 1.7's layout, with both ECOs
   * - 800 MHz, 4,096 columns
     - ``corbina_ht_4096_metal``
     - release 1.6's metal revision of release 1.5's derivative, with both
       ECOs

``ID`` is unchanged on every level.

The fault
---------

Release 1.9 gated each AXI4-Lite ready and valid output with
``s_axil_aresetn`` alone. At power-up the divider can stop before the
AXI4-Lite registers see a divided edge with ``axil_reset`` high, so they keep
their start values for as long as both resets are held. When
``s_axil_aresetn`` rose, the gates passed those values: a register at 1
behind ``s_axil_bvalid`` gave a write response, on the first ``s_axil_aclk``
edge, for a write that the master never sent, and the readies could be high
on the same edge. From random starts with random release orders this
happened in about one power-up in fifty, at both column counts.

RTL and bench
-------------

``eco/powerup_rtl.patch`` is applied after ``eco/reset_rtl.patch``, to
``corbina_ht.sv`` alone. Each of the five AXI4-Lite gates also takes
``!axil_reset``, which is high from the third ``clk`` edge of a reset and
falls on the second divided edge after the synchronized release, after a
divided edge has cleared the registers. The outputs may first be high as the
interface's Resets table gives.

``eco/powerup_tb.patch`` adds a monitor of the AXI4-Lite ports to every run
and the test ``axil_powerup``, which starts three of the sign-off runs
(verification plan, section Power-up runs). From a start state with the
divider stopped and the response and ready registers at 1, the test fails on
release 1.9's RTL with five checks and passes on release 1.10's, for every
release order at both column counts (``make powerup-bench``, in CI).

No change of ``axil_reset`` reaches a port, so
``constraints/corbina_ht_axil_reset_gate.sdc`` removes its paths to the five
outputs in functional mode, and ``make axil-reset-proof`` proves that on the
RTL. The views leave those paths out of the timing models as well
(``corbina_ht_axil_reset_model.sdc``), so the models' AXI4-Lite arcs are
those of the registers.

The ECO
-------

The cone script finds the five outputs changed on each level and copies four
three-input gates and a buffer. The ECO stage moves the port buffers onto
them, takes out release 1.9's four gates and buffer for those ports, which
then drive nothing, reroutes 11 to 14 nets and leaves every other cell where
it was (physical description, section Power-up ECO of release 1.10;
powerup-eco-01).
