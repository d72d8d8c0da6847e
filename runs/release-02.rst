release-02: clean rebuild of both releases and release sign-off of release 1.1
==============================================================================

Commit 8070d46 was cloned into a new folder beside the project, with
``build/`` a link to an empty folder, and built with ``make`` on eight
threads. That ran synthesis, release 1.0's layout to its ECO stage, its views
and their check, its own checks, whole sign-off and bump-fed IR, and then
the release 1.1 patches, the synthesis of the patched RTL, the ECO on release
1.0's database, the new sweeps on both RTLs, the own checks and views of the
ECO layout, its whole sign-off and its bump-fed IR. It ended after 79 minutes
with both sign-offs passing, the lock and record checks included::

    SIGNOFF PASS corbina_ht: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    ir_bumps: PASS
    eco: 31 cells added, 87 nets to reroute
    eco_bench: PASS
    scan_shift_sim: PASS, 8 chains shift without a lost or corrupted bit
    PASS  frozen       4 of 4 items passed, 218 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS corbina_ht_r11: 30 passed; not applicable: antenna, rebuilt, levels, faults
    ir_bumps: PASS
    make exit 0 after 4749 s

``signoff run signoff/corbina_ht_r11.toml --release`` then ran on the same
build in 37 minutes and ended in ``SIGNOFF PASS`` with the same 30 checks.

Every figure of both sign-offs equals the recorded one: release 1.0's equal
signoff-06's, and release 1.1's equal r11-eco-01's (setup +69.9 ps at SS, hold
+20.6 ps at FF, 31 cells added, 90 nets rerouted, 60.67 mW, IR 1.88% on VDD).
The ECO is therefore rebuilt exactly at eight threads from release 1.0's
rebuilt database.

The make run rewrote ``doc/ir_nominal_vdd.png`` and ``doc/ir_nominal_vss.png``
of release 1.0 without a run name in their footer, as in release-01; the
committed maps stay those of ir-02. Release 1.1's maps went to
``build/eco/ir/``. Every timing, power and IR figure rests on typical-only
memory views and is an estimate.
