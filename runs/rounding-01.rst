rounding-01: primary shares on flat patches
===========================================

Step 7 of the specification (section Arithmetic) rounds each of the four
error parts ``w(n, d)`` on its own, so the parts of a residual need not add up
to it. This run measures what that does to the tone. Every figure here comes
from the reference model and not from the RTL. The testbench compares the
RTL's output with the model's on every beat, so the RTL makes the same
choices, but no RTL ran in this measurement.

``tools/rounding_share.sh`` ran the harness ``scripts/rounding_share.sv`` in
the simulator, once for each threshold source, in 26 s on one core::

    rounding_share: parts miss d for 160 of 511 values from -255 to 255, by -1 to 2, mean 0.1252
    rounding_share: dither passed in 9 s
    rounding_share: distinct passed in 9 s
    rounding_share: fixed passed in 8 s
    rounding_share: PASS

Each run streams five flat patches through the model's own ``push``. A patch
is one page of 32 bands (128 lines by 6,144 columns, 786,432 pixels) in which
every pixel has the same table index, and that entry holds one coverage
vector summing to 255. The threshold comes from the ordered-dither tile that
the testbench's workload loads (``MODE`` 0), from the testbench's tile of
distinct thresholds (``MODE`` 0), or is fixed (``MODE.FIXED_THRESHOLD``). The
measured share of a primary is the fraction of the page's pixels that chose
it.

Residuals whose parts miss them
-------------------------------

The figure of 160 of the 511 values from -255 to 255 holds. The miss, which is
the sum of the four parts less d, depends only on d mod 16 (taken from 0 to
15):

.. list-table::
   :header-rows: 1

   * - d mod 16
     - miss
     - values of d
   * - 1 or 7
     - -1
     - 64
   * - 8
     - +2
     - 32
   * - 9 or 15
     - +1
     - 64
   * - any other
     - 0
     - 351

Over any 16 consecutive values the misses add up to +2, so the parts add 1/8
to a residual on average (64/511 = 0.125 over the whole range). For d = 8 the
parts are 4, 2, 3 and 1, and for d = 1 and d = -1 all four are 0.

How a share is split
--------------------

For every primary the harness checks a balance, and it held exactly in every
run. Over the page, 255 times the number of choices of primary k equals the
number of pixels times ``c[k]``, plus the excess of the parts over the
residuals, less what ``sat7`` and ``sat8`` clip (in ``e``, in ``b_below`` and
in ``v``), less the parts that fall off the row ends and the last band's terms
that stay in the error line. Divided by 255 times the number of pixels, these
terms split the difference from ``c[k] / 255`` into a rounding part, a
clipping part and a boundary part. The boundary part stays below 0.19 points
in every run, and the tables leave it out together with the clipping part,
which is the difference less the other two.

The harness also runs every page a second and a third time outside the model,
from the package's own ``pixel`` function. As specified, every choice must
match the model's, and it did. With exact parts, the 3/16 part takes whatever
the other three leave, so the four parts add up to d. The change of share
between these two runs is the only measure here of what exact parts would do.

Results
-------

Shares are in percent of the page's pixels. Differences and rounding parts are
in percentage points. A primary is listed when it has coverage or was chosen.

Two primaries near 50/50 (128 and 127)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - primary
     - coverage
     - c/255 (%)
     - ordered dither (%)
     - difference
     - rounding part
     - fixed threshold (%)
     - difference
     - rounding part
   * - 0
     - 128
     - 50.196
     - 50.025
     - -0.171
     - +0.011
     - 50.000
     - -0.196
     - -0.186
   * - 1
     - 127
     - 49.804
     - 49.585
     - -0.219
     - +0.059
     - 50.000
     - +0.196
     - +0.194
   * - 15
     - 0
     - 0.000
     - 0.391
     - +0.391
     - -0.002
     - 0.000
     - 0.000
     - 0.000

Tint of 8 on 247
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - primary
     - coverage
     - c/255 (%)
     - ordered dither (%)
     - difference
     - rounding part
     - fixed threshold (%)
     - difference
     - rounding part
   * - 0
     - 247
     - 96.863
     - 95.997
     - -0.866
     - +0.428
     - 100.000
     - +3.137
     - +0.759
   * - 1
     - 8
     - 3.137
     - 3.710
     - +0.573
     - -0.186
     - 0.000
     - -3.137
     - -0.377
   * - 15
     - 0
     - 0.000
     - 0.293
     - +0.293
     - -0.001
     - 0.000
     - 0.000
     - 0.000

Tint of 1 on 254
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - primary
     - coverage
     - c/255 (%)
     - ordered dither (%)
     - difference
     - rounding part
     - fixed threshold (%)
     - difference
     - rounding part
   * - 0
     - 254
     - 99.608
     - 99.512
     - -0.096
     - +0.388
     - 100.000
     - +0.392
     - +0.392
   * - 1
     - 1
     - 0.392
     - 0.195
     - -0.197
     - -0.388
     - 0.000
     - -0.392
     - -0.392
   * - 15
     - 0
     - 0.000
     - 0.293
     - +0.293
     - -0.001
     - 0.000
     - 0.000
     - 0.000

Four primaries (96, 72, 55 and 32)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - primary
     - coverage
     - c/255 (%)
     - ordered dither (%)
     - difference
     - rounding part
     - fixed threshold (%)
     - difference
     - rounding part
   * - 0
     - 96
     - 37.647
     - 33.861
     - -3.786
     - +0.121
     - 33.405
     - -4.242
     - +0.006
   * - 1
     - 72
     - 28.235
     - 32.619
     - +4.384
     - +0.169
     - 33.349
     - +5.114
     - +0.258
   * - 2
     - 55
     - 21.569
     - 21.189
     - -0.379
     - +0.013
     - 33.246
     - +11.677
     - +0.001
   * - 3
     - 32
     - 12.549
     - 7.886
     - -4.663
     - +0.238
     - 0.000
     - -12.549
     - +0.392
   * - 15
     - 0
     - 0.000
     - 4.444
     - +4.444
     - -0.017
     - 0.000
     - 0.000
     - 0.000

All sixteen primaries (40 down to 7)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The coverages are 40, 31, 25, 22, 19, 17, 15, 13, 12, 11, 10, 9, 8, 8, 8 and
7. With the ordered-dither tile, primaries 0 to 8 take 10.128, 16.014,
19.020, 17.996, 15.723, 11.667, 6.840, 2.442 and 0.171% of the pixels, and
primaries 9 to 15 are never chosen. The largest difference from the coverage
is 9.37 points. With the fixed threshold, primaries 0 and 6 to 15 are never
chosen and the largest difference is 15.69 points. The rounding parts stay
within 0.15 points for the chosen primaries and 0.76 points for the others,
so the clamp, not the rounding, sets these shares. The per-primary figures
are in ``build/rounding/`` after ``make rounding-share``.

Summary
~~~~~~~

Each figure is the largest over the primaries of the patch, in percentage
points, except the excess, which is the sum over all sixteen primaries of the
parts' excess over the residual, per pixel, in code values.

.. list-table::
   :header-rows: 1

   * - patch
     - threshold
     - largest difference
     - largest rounding part
     - largest change with exact parts
     - excess per pixel
   * - two primaries near 50/50
     - ordered dither
     - 0.39
     - 0.06
     - 0.00
     - +0.175
   * - two primaries near 50/50
     - distinct tile
     - 3.27
     - 0.09
     - 0.05
     - +0.392
   * - two primaries near 50/50
     - fixed
     - 0.20
     - 0.19
     - 0.00
     - +0.019
   * - tint of 8 on 247
     - ordered dither
     - 0.87
     - 0.43
     - 0.29
     - +0.612
   * - tint of 8 on 247
     - distinct tile
     - 3.02
     - 0.09
     - 0.20
     - +0.236
   * - tint of 8 on 247
     - fixed
     - 3.14
     - 0.76
     - 0.00
     - +0.976
   * - tint of 1 on 254
     - ordered dither
     - 0.29
     - 0.39
     - 1.32
     - -0.005
   * - tint of 1 on 254
     - distinct tile
     - 0.39
     - 0.38
     - 2.78
     - -0.008
   * - tint of 1 on 254
     - fixed
     - 0.39
     - 0.39
     - 0.00
     - +0.000
   * - four primaries
     - ordered dither
     - 4.66
     - 0.24
     - 0.48
     - +1.335
   * - four primaries
     - distinct tile
     - 7.86
     - 0.22
     - 0.15
     - +1.270
   * - four primaries
     - fixed
     - 12.55
     - 0.39
     - 0.03
     - +1.676
   * - all sixteen primaries
     - ordered dither
     - 9.37
     - 0.76
     - 0.63
     - -0.022
   * - all sixteen primaries
     - distinct tile
     - 8.97
     - 0.76
     - 0.35
     - +0.231
   * - all sixteen primaries
     - fixed
     - 15.69
     - 0.76
     - 0.01
     - -0.549

Reading
-------

The rounding does bias the tone, but by little. In ``MODE`` 0 with the
ordered-dither tile, the rounding part of a primary that is chosen stays
within 0.43 points. It is largest on light tints: the 247 of the tint of 8
gains 0.43 points, and the tint of 1 loses 0.39 of its 0.39 points, because a
residual of 1 passes nothing on. With exact parts the shares change by at most
0.63 points, except on the tint of 1, which rises from 0.195% to 1.511%
(3.172% with the distinct tile), further from its 0.392% than as specified.
Exact parts alone would therefore not make the tone more accurate.

Per primary, the excess reaches +1.94 code values a pixel where a residual
stays at one value that the parts miss by 2. This happens to the 247 of the
tint of 8 with the fixed threshold, which is chosen on every pixel with a
residual of -8, and to a coverage of 9 that is never chosen and whose error
stays at the clamp, with a residual of 72. Summed over the primaries the
excess lies between -0.55 and +1.68 code values a pixel.

The clipping, not the rounding, sets the accuracy of these patches. Its part
reaches 9.3 points on the sixteen-primary patch with the ordered-dither tile
and 15.1 points with the fixed threshold, and primaries 9 to 15 of that patch
are never chosen with any threshold. When a primary with a value below 108 is
chosen, the 7/16 part of its residual is below -64, the least that ``e``
can hold, and the terms for the row below are clamped in ``b_below``. Part of the
negative error of such a choice is lost, while the errors of unchosen
primaries climb to +63. The prefix sums then pass the threshold within the
first primaries on some pixels and not at all on others. On the four-primary patch the sum
of ``v`` stays at or below t often enough that primary 15, whose coverage is
0, is chosen on 4.4% of the pixels (7.4% with the distinct tile) by the rule
for a threshold that no prefix sum exceeds. A threshold of 255, which the
ordered-dither tile holds 4 times in 1,024, picks primary 15 in the same way
whenever the errors add up to 0 or less, which matches its 0.391% (1/256) on
the two-primary patch.

What is not covered
-------------------

The RTL did not run. The tiles are the testbench's two, and no blue-noise
tile was tried. Only five flat patches were measured,
each over one page of 32 bands with ``PRIMARIES`` at 16, so gradients, edges,
texture and ``MODE.DIFFUSION_OFF`` are not covered. The rounding, clipping
and boundary parts are an exact split of the count, not effects taken one at
a time. No run widened the error to separate the clamps from the rounding.

The checks were seen to fail. A copy of the harness that leaves the clip of
``v`` out of the balance stopped in every run (``rounding_share: FAIL, 19
mismatches`` with the ordered-dither tile), and one that repeats the page with
5/16 in place of 3/16 stopped with 22 mismatches. A copy that prints no table rows, and one that prints one
table of five, ended with ``printed no complete result table``, and a missing
harness ended with ``did not complete``. The script exited 1 each time.

Rerunning
---------

From the repository root, ``tools/rounding_share.sh`` runs the three
simulations and writes their logs to ``build/rounding/``. It ends with
``rounding_share: PASS`` and exit 0, or with ``rounding_share: FAIL`` and exit
1 when a simulation stops early or a log lacks a table with rows for every
patch.
