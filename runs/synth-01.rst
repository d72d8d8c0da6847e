synth-01: first synthesis
=========================

The first synthesis of the full RTL at ``PRIMARIES = 16``, with the
functional constraints, the slow corner of LVT, SLVT and RVT, registers kept
as written and flops limited to those with a scan twin.

Synthesis counted 31,246 cells and 8,169 registers, and estimated the clock as
met with 4 ps to spare once wires, clock tree and port buffers are allowed
for. Its own report by ideal clocks and fan-out wires reads -57.6 ps of worst
slack and -4,517.7 ps in total, on paths from ``s3_row`` of a lane to the
prefix sums (``u_loop.mid_sum``) of the error loop. The synthesis log lines are
kept in ``tools/logs/synth-01.txt``.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells, memories included
     - 31,246
   * - registers
     - 8,169 (8,163 ``DFFHQNx1``, 2 ``DFFHQNx2``)
   * - clock gates from the RTL
     - 46 ``ICGx2_ASAP7_75t_R``
   * - memories
     - 12
   * - area, memories included
     - 38,034.5 um2 (33,652.9 um2 of memories)
   * - Vt mix of the standard cells
     - 5.9% LVT, 87.7% RVT, 6.4% SLVT

Every flop has a scan twin (``DFFHQNx1`` to ``SDFHx1``), so the layout swaps
them in place. Synthesis warns of five reads that can pass the end of an array,
in ``px_in``, ``skew_buffer``, ``error_line`` and ``pr_out``. The netlist may
take any value there.

The divider's clock gate is ``u_clock_divider.u_gate.u_icg``, and its
``GCLK`` drives ``s_axil_aclk`` directly. The SDC finds it by query and
creates ``axil_clk`` there.

The SLVT share was checked with ``scripts/check_vt_share.py``. The same script
fails, as it should, on a synthesis of a small test design at the default
leakage price (40.2% SLVT), on this netlist with ``--limit 5``, and on a copy of
this netlist whose ``DFFHQNx1`` flops were renamed to SLVT (32.5%).
