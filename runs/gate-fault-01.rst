gate-fault-01: the tile gate's test enable in releases 1.4 and 1.5
==================================================================

Release 1.4's memory clock-gating patch connects the tile wrapper's test
enable to ``scan_en`` inside ``threshold_tile``. That module has no such port,
because its scan enable arrives as ``test_en``, so the connection declares an
implicit net with no driver. The released netlists and DEFs of release 1.4
(``build/r14/flow``) and of the derivative (``build/d4096/flow``) were read
to see what became of it. Both hand-offs carry the same fault.

What drives the pin
-------------------

Synthesis warned and went on::

    threshold_tile.sv:111: scan_en is read but has no driver     (release 1.4)
    threshold_tile.sv:114: scan_en is read but has no driver     (release 1.5)

It tied the undriven net to constant 0: in ``1_synth.v`` the gate
``u_core.u_tile.u_tile.u_gate.u_icg`` (``ICGx2_ASAP7_75t_R``) takes ``SE`` from
the shared constant net of a ``TIELOx1`` cell, which also feeds 96 other
constant inputs. The gate was not mapped away. The layout gave the pin a tie
cell of its own and upsized the gate.

.. list-table::
   :header-rows: 1

   * - netlist
     - gate
     - ``SE`` driven by
   * - release 1.4, synthesized
     - ``ICGx2_ASAP7_75t_R``
     - shared constant 0 (``_31864_``, 97 loads)
   * - release 1.4, final (``spares.v``)
     - ``ICGx3_ASAP7_75t_SL`` at (52.110, 52.920)
     - ``u_core.u_tile.u_tile.u_gate.u_icg_3293`` (``TIELOx1_ASAP7_75t_L``), net ``net3293``, no other load
   * - release 1.5, synthesized
     - ``ICGx2_ASAP7_75t_R``
     - shared constant 0 (``_31215_``)
   * - release 1.5, final (``spares.v``)
     - ``ICGx3_ASAP7_75t_SL`` at (52.974, 138.240)
     - ``u_core.u_tile.u_tile.u_gate.u_icg_2732`` (``TIELOx1_ASAP7_75t_L``), net ``net2732``, no other load

Every other clock gate's ``SE`` reaches the ``scan_en`` port through
buffers. The tile's own three gate kinds (12 gates) share the buffered net
``net14`` in release 1.4 and ``net2830`` in release 1.5, and both nets have
wiring above M4.

Effect by mode
--------------

.. list-table::
   :header-rows: 1

   * - mode
     - intended
     - released
   * - functional (``scan_en`` = 0)
     - the gate opens on the tile's chip enable
     - the same, since the intended test enable is 0 too
   * - BIST (``scan_en`` = 0)
     - the gate opens on the BIST's chip enable
     - the same; the BIST on the final netlist passes on all macros
   * - capture (``scan_en`` = 0)
     - the gate opens on the chip enable
     - the same
   * - shift (``scan_en`` = 1)
     - the tile macro is clocked every cycle, as the other macros are
     - the tile macro is clocked only in cycles where its chip enable, which
       comes from scanned registers, happens to be 1

Power is measured in the functional mode on the workload, so the released
figures (42.95 mW and 42.43 mW at TT) are unchanged by the fault. In the
shift mode the tile macro sees fewer edges than planned. The function of the
shift mode is not broken, because a macro with its chip enable low does
nothing on an edge, but the macro is not clocked as the clocking
description states, and a test that relies on the tile macro's clock in
shift would see it stop.

Why sign-off passed
-------------------

- ``structure`` reads the netlists, where the pin has a driver (the tie
  cell), so no undriven pin is left to find.
- ``equiv`` and ``rtl`` compare only with ``scan_en`` = 0 and ``scan_mode``
  = 0 (quoted from each report's notes). There a gate's effective enable is
  its functional enable whatever drives ``SE``. The RTL's undriven net is
  an unknown that the comparison lets take either value.
- Timing takes ``SE`` as a constant 0 in both modes and times the gate's
  enable from the tile's registers as an ordinary gating check, which passes.

The simulator, synthesis and Verilator's lint all warned, and none of the
project's own checks looked at test enables. Release 1.6 adds three checks
that see the fault (a netlist trace of every gate's test enable, a
macro-clock simulation and a lint target), and fixes both hand-offs as
metal revisions.
