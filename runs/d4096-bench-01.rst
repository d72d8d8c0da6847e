d4096-bench-01: the testbench at 4,096 columns
==============================================

The column patch of the testbench (``eco/columns_tb.patch``) takes the
column count from the model package, which reads ``CORBINA_HT_COLUMNS``
(6,144 unless defined). ``make d4096-bench`` (``tools/columns_bench.sh``) runs
every run of the patched bench at 4,096 columns on the derivative's RTL,
every run at 6,144 columns on release 1.4's RTL, and the multi-band page at
4,096 columns on a copy of the derivative's RTL whose tile prefetch waits for
column 6,136, which must fail in columns 0 to 7 of a continuing band::

    columns_bench: 25 of 25 runs met their expectation, 0 did not, 17 s
    columns_bench: PASS

Sign-off's design and bench checks on the derivative (Verilator, with
``-DCORBINA_HT_COLUMNS=4096``) passed 14 of 14 and 15 of 15 items. The
twelve runs took 7.6 s of simulation. The workload streams 24,576 columns
(six bands at 4,096, the same 49,182 cycles as release 1.4's four bands)::

    FIGURE pixels_per_cycle 1.9988
    FIGURE cycles 49182

Release 1.0's and release 1.4's benches also pass 12 of 12 with the changed
model, which reads 6,144 columns unless the macro is defined.

Bad RTL
-------

Each case below is a scratch copy of the derivative's RTL with one fault.
The bench stops at the first line shown.

.. list-table::
   :header-rows: 1

   * - fault at 4,096 columns
     - run
     - first failing line
   * - tile prefetch compare that never fires (review row D1)
     - long_page
     - ``output mismatch, band 1 column 0: row 0 expected 12 got 1; row 2 expected 11 got 9; row 3 expected 14 got 11``
   * - the last tile group left at 6,136, cut to 12 bits
     - long_page
     - ``output mismatch, band 0 column 2047: row 3 expected 5 got 4``
   * - error-line reads sent to the other bank
     - long_page
     - ``band 1 column 0: row 0 expected 12 got 4; row 3 expected 14 got 15``
   * - bank change one column early
     - long_page
     - ``band 1 column 0: row 0 expected 12 got 13``
   * - ``px_in`` last column left at 6,143
     - malformed
     - ``STATUS 00000301 after TUSER on column 3000, expected TUSER_ERR only``
   * - FAIL bit 27 set once the BIST is done
     - bist
     - ``BIST_STATUS 08000003 sets FAIL bits above bit 24, where no macro is built at 4096 columns``

With the prefetch fault and mismatches listed instead of stopping, the
multi-band page gave 64 mismatches: columns 0 to 7 of bands 1 to 8, in all
four rows, and none elsewhere. The runner itself fails on a missing source
folder, on any run that fails (22 of 25 with the ``px_in`` fault), and on a
bench that skips the D1 page.

Not run: the D1 page on the final netlist by this runner. Sign-off's
gate-level runs take the same bench on the final netlist (d4096-signoff-01).
