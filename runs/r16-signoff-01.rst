r16-signoff-01: whole sign-off of both metal revisions
======================================================

Each revision was signed off whole with ``--record``, which wrote its figures
to ``signoff.csv``. Release 1.4's revision ran in the working build at commit
78e5c82 (``signoff run -j 5 signoff/corbina_ht_r14_metal.toml --record``,
1 h 16 min beside two other sign-offs). The derivative's revision ran in the
clean rebuild of release-07 at commit 368877f, as ``make -k
signoff-d4096-metal SIGNOFF="signoff run -j 10 --record"``, so that make ran
its IR, power breakdown and own checks after it (sign-off 34 min 45 s, the
whole target 40 min 34 s)::

    SIGNOFF PASS corbina_ht_r14_metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS corbina_ht_4096_metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

A first run of each, without ``--record``, was stopped part way, because
the record check would have found no figures of the new levels; a second
start of the derivative's was stopped to free memory for the clean rebuild.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4
     - its revision
     - release 1.5
     - its revision
   * - setup at SS
     - +74.0 ps
     - +74.0 ps
     - +47.4 ps
     - +47.4 ps
   * - hold at FF, func and shift
     - +22.1, +22.9 ps
     - +22.1, +21.9 ps
     - +22.5, +22.5 ps
     - +22.5, +22.5 ps
   * - hold at SS, func and shift
     - +52.2, +45.9 ps
     - +52.2, +46.7 ps
     - +54.8, +54.8 ps
     - +54.8, +54.8 ps
   * - power at TT, logic power
     - 42.95, 11.88 mW
     - 42.95, 11.88 mW
     - 42.43, 11.80 mW
     - 42.43, 11.80 mW
   * - sign-off IR drop
     - 0.90%
     - 0.90%
     - 0.99%
     - 0.99%
   * - bump-fed IR at 1.25 times, nominal and swapped, worst rail
     - 1.23%, 1.39%
     - 1.23%, 1.39%
     - 1.36%, 1.39%
     - 1.36%, 1.39%
   * - nets rerouted (ceiling)
     -
     - 14 (14)
     -
     - 9 (9)
   * - cells added, moved, resized, removed
     -
     - 0, 0, 0, 0
     -
     - 0, 0, 0, 0
   * - frozen base layers, clock tree, pins, pin order, outline and held
       layers
     -
     - 0 changes
     -
     - 0 changes

The only timing change is on release 1.4's revision, where the scan-enable
net that the tile gate joins now carries one more load: hold in the shift
mode moves from +22.9 to +21.9 ps at FF and from +45.9 to +46.7 ps at SS,
and every other figure is within 0.1 ps of release 1.4's. The derivative's
revision equals its base in every figure above. Both revisions keep the 15 ps
hold reserve, and release 1.4's revision meets release 1.4's goals on power
(51.6 mW), logic power (12.5 mW) and setup (+25 ps).

Sign-off's ``equiv`` and ``rtl`` checks proved each final netlist equal to
the revised RTL's synthesis at the level's defines, and that synthesis equal
to the RTL, "compared only with scan_en = 0, scan_mode = 0" as each report
notes, so these proofs cover ``ID`` and the functional mode and not the test
enable. Neither is a full proof: the ``rtl`` check rests 6 of 24,891 compare
points of release 1.4's revision and 3 of 23,981 of the derivative's
(``u_core.u_lane0.u_loop.level3``) on 20,000 random cycles, as the base
layouts' checks did. Both take an unknown of the RTL as either value.

The own checks of each revision passed (``make r14-metal-checks`` in the
working build, ``make d4096-metal-checks`` in both builds): masks, reach,
chain table and stale table, hold census (3,373 and 2,840 cells), SLVT,
floorplan, scan shift through eight chains, the four-state reset check on
RTL and netlist, the BIST on all macros at once clean and with each OR-write
model, ``ID`` read back (48541010 and 48341010, and failing against another
level's value), clock reports at every corner and mode, the gate report with
its failing run, views with 0 misses at SS, TT and FF, the RTL proofs of
r16-eq-01, and the three test-enable checks with their bad inputs.
