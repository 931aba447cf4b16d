Lookup lanes at first synthesis
===============================

The partition was synthesized with the project's synthesis script (``flow/lib/synth.tcl``) at
``LANES`` = 2, and at ``LANES`` = 3 in a copy of the package outside the repository. The top was
synthesized with the partition as a black box. Counts are cells without the macros.

.. list-table::
   :header-rows: 1

   * - Level
     - ``LANES``
     - Cells
     - Flip-flops
     - Estimate
   * - pcl_part
     - 2
     - 48,617
     - 7,286
     - 24,000
   * - pcl_part
     - 3
     - 65,776
     - 9,642
     - 24,000
   * - pcl_top
     - 2
     - 21,295
     - 3,727
     - 17,000

``LANES`` = 2 comes nearer the estimate of 24,000 cells a partition, so it stays. It is still about
twice the estimate. Most of the difference is storage that the estimate did not count: the key store
holds every lookup's canonical key for the bank queues and the chain walker (2,048 flip-flops, about
7,000 cells), and the reorder buffer holds 16 groups of results with their lane states and write
ports from four banks, the walker and the cache (about 12,500 cells). The two canonicalizers take
about 8,400 cells and the four banks with their queues and comparators about 9,600. Nothing was cut
or added to move the count. The first netlist, mapped over LVT, RVT and SLVT, had 51,826 cells, 34%
of them SLVT. Synthesis now maps over LVT and RVT only.

The top holds 21,295 cells against 17,000. The line-buffer, overflow and collector paths are as the
architecture plans them, and the top's BIST engines, TAP and APB handshake are most of the rest.

At these counts the block holds about 4 x 48,600 + 21,300 = 216,000 cells, against the 113,000
instances of the plan. Timing after placement was met at both levels, so the size is carried
forward as a known difference, not fixed by removing function.
