d4096-synth-01: first synthesis of the 4,096-column derivative
==============================================================

``make d4096-gds`` synthesized release 1.4's RTL with the column patch at
4,096 columns (``SYNTH_DEFINES=CORBINA_HT_COLUMNS=4096``), with release 1.4's
script and constraints. The netlist holds 28,940 cells, 249 flops and
five clock gates fewer than release 1.4's, which is one error-line bank less
and narrower column counters. Its size sets the derivative's planned size.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4 (r14-route-01)
     - derivative
   * - cells, macros included
     - 29,464
     - 28,940
   * - flops, clock gates, macros
     - 7,971, 67, 12
     - 7,722, 62, 9
   * - standard-cell area
     - 4,571.3 um2
     - 4,470.4 um2
   * - macro area (Liberty)
     - 33,280.6 um2
     - 23,219.0 um2
   * - SLVT share
     - 7.1%
     - 6.0%
   * - worst slack by ideal clocks and fan-out wires, before repair
     - -133.6 ps
     - -173.4 ps

The slack estimate is taken before any repair. The worst path runs from lane
0's ``s5_diffusion_off`` to the first slot of skew buffer 0 to 1, which holds
no column logic. It closed at placement (no negative slack after repair).

The plan estimated 43,000 placed cells. The final layout (d4096-route-01)
holds 42,440 cells with taps and memories: 35,103 logic cells, of which 440
are spare and tie cells, 7,328 taps and nine memories. The documents take
that figure as the derivative's size. The sign-off size check reads 28,931
standard cells in the synthesized netlist against the limit of 1.5 times
86,000.
