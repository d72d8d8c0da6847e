reset-eco-01: the reset change on the four hand-off layouts
============================================================

Release 1.6's RTL let three reset faults through at both column counts. The
ready flop of ``s_px`` fell only after the first edge with ``core_reset``
high, so a beat could be handshaken on the edge that cleared it. The
AXI4-Lite valids and ``m_pr_tvalid`` followed their reset only after the
synchronizer and held a random value at power-up. A window write whose idle
wait ended on the divided edge on which ``axil_regs`` first saw
``axil_reset`` started on that edge, and the macro then wrote the staged
data that the same edge had cleared.

The bench runs that show them
-----------------------------

``make reset-bench`` ran the two new runs with the patched bench on both
RTLs (seed 1, four-state simulator, commit 859ef1f).

.. list-table::
   :header-rows: 1

   * - run
     - columns
     - release 1.6's RTL
     - release 1.9's RTL
   * - ``reset_ports``
     - 6,144
     - fails 10 checks; 24 ``s_px`` beats taken in core reset, on the third
       edge in 8 of 16 pulses; every gated output unknown at power-up
     - passes, 1 s
   * - ``reset_ports``
     - 4,096
     - fails 10 checks; 27 beats, on the third edge in 11 of 16 pulses
     - passes, 1 s
   * - ``window_reset``
     - 6,144
     - fails 3 checks; 4 of 50 entries read back as 0 (two ``TABLE1``, one
       ``TABLE0``, one ``TILE``), all after a core reset released on phase 1
     - passes, 12 s
   * - ``window_reset``
     - 4,096
     - fails 3 checks
     - passes, 9 s

A failing write, from the log::

    window_reset: FAILED TILE entry after s_axil_aresetn: window write to TILE[110] at L+28,
    s_axil_aresetn 7 cycles after it, core reset phase 1 left 0000000000000000000000000000000

Every existing run of ``design.json`` passed with the patched bench on the
patched RTL at both column counts.

The ECO
-------

``scripts/eco_cones.py`` compared the patched RTL's synthesis of each level
with the level's final netlist. It found the seven outputs and, by simulated
values, five state inputs of ``mem_load`` (``state[2:0]``, ``acknowledge``
and ``error``) on all four levels.

The first run on the compact layout did not end. It grew to 12 GB in 33
minutes inside the value simulation, because the new cone for
``m_pr_tvalid`` had taken the registered valid from the port's own net, whose
old value it shares, and so closed a loop through the port buffer that it
then fed. Output nets are no longer offered for reuse, and the next run took
under two minutes.

The first ECO run placed and routed, then stopped on its own check, because
two cells beside the new ones had moved by one site. Hold repair at the
stage's 25 ps margin had also put 1,629 buffers on paths that the layout
holds at 20 ps by design. The stage now locks every cell before repair, and
times the new paths instead of repairing hold.

That ECO (25 to 27 gates copied, 27 to 30 cells added, 64 to 67 nets
rerouted) was signed off on the compact layout and failed equivalence on
five registers of the memory window::

    FAIL  equiv        5 of 6 items passed, 2516 s
            fail registers: 5 of 7986 registers' next states differ from the synthesised netlist:
            u_mem_load.bist_start, u_mem_load.table_sel[0], u_mem_load.table_sel[1], u_mem_load.test_we, u_mem_load.tile_sel

Their next state still took the window request without the AXI4-Lite
reset's gate. The gate matters for them only in ``IDLE`` with ``quiet``, an
operation and ``axil_reset`` all set, a condition of about 14 literals that
none of the script's 4,096 biased patterns met, so their values agreed on
every pattern. These are the strobes that start a window write, so by the
RTL the first ECO's netlist could still start the write of fault 3 with the
cleared data. The script now takes a register
input or output whose support changed as changed unless ABC's ``cec`` proves
its two cones equal (``--prove-support``), and proves every patched cone
equal to the new netlist. On every level the proof told the same five inputs
apart, on the layout's netlist before the change, and proved 7 to 18 other
inputs equal, whose support synthesis had changed without a change of
function. The sign-off of that first ECO was stopped, and the four levels
were made again:

.. list-table::
   :header-rows: 1

   * - level
     - gates copied
     - cells added
     - nets rerouted
     - setup at SS before and after
     - hold at FF before and after
     - worst hold through new cells
     - worst setup through new cells
   * - ``corbina_ht_r14_metal``
     - 33
     - 37
     - 85
     - +55.4 ps, +55.3 ps
     - +25.0 ps, +25.0 ps
     - +69.3 ps
     - +208.7 ps
   * - ``corbina_ht_4096_metal``
     - 32
     - 34
     - 82
     - +32.8 ps, +32.8 ps
     - +24.9 ps, +24.9 ps
     - +41.9 ps
     - +228.6 ps
   * - ``corbina_ht_900_r17``
     - 32
     - 33
     - 81
     - +42.4 ps, +42.4 ps
     - +20.1 ps, +20.1 ps
     - +48.8 ps
     - +138.4 ps
   * - ``corbina_ht_compact``
     - 32
     - 36
     - 82
     - +39.6 ps, +39.6 ps
     - +20.4 ps, +20.4 ps
     - +65.8 ps
     - +240.1 ps

The sign-off of ``corbina_ht_r14_metal`` then failed its grid check::

    FAIL  grid         6 of 7 items passed, 4189 s
            fail pins: 1823076 supply pins are on no net of their kind (global_connect ties cells
            that were added late): FILLER_RESET_0_1000/VDD, FILLER_RESET_0_1000/VSS, ...

The two revisions' databases come from DEF through their metal ECOs and
carry no global connection rules, so the stage's ``global_connect`` tied
neither the new gates nor the new fill; their DEFs list each supply pin,
where the other two levels' give ``( * VDD )``. ``flow/supply_check.tcl``
now adds rules for ``VDD`` and ``VSS`` where a database has none, and the
stage stops if any supply pin of any cell is on no net. Run on the failed
database, the check stopped with the sign-off's count::

    Error: supply_probe.tcl, 3 check_supply_pins: 1823076 supply pins are on no net, such as eco19_cell_0/VDD

and it passed on the compact level's (601,319 cells). The two revisions were
made again with the check; the other two levels' databases had their rules
and are unchanged.

The own checks of that ``corbina_ht_r14_metal`` then failed spare reach::

    check_spare_reach: worst reach 36.018 um, from load_slew1 at (51.273, 32.265) to group 00
    check_spare_reach: FAIL, 1 logic cells have no whole group within 30 um

Repair had buffered the new branch of ``rst_n`` from its input buffer on the
south edge to the gates of ``s_px_tready`` and ``m_pr_tvalid`` on the west
edge, 140 um north, with two buffers, and the first stood beside the PLL
keep-out. After repair the stage now writes the placement, and
``scripts/check_spare_reach.py mend`` moves each new cell that is out of
reach along the line to its nearest whole group until it is 1 um inside,
before legalization; a cell of the layout out of reach stops the stage. Run
on the failed DEF with no cell allowed to move, it stopped::

    load_slew1 at (51.273, 32.265): nearest whole group 00 at 36.018 um, and it may not move
    check_spare_reach: FAIL, 1 cells of the start layout have no whole group within 30 um

On the remade revision ``load_slew1`` moved by (2.09, -4.98) um, the worst
reach is the revision's own 29.862 um, and the stage's setup moved from
+55.4 to +55.3 ps (final DEF 7dfa559d6a03). The new cells of the other three
levels were all in reach (worst 29.916, 29.916 and 29.781 um). The compact
level's ECO, run again with the final stage script into a folder of its own
at eight threads, gave its DEF byte for byte (d1734ffd16c9); the 900 MHz and
derivative levels were not run again.

The figures are the stage's own timing, before sign-off. The router left no
violation on any level, and no cell of a layout moved, changed or went. The
layouts before the change were built from an empty build folder, and their
DEFs equal release-08's. The final DEFs are, by md5, d28ad1b6290d
(``corbina_ht_r14_metal``), 2394272f2b9b (``corbina_ht_4096_metal``),
d9c853f7debc (``corbina_ht_900_r17``) and d1734ffd16c9
(``corbina_ht_compact``), with the supply check 88581b2f2059 and
dd04c13127fc on the revisions, and with the reach move 7dfa559d6a03 on
``corbina_ht_r14_metal``.

Constraints
-----------

Each reset input now reaches seven ports through a gate. Under the
one-period bound from the pin, these paths had no room left once the
outputs' own budgets were taken (none for the AXI4-Lite outputs, and a
negative margin for every output in shift mode), so
``constraints/corbina_ht_reset_gates.sdc`` removes them with the reason.
A sign-off of the first compact ECO with crossings, constrained, exceptions, sdc,
slack and electrical passed (SIGNOFF PARTIAL, 6 of 6)::

    PASS  exceptions   3 of 3 items passed, 403 s
    PASS  constrained  19 of 19 items passed, 403 s
            note: timed by set_max_delay alone, with no port budget: rst_n, s_axil_aresetn
    figures: period_ns=1.25 setup_slack_ns=0.053479 hold_slack_ns=0.019533 ... max_delays_ns=1.25

Not checked here: the whole sign-off and the own checks of each level, which
r19-signoff-01 records.
