Release 1.9
===========

Release 1.9 mends three reset faults of release 1.6's RTL, which every
hand-off layout takes, and gives the four hand-off levels the change by an
ECO on their layouts. The levels keep their names, outlines, pins, clock
trees and every placed cell, and the chip takes the same four products.

.. list-table::
   :header-rows: 1

   * - product
     - level
     - layout
   * - 800 MHz, 6,144 columns
     - ``corbina_ht_r14_metal``
     - release 1.6's metal revision of release 1.4's layout, with the ECO
   * - 800 MHz, 6,144 columns, compact (300 x 250 um slot)
     - ``corbina_ht_compact``
     - release 1.8's layout, with the ECO
   * - 900 MHz, 6,144 columns
     - ``corbina_ht_900_r17``
     - release 1.7's layout, with the ECO
   * - 800 MHz, 4,096 columns
     - ``corbina_ht_4096_metal``
     - release 1.6's metal revision of release 1.5's derivative, with the ECO

``ID`` is unchanged on every level. The layouts before the ECO were never
taken by a chip, so software needs no value to tell them apart.

The faults
----------

- ``s_px_tready`` fell only on the first ``clk`` edge with ``core_reset``
  high, so ``s_px`` could take a beat on the edge that cleared it, and the
  beat was lost. At power-up the ready flop kept its random value for as
  long.
- ``s_axil_rvalid``, ``s_axil_bvalid`` and ``m_pr_tvalid``, and the
  AXI4-Lite readies, followed their reset only after its synchronizer. They
  stayed high for two or three edges into the reset, and held a random value
  at power-up, where a sink could take a beat of random data.
- A window write whose idle wait ended on the divided edge on which
  ``axil_regs`` first saw ``axil_reset`` started on that edge, while the
  same edge cleared the staged data. The entry then held zeros, neither its
  old nor its new value, until the tables were reloaded.

RTL and bench
-------------

``eco/reset_rtl.patch`` is applied after release 1.6's patches, to
``corbina_ht.sv`` alone. Each of the seven ready and valid outputs passes
through a gate that its raw reset input holds low (``s_px_tready`` also
with ``core_reset``), and ``mem_load`` takes the window request only while
``axil_reset`` is low. The logic behind the ports keeps its synchronous
reset, no raw reset reaches a register other than the synchronizers, and
every register keeps its name. The clocking description (section Resets
and the window handshake) and the interface's Resets table give the
behaviour.

``eco/reset_tb.patch`` adds the tests ``reset_ports`` and ``window_reset``
(verification plan, section Reset runs). Each fails on release 1.6's RTL and
passes on release 1.9's at both column counts (``make reset-bench``, in CI),
and every earlier run still passes.

The ECO
-------

``scripts/eco_cones.py`` finds the change between the patched RTL's
synthesis and each level's final netlist by simulated values, and proves
with ABC every register input and output whose support changed: ten inputs
of ``mem_load`` (its state, response and five access strobes) and the seven
outputs. It copies 32 or 33 gates, reuses the layout's nets for the rest,
and proves each patched cone equal to the new netlist.
``flow/eco_reset.tcl`` places the gates beside their pins with every other
cell locked, repairs slew and setup on the new nets, moves a new cell that
repair put out of every whole spare group's reach back into it, reroutes 81
to 85 nets, fills the rows again and ties every new cell to the supplies. It
adds 33 to 37 cells, and no cell of a layout moves, changes or goes
(reset-eco-01).

The reset inputs now reach seven ports through a gate.
``constraints/corbina_ht_reset_gates.sdc`` removes those port-to-port paths
in both modes, because the outputs' own budgets leave a one-period bound from
the pin no room, and only the reset's assertion passes the gate (constraints
description, section Exceptions). The synchronizer inputs keep their bound.

Results
-------

Each level was signed off whole with its record and went through its own
checks (r19-signoff-01). The layouts before the change were rebuilt on an
empty build folder and equal release-08's.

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
   * - cells added by the ECO
     - 37
     - 36
     - 33
     - 34

Timing moved by at most 0.1 ps at SS and power by at most 0.02 mW on every
level, and each level keeps the goals of its release. The mutant check shows
the same three survivors as before the change.

What stays open
---------------

- The paths from the reset inputs through the gates to the seven outputs are
  false paths (constraints description, section Exceptions), so the delay of
  a reset's assertion to its outputs has no bound in the constraints. The
  views check notes the timing models' arcs of those paths without comparing
  them.
- ``ID`` does not tell a layout with the change from one without it.
- ``reset_ports`` sees the power-up fault of release 1.6's RTL as unknown
  outputs in the four-state simulator. ``window_reset`` hit the fault's edge
  in 4 of its 50 writes on release 1.6's RTL, so its reach depends on the
  phase between the row slots and the divider. The ``!core_reset`` term of
  ``s_px_tready`` matters only after an ``rst_n`` pulse shorter than the
  interface allows, so no legal test can see it.
- The cone script compares a register input whose support did not change on
  simulated values only; sign-off's equivalence check covers the rest.
- The seven superseded levels were not signed off again in this release.
