Clocking, resets and test
=========================

Corbina-HT runs from one clock. The core logic runs on ``clk`` at 800 MHz,
and the AXI4-Lite slave runs on ``axil_clk``, which is ``clk`` with every
other pulse removed by a clock gate. Both lie in one clock tree, so every
signal that passes between them is an ordinary timed path and no
synchronizer is needed anywhere except on the two reset inputs.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - mode
   * - ``clk``
     - port ``clk``
     - 1.25 ns
     - func
   * - ``axil_clk``
     - pin ``GCLK`` of ``u_clock_divider/u_gate/u_icg``, edges 1, 2 and 5
       of ``clk``
     - 2.5 ns
     - func
   * - ``s_axil_aclk``
     - output port ``s_axil_aclk``, driven by ``axil_clk``
     - 2.5 ns
     - func
   * - ``scan_clk``
     - port ``clk``
     - 10 ns
     - shift

The 900 MHz grade has a ``clk`` period of 1.111 ns, so ``axil_clk`` and
``s_axil_aclk`` have 2.222 ns and every other time on this page scales by 8/9.

The divider is a toggle flop on ``clk`` that drives the enable of a clock
gate (``ICGx2_ASAP7_75t_R``, wrapped by ``clock_gate``). The gate latches its
enable while ``clk`` is low, so it passes one full ``clk`` pulse in two and
never a partial one. ``axil_clk`` is therefore high for 0.625 ns and low for
1.875 ns, and its rising edges are always 2.5 ns apart. The block forwards it
on ``s_axil_aclk`` because the master cannot know the divider's phase, and
the AXI4-Lite port delays count from that port. After synthesis the gate
instance is ``u_clock_divider.u_gate.u_icg`` in the flat netlist.

The divider keeps running while either reset is asserted alone, so the master
never sees a clock faster than 400 MHz. When both resets are asserted
together it runs until two ``clk`` cycles after both synchronized resets are
high, so its last pulse is on the fourth or fifth ``clk`` edge, counting the
first edge that samples both resets low as the first. It then holds the
toggle at 0, which stops ``s_axil_aclk`` low. Those two cycles always
contain one divided edge on which the AXI4-Lite logic already sees its
reset, so every ready and valid output is low before the clock stops. The
divider starts again on the ``clk`` edge after either synchronized reset is
released. Because the toggle is cleared, the first pulse after a restart
comes at least two ``clk`` periods after the last one before the stop, and
the 2.5 ns spacing holds across every reset sequence.

.. list-table::
   :header-rows: 1

   * - ``rst_n``
     - ``s_axil_aresetn``
     - divider
   * - released
     - released
     - runs
   * - asserted
     - released
     - runs
   * - released
     - asserted
     - runs, AXI4-Lite logic held in reset
   * - asserted
     - asserted
     - stopped low

Note that the divider's flops have no value of their own at power-up. In a
four-state simulation that starts with both resets asserted, the toggle
becomes known (0) on the fifth ``clk`` edge, but the AXI4-Lite flops see no
clean edge until a reset is released, so their outputs stay unknown until
then. From a random start they hold arbitrary values for that time. The
ready and valid outputs of both ports are the exception. The reset inputs
hold them low, and the five AXI4-Lite outputs stay low after
``s_axil_aresetn`` rises until ``axil_reset`` falls, by which time a divided
edge has cleared their registers (section Resets), so no transfer can take
place. You should start every simulation with both resets asserted.

Resets
------

Each reset input passes through a ``reset_sync`` of two plain flops on
``clk`` that take the reset on their data input. Assertion and release both
act on ``clk`` edges, so every synchronously reset flop behind them sees a
timed path. A synchronizer that cleared asynchronously would reach the
synchronous-reset flops at an arbitrary time and could give a false or
missed window response.

.. list-table::
   :header-rows: 1

   * - reset
     - synchronized signal
     - clears
   * - ``rst_n``
     - ``core_reset``
     - ``halftone_core``, ``mem_load``, ``mbist`` (so ``BIST_STATUS``)
   * - ``s_axil_aresetn``
     - ``axil_reset`` (from ``clock_divider``)
     - ``axil_regs``, the ``clk`` copies of ``ENABLE`` and ``MODE``, the
       ``TLAST_ERR`` and ``TUSER_ERR`` flags

The AXI4-Lite logic is reset by ``axil_reset``, a ``clk`` register in the
divider. It rises on the ``clk`` edge after the synchronized
``s_axil_aresetn`` rises and falls on the second divided edge after it
falls. The AXI4-Lite flops therefore see the reset on at least two divided
edges after the divider runs, and they leave reset on a divided edge. This
also covers power-up, where the divider can stop before the AXI4-Lite flops
have seen any edge.

The registers behind the ports see a reset two or more edges after its input
falls, so each ready and valid output passes through a gate in
``corbina_ht`` that the raw reset input holds low. The gates act at once
when the input falls, as AXI4 and AXI4-Stream allow for the assertion.
``s_px_tready`` is also gated by ``core_reset``, so it is low on every edge
that clears the core. The five AXI4-Lite gates also take ``axil_reset``,
because the divider can stop before the AXI4-Lite registers see a divided
edge in reset, as at power-up, and they can then hold their start values
when ``s_axil_aresetn`` rises. ``axil_reset`` holds those outputs low up to
and including the second divided edge counted from the third ``clk`` edge
after the release, and the registers are 0 from the divided edge before.
A ready can first be high after the next divided edge, so the master can
first see one on the ninth or tenth ``clk`` edge after the release (the
fourth ``s_axil_aclk`` edge if the divider had stopped, the fifth if it
ran). After ``rst_n`` rises, ``s_px_tready`` stays low up to the second
``clk`` edge that samples it high, and ``m_pr_tvalid`` stays low until the
core has a primary to send. At every release the registers behind the gates
are cleared when the gates open, so the release remains synchronous. No
other logic sees a raw reset input, and ``axil_reset`` reaches the outputs
on no timed path, since no change of it passes a gate (constraints
description, section Exceptions).

.. list-table::
   :header-rows: 1

   * - reset input
     - gated outputs
   * - ``rst_n``
     - ``s_px_tready`` (with ``core_reset``), ``m_pr_tvalid``
   * - ``s_axil_aresetn``
     - ``s_axil_awready``, ``s_axil_wready``, ``s_axil_bvalid``,
       ``s_axil_arready``, ``s_axil_rvalid`` (each with ``axil_reset``)

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

A pulse of N ``clk`` periods on an asynchronous reset input gives at least
N - 1 clean samples in the first synchronizer stage, so the synchronized
reset is high for at least N - 1 cycles.

``rst_n`` must be low for at least 4 ``clk`` cycles (5 ns). The AXI4-Lite
side must see ``core_reset`` on at least one divided edge, so that it
answers a window access in progress with SLVERR and drops its request while
``mem_load`` is still in reset. Any two consecutive ``clk`` cycles contain
one divided edge, so N - 1 must be at least 2, and N at least 3. The fourth
cycle is margin for the reset's own slew and skew at the synchronizer. Every
core pipeline, counter and sequencer clears on a single edge of
``core_reset``.

``s_axil_aresetn`` must be low for at least 8 ``clk`` cycles (10 ns, four
``s_axil_aclk`` periods). The AXI4-Lite flops are cleared by any pulse that
the synchronizer catches, because ``axil_reset`` is stretched to two divided
edges after the release. The length comes from the master, which shares this
reset. It also spans at least two divided edges with ``axil_reset`` high, so
the slave's registers are cleared before the release and the master never
sees a response from before the reset.

Crossings between the clocks
----------------------------

Every crossing between ``axil_clk`` and ``clk`` is timed in one ``clk``
period, which is the shortest distance between a ``clk`` edge and the next
divided edge. No crossing relies on the divider's phase.

.. list-table::
   :header-rows: 1

   * - signal
     - direction
     - handling
   * - ``CTRL.ENABLE``, ``MODE``
     - to ``clk``
     - registered in ``clk`` before ``halftone_core``, cleared by
       ``axil_reset``
   * - ``busy``, ``sync_wait``
     - to ``axil_clk``
     - registered in ``clk`` and read as ``STATUS`` bits
   * - ``tlast_error``, ``tuser_error``
     - to ``axil_clk``
     - one-cycle pulses held in ``clk`` flags until cleared
   * - W1C clears
     - to ``clk``
     - one toggle per flag in ``axil_clk``; the ``clk`` side clears the
       flag on the single edge after the toggle changes
   * - window and BIST start requests
     - both
     - four-phase handshake between ``axil_regs`` and ``mem_load``
   * - ``core_reset``
     - to ``axil_clk``
     - read directly as ``STATUS.CORE_RESET`` and by the window handshake
   * - BIST state and result
     - to ``axil_clk``
     - read directly from ``mbist`` registers

An error event on the same ``clk`` edge as a clear keeps its flag set. That
edge is the first ``clk`` edge after the divided edge on which the
``STATUS`` write is decoded, so a read of ``STATUS`` that follows the write
always sees the result.

Window handshake
~~~~~~~~~~~~~~~~

A window read or write, and a ``BIST_CTRL.START``, are passed to ``mem_load``
with four level signals: ``window_request`` from ``axil_regs``, and
``window_acknowledge``, ``window_error`` and ``window_active`` from
``mem_load``. The operation, target, index and staged data are held
constant in ``axil_regs`` registers while the request is high.

1. ``axil_regs`` raises the request only when ``window_active`` is low,
   which means that ``mem_load`` is idle and its acknowledge is low.
2. ``mem_load`` decides on the ``clk`` edge where it first takes the
   request. The access is refused with ``window_error`` if ``ENABLE`` or
   ``BUSY`` is set or a BIST runs. Otherwise it waits until the core has
   been disabled and idle for eight consecutive ``clk`` cycles and then
   drives the macro's test port. The core's busy flag trails its last
   accepted beat by a few cycles, and the wait keeps a beat taken just
   before ``ENABLE`` fell from meeting a window access.
3. ``mem_load`` raises the acknowledge with the result. A read returns its
   data one cycle after the macro read, because the macro holds it for that
   cycle only.
4. ``axil_regs`` takes the result on the next divided edge, lowers the
   request and answers the master.
5. ``mem_load`` lowers the acknowledge and ``window_active`` once the
   request is low.

Each side only samples the other's levels on its own edges and every change
waits for the other side's previous level, so the sequence does not depend
on which ``clk`` edge carries a divided edge. The handshake stays correct
across either reset alone.

- When ``rst_n`` asserts, ``mem_load`` is cleared and its outputs fall. The
  AXI4-Lite side sees ``core_reset`` on a divided edge while ``mem_load`` is
  still in reset, answers SLVERR and lowers the request, so ``mem_load``
  leaves reset with the request already low. ``core_reset`` takes priority
  over an acknowledge seen on the same edge. A read answered with SLVERR
  leaves ``RDATA0`` to ``RDATA3`` unchanged.
- A short core reset can begin and end while a transaction is still being
  decoded, before it reaches the handshake. ``axil_regs`` keeps a flag of
  every ``core_reset`` seen since the transaction was first seen, and a
  window access or BIST start with the flag set is answered SLVERR without
  a request.
- When ``s_axil_aresetn`` asserts alone, ``axil_regs`` drops the request,
  clears the staged data and forgets the transaction, all on the first
  divided edge that sees ``axil_reset``. ``mem_load`` takes the request
  only while ``axil_reset`` is low, so it starts no access on that edge or
  later. An access that it started before writes the staged value, because
  the macro takes the data on the next ``clk`` edge, before any divided edge
  with ``axil_reset`` high has acted. ``mem_load`` finishes the access,
  raises and lowers its acknowledge, and returns to idle. The next request
  waits for ``window_active`` to fall, so a late acknowledge is never taken
  as the answer to a new request.

BIST
----

``mbist`` runs March C- on all twelve macros at once through their test
ports. One address and data sequencer serves every macro, with an 11-bit
address that covers the error-line macros. Its count always rises, and a
descending element addresses the complement of the count. A table or the
tile takes part only while the address lies inside it, which keeps the March
order on every macro. Each macro has its own compare and its own fail flag.

.. list-table::
   :header-rows: 1

   * - element
     - order
     - operations
     - cycles
   * - M0
     - up
     - write 0
     - 2,048
   * - M1
     - up
     - read 0, write 1
     - 4,096
   * - M2
     - up
     - read 1, write 0
     - 4,096
   * - M3
     - down
     - read 0, write 1
     - 4,096
   * - M4
     - down
     - read 1, write 0
     - 4,096
   * - M5
     - up
     - read 0
     - 2,048

The words are all zeros or all ones. A read is compared in the cycle after
it, while the macro holds the data. The sequence takes 20,480 cycles.
``BIST_STATUS.DONE`` rises once the last compare has reached the fail flags,
at the time that the interface description gives (section BIST), and
``STATUS.BIST_RUN`` stays high until then. The ``FAIL`` bits follow the
interface description: bit 16 is table copy 0, bit 17 table copy 1, bit 18
the tile and bits 19 to 27 the error-line macros 0 to 8.

The BIST passes on the project's memory models, in which a write replaces
the word. On the kit's models, which OR a write into the old word, the first
read of 0 after a write of 1 fails on every macro, so the BIST reports all
twelve as failed.

Memory clock gates
------------------

In the recovered 800 MHz layout (release 1.4), the 4,096-column derivative
and their metal revisions, every macro is clocked through a clock gate of its
own, ``u_gate`` in its memory wrapper (``ICGx2_ASAP7_75t_R`` behind
``clock_gate``). The gate's enable is the chip enable that the macro
samples on the same edge, ``ce`` from the unit or ``test_ce`` while
``test_sel`` gives the macro to the BIST, and its test enable is ``scan_en``.
The memory views charge clock energy on both edges of every cycle, enabled or
not, so release 1.1's power report put 25.8 mW of its 60.7 mW on the macros'
clocks while six of the nine error-line macros were idle in almost every
cycle.

.. list-table::
   :header-rows: 1

   * - mode
     - gate
     - macro clock
   * - func, operation
     - follows ``ce``
     - an edge only in a cycle in which the macro is enabled
   * - func, BIST
     - follows ``test_ce``
     - every macro on every BIST access, all twelve at once
   * - shift (``scan_en`` = 1)
     - open
     - every edge, as in release 1.1
   * - capture (``scan_en`` = 0)
     - follows the enable
     - as in operation

A macro that sees no edge holds its read data. After a cycle without
``ce_in`` the data was unknown before and is the last read word now, and the
design reads it only in the cycle after a read, so nothing changes at the
ports. The gate adds a cell to each macro's clock, so the macros' clock
insertion and the timing of their pins differ from release 1.1's. The
enable's path into each gate is a gating check, timed at every corner in both
modes by sign-off and listed per gate by ``make gating-report``.

The saving rests on the kit's views. A compiled memory draws most of its
clock energy only when it is enabled, so in silicon the gates save less than
the power figures show.

In releases 1.4 and 1.5 the tile macro's gate does not open in shift. Its
wrapper's test enable is connected to ``scan_en`` inside ``threshold_tile``,
which has no such port, so the net is implicit and undriven, and synthesis
tied it low. The final netlists drive the gate's ``SE`` from a tie cell of its
own (``u_core.u_tile.u_tile.u_gate.u_icg``, run gate-fault-01). In shift the
tile macro then sees an edge only in a cycle in which its chip enable, which
comes from scanned registers, happens to be 1. The functional mode, the BIST
and capture are not affected, because the intended test enable is 0 there
too. Release 1.6 connects the wrapper to ``threshold_tile``'s own ``test_en``
in the RTL, and its metal revisions of both layouts join the gate's ``SE`` to
the ``scan_en`` tree, so the table above holds for every macro of the
revisions. The macro-clock check of the verification plan (section Release
1.6 checks) simulates each level's macro clocks in both modes.

Test modes
----------

The block has two modes, func and shift. In shift mode ``scan_mode`` is
held high, which forces the divider's gate open through its test enable, so
every flop, the AXI4-Lite side included, shifts on ``clk``. ``scan_en`` is
the test enable of every clock gate inside the core. The scan chains are
stitched by the flow, so in the RTL ``scan_out`` is tied to 0 and
``scan_in`` is unread.

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_mode``
     - ``scan_en``
     - divider gate
   * - func
     - 0
     - 0
     - toggles
   * - shift
     - 1
     - 1
     - open
