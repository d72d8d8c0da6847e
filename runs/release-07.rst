release-07: clean rebuild of all nine layouts and release sign-off of both revisions
===================================================================================

A clean clone of commit 78e5c82 was made with ``build/`` a link to an empty
folder, and ``make -k -j 2 SIGNOFF_JOBS=6`` started in it at 00:08. Later
commits that the clone pulled while it ran (368877f and bde0882) add only
records, documents and the revisions' figures in ``runs/signoff.csv``, which
the record check needs.

What ran
--------

The rebuild did not run as one ``make`` call, and this record says where it
was stopped and what continued it.

1. The first call built synthesis and release 1.0's and release 1.1's
   layouts, ran their own checks, and started their sign-offs. With two job
   slots both held by sign-offs, the layouts of the 900 MHz grade, release
   1.4 and the derivative waited after their floorplans, so the call was
   stopped at 00:50, with the two sign-offs.
2. ``make -j 3 metal-gds r14-metal-gds d4096-metal-gds`` built every other
   layout, both revisions included, in 9 min 12 s.
3. ``make -k -j 3 SIGNOFF_JOBS=4`` started at 01:01. Its sign-offs of both
   revisions were stopped at 01:14, because four sign-offs at once left
   2 GB of memory free and the revisions' figures were not yet recorded. The
   derivative's sign-off ended in ``SIGNOFF PASS`` (30 passed, its record
   included) at 02:33. The call was then stopped with the sign-offs of
   releases 1.0 and 1.1 in their DRC windows (42 and 32 of 159), because
   with four DRC runs side by side a window took about five minutes, which
   would have carried the remaining sign-offs past the session.
4. Further calls in the same clone ran what remained of the derivative's
   target (IR for both assignments, power breakdown and ``make
   d4096-checks``), the own checks of releases 1.1 to 1.4 (``make -k
   eco-checks g900-checks spares-checks metal-checks r14-checks``), the three
   test-enable checks on releases 1.4 and 1.5, ``make -k signoff-d4096-metal``
   with ``SIGNOFF="signoff run -j 10 --record"``, ``make -k signoff-r14-metal``
   with ``SIGNOFF="signoff run -j 5 --release"``, and ``signoff run
   signoff/corbina_ht_4096_metal.toml --release``. Sign-offs of releases 1.0,
   1.1, 1.4 and the 900 MHz metal revision were started again with the
   checks that had already passed left out by ``-o``, and stopped at 04:04
   (release 1.0, for memory) and 04:27 (the other three, in their DRC
   windows at 7, 8 and 11 of 159) so that the release could land within the
   session.

Results
-------

Every final DEF of releases 1.0 to 1.5 is byte-identical to release-06's,
and each revision's to the working build's:

.. list-table::
   :header-rows: 1

   * - layout
     - final DEF, md5
   * - release 1.0, ``build/flow/7_eco.def``
     - 68bd7b7748ea
   * - release 1.1, ``build/eco/flow/eco.def``
     - caa262e616d3
   * - release 1.2, ``build/g900/flow/7_eco.def``
     - 29c09de27da5
   * - release 1.3 spare layout, ``build/spares/flow/spares.def``
     - 381f2f9f9d84
   * - release 1.3 metal revision, ``build/metal/flow/metal.def``
     - e5edbdb4d337
   * - release 1.4, ``build/r14/flow/spares.def``
     - a16083e40fdb
   * - release 1.5, ``build/d4096/flow/spares.def``
     - 9c4a2f1d4646
   * - ``corbina_ht_r14_metal``, ``build/r14_metal/flow/metal.def``
     - 977cad773807
   * - ``corbina_ht_4096_metal``, ``build/d4096_metal/flow/metal.def``
     - ac59b414dded

Sign-off in the clean rebuild:

.. list-table::
   :header-rows: 1

   * - level
     - result
   * - ``corbina_ht_4096`` (release 1.5)
     - ``SIGNOFF PASS``, 30 passed, record included, with its IR for both
       assignments, power breakdown and ``make d4096-checks`` passing
   * - ``corbina_ht_r14_metal``
     - ``SIGNOFF PASS`` under ``--release``, 30 passed, record 20 of 20,
       goals 12 of 12, 1 h 9 min; then IR, power breakdown and ``make
       r14-metal-checks`` passing
   * - ``corbina_ht_4096_metal``
     - ``SIGNOFF PASS`` with ``--record`` (r16-signoff-01), then IR, power
       breakdown and ``make d4096-metal-checks`` passing; ``signoff run
       signoff/corbina_ht_4096_metal.toml --release``: ``SIGNOFF PASS``, 30
       passed, record 19 of 19, goals 9 of 9, 37 min
   * - ``corbina_ht``, ``corbina_ht_r11``, ``corbina_ht_900``,
       ``corbina_ht_900_spares``, ``corbina_ht_900_metal``, ``corbina_ht_r14``
     - not signed off in this rebuild: stopped or not started, as above.
       Their final DEFs are release-06's byte for byte, and their
       configurations, limits and RTL are unchanged since release-06, where
       each ended in ``SIGNOFF PASS``

Own checks in the clean rebuild: release 1.0's (placement checks, scan
shift, reset check, BIST, ``ID``, clock report, views with 0 misses and the
three test-enable checks) ran in the first call; releases 1.1 to 1.4's
(``make -k eco-checks g900-checks spares-checks metal-checks r14-checks``,
with the views check at 0 misses on each) passed; the derivative's passed,
its views check included (0 misses at SS, TT and FF); both revisions' passed.
The three test-enable checks failed on releases 1.4 and 1.5 at exactly the
tile gate, as ``signoff/pending`` lists, and passed on every other level.

The time of a sign-off here was set by memory and the DRC windows: four
sign-offs at once left as little as 2 GB free, and with several DRC runs
side by side one window took up to ten minutes. A rebuild that signs off
every level needs about three sign-offs at a time and more hours than this
session had left. The byte comparison and the own checks do not replace the
six sign-offs that did not finish.
