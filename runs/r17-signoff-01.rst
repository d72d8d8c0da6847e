r17-signoff-01: whole sign-off of release 1.7's 900 MHz layout
===============================================================

``signoff run signoff/corbina_ht_900_r17.toml -j 10 --record`` ran on the
working build's final layout (``build/r17/flow/spares.def``, md5
9190ee0fb2aa) at commit 2c970eb's sources with ``flow/levers_r17.tcl`` as
committed in 1187397, and recorded the level's figures into
``runs/signoff.csv``. It took 35 min 29 s beside one other sign-off::

    PASS  slack        36 of 36 items passed
    PASS  power        3 of 3 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        7 of 7 items passed
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    figures: power_mw=48.672 setup_slack_ns=0.052965 hold_slack_ns=0.019077 logic_power_mw=13.864
    SIGNOFF PASS corbina_ht_900_r17: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - goal or target
     - release 1.7
   * - ``power_mw`` at TT on the workload, 1.111 ns
     - at most 51.0 mW
     - 48.67 mW
   * - logic power, ``power_mw`` less ``macro_power_mw``
     - at most 14.2 mW (metal-power-01)
     - 13.86 mW
   * - setup at SS, func
     - at least +25 ps
     - +53.0 ps (``u_core.u_lane1.s3_row`` into the error loop)
   * - hold, func and shift
     - at least +15 ps
     - +19.1 ps at FF, +26.6 ps at TT, +39.2 ps at SS
   * - hold-repair cells (census)
     - at most 3,807
     - 2,393
   * - sign-off's IR, with the supplies ideal at the bumps
     - within its limit
     - 1.01% VDD, 1.02% VSS
   * - bump-fed IR at 1.25 times the workload (``make ir-bumps``)
     - 3% per rail
     - 1.45% VDD, 1.32% VSS nominal; 1.57%, 1.33% swapped
   * - equivalence (``equiv``, ``rtl``)
     - proven
     - 7,985 and 8,105 of 8,121 registers proven, 16 compare points on
       20,000 random cycles, with ``scan_en`` and ``scan_mode`` at 0
   * - DRC
     - no error beyond a stock block's
     - 0 violations on 159 of 792 windows
   * - frozen pins, pin order, outline
     - unchanged from release 1.1
     - 0 changes

The worst hold is a one-leaf scan hop into the error loop
(``u_core.u_lane1.s3_above[73]`` into ``SI``), 19.1 ps, which the flow
repaired to its 20 ps margin for such hops. Both proofs hold ``scan_en`` and
``scan_mode`` at 0, so they cover the functional mode and ``ID``, not shift.

Own checks
----------

``make r17-checks`` passed on the same layout: the reach check (every one of
35,251 logic cells within 30 um of a whole group, 48 groups) and its copy
without a group, the chain check and its stale table, the hold census and
its failing limit of 100, SLVT 7.6% synthesized, 5.4% placed and 7.2% final,
the floorplan checks, scan shift through all 8 chains, the reset check on RTL
and netlist, the BIST on all 12 macros clean and with each OR-write model,
``ID`` 0x4854_2110 read back and the same log failing as the metal
revision's, the clock report (worst clock slew 46.5 ps at SS), the views
check with 0 misses at SS, TT and FF, the gate report (worst enable +229.3 ps
setup at SS and +100.1 ps hold at FF) with its failing run, and release
1.6's gate trace, lint and macro-clock simulation with the idle clause, each
with its bad inputs. ``make power-breakdown`` grouped the sign-off's power
table (power document, section 900 MHz grade of release 1.7).

Release bars
------------

In the clean rebuild (release-08) ``make signoff-r17`` with
``SIGNOFF="signoff run -j 8 --release"`` rebuilt the layout at 1187397 (the
same DEF, 9190ee0fb2aa) and signed it off under the release bars in 43 min::

    PASS  goals        7 of 7 items passed
    PASS  record       20 of 20 items passed
    SIGNOFF PASS corbina_ht_900_r17: 30 passed; not applicable: antenna, rebuilt, levels, faults

with the same figures as the recorded run. Its own checks, IR and power
breakdown followed in the same call.

The memory figures rest on the typical-only views and are estimates, and the
DRC is judged on a sample of the die's windows.
