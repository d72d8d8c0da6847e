bist-01: memory BIST on the final netlist
=========================================

The bench's BIST test (``+test=bist``) ran on the final netlist
(``build/flow/7_eco.v``) of the layout of eco-01 (layout e), in the
four-state simulator with the kit's cell models of
every threshold flavour and the project's memory models, with the cells'
timing switched off. One ``BIST_CTRL.START`` runs March C- on all twelve
macros at once. The test first checks the refused starts and BISTs cut short
by ``rst_n`` during a window access. It then starts the BIST that is judged,
polls ``BIST_STATUS`` every 200 cycles until ``DONE`` is set, and afterwards
reloads the tables and tile and streams one band. The run was repeated once
for each memory type, with that type's model swapped for a copy that ORs each
write into the old word. Every run took 3 to 5 s on four threads.

::

    bist_netlist: 34184.0 ns: BIST_STATUS 00000003 after 20676 cycles, DONE still clear at 20470
    bist_netlist: 55499.0 ns: 6344 beats in, 6341 beats out, 0 dropped while waiting for TUSER
    bist_netlist: DONE rose after the poll at 20470 and by the poll at 20676 clk cycles from the START response
    bist_netlist: PASS, DONE and PASS with no FAIL bit on all twelve macros, then a page streamed, 4 s

``DONE`` rose between 20,470 and 20,676 ``clk`` cycles after the response to
the ``START`` write. The resolution is the polling interval. This agrees with
the 20,483 cycles from the start pulse that Clocking, resets and test
(section BIST) gives.

Results
-------

Each entry is the macro's ``FAIL`` bit in ``BIST_STATUS``. The last three
columns are the runs with ``--or-writes`` on the memory type named.

.. list-table::
   :header-rows: 1

   * - bit
     - macro
     - type
     - clean
     - ``fakeram_256x128``
     - ``fakeram7_128x64``
     - ``fakeram7_2048x39``
   * - 16
     - ``u_core.u_lane0.u_table``
     - ``fakeram_256x128``
     - 0
     - 1
     - 0
     - 0
   * - 17
     - ``u_core.u_lane1.u_table``
     - ``fakeram_256x128``
     - 0
     - 1
     - 0
     - 0
   * - 18
     - ``u_core.u_tile.u_tile``
     - ``fakeram7_128x64``
     - 0
     - 0
     - 1
     - 0
   * - 19
     - ``u_core.u_error_line.g_bank[0].g_slice[0]``
     - ``fakeram7_2048x39``
     - 0
     - 0
     - 0
     - 1
   * - 20
     - ``u_core.u_error_line.g_bank[0].g_slice[1]``
     - ``fakeram7_2048x39``
     - 0
     - 0
     - 0
     - 1
   * - 21
     - ``u_core.u_error_line.g_bank[0].g_slice[2]``
     - ``fakeram7_2048x39``
     - 0
     - 0
     - 0
     - 1
   * - 22
     - ``u_core.u_error_line.g_bank[1].g_slice[0]``
     - ``fakeram7_2048x39``
     - 0
     - 0
     - 0
     - 1
   * - 23
     - ``u_core.u_error_line.g_bank[1].g_slice[1]``
     - ``fakeram7_2048x39``
     - 0
     - 0
     - 0
     - 1
   * - 24
     - ``u_core.u_error_line.g_bank[1].g_slice[2]``
     - ``fakeram7_2048x39``
     - 0
     - 0
     - 0
     - 1
   * - 25
     - ``u_core.u_error_line.g_bank[2].g_slice[0]``
     - ``fakeram7_2048x39``
     - 0
     - 0
     - 0
     - 1
   * - 26
     - ``u_core.u_error_line.g_bank[2].g_slice[1]``
     - ``fakeram7_2048x39``
     - 0
     - 0
     - 0
     - 1
   * - 27
     - ``u_core.u_error_line.g_bank[2].g_slice[2]``
     - ``fakeram7_2048x39``
     - 0
     - 0
     - 0
     - 1
   * -
     - ``BIST_STATUS``
     -
     - 0x00000003
     - 0x00030001
     - 0x00040001
     - 0x0ff80001
   * -
     - script
     -
     - PASS
     - PASS
     - PASS
     - PASS

The macro names drop the ``.u_sram.u_macro`` or ``.u_macro`` suffix. In
every OR-write run ``DONE`` was set at the same poll as in the clean run,
``PASS`` was 0, and the bench stopped at the status check, which is its first
error. The script passes such a run only when ``FAIL`` holds exactly the
macros of the swapped type, which it looks up by instance and type in the
netlist.

OR-write runs that stopped early
--------------------------------

The first OR-write runs of the table copies and the tile, with an earlier
version of the test that had no cut BISTs, never reached the BIST. They
stopped at the first band that the test streams before it::

    ERROR test=bist seed=1 time=5714.0 ns cycle=4571: output mismatch, band 0 column 0: row 0 expected 0 got x; ...

The models start with unknown contents, and an OR into an unknown word stays
unknown, so the loaded tables and tile read back as unknown. The OR-write copy
now starts from zeros, so that the loads keep their data, and March C- then
fails on the first read of 0 after a write of 0 over a 1. The error-line run
had reached the BIST before the change and gave ``FAIL`` 0xff8 both times.

.. list-table::
   :header-rows: 1

   * - ``--or-writes``
     - OR-write copy from unknown contents
     - OR-write copy from zeros
   * - ``fakeram_256x128``
     - stopped at band 0, no ``BIST_STATUS``
     - ``FAIL`` 0x003
   * - ``fakeram7_128x64``
     - stopped at band 0, no ``BIST_STATUS``
     - ``FAIL`` 0x004
   * - ``fakeram7_2048x39``
     - ``FAIL`` 0xff8
     - ``FAIL`` 0xff8

The check of the OR-write runs was seen to fail. With the tile listed as a
third ``fakeram_256x128``, the table run ended ``FAIL 0x003 is not exactly the
fakeram_256x128 macros``. With the OR-write judgement skipped, the tile run
went to the clean run's judgement and failed on ``the bench failed``.

What is not covered
-------------------

The only fault injected is a write that cannot clear a bit, on every word of
one memory type at once. Stuck-at, transition, coupling, address decoder and
retention faults, and a fault on one macro of several, are not modelled. The
memory models are the project's behavioural ones, and the macros' timing views
are typical-only abstracts. The simulation runs without the cells' timing,
so it says nothing about setup or hold at the macro pins or in the
sequencer. Scan inputs are held at 0 throughout. The cycle count is
known only to one polling interval.

Rerunning
---------

From the repository root, after the layout has written its final netlist,
``make bist-netlist`` runs the clean run and the three OR-write runs, each
with its own ``--out`` folder under ``build/bist_netlist/`` (``tools/`` holds
the command).

Each run ends with ``bist_netlist: PASS`` and exit 0, or with
``bist_netlist: FAIL`` and exit 1. The simulator's log is ``bist.log`` in the
``--out`` folder.
