Runs
====

``runs.csv`` holds one row for every run that the project records, in the
order they were made. A run that decided something, or failed, also has a
record ``<run>.rst`` in this folder with the lines of the reports that matter,
the diagnosis and what followed.

.. list-table::
   :header-rows: 1

   * - column
     - meaning
   * - ``run``
     - name of the run, and of its record where there is one
   * - ``stage``
     - last flow stage reached (``synth``, ``place``, ``cts``, ``route``,
       ``finish``, ``signoff``) or the check that was run
   * - ``wns_ps``, ``tns_ps``
     - worst and total negative setup slack at the slow corner, in ps
   * - ``hold_ps``
     - worst hold slack, in ps
   * - ``overflow``
     - global routing overflow, in edges
   * - ``drc``
     - detailed routing violations
   * - ``area_um2``
     - cell and macro area, in um2
   * - ``cells``
     - instances, memories and taps included, fill and decap excluded
   * - ``primaries``
     - value of ``PRIMARIES``
   * - ``note``
     - what the run was for

A field is empty where the stage does not give the figure. Slack after
synthesis is by ideal clocks and wires by fan-out, and slack at placement is
by placement parasitics with ideal clocks, so neither is a sign-off figure.
Every timing figure rests on typical-only memory views and is an estimate.

Records
-------

- ``synth-01.rst``: first synthesis of the full RTL
- ``place-01.rst``: first placement, and the choice of ``PRIMARIES``
- ``eq-01.rst``: first equivalence check of the placed netlist
- ``ci-01.rst``: the landing checks on a clean copy, with the time of each step
- ``place-02.rst``: margin for the layout in synthesis
- ``sta-01.rst``: sign-off timing of both modes on a routed layout
- ``route-01.rst``: clean rebuild to GDS, with the table copies 1 um apart
- ``signoff-01.rst``: first whole sign-off on a routed layout
- ``signoff-03.rst``: whole sign-off after the port buffers, recorded in
  ``signoff.csv``
- ``ir-01.rst``: bump-fed IR drop at 1.25 times the workload's power, both
  assignments
- ``bench-02.rst``: window accesses cut by either reset, and the W1C race,
  added to the bench
- ``bist-01.rst``: memory BIST on the final netlist, clean and with each
  memory type's OR-write model
- ``views-01.rst``: the hand-off views held to the routed block
- ``eco-01.rst``: hold margin in the flow's repairs, and the ECO stage
- ``signoff-06.rst``: whole sign-off of the release layout
- ``ir-02.rst``: bump-fed IR drop of the release layout, both assignments
- ``release-01.rst``: clean rebuild and release sign-off of release 1.0
- ``rounding-01.rst``: primary shares on flat patches, from the model
- ``r11-eco-01.rst``: the release 1.1 functional ECO on release 1.0's layout, and its sign-off
- ``release-02.rst``: clean rebuild of both releases and release sign-off of release 1.1
- ``g900-place-01.rst``: the 900 MHz grade at synthesis and placement, and why it does not rest on skew
- ``g900-route-01.rst``: the grade's clock tree, repair, routing and hold buffer census
- ``g900-signoff-01.rst``: first whole sign-off of the grade
- ``release-03.rst``: clean rebuild of all three layouts and release sign-off of the 900 MHz grade
- ``ci-03.rst``: landing checks with coverage and the grade's early check, and their time
- ``spares-place-01.rst``: spare cells placed on the 900 MHz grade's layout, and their reach
- ``metal-eco-01.rst``: the first metal revision's change list, spare mapping, reroute and mask comparison
- ``spares-signoff-01.rst``: whole sign-off of the spare layout
- ``metal-signoff-01.rst``: whole sign-off of the first metal revision
- ``ci-04.rst``: landing checks with the metal revision's ID bench, and their time
- ``release-04.rst``: clean rebuild of all five layouts and release sign-off of the metal revision
- ``r11-power-01.rst``: power breakdown of release 1.1 by role, unit and threshold voltage
- ``hold-levers-01.rst``: hold-repair levers of the recovered 800 MHz layout
- ``power-levers-01.rst``: clock-tree leaves, buffer sizes and power recovery after routing on the recovered 800 MHz layout
- ``r14-route-01.rst``: the recovered 800 MHz layout built from the committed scripts, its spares and its own checks
- ``r14-signoff-01.rst``: whole sign-off of the recovered 800 MHz layout
- ``release-05.rst``: clean rebuild of all six layouts and release sign-off of the recovered 800 MHz layout
- ``ci-05.rst``: landing checks with release 1.1's testbench on the gated RTL, and their time
- ``d4096-synth-01.rst``: first synthesis of the 4,096-column derivative and its size
- ``d4096-place-01.rst``: the derivative's floorplan, outline and placement, with the failed first floorplan run
- ``d4096-eq-01.rst``: the column patch at 6,144 columns proved equal to release 1.4's RTL
- ``d4096-bench-01.rst``: the patched testbench at both column counts, and its failing cases
- ``d4096-route-01.rst``: the derivative's tree, routing, spares and own checks
- ``d4096-signoff-01.rst``: whole sign-off of the derivative
- ``ci-06.rst``: landing checks with the derivative's patch check, and their time
- ``release-06.rst``: clean rebuild of all seven layouts and release sign-off of the derivative
- ``gate-fault-01.rst``: the tile gate's test enable in the released layouts of releases 1.4 and 1.5
- ``d4096-views-01.rst``: the cause of the derivative's views check miss, and its fix in the check's block timing
- ``r16-eq-01.rst``: release 1.6's RTL at its defaults proved equal to release 1.5's at both column counts
- ``r16-metal-01.rst``: the change lists, reroute and mask comparison of both metal revisions
- ``r16-checks-01.rst``: the netlist trace, lint and macro-clock checks on every level, with their failing runs
- ``r16-signoff-01.rst``: whole sign-off of both metal revisions, beside their base layouts
- ``ci-07.rst``: landing checks with release 1.6's patch check and lint, and their time
- ``release-07.rst``: clean rebuild of all nine layouts, the byte comparison of the older DEFs, and release sign-off of both revisions
- ``metal-power-01.rst``: power breakdown of the 900 MHz metal revision, which sets release 1.7's logic-power goal
- ``r14-hold-trace-01.rst``: cause of release 1.4's hold chains on one-leaf scan hops and into memory inputs
- ``d4096m-synth-02.rst``: the derivative revision's synthesis reference size traced to synthesis variation
- ``r17-route-01.rst``: release 1.7's 900 MHz layout, its levers judged at the tree stage and by power, and its final figures
- ``signoff-memory-01.rst``: memory and time of a sign-off on this machine, and the setting of ``make signoff``
- ``ci-08.rst``: landing checks with release 1.7's bench and lint, and their time
- ``r17-signoff-01.rst``: whole sign-off of release 1.7's layout with its own checks
- ``release-08.rst``: clean rebuild of all ten layouts, the byte comparison, and the sign-off of every level
- ``compact-place-01.rst``: the compact outline's derivation and the five outlines placed and routed globally
- ``compact-route-01.rst``: the compact layout, its power levers judged by sign-off's power, and its final figures
- ``compact-signoff-01.rst``: whole sign-off of the compact level with its own checks, and the grid change that its first run asked for
- ``release-09.rst``: clean rebuild of all eleven layouts, the byte comparison, and the sign-off of every level
- ``ci-09.rst``: landing checks with the compact level's bench, lint, floorplan and placement, and their time
- ``reset-eco-01.rst``: the reset faults of release 1.6's RTL, the ECO of the change on the four hand-off layouts, and the faults that the first ECO runs showed
- ``ci-10.rst``: landing checks with release 1.9's reset bench and lint, and their time
- ``r19-signoff-01.rst``: whole sign-off of the four hand-off levels with the reset change, and their own checks
- ``powerup-eco-01.rst``: the power-up fault of release 1.9's RTL, the bench runs that show it, the timing exception and its models, and the ECO on the four release 1.9 layouts
- ``ci-11.rst``: landing checks with release 1.10's power-up bench, proof and lint, and their time
- ``r110-signoff-01.rst``: whole sign-off of the four hand-off levels with the power-up change, and their own checks
