Hippocampus-PCL design review
=============================

The plan was reviewed against the requirements before design work. A fault was accepted only with a failing case
worked through the plan, and each was fixed in the plan before the specification was written from it. R1 to R9 came
from that review. R10 to R13 are cases of the same kind found later, while the specification was written, and R14 and
R15 came from a second review of the plan. Severity is high or medium.

Tests are named as bench runs (``+test=...``), the Murphi models (``make model``) and flow runs.

.. list-table::
   :header-rows: 1
   :widths: 5 8 36 31 20

   * - Id
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - R1
     - high
     - With one walk at a time, a partition walks at most 0.2 hops a cycle. At 6.5 windows a cycle on a third-full
       table it needs 0.17 hops a cycle when all keys are absent (87% busy) and 0.41 when all are present
       (203%), so the reorder buffers back up behind walks.
     - A partition's walker may have eight walks outstanding and sends one hop request per cycle. Each overflow
       macro grants one request per cycle. The reorder-buffer depth comes from the slowest partition's walks at
       6.5, for a stated share of hits (Hippocampus-PCL specification, section Throughput).
     - ``make model`` with concurrent walks, ``+test=workload`` with table hits
   * - R2
     - high
     - Neighbouring windows in blank, solid and edge areas carry equal keys, so both lanes of a partition hit one
       bank in each cycle and the rate drops to 4 windows a cycle. A chained home entry for the blank key makes
       each blank window walk, and the rate drops below 1.
     - Lanes with equal keys in one cycle share a single read, and a small cache of recent keys in each partition,
       cleared on table writes, answers repeats. The loader puts the blank and solid keys in their home entries, and
       the throughput run uses rasterized Manhattan shapes instead of random pixels.
     - ``+test=workload``, ``+test=conflicts`` (long blank and solid runs, a chained blank key), ``+test=table``
       (a write clears the cache)
   * - R3
     - medium
     - The plan counted latency from window issue, a point the testbench cannot observe. Measured at the ports,
       the input path brought it to 15 cycles, and the sensitive windows of one group also queue for the single
       output.
     - Latency is now defined at the ports, from the acceptance of the beat minus the deal slot. With the
       line-buffer read-ahead the pipeline takes 12 cycles, which leaves room for two output waits within 14.
     - ``+test=latency``, and the latency check on each record in all bench runs
   * - R4
     - high
     - In ``bist`` mode the clock gates still follow traffic, because their test enable is only ``scan_en`` or
       ``test_mode``, so the engines get no clock and BIST never ends. After ``rst_n`` the top comes out of reset one
       cycle ahead of the partitions, its root gates shut, and the partitions never see the release.
     - Gates are forced open for 16 cycles after ``rst_n`` is released, for the length of each table access, and as
       long as the synchronized ``bist_mode`` is high.
     - ``+test=bist`` from an idle, gated block, ``+test=resets`` (traffic in the first cycle after each reset),
       ``+test=table`` (a write with the gates closed), ``+test=idle``
   * - R5
     - medium
     - ``bist_mode`` took over the 25 macros at once. Windows still in flight read March data and could produce
       false sensitive records, and a table write during BIST was answered OKAY although the engine owned the
       port.
     - ``bist_mode`` is synchronized into ``clk`` and ``pclk`` and drains the stream as LOAD does. Table accesses
       return ``pslverr`` during BIST, and STATUS.RELOAD then asks for a reload. The ``bist`` case analysis sits on
       the synchronizer output.
     - ``+test=bist`` (BIST started in mid-traffic, a table access during BIST, STATUS after it)
   * - R6
     - medium
     - At ``LANES`` = 3 a 12-window group crosses beat boundaries. When a frame's window count is not a multiple of
       12, its last group stays partial, the collector waits for it into the next frame, and STATUS.IDLE does not
       rise.
     - Lanes carry separate valid bits on the partition ports. The window former ends a group early, with empty
       lanes, at row and frame ends, when the stream pauses and when the block drains, and the collector ignores
       empty lanes. At ``LANES`` = 2 all groups are full.
     - ``+test=frames`` (frame ends and pauses in mid-beat), at ``LANES`` = 3 only if it is chosen
   * - R7
     - high
     - Root gates at the clock source sat about 320 ps of insertion delay before the partition registers. With 40%
       of the period spent inside the partition, ``idle`` reached the gate enable 30 to 90 ps late at SS.
     - Each root gate moves next to its partition's clock pin, and a top register beside it drives the enable. The
       window former asserts its share of the enable one cycle before issuing.
     - routed timing of the gating checks in ``func`` at sign-off, flat timing across the hierarchy
   * - R8
     - medium
     - The plan allowed 2,200 um2 of cells, 0.092 um2 an instance. The 2,800 scan flip-flops need 1,020 um2 by
       themselves and the bank hold buffers about 160 um2, which put a 130 x 112 um partition at 56% to 61%.
     - A partition is sized from its flip-flops plus the growth of tree and repair, giving 16,000 um2 (140 x 115 um,
       say) and a die near 344 x 246 um. First synthesis derives the sizes again.
     - utilization check after placement and after routing in the flow runs
   * - R9
     - medium
     - The locked ``cells`` limits (48,000 and 34,000) are twice the estimates, and sign-off accepts 1.5 times
       ``cells``, so a 72,000-cell partition would still pass.
     - The lock stays. It is a ceiling at twice the estimate, since synthesis settings can shift the count by half.
       ``LANES`` is chosen from the count at first synthesis against 24,000 and 17,000, and the README states it.
     - cell counts of each level at first synthesis, recorded in ``runs/``
   * - R10
     - high
     - A write to the overflow table alone did not clear the partitions' recent-key caches, so a key whose chain
       entry had changed kept its old result from the cache.
     - The top pulses ``tbl_flush`` to all partitions for each accepted write, class or overflow.
     - ``+test=table`` (cases ``cache_a`` and ``cache_b``)
   * - R11
     - high
     - A table write could be accepted while the stream was free to start, for example on a stale IDLE while LOAD
       was being cleared. A window entering in the same cycle saw the new entry in some partitions and the old one
       in others.
     - Acceptance is decided in ``clk`` only, with LOAD in effect, ``s_axis_tready`` low since then and the block
       drained. ``s_axis_tready`` stays low until LOAD is cleared.
     - ``+test=table``
   * - R12
     - medium
     - BIST overwrites the line buffers, but the stream could resume in the middle of a frame. The window former
       then read the BIST backgrounds as the seven rows above and could send false records.
     - After BIST the stream discards beats until a frame start (STATUS.RESYNC), as after ``rst_n``.
     - ``+test=bist``
   * - R13
     - medium
     - Scan capture relied on ``clk`` and ``pclk``, driven from two tester pins, matching at the flip-flops. On a
       crossing between them the capture was a hold race between the pins.
     - In each capture cycle the tester pulses only one of the two clocks. Each scan crossing has a lockup latch,
       from ``clk`` to ``pclk`` and from ``pclk`` to ``clk``, and shift is timed with a stated tester skew of 150 ps.
     - the capture-mode SDC at sign-off, and the scan shift simulation, which is not built yet
   * - R14
     - medium
     - BIST done can be read only through MBIST_STATUS, and loading that instruction ends MBIST_RUN and with it
       ``bist_mode``. If done and the fail bits followed ``bist_mode``, they would be gone by Capture-DR. A status
       load before done also ends the run, with the memories part-written and back on the stream.
     - ``bist_mode`` follows the current instruction (``pcl_top_tap``). The BIST control registers done and the
       25 fail bits in ``clk`` once all six engines have finished a run, and clears them only when MBIST_RUN is
       loaded, at the next start or at ``rst_n`` (``pcl_top_bist``), so Capture-DR reads them after ``bist_mode``
       has fallen. A run ended early stops every engine (``pcl_mbist``) and reads done 0. Done cannot be polled, so
       the procedure waits the 20,000-cycle limit before loading MBIST_STATUS, and done = 0 calls for a new run.
     - ``+test=bist`` (the status is read and STATUS checked after ``bist_mode`` has fallen, the search for the
       shortest run loads MBIST_STATUS before done, ``trst_n`` in mid-run leaves done at 0), ``+test=bist_cancel``,
       ``+test=bist_faults``, ``make bist-netlist``
   * - R15
     - medium
     - At ``LANES`` = 3 a group that ends early can hold no window for a partition: a group of five windows at a
       row end reaches partitions 0 and 1 only. Partitions 2 and 3 take no group, because a group moves only when
       a lane bit is set, and the collector, which takes a group when all four partitions show one, waits forever.
     - A partition with no window in a group takes no group. The window former gives the collector the number of
       windows in each group, and the collector takes the group from the partitions that hold its windows
       (Hippocampus-PCL specification, section Dealing). Not built, because the frozen RTL deals full groups
       only, at ``LANES`` = 2.
     - No run covers it at ``LANES`` = 3, which was only synthesized (`runs/lanes_1.rst <../runs/lanes_1.rst>`_).
       At ``LANES`` = 2 every group is full, and ``+test=frames`` covers frame ends and pauses.
