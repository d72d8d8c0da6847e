d4096-eq-01: the column patch at 6,144 columns against release 1.4's RTL
========================================================================

``make d4096-equivalence`` proves that the column patch changes nothing at
the default of 6,144 columns. The equivalence checker takes word-level RTL
only on its reference side, so ``tools/eqcheck/rtl_equal.sh`` synthesizes
the patched RTL once and proves release 1.4's RTL and the patched RTL each
equal to that one netlist, with the twelve memories compared at their pins.
Both proofs must end with exit 0; an undecided proof (exit 2) fails.

.. list-table::
   :header-rows: 1

   * - candidate RTL
     - result
     - time
   * - the patched RTL at 6,144 columns
     - both proofs equivalent, pass
     - 32 s
   * - a copy with the tile's last group at ``COLUMNS`` - 16
     - undecided (exit 2), fail
     - 21 min 49 s
   * - a copy whose 6,144-column part number is 0x4855
     - not equivalent at ``s_axil_rdata[16]`` (exit 1), fail
     - 20 min 7 s

Release 1.4's RTL drives the tile macro's clock gate test enable from
``scan_en``, which is not a port of ``threshold_tile``, so that pin is left
undriven. Synthesis, the simulator and Verilator's lint all report it. The
checker then takes the unknowns of both RTLs as don't-care, so the two proofs
show both RTLs equal to one netlist with their identical unknowns free, not a
strict register-by-register match. The fault is release 1.4's and is listed
as open. The column patch keeps it, because fixing it would change release
1.4's function at 6,144 columns.

``make d4096-elab`` elaborates the patched RTL in synthesis, the simulator
and Verilator's lint. At 6,144 and 4,096 columns all three pass. At 2,048
columns all three stop with ``COLUMNS is 2048, only 4096 and 6144 are
supported`` (3 s). On release 1.4's RTL, which has no such stop, the same
script fails, as it must.

The release 1.4 testbench ran unchanged on the patched RTL at 6,144 columns
in the simulator: 12 of 12 runs pass, the workload at 1.9988 pixels per
cycle over 49,182 cycles, as on release 1.4's RTL. The patched RTL keeps
release 1.4's Verilator lint warnings, with no new one.
