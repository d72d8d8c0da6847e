r16-checks-01: the three checks of clock-gate test enables on every level
=========================================================================

Three checks of the project's own were added in release 1.6, because none
of the existing ones looked at a clock gate's test enable (gate-fault-01).
Each was run on all nine levels with its own make target and its bad inputs.
They pass on releases 1.0 to 1.3 and on both revisions, and fail on releases
1.4 and 1.5 at exactly the tile gate, which ``signoff/pending`` lists under
those levels.

Netlist trace
-------------

``scripts/check_gate_enables.py`` (``make gate-trace``) follows every clock
gate's ``SE`` pin in the final netlist back to a port. Buffers and inverters
are told apart by their Liberty function, not by name, since the derivative's
scan-enable tree holds ``CKINVDCx20`` clock inverters. A pin passes only if it
reaches ``scan_en`` through buffers and an even number of inverters. The
AXI4-Lite divider's gate opens on ``scan_mode`` in the shift mode by design
(clocking description, "Test modes"), so it is traced to ``scan_mode`` by
name, and the check fails if that gate is missing.

.. list-table::
   :header-rows: 1

   * - level
     - gates
     - findings
     - result
   * - releases 1.0, 1.1, 1.2, the spare layout and release 1.3
     - 55 each
     - 0
     - pass
   * - release 1.4
     - 67
     - 1
     - fail
   * - release 1.5
     - 62
     - 1
     - fail
   * - ``corbina_ht_r14_metal``
     - 67
     - 0
     - pass
   * - ``corbina_ht_4096_metal``
     - 62
     - 0
     - pass

The finding on release 1.4 (release 1.5's names ``u_icg_2732`` on
``net2732``)::

    FINDING u_core.u_tile.u_tile.u_gate.u_icg (ICGx3_ASAP7_75t_SL): ends at the tie cell
      u_core.u_tile.u_tile.u_gate.u_icg_3293 (TIELOx1_ASAP7_75t_L)
    chain: u_core.u_tile.u_tile.u_gate.u_icg/SE <- net3293 <- TIELOx1_ASAP7_75t_L u_core.u_tile.u_tile.u_gate.u_icg_3293/L

On the revisions the tile gate reaches ``scan_en`` through four buffers
(release 1.4's layout) and two (the derivative's). Release 1.4's synthesized
netlist fails on the same gate. ``make gate-trace-bad`` runs before every
trace and writes seven damaged copies of the level's netlist: one inverter
added on a gate's enable, a tie cell, an AND2, the ``scan_mode`` port, an
undriven net, no clock gate at all and one garbled line. Each must fail with
its own message, and each did on all nine levels.

Lint
----

``scripts/lint_rtl.py`` (``make lint``) reads the RTL that the level's
synthesis reads, with the level's defines, and the memories and the clock
gate cell as stubs, in Verilator's lint and in slang. It fails on an
implicit net, an undriven signal that is read, or an open input. Every line
of both tools' output is parsed, and their warning counts must match their
own summaries.

Releases 1.0 to 1.3 and release 1.6's RTL with either revision's defines
pass with no finding. The four other warnings of every level are the two
unconnected outputs ``result_last`` and ``result_page_start`` of
``halftone_core``, which are not findings. Release 1.4's RTL fails with::

    FINDING build/r14/src/rtl/threshold_tile.sv:111 'scan_en' in 'corbina_ht.u_core.u_tile':
      implicit net, undriven signal: .test_en    (scan_en),

and release 1.5's at line 114 with ``CORBINA_HT_COLUMNS=4096``. ``make
lint-bad`` breaks one connection of the tile in five copies of the level's
RTL (an empty connection, a missing pin, a misspelled net, a declared net
that nothing drives, a syntax error), and each failed with its own message.
No self-test provokes an unparsed output line of the tools.

Macro-clock simulation
----------------------

The bench ``scripts/macro_clock_sim.sv`` (``make macro-clock``, run by
``tools/macro_clock.sh``) binds a probe to the clock pin of every memory
instance of the level, on the RTL and on the final netlist, and fails if the
count differs from the level's (12, or 9 in the 4,096-column layouts). After
both resets are held for eight cycles it checks that no macro clock is
unknown for 64 functional cycles, on gated layouts that every idle macro's
clock stays low for 128 cycles, and then, in the shift mode with random scan
data at the 10 ns shift clock, that every macro clock follows the core clock
for 128 cycles.

.. list-table::
   :header-rows: 1

   * - level
     - RTL
     - final netlist
   * - releases 1.0 to 1.3
     - pass, 12 macros, idle clause not applied
     - pass
   * - release 1.4
     - tile macro misses: 112 of 128 samples unknown, 0 of 128 shift cycles followed, not low while idle
     - tile macro follows the clock in 21 of 128 shift cycles
   * - release 1.5
     - the same as release 1.4
     - 7 of 128 shift cycles
   * - both revisions
     - pass, 12 and 9 macros, idle clause applied
     - pass

Every other macro followed the clock in 128 of 128 shift cycles on every
level. ``make macro-clock-selftest`` runs a wrong count, a run cut short
before its verdict, a macro clock held at 0 and at unknown, and on ungated
layouts the idle clause applied where it does not hold; each failed as it
must.

Weaknesses
----------

- The RTL has no scan chains, so on RTL the shift clause shows only that each
  gate's test enable opens it.
- On a netlist, how many shift cycles a faulty gate misses depends on the
  random scan data (seed 1); a shifted chip enable that stayed 1 for all 128
  cycles would hide the fault.
- The simulation has no delays and samples twice a cycle, so a narrower
  glitch shows only in the count of rising edges.
- The trace's exception for the divider's gate is written in the make file,
  not derived from the RTL.
