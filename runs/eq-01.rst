eq-01: equivalence of the netlists with the RTL
===============================================

The landing checks prove the last netlist of the flow, after placement with
the scan chains stitched, equal to the RTL. The first attempts failed, and
the cause was the kind of comparison, not the netlist.

First attempts
--------------

The first job compared the designs from power-up, with no reset, ``scan_en``
and ``scan_mode`` held at 0, and the scan outputs taken off both designs. It
asks that every power-up state of the netlist act as some power-up state of
the RTL. The placed netlist failed within a minute, at the chip enable of the
tile memory six cycles after power-up.

The synthesized netlist alone failed too, first after 11 minutes with no
reset, then after 23 minutes with both resets held low for 16 cycles at the
start. It parted at ``s_px_tready`` 1,314 cycles in, with the data input of
the pixel input register ``u_core.u_px_in.entry_data`` named as the suspect.

The netlist keeps every register, but the logic between the registers is
built for the states that the reset reaches, and the pixel input registers
and the pipeline registers have no reset. From a power-up state that the reset
never produces, the two designs can part, which is what the long
counterexamples show. The specification defines behaviour only after reset.

Fix
---

The job now compares the designs after reset: both start with ``rst_n`` and
``s_axil_aresetn`` low for 16 cycles, and are compared from there on. Unknowns
of the RTL (three findings of the reference, such as a read past the end in
``band_ctrl``) may take any value.

.. list-table::
   :header-rows: 1

   * - netlist
     - comparison
     - verdict
     - time
   * - placed (first RTL)
     - from power-up
     - not equivalent
     - 46 s
   * - synthesized (first RTL)
     - from power-up
     - not equivalent
     - 11 min 26 s
   * - synthesized (first RTL)
     - from power-up, resets held for 16 cycles
     - not equivalent
     - 23 min 2 s
   * - synthesized (later RTL)
     - after reset
     - equivalent
     - 11 s
   * - placed with scan (later RTL, ci-01)
     - after reset
     - equivalent
     - 10 s, netlist writing included

The passing proof states its assumptions: ``scan_en`` and ``scan_mode`` held at
0, a start from 16 cycles of both resets, unknowns of the RTL as don't care,
and the memories compared at their pins. The checker's lines and the job keys
are kept in ``tools/logs/eq-01.txt``.

What is left unchecked
----------------------

The proof says nothing about the design before its first reset, about
glitches on the derived clocks and resets, which the check leaves out when a
design has several clocks, or about shift mode, which the scan shift
simulation covers. The RTL changed between the failing and the passing runs,
so the comparison after reset was not tried on the first RTL.
