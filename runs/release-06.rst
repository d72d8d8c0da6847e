release-06: clean rebuild of all seven layouts and release sign-off of the derivative
====================================================================================

Commit 1d42d82 was cloned into a new folder beside the project, with
``build/`` a link to an empty folder, and built with ``make -j 2
SIGNOFF_JOBS=7`` (layout stages on eight threads). Commits that change only
records, documents and the derivative's bump-fed IR were pulled into the
clone while it ran: 8fd3740 with the derivative's recorded figures before its
sign-off started, and 44a544e, which makes the IR script take each level's
own nominal bump file. Two earlier starts were stopped: the first from
a7c59cc after three minutes, because the derivative's views check would have
kept its sign-off from running, and the second from 859a7c2 at release 1.0's
reset check, which failed on an empty define that the simulator read as a
missing file (fixed in 1d42d82).

The run built all seven layouts and signed off five of them in 2 h 43 min,
then stopped with an error, as it must, at the derivative's views check
(``signoff/pending``). Because ``make`` was run without ``-k``, it then
started no new job, so the sign-offs of release 1.4 and of the metal
revision, and the derivative's bump-fed IR with its own bump file, were run
in the same clone by further ``make`` calls (``make -k signoff-r14``,
``make -k signoff-metal``, ``make ir-bumps`` with the derivative's settings
and ``make -k d4096-checks``), from the build that the first call had left::

    SIGNOFF PASS corbina_ht: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS corbina_ht_r11: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS corbina_ht_900: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS corbina_ht_4096: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS corbina_ht_900_spares: 30 passed; not applicable: antenna, rebuilt, levels, faults
    release rebuild exit 2 after 9760 s
    SIGNOFF PASS corbina_ht_r14: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS corbina_ht_900_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every own check passed on every layout but the derivative's views check:
seven scan shift simulations, seven clean BIST runs and 21 OR-write runs,
seven reset checks on RTL and netlist, the floorplan and SLVT checks, the
three reach checks with their failing copies, both chain checks with their
stale tables, both hold censuses with their failing limits, both gate
reports with their failing runs, the equivalence at 6,144 columns, the
elaboration check, the bank paths, both bench checks, the mask comparison,
the views checks of six layouts and seven bump-fed IR runs. The derivative's
views check failed on the same two arcs a corner as in d4096-route-01. Its
first bump-fed IR run, under the rebuild's first call, still took the block's
nominal bumps (1.34% VDD); the call with the derivative's bump file read
1.36% and 1.16% nominal, 1.39% and 1.19% swapped, as in d4096-route-01.

The final DEFs of releases 1.0 to 1.4 are the same, byte for byte, as those
of release-05: release 1.0 (7_eco.def, md5 68bd7b7748ea), the release 1.1 ECO
(caa262e616d3), the grade (29c09de27da5), the spare layout (381f2f9f9d84),
the metal revision (e5edbdb4d337) and the recovered 800 MHz layout
(a16083e40fdb). The derivative's final DEF (spares.def, 9c4a2f1d4646) is the
same as the working build's of d4096-route-01.

``signoff run signoff/corbina_ht_4096.toml --release`` ran in the working
build on three cores beside the rebuild and passed in 84 min, record
included::

    SIGNOFF PASS corbina_ht_4096: 30 passed; not applicable: antenna, rebuilt, levels, faults

The release bars of release 1.4 and of the metal revision were not run
again; their layouts are byte-identical to release-05's, where both passed.
The continuation calls ended at 22:29, about 3 h 20 min after the start.

.. list-table::
   :header-rows: 1

   * - level
     - setup at SS
     - hold at FF
     - power at TT
     - own IR at 1.25 times, worst rail
   * - ``corbina_ht_r14`` (release 1.4)
     - +74.0 ps
     - +22.1 ps
     - 42.95 mW
     - 1.39%
   * - ``corbina_ht_4096`` (release 1.5)
     - +47.4 ps
     - +22.5 ps
     - 42.43 mW
     - 1.39%

The rebuild ran beside the derivative's release sign-off and two landing-check
runs (one stopped to keep memory free), so its time is longer than
release-05's.
