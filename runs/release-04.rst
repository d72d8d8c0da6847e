release-04: clean rebuild of all five layouts and release sign-off of the metal revision
========================================================================================

Commit 65c2d17 was cloned into a new folder beside the project, with
``build/`` a link to an empty folder, and built with ``make -j 2
SIGNOFF_JOBS=7`` (layout stages on eight threads). Commit 7afd35c, which only
rewrote how ``scripts/eco_spares.py`` turns cell functions into solver terms,
was pulled into the clone while release 1.0 was still being laid out, before
the script was first used. The run built and signed off release 1.0, the
release 1.1 ECO, the 900 MHz grade, the spare layout and the metal revision,
each with its own checks, views and bump-fed IR, with up to two jobs at once
(a sign-off beside the next layout or sign-off). It ended after 2 h 2 min
with all five sign-offs passing, record checks included::

    SIGNOFF PASS corbina_ht: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS corbina_ht_r11: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS corbina_ht_900: 30 passed; not applicable: antenna, rebuilt, levels, faults
    check_spare_reach: PASS, every one of 40668 logic cells has a whole group within 30 um
    spares-reach: the check fails without the group, as it must
    SIGNOFF PASS corbina_ht_900_spares: 30 passed; not applicable: antenna, rebuilt, levels, faults
    metal_bench: PASS
    compare_masks: PASS: held layers V4 V5 V6 V7 V8 V9 M5 M6 M7 M8 M9 Pad unchanged
    SIGNOFF PASS corbina_ht_900_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults
    exit 0 seconds 7338

Every own check passed on every layout: five scan shift simulations, five
clean BIST runs and fifteen OR-write runs, five reset checks on RTL and
netlist, the views checks, the floorplan and SLVT checks, the reach check
with its failing copy, both bench checks (release 1.1's sweeps and the ID
bench), the mask comparison and five bump-fed IR runs. The metal revision's
sign-off had to wait for a job slot until the grade's and the spare layout's
sign-offs ended, so with a third slot the run would end about 15 minutes
sooner.

The final DEFs are the same, byte for byte, as those of the working build
from which the sign-offs were recorded: release 1.0 (7_eco.def, md5
68bd7b7748ea), the release 1.1 ECO (caa262e616d3), the grade (29c09de27da5),
the spare layout (381f2f9f9d84) and the metal revision (e5edbdb4d337), and
the revision's edits and change list are identical too.

.. list-table::
   :header-rows: 1

   * - level
     - setup at SS
     - hold at FF
     - power at TT
     - sign-off IR, VDD / VSS
     - own IR at 1.25 times, nominal VDD
   * - ``corbina_ht`` (release 1.0)
     - +69.9 ps
     - +20.5 ps
     - 60.66 mW
     - 1.57% / 1.06%
     - 1.88%
   * - ``corbina_ht_r11`` (release 1.1)
     - +69.9 ps
     - +20.6 ps
     - 60.67 mW
     - 1.57% / 1.06%
     - 1.88%
   * - ``corbina_ht_900`` (release 1.2)
     - +48.3 ps
     - +22.9 ps
     - 68.23 mW
     - 1.76% / 1.20%
     - 2.11%
   * - ``corbina_ht_900_spares``
     - +48.3 ps
     - +22.9 ps
     - 68.23 mW
     - 1.76% / 1.20%
     - 2.11%
   * - ``corbina_ht_900_metal`` (release 1.3)
     - +48.3 ps
     - +22.9 ps
     - 68.23 mW
     - 1.76% / 1.20%
     - 2.11%

On the working build, ``signoff run signoff/corbina_ht_900_metal.toml
--release -j 6`` then ended in ``SIGNOFF PASS`` in 42 min, beside the
rebuild, with the record check comparing 19 figures::

    PASS  frozen       17 of 17 items passed, 180 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS corbina_ht_900_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults

The IR maps that release 1.0's IR run writes into ``doc/`` came out of the
clone with 1,902 of 727,604 pixel bytes different from the committed ones,
though the drop figures are the same. They are not committed from the clone,
and the cause was not looked into.
