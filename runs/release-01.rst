release-01: clean rebuild and release sign-off of release 1.0
=============================================================

Commit 716ca43 was cloned into a new folder beside the project, with
``build/`` a link to an empty folder, and built with ``make`` on eight
threads. That ran synthesis, the layout to the ECO stage, the hand-off views
and their check, the project's own checks, the whole sign-off and the
bump-fed IR run, in 31 min 45 s. ``signoff run signoff/corbina_ht.toml
--release`` then ran on the same build in 31 min 50 s. Both ended in
``SIGNOFF PASS``, the lock and record checks included::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        36 of 36 items passed, 624 s
    PASS  drc          3 of 3 items passed, 1872 s
            note: the deck ran on 159 of the die's 792 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 1897 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    figures: ... cell_area_um2=6111.1 wire_length_um=3.1587e+05 power_mw=60.66 period_ns=1.25 setup_slack_ns=0.069853 hold_slack_ns=0.020511 ...
    SIGNOFF PASS corbina_ht: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The ECO stage made the same change as in eco-01 (171 buffers added, 33 cells
resized or moved, 406 nets rerouted, no router violation), and every figure of
the run equals signoff-06's, so the layout is rebuilt exactly at eight
threads. The project's own checks passed in the same ``make``::

    check_floorplan: PASS
    scan_shift_sim: PASS, 8 chains shift without a lost or corrupted bit
    reset_xcheck: netlist together passed
    bist_netlist: PASS, March C- failed on every fakeram7_2048x39 macro (9 of 12) and on no other, 3 s
    timing ss: 676 items, 0 misses
    ir_bumps: nominal  VDD    13.15 mV   1.88%  pass  at u_core.u_tile.u_tile.u_macro
    ir_bumps: PASS

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-05
     - release-01
   * - verdict, ``make``
     - PASS
     - PASS
   * - verdict, ``--release``
     - not run
     - PASS
   * - setup slack, SS
     - +59.8 ps
     - +69.9 ps
   * - hold slack, FF
     - +9.1 ps
     - +20.5 ps
   * - cells with taps and macros
     - 46,178
     - 49,910
   * - power of the workload, TT
     - 60.55 mW
     - 60.66 mW
   * - IR drop at 1.25 times, worst rail
     - 1.88%
     - 1.88%
   * - hand-off views against the block
     - not checked
     - 0 misses

The make run rewrote ``doc/ir_nominal_vdd.png`` and ``doc/ir_nominal_vss.png``
without a run name in their footer, since ``IR_RUN`` was not set; the
committed maps are those of ir-02, drawn from the same voltage files. Every
timing, power and IR figure rests on typical-only memory views and is an
estimate.
