release-08: clean rebuild of all ten layouts and the sign-off of every level
=============================================================================

A clean clone of commit 145a65b was made in a folder of its own with
``build/`` a link to an empty folder. Later commits were pulled into it as
they landed, and the record gives the commit of every call. Each level's
sign-off and checks leave a stamp in ``build/signoff`` that lists the content
of their inputs, so a layout that a later pull rebuilt byte for byte kept
its stamps.

Layouts
-------

``make -k -j 2 gds eco-r11 g900-gds metal-gds r14-metal-gds d4096-metal-gds``
at 145a65b built the nine older layouts in 18 min 28 s (05:15 to 05:34). At
07:18 the clone pulled 96c963e, whose hold repair is a procedure of
``flow/settings.tcl`` and which adds release 1.7's level, and
``make -k -j 3 LAYOUT_THREADS=8 gds eco-r11 g900-gds metal-gds r14-metal-gds
d4096-metal-gds r17-gds`` rebuilt every layout in 16 min. At 09:11 it pulled
1187397, whose lever file brings back the larger tree leaves, and ``make
signoff-r17`` rebuilt that level's layout. Every older final DEF equals
release-07's, and release 1.7's equals the working build's:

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
   * - ``corbina_ht_900_r17``, ``build/r17/flow/spares.def``
     - 9190ee0fb2aa

After the rebuild at 07:18, ``scripts/signoff_stamp.py`` found the two
revisions' sign-off stamps to hold for the same inputs, and the rebuilt
layouts were not signed off again.

Sign-off calls
--------------

.. list-table::
   :header-rows: 1

   * - time, commit
     - call
     - outcome
   * - 05:35 to 05:40, 660ae2d and c3c9314
     - ``make -k -j 3 SIGNOFF_JOBS=4`` and ``-j 2 SIGNOFF_JOBS=6`` on the
       nine older levels
     - stopped: the first for memory, the second to take the content stamps
       and then a fix of their argument order (bef12af)
   * - 05:41, bef12af
     - ``make -k -j 2 SIGNOFF_JOBS=6`` on the nine older levels
     - ``corbina_ht_r14_metal`` and ``corbina_ht_4096_metal`` started. The
       make was stopped at 06:08 so that no further level would start at six
       cores, and the two sign-offs ran on to ``SIGNOFF PASS`` (64.5 and 57.3
       min). Their stamps were completed by moving the input list that the
       recipe had written at their start.
   * - 06:11, bef12af
     - ``make -k -j 2 SIGNOFF_JOBS=3 signoff-r10 signoff-r11``
     - ``corbina_ht``: ``SIGNOFF PASS`` in 103 min, then its own checks and
       IR passed. ``corbina_ht_r11``: killed by the kernel for memory at
       06:17 (signoff-memory-01)
   * - 06:49, bef12af
     - ``make -k -j 3 SIGNOFF_JOBS=3 signoff-r14-metal signoff-d4096-metal
       signoff-g900``
     - The revisions' checks ran there first. Under ``-j 3`` the hold census
       read its table before the census run had written it, and failed on
       ``corbina_ht_r14_metal`` (fixed in 96c963e, with the same order for
       the ``ID`` check in 0fbf863). A ``make -n`` on the old recipe had
       written the derivative revision's checks stamp without running the
       checks; it was removed, and 200e29e keeps ``-n`` from writing
       stamps. The ``corbina_ht_900`` sign-off was stopped at 07:39 to give
       its cores to release 1.7's ``--record`` run.
   * - 07:35, 96c963e
     - ``make -k -j 2 LAYOUT_THREADS=4 signoff-r14-metal signoff-d4096-metal``
     - sign-off stamps held; own checks, IR and power breakdown of both
       revisions passed (mask comparison, reach, chains, hold census, SLVT,
       floorplan, scan shift, reset check, BIST, ``ID``, clock and gate
       reports, views, gate trace, lint, macro-clock simulation)
   * - 08:01, 96c963e
     - ``make -k SIGNOFF_JOBS=7 signoff-r11``
     - ``SIGNOFF PASS`` in 46.6 min, own checks and IR passed
   * - 08:54, 96c963e
     - ``make -k SIGNOFF_JOBS=7 signoff-g900``
     - ``SIGNOFF PASS``, then its own checks and IR
   * - 09:11, 1187397
     - ``make -k LAYOUT_THREADS=8 SIGNOFF="signoff run -j 8 --release"
       signoff-r17``
     - the layout rebuilt to 9190ee0fb2aa; ``SIGNOFF PASS`` under the
       release bars in 43 min, 30 passed, record 20 of 20, goals 7 of 7;
       then its own checks, IR and power breakdown passed (r17-signoff-01)
   * - 09:46, 1187397
     - ``make -k SIGNOFF_JOBS=7 signoff-spares``
     - ``SIGNOFF PASS`` in 47 min, then its own checks and IR passed
   * - 10:03, 1187397
     - ``make -k SIGNOFF_JOBS=7 signoff-metal``
     - stopped at 10:24 in its DRC windows (14 of 159), because it could not
       finish within the session; its cores went to the spare layout's run

The calls of 09:46 and 10:03, and ``make -k SIGNOFF_JOBS=8 signoff-d4096``
at 10:24, ran with their kernel out-of-memory score raised, so that a
shortage would end them rather than another level's sign-off.

Status
------

.. list-table::
   :header-rows: 1

   * - level
     - sign-off stamp
     - checks stamp
   * - ``corbina_ht_r14_metal``
     - yes, 05:41 at bef12af
     - yes, 07:35 at 96c963e
   * - ``corbina_ht_900_r17``
     - yes, under the release bars, 09:11 at 1187397
     - yes, 09:59 at 1187397
   * - ``corbina_ht_4096_metal``
     - yes, 05:41 at bef12af
     - yes, 07:35 at 96c963e
   * - ``corbina_ht``
     - yes, 06:11 at bef12af
     - yes, 07:54 at bef12af with the make file of 96c963e
   * - ``corbina_ht_r11``
     - yes, 08:01 at 96c963e
     - yes, 08:48 at 96c963e
   * - ``corbina_ht_900``
     - yes, 08:54 at 96c963e
     - yes, 09:41, with the make file of 1187397
   * - ``corbina_ht_900_spares``
     - yes, 09:46 at 1187397
     - yes, 10:33 at 1187397
   * - ``corbina_ht_900_metal``
     - stopped in its DRC windows; yes in the next session, 12:53 at ca428ee
     - yes, 12:58 at ca428ee
   * - ``corbina_ht_r14``
     - not started; yes in the next session, 12:52 at ca428ee
     - no (its test-enable checks fail by design)
   * - ``corbina_ht_4096``
     - started at 10:24 and stopped at 10:46 in its DRC windows (9 of 112);
       yes in the next session, 13:52 at ca428ee
     - no (its test-enable checks fail by design)

The next session continued on the same build folder with ``make -j 2 -k
signoff`` at a commit whose inputs for these levels are unchanged (below):
every level with both stamps was skipped, and the others were signed off
and checked. Releases 1.4 and 1.5 keep failing their three
test-enable checks, as ``signoff/pending`` lists, so their checks stamps stay
absent by design and their sign-off stamps are the ones to look for.

Finishing the rebuild
---------------------

The build folder was kept between sessions with every input unchanged. A
new clone of ca428ee, the rebuild's last commit with only records after
it, took the folder back, and its files were given new times in their old
order so that make saw the layouts as current. The locked limits of release
1.8's compact level were copied into the clone unchanged, since the lock
check counts every locked file. A first call at 11:45 had reached the lock
check of two levels without it, and was stopped and made again. No layout
was rebuilt, and the stamps of the seven finished levels held.

.. list-table::
   :header-rows: 1

   * - time, commit
     - call
     - outcome
   * - 11:46, ca428ee
     - ``make -j 2 -k SIGNOFF_JOBS=5 signoff``
     - ``corbina_ht_900_metal``: ``SIGNOFF PASS`` in 66.5 min, then its own
       checks and IR passed. ``corbina_ht_r14``: ``SIGNOFF PASS`` in 65 min,
       then its own checks, IR and power breakdown passed and the three
       test-enable checks failed at the tile gate, as ``signoff/pending``
       lists. ``corbina_ht_4096`` (from 12:52): ``SIGNOFF PASS`` in 60 min,
       with the same outcome of its checks. The call ended after 2 h 6 min
       with make's error for those three listed failures.

Every one of the ten levels now has a sign-off stamp from this build
folder, and every level but releases 1.4 and 1.5 a checks stamp. The two
releases keep the listed failures of their tile gate, so their checks
stamps are not written.
