signoff-memory-01: memory and time of a sign-off on this machine
=================================================================

``scripts/signoff_memory.py`` sampled every running sign-off every 10 s
through the release's clean rebuild and the working runs beside it: the
proportional set size of each sign-off command and all its children, and the
machine's use (total less available memory). The machine has 15 cores and
47 GiB. The table gives whole sign-offs at 6,144 columns.

.. list-table::
   :header-rows: 1

   * - level, cores (``-j``)
     - side by side with
     - time
     - peak
   * - ``corbina_ht_r14_metal``, 6
     - one sign-off at 6 cores, two at 3, three tree trials
     - 64.5 min
     - 16.4 GiB
   * - ``corbina_ht_4096_metal``, 6
     - the same
     - 57.3 min
     - 16.9 GiB
   * - ``corbina_ht``, 3
     - two at 6 or 3 cores, own checks
     - 103 min
     - 15.9 GiB
   * - ``corbina_ht_r11``, 7
     - one at 10 cores, own checks, the landing checks
     - 46.6 min
     - 15.8 GiB
   * - ``corbina_ht_900``, 7
     - one at 10 or 8 cores, own checks
     - about 51 min
     - 14.7 GiB
   * - ``corbina_ht_900_r17`` with ``--record``, 10
     - one at 7 cores, own checks
     - 35.5 min
     - 16.6 GiB
   * - ``corbina_ht_900_r17`` with ``--release``, 8
     - one or two at 7 cores, own checks
     - 43.4 min
     - 22.1 GiB
   * - ``corbina_ht_900_spares``, 7
     - one at 8 or 7 cores, own checks
     - 47.4 min
     - 19.0 GiB

Most of the memory is the command's own process, which held 7 to 10 GiB of
its own at every core count, so three cores save little against six, and the
release bars at eight cores took the most. The DRC
check sets the length: its 159 windows run one a core, each 1 to 8 minutes
under load, and took 56 and 64 minutes of the two runs at six cores. At
three cores the same windows take about twice as long.

With four sign-offs, three tree trials and two power runs at once, the
machine reached its 47 GiB and the kernel killed the sign-off of
``corbina_ht_r11`` (``Out of memory: Killed process 9933 (python3)``,
10.0 GiB resident). That run was started again.

``make signoff`` is therefore run with ``-j 2`` and ``SIGNOFF_JOBS=7``: two
levels side by side at seven cores each take 32 to 38 GiB at their peaks,
which leaves room for the own checks and the layout stages of the next
levels, and keeps every DRC window on a core of its own. A single level is
signed off with ``SIGNOFF_JOBS=14``.
