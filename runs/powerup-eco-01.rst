powerup-eco-01: the power-up change on the four hand-off layouts
================================================================

Release 1.9's AXI4-Lite gates took ``s_axil_aresetn`` alone. With both
resets held from power-up, the divider could stop before the AXI4-Lite
registers saw a divided edge with ``axil_reset`` high, and the gates passed
their start values when ``s_axil_aresetn`` rose. Release 1.10 adds
``!axil_reset`` to the five gates (``eco/powerup_rtl.patch``).

The bench runs that show it
---------------------------

``make powerup-bench`` ran ``axil_powerup`` for seeds 0 to 20 from the start
state of ``tb/powerup_start.sv`` (commit 8cb0a11, four-state simulator).

.. list-table::
   :header-rows: 1

   * - RTL
     - 6,144 columns
     - 4,096 columns
   * - release 1.9
     - fails 21 of 21, all five checks named
     - fails 21 of 21, all five checks named
   * - release 1.10
     - passes 21 of 21
     - passes 21 of 21

With the divider stopped, every output showed its stale 1 from ``clk`` edge
1 after the release to edge 4, the first ``s_axil_aclk`` edge, on which the
master took both responses::

    ERROR test=axil_powerup seed=3 ...: 5 checks failed; AXI4-Lite ready before the logic left
    reset, 4 failed, first awready 1 wready 1 arready 1 on clk edge 1 after s_axil_aresetn rose;
    ... write response taken before a request, 1 failed, first with s_axil_bready high on clk
    edge 4 after s_axil_aresetn rose, s_axil_aclk edge 1; ...

Without the deposited start, from four-state unknowns, all 21 seeds pass on
release 1.9's RTL. From random two-state starts with random release orders:

.. list-table::
   :header-rows: 1

   * - RTL
     - four-state simulator, 6,144 / 4,096 columns
     - Verilator
   * - release 1.9
     - 9 of 1,000 / 8 of 500 fail
     - 74 of 5,000 fail
   * - release 1.10
     - 0 of 1,000 / 0 of 500 fail
     - 0 of 5,000 fail

Every sign-off run, ``reset_ports`` and ``window_reset`` passed with the new
bench on release 1.10's RTL at both column counts, and ``make reset-bench``
still passed against release 1.6's RTL.

The timing exception
--------------------

The first constraint made the new path from ``axil_reset`` to the ports a
multicycle of two ``clk`` cycles. On ``corbina_ht_r14_metal``'s ECO layout,
timed alone at SS and FF:

.. list-table::
   :header-rows: 1

   * - constraint
     - setup to ``s_axil_bvalid``
     - hold
   * - none
     - -267.0 ps
     - +52.1 ps
   * - multicycle, setup 2 and hold 1
     - +983.1 ps
     - +52.1 ps

The views check then failed on the compact layout with ten misses: the
timing model gave each AXI4-Lite output the arcs of the ``clk``-launched
path, and lost the registers' longer ones::

    MISS ss s_axil_awready max rise: model 588.475 ps at 6.407 fF, block 636.714 ps,
    difference -48.239, tolerance 1.514

A false path did not change the model, which follows arrivals. The proof
shows that no change of ``axil_reset`` reaches a port, so the final
constraints hold a false path in functional mode, and the views disable the
register's clock-to-output arc while the models are written and checked.
The views check then passed with no miss at SS, TT and FF.

The ECO
-------

The first ECO left release 1.9's gates for the five ports in place with no
load. Their floating outputs stopped the views' timing script (STA-0132 on
``eco19_cell_28/Y``), so the stage now takes such cells of the earlier change
out. The final figures, from the stage's own timing:

.. list-table::
   :header-rows: 1

   * - level
     - cells added, removed
     - nets rerouted
     - setup at SS before and after
     - hold at FF before and after
     - worst hold through new cells
     - final DEF, md5
   * - ``corbina_ht_r14_metal``
     - 5, 5
     - 11
     - +55.3, +55.3 ps
     - +25.0, +25.0 ps
     - +75.1 ps
     - a53ad29a5838
   * - ``corbina_ht_4096_metal``
     - 5, 5
     - 14
     - +32.8, +32.8 ps
     - +24.9, +24.9 ps
     - +77.3 ps
     - 0e7f0c326770
   * - ``corbina_ht_900_r17``
     - 5, 5
     - 11
     - +42.4, +42.4 ps
     - +20.1, +20.1 ps
     - +74.1 ps
     - c8f7ed9914eb
   * - ``corbina_ht_compact``
     - 5, 5
     - 11
     - +39.6, +39.6 ps
     - +20.4, +20.4 ps
     - +82.7 ps
     - 9fdc4bb57e33

The cone script proved 13 to 24 register inputs whose support changed equal
to the new synthesis, found only the five outputs changed, and proved each
patched output equal. The router left no violation, and no cell of a
release 1.9 layout other than the five replaced ones moved, changed or went.
Release 1.9's four layouts, rebuilt first with the stage script that takes a
name, equal the signed-off ones by md5.
