d4096-views-01: the derivative's views check and the setup of ``s_axil_bready``
=====================================================================

The views check of the derivative (``corbina_ht_4096``, final layout
``build/d4096/flow/spares``) missed on the setup arcs of ``s_axil_bready`` at
every corner, with the model 0.016 to 0.065 ps above the block. Every other
level passed. The miss lies in the check's own timing of the block
(``scripts/views_timing.tcl``), which timed each input with every other input
at the slew of the constraints, 0 ps. The timing model writes each input's
setup table with the late slew of every other input at the top of that
input's own slew axis. Where two inputs meet in one cone, the slower one sets
the slew further on. On the derivative ``s_axil_rready`` does this to the
path of ``s_axil_bready``, and on no other level does such a meeting move a
figure by more than 0.001 ps.

Cause
-----

The worst setup path of ``s_axil_bready`` ends at ``u_axil_regs.state[0]`` in
both model and block, with both slews at 0 ps, the first index of both axes.
The check takes the table's first entry there, so neither interpolation nor
the check's arithmetic enters. The path has only unate cells, and
``s_axil_bready`` reaches five registers (``state[2:0]``, ``s_axil_bvalid``,
``s_axil_rvalid``) and no clock-gate enable. The model does not follow the
constraints. It came out byte for byte the same with the input delay taken
from ``clk`` or without its reference pin, with ``set_input_transition`` at
0 ps on every input, and with 1 ps on ``s_axil_bready`` (TT, date line
aside).

The block was then timed with each other input's late slew raised by hand.
Only ``s_axil_rready`` moved the figure, and at about 300 ps or more it gave
the model's entries at all three corners (TT shown)::

    s_axil_rready late slew      0 ps: setup rise 16.8828  fall 32.2354
    s_axil_rready late slew 319.0 ps: setup rise 16.9099  fall 32.2996
    model, first entry:                setup rise 16.91    fall 32.30

The two inputs meet at ``_46605_`` (AO21x1, Y = A1 A2 + B). Its A2 pin takes
``s_axil_rready`` through ``input2582``, and its B pin takes the path of
``s_axil_bready`` through ``_46604_``. The output slew is the worst of the
pin's arcs, so with ``s_axil_rready`` at its limit the A2 arc sets it, and the
next gate, ``_46606_`` (AND3x1), is slower by exactly the miss::

    _46605_/A2 slew   51.133 -> 55.264 ps (rise)
    _46605_/Y  slew   11.977 -> 12.068 ps (rise), 10.737 -> 10.922 ps (fall)
    _46606_/Y  arrival +0.0272 ps on the rising path, +0.0645 ps on the falling path

The model's ``max_transition`` of every input pin is the max-slew slack at
that input's loads (``report_check_types -max_slew -net``), to within 3e-5 ps
at each corner on all 116 input pins of the derivative. With every other
input's late slew at that value, the block's first-index figures of all 412
setup and hold items matched the models on all seven levels and at all three
corners to within 0.0053 ps. With the early slews raised as well, hold missed
by up to 0.85 ps (``s_axil_rready`` hold fall at SS on the 900 MHz grade), so
the model keeps the constraints' early slews.

Fix
---

``scripts/views_timing.tcl`` now reads each input's headroom from the max-slew
check of its net, sets that as the late slew of every input but the clock,
gives each input its own slew back while it is timed, and restores every slew
before the outputs. It stops if a slew can't be set, as when a driving cell
holds the port. The tolerance stays at 0.01 ps (0.005 ps for the model's
printing and 0.0005 ps for the block report's). ``flow/views.tcl`` and
``scripts/check_views.py`` are unchanged.

Results
-------

Each level's views were written again into a scratch folder with
``make views views-check`` and its own variables, at four threads. Every
model, abstract and views constraint file came out the same as in the level's
own views folder, apart from the date line. A level took 46 to 52 s.

.. list-table:: Setup of ``s_axil_bready`` on the derivative, ps
   :header-rows: 1

   * - corner and edge
     - model
     - block before
     - block after
   * - SS rise
     - 51.950
     - 51.910
     - 51.951
   * - SS fall
     - 79.070
     - 79.054
     - 79.074
   * - TT rise
     - 16.910
     - 16.883
     - 16.910
   * - TT fall
     - 32.300
     - 32.235
     - 32.300
   * - FF rise
     - 1.840
     - 1.806
     - 1.838
   * - FF fall
     - 10.770
     - 10.725
     - 10.767

.. list-table:: Misses of 676 items at SS, TT and FF
   :header-rows: 1

   * - level
     - before
     - after
   * - ``corbina_ht``
     - 0, 0, 0
     - 0, 0, 0
   * - ``corbina_ht_r11``
     - 0, 0, 0
     - 0, 0, 0
   * - ``corbina_ht_900``
     - 0, 0, 0
     - 0, 0, 0
   * - ``corbina_ht_900_spares``
     - 0, 0, 0
     - 0, 0, 0
   * - ``corbina_ht_900_metal``
     - 0, 0, 0
     - 0, 0, 0
   * - ``corbina_ht_r14``
     - 0, 0, 0
     - 0, 0, 0
   * - ``corbina_ht_4096``
     - 2, 2, 2
     - 0, 0, 0

Beyond the six items of the derivative, the new block reports differ from the
old ones in four setup items of release 1.4, by 0.001 ps each. The outputs are
unchanged on every level.

The check seen to fail
----------------------

.. list-table::
   :header-rows: 1

   * - input
     - result
   * - derivative's TT model, setup of ``s_axil_bready`` rising 0.1 ps higher at its first entry
     - miss (+0.100 ps against 0.010 ps), exit 1
   * - the same entry 0.1 ps lower
     - miss (-0.100 ps against 0.010 ps), exit 1
   * - release 1.4's SS model, hold of ``s_axil_wvalid`` falling 0.1 ps higher
     - miss (+0.098 ps against 0.010 ps), exit 1
   * - block timed from the functional constraints with their driving cells
     - timing script stops ("the late rise slew of m_pr_tready stays at 6.448212 ps"), exit 1. The comparison then refuses the partial report, exit 2

Not checked
-----------

* A clock-to-output arc moved by 0.1 ps is not seen. The late rising arc of
  ``s_axil_bvalid`` at TT, 0.1 ps higher in every entry, passed with
  +0.290 ps against 1.491 ps, because delay arcs keep the 1 ps allowance for
  the model writer's own sampling. Raising the inputs' slews during the output
  timing left every output figure as it was, so that offset has another cause.
* The slew that the model gives the other inputs is inferred from its results
  and the pins' ``max_transition``. The tool's help does not state it. Between
  300 and 320 ps the first entries can't tell the values apart at 0.01 ps.
* Only the first index of each table is compared, as before, since the
  constraints leave every slew at 0 ps.
* The metal revision's layout has prerequisites newer than its database, so
  its views were run with ``make -o`` on the database and GDS to keep make
  from rebuilding it.
