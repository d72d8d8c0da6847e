release-05: clean rebuild of all six layouts and release sign-off of the recovered 800 MHz layout
================================================================================================

Commit fb68bbc was cloned into a new folder beside the project, with
``build/`` a link to an empty folder, and built with ``make -j 2
SIGNOFF_JOBS=7`` (layout stages on eight threads). Commit 2ae1ce9, which adds
the recovered layout's recorded figures to ``runs/signoff.csv`` and records
and documents only, was pulled into the clone while release 1.1 was being
signed off, before the recovered layout's sign-off started. The run built and
signed off release 1.0, the release 1.1 ECO, the 900 MHz grade, the spare
layout, the metal revision and the recovered 800 MHz layout, each with its
own checks, views and bump-fed IR, with up to two jobs at once. It ended
after 2 h 30 min with all six sign-offs passing, record checks included::

    SIGNOFF PASS corbina_ht: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS corbina_ht_r11: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS corbina_ht_900: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS corbina_ht_900_spares: 30 passed; not applicable: antenna, rebuilt, levels, faults
    check_scan_chains: PASS, the table differs from the netlist on 8 chains as expected
    check_hold_census: 3373 hold-repair cells in 3122 chains, at most 3825
    gating-report-bad: the report fails without the gates, as it must
    SIGNOFF PASS corbina_ht_r14: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS corbina_ht_900_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults
    release rebuild exit 0 after 8989 s

Every own check passed on every layout: six scan shift simulations, six clean
BIST runs and eighteen OR-write runs, six reset checks on RTL and netlist,
the views checks, the floorplan and SLVT checks, both reach checks with their
failing copies, the chain check with its stale table, the hold census with
its failing limit, the gate report at three corners with its failing run on
release 1.1's layout, both bench checks, the mask comparison and six
bump-fed IR runs.

The final DEFs of releases 1.0 to 1.3 are the same, byte for byte, as those
of release-04: release 1.0 (7_eco.def, md5 68bd7b7748ea), the release 1.1 ECO
(caa262e616d3), the grade (29c09de27da5), the spare layout (381f2f9f9d84) and
the metal revision (e5edbdb4d337). The recovered layout's final DEF
(spares.def, a16083e40fdb) is the same as the working build's of
r14-route-01.

.. list-table::
   :header-rows: 1

   * - level
     - setup at SS
     - hold at FF
     - power at TT
     - sign-off IR
     - own IR at 1.25 times, nominal VDD / VSS
   * - ``corbina_ht`` (release 1.0)
     - +69.9 ps
     - +20.5 ps
     - 60.66 mW
     - 1.57%
     - 1.88% / 1.29%
   * - ``corbina_ht_r11`` (release 1.1)
     - +69.9 ps
     - +20.6 ps
     - 60.67 mW
     - 1.57%
     - 1.88% / 1.29%
   * - ``corbina_ht_900`` (release 1.2)
     - +48.3 ps
     - +22.9 ps
     - 68.23 mW
     - 1.76%
     - 2.11% / 1.46%
   * - ``corbina_ht_900_spares``
     - +48.3 ps
     - +22.9 ps
     - 68.23 mW
     - 1.76%
     - 2.11% / 1.46%
   * - ``corbina_ht_900_metal`` (release 1.3)
     - +48.3 ps
     - +22.9 ps
     - 68.23 mW
     - 1.76%
     - 2.11% / 1.46%
   * - ``corbina_ht_r14`` (release 1.4)
     - +74.0 ps
     - +22.1 ps
     - 42.95 mW
     - 0.90%
     - 1.23% / 1.18%

On the working build, ``signoff run signoff/corbina_ht_r14.toml --release
-j 6 --out build/signoff/corbina_ht_r14_release`` ended in ``SIGNOFF PASS``
in 50 min, beside the rebuild, with the record check comparing 20 figures::

    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS corbina_ht_r14: 30 passed; not applicable: antenna, rebuilt, levels, faults

The rebuild took 28 minutes longer than release-04's five layouts. It adds a
sixth layout and sign-off, and for its first 96 minutes it shared the
machine with the working build's whole sign-off of the recovered layout and
then with its release sign-off, so how much of the time each cause took was
not measured. The IR maps that release 1.0's IR run writes into ``doc/`` again
came out of the clone slightly different from the committed ones, with the
same drop figures. They are not committed from the clone.
