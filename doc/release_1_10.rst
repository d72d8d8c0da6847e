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

Every earlier patch and ECO script stays in the build: release 1.10's ECO
starts from release 1.9's layout of each level, which the build still makes
from release 1.9's patches and ECO, so no script or patch of this project
falls out of use with this release.

Results
-------

Each level was signed off whole with its record and went through its own
checks (r110-signoff-01).

.. list-table::
   :header-rows: 1

   * - figure
     - ``corbina_ht_r14_metal``
     - ``corbina_ht_compact``
     - ``corbina_ht_900_r17``
     - ``corbina_ht_4096_metal``
   * - verdict
     - ``SIGNOFF PASS``, own checks pass
     - ``SIGNOFF PASS``, own checks pass
     - ``SIGNOFF PASS``, own checks pass
     - ``SIGNOFF PASS``, own checks pass
   * - setup at SS
     - +73.9 ps
     - +53.5 ps
     - +53.0 ps at 1,111 ps
     - +47.4 ps
   * - hold at FF
     - +22.6 ps
     - +19.5 ps
     - +19.1 ps
     - +22.5 ps
   * - power at TT, logic power
     - 42.96, 11.89 mW
     - 42.86, 11.82 mW
     - 48.68, 13.88 mW
     - 42.44, 11.81 mW
   * - cells added and removed by the ECO
     - 5, 5
     - 5, 5
     - 5, 5
     - 5, 5

Every timing and power figure equals release 1.9's, and each level keeps the
goals of its release. The mutant check shows the same survivors as
before the change, and the bench passes all 15 of its items on each level,
among them the three runs that now start with ``axil_powerup``.

What stays open
---------------

- ``ID`` does not tell a layout with the change from one without it.
- The false path from ``axil_reset`` rests on a proof on the RTL with
  ``scan_mode`` at 0 and ``s_axil_aresetn`` changing just after a ``clk``
  edge. An edge of ``s_axil_aresetn`` within a cycle, and a delay from
  ``axil_reset`` to the gates longer than a cycle, lie outside it, and no
  constraint bounds that delay. The proof's gates and connections are held
  to ``corbina_ht.sv`` by text.
- The fault shows as a 1 only from the start state that ``make
  powerup-bench`` binds into the RTL. Sign-off's bench reaches it only from
  gatesim's random and all-ones starts, and a four-state start passes on
  release 1.9's RTL too.
- The monitor judges each run up to the master's first request, so it
  covers the first power-up of a run; a later reset is judged by
  ``reset_ports``.
- ``backpressure``, ``registers`` and ``long_page`` start later under
  sign-off than in release 1.9, behind ``axil_powerup``.
- The release bars were not applied, because ``--record`` and ``--release``
  do not go together, and the seven superseded levels were not signed off
  again.
