Design review
=============

The plan was reviewed twice before design work, each time against the
requirements alone, by working concrete cases through it. Each finding below
failed the plan as it then stood. The table keeps the failing case, its
severity, the fix that the plan took (or the reason for none) and the test or
run that now covers it. Bench runs are named by their plusargs
(``test=workload`` and so on), as listed in the verification plan.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A per-band drain of 491 cycles gives 98,304 / (49,152 + 3 x 491 + 40)
       = 1.94 pixels per cycle over four bands, below the 1.99 goal.
     - serious
     - Bands stream back to back. Row 0 of the next band starts after column
       6,143 while rows 1 to 3 finish the band before.
     - ``test=workload`` prints ``FIGURE pixels_per_cycle`` over four bands,
       and sign-off holds it to at least 1.99
   * - R2
     - With the row skew kept in cycles, one missing input beat after column
       10 lets row 1 start column 10 before row 0's residual of column 11
       exists, and rows 1 to 3 differ from the model for the rest of the band.
     - serious
     - The rows are scheduled in columns, each row has its own 7/16 register,
       and rows 1 to 3 drain without row 0 input.
     - ``test=gaps``, random input gaps and random output stalls checked bit
       for bit
   * - R3
     - A two-entry output buffer as the only credit pool stops a
       column-scheduled pipeline after two beats.
     - serious
     - The ``pr_out`` buffer is at least as deep as the input-to-output
       latency plus the credit return, derived in the pipeline description.
     - ``test=workload`` at full rate, ``test=backpressure`` with long output
       stalls
   * - R4
     - The kit's SRAM models OR a write into the old word, and
       ``fakeram7_128x64`` has no model, so a word written twice reads the OR
       of both and March C- fails on every macro.
     - serious
     - The project has its own overwrite model for each SRAM type and names it
       as the macro's model everywhere.
     - ``test=registers`` writes one word twice on both table copies and the
       tile, ``test=bist`` runs March C- on all twelve macros, on RTL and on
       the final netlist
   * - R5
     - (a) A divider stopped during the AXI4-Lite reset gives its flops no
       edge. (b) The divider's phase is invisible to the master, so a 1.25 ns
       input budget can land on the capture edge.
     - serious
     - The divided clock is forwarded on ``s_axil_aclk`` and the channels are
       timed from that pin. The AXI4-Lite logic leaves reset two divided edges
       after the divider runs.
     - ``test=axil_reset``, ``test=min_reset``, the four-state reset
       simulation, sign-off timing of the AXI4-Lite ports
   * - R6
     - A table write accepted after enable is cleared, while rows 2 and 3
       still drain, collides with lane 1's reads. During ``rst_n`` a window
       write is answered OKAY and dropped.
     - serious
     - Window accesses are served only when the core is out of reset,
       disabled and idle. Otherwise, and when ``rst_n`` cuts an access, the
       response is SLVERR.
     - ``test=disable``, ``test=core_reset``
   * - R7
     - A budget on ``s_axil_*`` also matched ``s_axil_aresetn``, an
       asynchronous input.
     - serious
     - The channels are listed by name. Both resets are asynchronous inputs
       with a maximum delay into their synchronizers.
     - ``signoff run --early`` in CI, the full timing check in both modes
   * - R8
     - A centred bump grid puts every strap more than 12.5 um from its bump
       when slices sit side by side, and an odd shift swaps VDD and VSS.
     - serious
     - Bumps lie at (25 + 50i, 25 + 50j) um from the block origin. M8 and M9
       carry interleaved VDD and VSS straps, so either assignment is served.
     - Sign-off IR at the nominal assignment, the project's own IR run at
       1.25 times peak power for both assignments
   * - R9
     - The limit of 96,000 cells lets a netlist of up to 144,000 cells pass
       the size check.
     - serious
     - None. The value is only the size check's ceiling. The size target of
       about 48,000 placed cells is reached with ``PRIMARIES`` and tracked in
       the run table.
     - Run table entries at first synthesis and at placement
   * - R10
     - Without the modulo, column 100 of tile row 0 read word 12.
     - minor
     - Word = (line mod 32) x 4 + (column mod 32) / 8.
     - ``test=registers`` streams with a tile of distinct thresholds
   * - R11
     - All pins of an error-line macro lie on one long side, so mirroring
       cannot bring them all near the logic.
     - minor
     - Mirrored about x, read data lies at the top, write data in the middle
       and address and control at the bottom, about 150 um from the logic.
     - Placement and global-route runs of the first floorplan

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - Holding the divider's gate open through ``s_axil_aresetn`` clocks the
       master at 800 MHz for the whole reset, and timing analysis, which sees
       only the 2.5 ns generated clocks, never shows it.
     - serious
     - The divider keeps dividing while either reset is asserted alone. It
       stops, low, only while both are asserted, which can only lengthen a
       low phase.
     - ``test=axil_reset`` and ``test=min_reset`` measure every interval
       between rising edges of ``s_axil_aclk``
   * - S2
     - A reset synchronizer that clears asynchronously lets ``rst_n`` reach
       the core's synchronous-reset flops at any time, and a window response
       crossing to the live AXI4-Lite side can be lost, so the bus hangs.
     - serious
     - Both synchronizers are plain flops that take the reset on their data
       input, so assertion and release act on ``clk`` edges. The two stages
       count in each reset's minimum length.
     - ``test=core_reset`` and ``test=min_reset`` assert ``rst_n`` in every
       cycle of a window access and expect SLVERR
   * - S3
     - Clearing ``ENABLE`` in mid-band leaves columns that rows 1 to 3 can't
       finish, so ``BUSY`` either never falls or falls with pixels waiting
       that a new table then corrupts.
     - serious
     - A cleared ``ENABLE`` takes effect after the band's last column has been
       accepted. ``BUSY`` stays set until all four rows have finished and
       ``px_in`` is empty.
     - ``test=disable``
   * - S4
     - With BIST, window access and streaming each checked against idle
       alone, two of them can meet on one single-port memory.
     - serious
     - One owner at a time. BIST and window accesses are refused with SLVERR
       unless the core is disabled, idle and out of reset and no other owner
       is active, and ``ENABLE`` can't be set during BIST. The slave serves
       one transaction at a time.
     - ``test=bist``, ``test=disable``
   * - S5
     - After ``rst_n`` in mid-band the counters restart on a beat that the
       source sends as column 3,000, so every later band is misaligned.
     - serious
     - After a core reset the block accepts and drops beats until one carries
       ``s_px_tuser``, and starts a new page there.
     - ``test=core_reset``

Review of release 1.0
---------------------

After release 1.0 was signed off, its RTL was read again against the
specification, and cases were worked through the pixel port and the error
arithmetic. Release 1.1 fixes the port as an ECO on the released layout. Runs
``r11-eco-01`` and ``rounding-01`` are in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - ``MODE`` 3, ``ENABLE`` 1, the block idle at a band boundary, and the
       first beat of a page accepted in the cycle in which the AXI4-Lite
       reset reaches the core. The same edge clears the core's mode, and the
       pixel input built the queued word from the mode one cycle after the
       accept, so the page ran in mode 0 (band 0, column 0, row 0 gave
       primary 5 where the model gives 7).
     - serious
     - The pixel input registers the mode with the beat, so a page keeps the
       mode of its handshake cycle.
     - ``test=axil_reset`` sweep of ``s_axil_aresetn`` against a page start
       (release 1.1 testbench), ``make eco-bench``
   * - E2
     - One cycle later the core's enable is already 0, but ``s_px_tready``,
       a flop decided from the previous cycle's enable, is still 1. A page
       start is accepted with no band open, and the whole band is taken after
       ``ENABLE`` cleared.
     - serious
     - The ready flop is decided from the value that the core's enable takes
       on the next edge. The interface states the last edge that can accept
       a page start.
     - ``test=axil_reset`` sweep, ``make eco-bench``
   * - E3
     - A ``CTRL`` write that clears ``ENABLE`` while the block waits at column
       0 has the same lag: a page start could be accepted on the second
       ``clk`` edge after the write's ``s_axil_bvalid`` edge.
     - serious
     - As E2. The last page start is now on the first edge after the
       ``s_axil_bvalid`` edge.
     - ``test=disable`` sweep of a clearing ``CTRL`` write against a page
       start, ``make eco-bench``
   * - E4
     - The four error parts of step 7 are rounded each on its own, so they
       need not add up to the residual: d = 8 gives 4 + 2 + 3 + 1 = 10, and
       d = 1 or -1 gives 0. The parts miss 160 of the 511 values from -255 to
       255.
     - minor
     - None in release 1.1, because every output would change. The property
       is stated in the specification and open for a later release.
     - ``rounding-01`` (shares of each primary on flat patches, from the
       model)
   * - E5
     - The interface gave SLVERR for a window access in progress when
       ``rst_n`` asserts, but the RTL checks the synchronized core reset, two
       ``clk`` edges after ``rst_n`` falls.
     - minor
     - The rule is worded from the second ``clk`` edge after ``rst_n`` falls.
     - ``test=bist`` (window accesses cut by ``rst_n`` at 16 offsets),
       ``test=core_reset``
   * - E6
     - On flat patches the 7-bit error clamp moves a primary's share by up to
       9.3 points with the testbench's tile and 15.7 with the fixed
       threshold, and a pixel whose prefix sums never exceed the threshold
       takes primary P - 1 even at zero coverage.
     - minor
     - None in release 1.1, for the same reason as E4. Open for a later
       release.
     - ``rounding-01``

Review of the 900 MHz grade
---------------------------

The grade's plan and limits were read once against the requirements. The read
recomputed the periods, the port budgets, the reset bound, the memory power
and the expected IR drop, and checked every clock and port of the limits
against its mode. It found no serious fault. Runs ``g900-place-01``,
``g900-route-01`` and ``g900-signoff-01`` are in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - The shared sign-off settings named the 800 MHz constraints (a
       1,250 ps core period and reset bound). A grade configuration that
       includes them fails its period and maximum-delay checks, and included
       files cannot override each other.
     - minor
     - The modes left the shared settings for a file that only releases 1.0
       and 1.1 include. The grade's configuration names its own constraints.
     - ``sdc`` and ``constrained`` checks of ``g900-signoff-01``, and
       releases 1.0 and 1.1 signed off unchanged in ``release-03``
   * - G2
     - A core period of 1,111.1 ps divides to 2,222.2 ps, longer than the
       2.222 ns AXI4-Lite period of the limits.
     - minor
     - The grade's core period is exactly 1,111 ps.
     - ``sdc`` check of ``g900-signoff-01``
   * - G3
     - Skew at the loop registers only moves slack between the loop's two
       segments. Both close at 1,111 ps by skew alone only if their 800 MHz
       slacks add up to at least 2 x 138.9 ps, and they add up to 213.7 ps
       (+69.9 ps into ``mid_sum``, +143.8 ps into ``right_term``). 62
       endpoints of release 1.1 have less than 139 ps, all of them
       ``mid_sum`` registers.
     - minor
     - No useful skew is built. The grade is synthesized at its own period
       and repaired by sizing and threshold swaps, and closes without it.
     - ``g900-place-01``, ``g900-route-01``
   * - G4
     - The interface, clocking and integration documents give times at
       800 MHz (the AXI4-Lite master at 400 MHz, reset lengths in ns), and
       both grades read the same ``ID`` value.
     - minor
     - The specification gives the grade's targets and how times scale. The
       integration notes say how the chip tells the grades apart.
     - ``doc/specification.rst`` (900 MHz grade), ``doc/integration.rst``

Review of the spare cells and the metal revision
------------------------------------------------

The plan for release 1.3 was read once against the requirements, working the
cases through the sign-off command's help and the kit's libraries and LEFs.
The read found three serious faults and two minor ones, and the plan was
changed for each. Runs ``spares-place-01``, ``metal-eco-01``,
``spares-signoff-01`` and ``metal-signoff-01`` are in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - The revision's reroute cannot keep V4 and M5 to M9. The router moves
       neighbouring nets and clock trunks whatever their wire type, takes new
       nets up to M7, and lowering the top layer on a routed database stops
       at the old guides. A tie net routed above M4 would also have to be cut
       on a held layer.
     - serious
     - Tie nets are routed on M2 to M4. The revision routes its nets in a
       session of their own with every other net held as special wiring, on
       M2 to M4, and splices the wiring into the patched DEF.
     - ``frozen`` check with ``layers`` and ``base_layers`` of
       ``metal-signoff-01``, mask comparison of ``metal-eco-01``
   * - M2
     - Groups in the north band and west column alone miss the cells in the
       channels between the error-line macros (hold buffers at their address
       pins in the bottom 26 um) and the ``rst_n`` input register east of the
       keep-out, about 39% of the standard-cell area.
     - serious
     - Groups stand over every part of the core where logic was placed,
       channels and south pins included.
     - the project's reach check on the spare layout, seen to fail on a copy
       without one group (``spares-place-01``)
   * - M3
     - Every free site holds fill, because DRC needs full rows, so placing
       spares removes fill.
     - serious
     - The fill in the way is removed and the rows are filled again, as in
       release 1.1's ECO. The revision's ``base_layers`` then counts fill.
     - ``frozen`` and ``drc`` checks of ``spares-signoff-01``
   * - M4
     - ``layers`` held only V4 and M5 to M9, so a change on V5 to V9 alone
       would be a new mask that the check does not see.
     - minor
     - ``layers`` holds V4 to V9, M5 to M9 and Pad.
     - ``frozen`` check of ``metal-signoff-01``
   * - M5
     - The spare layout reads 0x4854_0010, whose ``GRADE`` 0 means 800 MHz,
       though it is a 900 MHz layout.
     - minor
     - The spare layout is signed off only as the base of the revision and
       is not handed off. The 900 MHz grade is handed off from the revision,
       which replaces release 1.2's grade for the chip.
     - specification (Spare cells and the first metal revision), integration
       notes (Metal revision of the 900 MHz grade), release note 1.3

Review of the power recovery of the 800 MHz grade
-------------------------------------------------

The plan for release 1.4 was read against the requirements and the
implementation as released in 1.3, looking for faults in ordinary operation,
at mode changes and against the budgets. The read found five serious faults,
and the plan was changed for each. The runs named below are in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - The logic's power was taken as the total less the 20.5 mW that
       sign-off adds for the memories, which set a logic target release 1.1
       already met. Sign-off's ``macro_power_mw`` is 48.1 mW, 27.6 mW of it
       from the memory views, which charge every clock edge of every macro,
       enabled or not, so the logic draws 12.5 mW. Six of the nine
       error-line macros are idle in almost every cycle. Hold buffers draw
       little power.
     - serious
     - Targets restated against sign-off's own figures (``power_mw`` at least
       15% below 60.67 mW, logic power not above 12.5 mW). Each memory
       wrapper gates its macro's clock with the chip enable that the macro
       samples, BIST enable included, opened by scan enable. The documents
       say the saving rests on the kit's views. Hold repair counts as an
       area lever.
     - power breakdown of release 1.1 (``r11-power-01``) and of the recovered
       layout from the same run type, goals on ``power_mw`` and on the logic
       power in ``corbina_ht_r14``, BIST on the final netlist, scan shift and
       release 1.1's bench on the patched RTL (``r14-signoff-01``)
   * - P2
     - Spares placed before the tree, all ``dont_touch``, stop the tree
       builder at the spare flop. The group-dropping step would size the
       groups for a design without its later clock and hold cells, and the
       full route can take tie nets up to M7.
     - serious
     - The 900 MHz grade's spare script, driven by settings, places the
       groups into the final database after the post-route ECO stage, with
       tie nets on M2 to M4 and the reach check on the result.
     - reach check on the final layout, seen to fail on a copy without a
       group, and the spare script's tie-net layer check (``r14-route-01``)
   * - P3
     - Reordering whole chains by clock leaf and arrival splits the reset
       synchronizer pairs, so the crossing check fails. It mixes AXI4-Lite
       and core flops without lockup latches and leaves the chain table
       stale, while the shift simulation reads only the table's flop counts.
     - serious
     - Each chain is reordered within itself in the stitch script's units (a
       synchronizer pair is one unit), with a ``scan_lockup_*`` latch at
       every change of clock branch. The chain table is written again from
       the netlist and checked against the chains traced in it.
     - sign-off's crossing check, the scan shift simulation through every
       reordered chain, the chain check seen to fail on the placement's stale
       table (``hold-levers-01``, ``r14-signoff-01``)
   * - P4
     - The dont-use list, tree options and hold margins are written into
       flow scripts shared with releases 1.0 to 1.3. Changing them changes
       every older build, the release 1.1 ECO and the metal revision's net
       names no longer map, and ``[frozen]`` compares against rebuilt start
       DEFs and passes anyway.
     - serious
     - Every lever is a setting that only ``corbina_ht_r14`` sets, defaulting
       to today's value. At the release the rebuilt final DEFs of releases
       1.0 to 1.3 are compared byte for byte with those of their last clean
       rebuild.
     - the release rebuild's DEF comparison (``release-05``)
   * - P5
     - The chip balances its clock to release 1.1's insertion and reads
       release 1.1's port models. The macro gates and the tree levers move
       them, and the block's own port budgets can't see that.
     - serious
     - The recovered layout is not a timing drop-in. It hands over its own
       views, and the integration notes list its insertion and port figures
       beside release 1.1's.
     - views check on the recovered layout, clock report at every corner and
       mode, integration notes (Recovered 800 MHz layout)

Review of the 4,096-column derivative
-------------------------------------

The plan for release 1.5 was read against the requirements, the derivative's
limits and the implementation as released in 1.4, looking for faults at band
and bank boundaries, resets and BIST, and against the budgets. The read
recomputed the line rate, outline, memory power for IR, bank, BIST and ``ID``
maps, the throughput of a six-band run, the pin counts by edge, the routing
tracks by region and the bump current, and found them sound. It found one
serious fault and four minor ones, and the plan was changed for each.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - ``threshold_tile`` prefetches the next band's tile row from column
       6,136, a constant the plan's list left out. At 4,096 columns the
       counter stops at 4,095, so columns 0 to 7 of every continuing band
       take the thresholds of the wrong tile row. The proof at 6,144 columns
       can't see it.
     - serious
     - Every constant that the column count sets follows from ``COLUMNS``,
       the tile's last group (``COLUMNS`` - 8) among them.
     - the bench's multi-band page over a tile of distinct thresholds at
       4,096 columns, on the RTL (``d4096-bench-01``, seen to fail on RTL
       with the 6,144-column prefetch) and on the final netlist in sign-off's
       gate-level runs (``d4096-signoff-01``)
   * - D2
     - The plan said the error buses run under about 100 um. With the macro
       row against the east edge, bank 1's far channel lies about 150 um
       east of the lanes, so its requests, its read data, the BIST read data
       and its clock-gate enables run 140 to 300 um.
     - minor
     - The plan states the real lengths, and the first placement lists these
       paths with their slack.
     - ``d4096-place-01`` (worst: +221.9 ps over 301 um into bank 1's last
       slice)
   * - D3
     - The derivative's outline goal sat only in the level's unlocked
       configuration, while the block's outline is a locked goal.
     - minor
     - The outline is recorded as a die-area goal in the level's
       configuration at the derivative's RTL freeze, and joins the locked
       limits after the release.
     - sign-off's goals and lock check (``d4096-signoff-01``)
   * - D4
     - The plan called ``cells`` a ceiling of twice the estimate, while
       sign-off's size check allows 1.5 times ``cells`` in the synthesized
       netlist.
     - minor
     - ``cells`` is twice the estimate, as for the block, and the check
       allows 1.5 times that.
     - sign-off's size check (``d4096-signoff-01``)
   * - D5
     - ``COLUMNS`` = 2,048 was allowed but undefined: a zero-width bank
       index, no ``ID`` part number and no bench case.
     - minor
     - Only 4,096 and 6,144 are allowed, and elaboration stops on any other
       value.
     - ``make d4096-elab``: 2,048 stops elaboration in synthesis and the
       simulator, and fails Verilator's lint (``d4096-bench-01``)

Review of the metal revisions of the 800 MHz grade and the derivative
---------------------------------------------------------------------

The plan for release 1.6 was read against the requirements and the
implementation as released in 1.5, looking for faults of the two metal
revisions in ordinary operation, at mode changes (functional, shift, BIST,
reset) and against the budgets. The read found sound the patch order,
``threshold_tile``'s existing ``test_en`` port at both column counts, the
``ID`` values against every released one, the absence of any new timing,
BIST or memory effect in shift (the other gates already open on
``scan_en``), and the frozen keys and goals, which copy those of the 900 MHz
revision. It counted three spares (two NAND2 and an inverter) within reach
for the ``REVISION`` bit in both layouts. On release 1.4's layout the bit took
five spares, because no net or pair of nets on M1 to M4 gives the term
(r16-metal-01). It found three serious faults and one minor one, and the plan
was changed for each.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - V1
     - A lint gate that fails the build on any RTL that synthesis reads stops
       CI's early check of the derivative and ``make signoff`` at the
       synthesis of releases 1.4 and 1.5, whose RTL keeps the fault. The
       revisions' start DEFs are then never built, and the older releases no
       longer rebuild.
     - serious
     - Lint is a check target of each level, not a step of synthesis. It
       passes on releases 1.0 to 1.3 and on the revisions, and fails on
       releases 1.4 and 1.5 with exactly the tile finding, which
       ``signoff/pending`` lists under those levels.
     - ``make lint`` on every level with its expected outcome, and in
       ``make ci`` on the revised RTL with both revisions' defines
       (``r16-checks-01``; verification plan, Release 1.6 checks)
   * - V2
     - The idle-clock clause fails on every ungated layout (releases 1.0 to
       1.3 clock their macros directly) and by design on releases 1.4 and
       1.5, so their check targets fail inside ``make signoff``. The reset
       check's bench is a locked file.
     - serious
     - A macro-clock bench of its own, with each level's expectation: no
       unknown macro clock after reset and every macro clock following the
       core clock in shift on every level, and the idle-low clause on the
       gated layouts only. The failures on releases 1.4 and 1.5 are listed
       in ``signoff/pending``.
     - ``make macro-clock`` on the RTL and the final netlist of every level,
       failing on releases 1.4 and 1.5 at the tile macro only, and its
       self-test (``r16-checks-01``; verification plan, Release 1.6
       checks)
   * - V3
     - The project's equivalence and sign-off's ``equiv`` and ``rtl`` checks
       hold ``scan_en`` at 0, where a gate's effective enable is its
       functional enable whatever drives its test-enable pin, so a revision
       that changed only ``ID`` would pass every proof. The plan also took
       the revised RTL to keep five reads that can pass an array's end, so
       that no proof could leave the RTL's unknowns unset.
     - serious
     - The proofs are stated to cover ``ID`` and the functional mode only. A
       trace of each final netlist requires every clock gate's test-enable
       pin to reach the ``scan_en`` port through buffers and inverter pairs
       alone, and is seen failing on releases 1.4 and 1.5. The unknowns that
       remain are listed, not claimed away: three, none of them a read past
       an array's end.
     - ``make gate-trace`` on both revisions and both base layouts, and the
       unknowns of each proof's references (``r16-eq-01``)
   * - V4
     - ``REVISION`` 1 fixed in the RTL that every later layout shares would
       make a later base-layer layout read 0x4854_1010, the 800 MHz
       revision's ``ID``, and a later 900 MHz layout read ``GRADE`` 0.
     - minor
     - ``GRADE`` and ``REVISION`` are defines of each level, as the column
       count is, and the bench takes its expected ``ID`` from them.
     - ``make id-check`` on each level's final netlist against the level's
       value, 0x4854_1010 and 0x4834_1010 on the revisions; the proof of a
       copy whose default ``GRADE`` is 1 fails (``r16-eq-01``)

Review of the power recovery of the 900 MHz grade
-------------------------------------------------

The plan for release 1.7 was read against the requirements and the
implementation as released in 1.6, looking for faults of the new layout and
of the release's sign-off in ordinary operation, at mode changes and against
the budgets (timing at 1.111 ns, power, IR, hold, and the rebuild's memory
and time). The read found sound the ``ID`` value and its range check, the
defines reaching synthesis, the design description and the bench, so that
the bench and the power workload run at 1.111 ns, the grade's constraints
against the 800 MHz ones, the levers entering through settings that only
this level sets, the frozen keys, the power estimate against the 51.0 mW
target, the hold-cell target of 3,807, the margin of the memory gates'
enable check at 1.111 ns and the rebuild's memory with two or three
sign-offs side by side. It found two serious faults and one minor one, and
the plan was changed for each. The plan's power estimate had also taken
``macro_power_mw``, which includes the memory power that sign-off adds by
the grade's limits, for the memory views' own share, and was corrected.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - The interface description defined ``REVISION`` as 0 for a base-layer
       layout and one more for each metal revision. The planned ``ID``
       0x4854_2110 contradicted it, and the bench and the ``ID`` check take
       their value from the same define, so neither could see it. Under that
       rule the first metal revision of this layout would read 0x4854_1110,
       the value of the 900 MHz metal revision, whose macro clocks run free.
     - serious
     - ``REVISION`` is restated as the count of the layouts of one part
       number and grade handed to the chip since the field was added, new
       layouts and metal revisions alike, with 0 left to the layouts built
       before it. This layout reads 2, and its first metal revision would
       read 3.
     - ``make id-check`` on the final netlist against the interface
       description's ``ID`` table, which is restated (``r17-signoff-01``)
   * - G2
     - With ``make signoff`` cut to the three hand-off levels, a change to
       an input that every level's sign-off or checks read (the shared
       settings, the memory models, the bench or a check script) leaves
       every older final DEF byte-identical while a superseded level may now
       fail, and nothing routine signs that level off. The requirements have
       ``make signoff`` sign off every level.
     - serious
     - ``make signoff`` keeps all ten levels, the hand-off levels first, each
       with its own stamp so that a stopped run resumes at the first level
       without one. The rebuild may continue in a later session on the same
       build folder with no input changed.
     - the release's clean rebuild, with ``SIGNOFF PASS`` at all ten levels
       and a record of which call ran each level (``release-08``, all ten
       signed off, the last three in the next session on its build folder)
   * - G3
     - The plan had the level run every own check of the 900 MHz metal
       revision. That takes in its mask comparison, which fails on every
       held layer of a new layout, and its bench of release 1.3's sources.
     - minor
     - The level runs release 1.4's own checks, the grade's bench at
       1.111 ns, the three test-enable checks and the ``ID`` read-back.
     - ``make r17-checks``, the level's own check target
       (``r17-signoff-01``)

Review of the compact outline of the 800 MHz grade
--------------------------------------------------

The plan for release 1.8 was read against the requirements, the whole plan
and the implementation as released in 1.7, looking for faults of the compact
derivative against its budgets and at its limits: the outline and floorplan,
channels and tracks, bumps and IR, timing, hold, power, mode changes and the
chip's placement of the slice. The read found sound the block's figures
that the plan quotes (33,653 um2 of macros, 4,562 um2 of synthesized cells,
71,172 um2 of core less the keep-out, the 61 um band), the macro sizes and
pin sides, about 184 signals in a channel between two error-line macros, 24
whole bumps on the compact die, the power, logic-power and hold-cell targets,
release 1.7's levers and ``ID`` 0x4854_2010. It found four serious faults,
and the plan was changed for each.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - With the table copies side by side above the keep-out, lane 1's copy
       (267 signal pins) and the tile (138) open into the first channel with
       the first error-line macro and the clock trunk, about 500 signals in
       a channel planned at about 10 um for 180. The 4,096-column
       derivative's global route already ran one track over at lane 1's pin
       edge.
     - serious
     - Each channel is sized from the pins and memory inputs that open into
       it. The first channel counts the east table copy, the tile, the first
       macro and the trunk (513 signals, 263 inputs, 16.42 um needed, 18.63
       um given), or the floorplan moves the tile or turns the macros and
       says why.
     - the first placement and global route of each outline, with the
       overflow and the first channel's crossings in compact-place-01 (no
       overflow, 28% of the first channel's derated tracks)
   * - C2
     - At 1.4:1 the height follows from the width, so an outline held with
       10 um channels and a 2 um east margin comes to about 305 x 218 um once
       the first channel is sized, and an outline that grows by what the
       congestion map names breaks the area goal at once.
     - serious
     - The width is solved first from the channels and the height from the
       aspect ratio. A width target that three well-founded attempts miss
       stays listed with its best figure and cause.
     - the floorplan description's derivation, and the five outlines placed
       and routed in compact-place-01, all 299.70 x 213.84 um
   * - C3
     - The integration notes share the 3% between the block's own drop and
       the chip's bumps, package and grid. A compact slice allowed up to
       2.5% would leave the chip 0.5%.
     - serious
     - The compact slice's own drop at 1.25 times its peak power is at most
       2.0% per rail for both assignments, and the integration notes give
       the chip's remainder.
     - bump-fed IR for both assignments on the final layout
       (``make compact-after``, compact-signoff-01)
   * - C4
     - The chip places each slice's origin on the 50 um bump grid, so slices
       take slots in 50 um steps, and an area goal that measures the die
       rejected a 300 x 214 um outline that costs the chip nothing more.
     - serious
     - The target is a width of at most 300 um at 1.4:1 (a 300 x 250 um
       slot) with a die area of at most 64,300 um2.
     - the project's floorplan check (width and aspect) and sign-off's
       die-area goal, recorded as a band of 64,080 to 64,096 um2
       (compact-signoff-01)
