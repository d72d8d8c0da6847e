Integration notes
=================

Corbina-HT is one slice of the halftoner. The chip holds four of them, each
driving one 6,144-column module of the print bar. This page tells you what the
chip must provide around a slice and how software brings it up. Ports and
registers are in the interface description, the sizes in the floorplan and
power-grid descriptions.

Hand-off views
--------------

``make views`` writes the views into ``build/flow/views/``.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - notes
   * - layout
     - ``corbina_ht.gds``
     - the SRAM macros are abstract views of the kit, placed as black boxes
   * - abstract
     - ``corbina_ht.lef``
     - pins on the edges given below, obstructions on M1 to M7
   * - timing
     - ``corbina_ht_ss.lib``, ``corbina_ht_tt.lib``, ``corbina_ht_ff.lib``
     - one session per corner, written without the boundary driving cells
   * - netlist
     - ``corbina_ht.v``
     - the final netlist with scan, without fill and tap cells
   * - parasitics
     - ``corbina_ht.spef``
     - extracted from the routed layout
   * - constraints
     - ``corbina_ht_func.sdc``, ``corbina_ht_shift.sdc``
     - one file per mode

Every timing figure rests on the typical-only views of the SRAM macros,
derated by 10%, and is an estimate until the chip has characterized memories.

Placement on the chip
---------------------

The outline is a rectangle of about 1.4:1 with its long side east-west, and
the module PLL sits in the 50 x 50 um keep-out at its southwest corner, which
blocks cells and M1 to M7. Pixels enter on the west edge, primaries leave on
the east edge, and the AXI4-Lite and scan ports are on the north edge. ``clk``
and ``rst_n`` enter on the south edge just east of the keep-out, where the
clock trunk starts.

You must place each slice with its origin on the bump grid, so that bumps lie
at (25 + 50i, 25 + 50j) um from the slice's origin. M8 and M9 carry
interleaved VDD and VSS straps under every bump pad, so either net assignment
serves. The static drop inside the block is held to the specification's 3%
per rail at 1.25 times the peak workload's power. Drop in the chip's own bump
and package network adds to it, so the chip must budget its share separately.
M8 and M9 carry supply only, and signals of the chip must not be routed over
the block.

Clocks
------

``clk`` comes from the module PLL at 800 MHz. The block divides it by two for
its AXI4-Lite logic and forwards the divided clock on ``s_axil_aclk``. The
AXI4-Lite master must run on ``s_axil_aclk``, because the divider's phase is
the block's own, and the channel budgets of 1.25 ns count from that pin. The
forwarded clock never runs faster than 400 MHz. It stops, low, only while both
resets are asserted together.

In scan mode ``scan_mode`` is 1, the shift clock of 100 MHz enters on ``clk``
and passes the divider's gate unchanged, and ``scan_en`` selects shift. There
are eight chains, ``scan_in[i]`` to ``scan_out[i]``, and both scan data ports
are gated by ``scan_mode``, so they are constants in functional mode.

Resets
------

Both resets are asynchronous inputs, synchronized inside the block. Assert
both together at power-up, each for at least its minimum length.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - use
   * - ``rst_n``
     - 4 ``clk`` cycles
     - core: streams, lanes, BIST and memory windows
   * - ``s_axil_aresetn``
     - 8 ``clk`` cycles
     - AXI4-Lite registers and channels

Either reset alone leaves the other side working, as the interface
description states.

Bring-up
--------

Software brings a slice up in this order.

1. Release both resets and read ``ID``. Bits 7:0 give the number of
   primaries.
2. Optionally run the memory BIST: write 1 to ``BIST_CTRL`` and wait for
   ``BIST_STATUS.DONE``. ``PASS`` must be 1 and ``FAIL`` 0.
3. Load every table entry into both table copies and every tile word, through
   ``WDATA0`` to ``WDATA3`` and the windows.
4. Write ``MODE``, then set ``CTRL.ENABLE``.
5. Start each page with ``s_px_tuser`` on its first beat, and send bands of
   6,144 columns back to back with ``s_px_tlast`` on the last column.

To load new tables, clear ``CTRL.ENABLE``, wait for ``STATUS.BUSY`` to fall,
which happens after the current band has finished, and then load. After a
BIST or a core reset the next beat must start a page.

The source may pause ``s_px_tvalid`` and the sink may hold ``m_pr_tready``
low at any time without changing the result. The sustained rate is two pixels
per cycle, one beat every two cycles in each direction.
