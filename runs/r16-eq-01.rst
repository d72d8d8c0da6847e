r16-eq-01: the revision patch at its defaults against release 1.5's RTL
=======================================================================

Release 1.6's RTL is release 1.5's RTL with the revision patch on top. At
its defaults (``CORBINA_HT_GRADE`` and ``CORBINA_HT_REVISION`` not defined, so
both 0) the patch must change nothing that the proofs can see: ``ID`` keeps
release 1.5's value, and the tile gate's new test enable matters only in the
shift mode. ``make r16-equivalence`` proves this at both column counts.
``tools/eqcheck/rtl_equal.sh`` synthesizes the patched RTL once and proves
release 1.5's RTL and the patched RTL each equal to that one netlist, with the
memories compared at their pins. Its optional fourth argument holds the
build's macros, which reach synthesis and both references alike. Both proofs
must end with exit 0, and an undecided proof (exit 2) fails.

Every proof holds ``scan_en`` and ``scan_mode`` at 0, as sign-off's ``equiv``
and ``rtl`` checks do, so the proofs cover ``ID`` and the functional mode
only. With ``scan_en`` at 0 a clock gate opens on its functional enable
whatever drives its test-enable pin, so these proofs can't see the fix of the
tile gate. The trace of the test-enable pins and the macro-clock simulation
cover it.

Results
-------

.. list-table::
   :header-rows: 1

   * - candidate RTL
     - macros
     - result
     - time
   * - the patched RTL
     - none (6,144 columns)
     - both proofs equivalent, pass
     - 34 s (proofs 13 s and 12 s)
   * - the patched RTL
     - ``CORBINA_HT_COLUMNS=4096``
     - both proofs equivalent, pass
     - 32 s (proofs 10 s and 12 s)
   * - a copy whose default ``GRADE`` is 1
     - none (6,144 columns)
     - not equivalent at ``s_axil_rdata[8]`` (exit 1), fail
     - 101 s (failing proof 77 s)
   * - release 1.5's column patch against release 1.4's RTL, run again
     - none (6,144 columns)
     - both proofs equivalent, pass
     - 40 s

The synthesized netlist holds 29,435 cells at 6,144 columns and 28,823 at
4,096 columns. The 4,096-column proofs compare nine memories at their pins
and the 6,144-column proofs twelve, which shows that the macro reached both
references and synthesis. On the bad copy the patched RTL's own proof still
passes, since it is synthesized from that copy, and release 1.5's proof fails
at bit 8 of the read data, the low bit of ``GRADE`` in ``ID``.

Unknowns
--------

Every proof takes the unknowns of its reference as don't care, so an unknown
in either RTL may take any value that matches the netlist. The references
hold these unknowns at both column counts:

.. list-table::
   :header-rows: 1

   * - finding
     - release 1.5
     - release 1.6
   * - undriven ``u_core.u_tile.scan_en``
     - yes
     - no
   * - unknown ``Const`` in ``corbina_ht`` (unknown default inputs of case selections)
     - yes
     - yes
   * - unknown ``u_core.u_band_ctrl.issue_threshold`` (an integer row index)
     - yes
     - yes
   * - unknown ``Index`` in ``corbina_ht``
     - yes
     - yes

The patch removes the undriven net, and the other three unknowns remain, so
don't care is still needed on both sides. Neither synthesis of this run nor
release 1.5's own synthesis reports a read past the end of an array; the five
such warnings in the synthesis notes name the first full RTL, and the lines
that they name do not hold these reads in the present RTL.

Sign-off's settings
-------------------

The sign-off report of the 900 MHz revision (release 1.3) notes for both its
``equiv`` and ``rtl`` checks "compared only with scan_en = 0, scan_mode = 0",
with the scan outputs not compared. The hold comes from the ``[[inserted]]``
table of the block configuration, because scan flops are swapped in and the
chains stitched after the floorplan. The sign-off command's description of
its ``rtl`` check states that an unknown of the RTL matches either value and
that a signal that nothing drives reads 0; its logs do not repeat it. Its ``rtl`` check
also rested 18 of 24,877 compare points (``u_core.u_lane*.u_loop.level3``) on
random runs rather than a proof.

Not checked
-----------

The proofs run at the defaults only, so ``GRADE`` and ``REVISION`` values
other than 0 are left to the proof of each revision's final netlist and to
the ``ID`` read back. An undecided proof was not produced in this run; the
script treats every exit other than 0 as a failure.
