Bench, mutants and coverage on RTL
==================================

The top-level testbench ran through ``signoff run --only lock,design,bench`` on both levels (the partition
is tested where it stands, as ``dut.u_part0`` to ``dut.u_part3``), then ``--only mutants`` and
``--only coverage``. All nine runs pass in 14.8 s of CPU together.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Value
   * - ``bench_sustained_windows_per_cycle``
     - at least 6.5
     - 6.515
   * - ``bench_latency_cycles``
     - at most 14
     - 14
   * - ``bench_bist_cycles``
     - at most 20,000
     - 5,132

Mutants
-------

The first mutant runs left survivors in both levels. Each survivor was read against the interface, and
the bench gained a ``queues`` case (one bank driven with distinct sensitive keys in every beat, so the
partition input stalls 40 to 70 times a run), a ``bist_faults`` run with a stuck bit in all 25 macros,
a lower bound of 5,120 cycles on BIST, TAP shifts through Pause-IR and Pause-DR, a second read of
TBL_INDEX, and a core-register read in the first ``pclk`` cycle after ``rst_n``.

.. list-table::
   :header-rows: 1

   * - Level
     - All, before
     - All, after
     - Control, before
     - Control, after
   * - pcl_top
     - 26 / 30
     - 27 / 30
     - 14 / 20
     - 17 / 20
   * - pcl_part
     - 27 / 30
     - 28 / 30
     - 16 / 20
     - 18 / 20

These survivors remain. For each, the reasoning below says why no test at the ports was found; none
was proved.

- Top 4: the APB request registers reload outside the launch state, but APB holds address and data
  stable and the core captures them within three ``clk`` cycles.
- Top 25: the bank ports serve table access only when the block has drained, so no lookup competes.
- Top 92, partition 11: a wrong reset value of a lane's live or done bit is rewritten at issue before
  it is read.
- Top 103: the mutated compare matters only with three entries in a queue, and the hold stops new
  lookups then.
- Partition 104: a stall held from reset lands while P0 is empty.
- Partition 106: a hold lasts exactly one cycle, so the spare input entry never keeps a group longer.
- Partition 16: the extra BIST write stores the value already expected, so March C- cannot see it.
- Top 13 and 104: they change timing only (a cache entry held twice, duplicate overflow hops), and the
  interface lets a repeated key be served from the cache or not.

The workload run catches top 18 only because its throughput drops from 6.515 to 6.48.

Coverage
--------

Lines 99.69% and branches 98.88% (from 99.08% and 96.10% before the new checks). Not reached:
counter saturation (2^32 windows), the empty-lane arm of the reorder buffer (every group is full at
``LANES`` = 2), the APB launch state waiting for its acknowledge, the core state machine's default,
and a beat that arrives in the cycle in which its predecessor's last group issues.

Not run in the list
-------------------

``+test=wrap`` covers the frame and row wrap at 65,536. It passes but takes 47 s of CPU, over the
budget of all runs together, so it is started by hand. ``scan_out`` is not checked: Verilator has no
unknown values, and the RTL does not yet compile in Icarus.
