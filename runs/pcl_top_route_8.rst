Top level, eighth routing: leaf buffers at their loads, long wires repeated, partition inputs budgeted
=====================================================================================================

.. image:: pcl_top_route_8.png

The picture is the final database (``PICTURE_STAGE=6_final PICTURE_RESOLUTION=0.5 flow/lib/picture.tcl``).
The top was rebuilt from synthesis with ``make top-final`` at 12 threads on the partition of the sixth
partition routing (``pcl_part_route_6.rst``), whose database did not change; only its timing views were
written again. Three changes went into the one rebuild (commit 63d00e4), each against a class that the
seventh routing left open (``pcl_top_route_7.rst``), and a fourth into the stage after routing.

Clock slew: leaf buffers at their loads
---------------------------------------

In the seventh routing 176 of 3,909 clock pins were over 60 ps at TT, the worst 129.0 ps. The leaf nets
that broke the limit were not wide: ``clknet_leaf_1_clk_regs`` had 20 registers within 10.8 um of each
other at x = 88 um in the west channel, and its buffer stood at x = 1.3 um, at the die's west edge. The
window former's leaves 2 to 8 had their buffers at x = 170.6 um, the channel's east end, 45 to 80 um from
their registers. The tree builder had placed them there, before legalization moved anything (its largest
move was 18 um), because its branch points fell inside the partitions. Global routing keeps only the nets
above the leaves on the clock layers, so each of those 80 um leaf wires ran on M2 and M3. The tree stage
now moves every leaf buffer that stands more than 10 um from the centre of its loads to that centre
(``flow/pcl_top/cts.tcl``), so that the long wire is the leaf buffer's input, on the clock layers. It moved
25 buffers, 10.6 to 89.4 um. The longest leaf at the tree stage is now 50.4 um of half perimeter
(``clknet_leaf_3_overflow_clk``, whose registers stand around an overflow SRAM), against 95.0 um before.

On the final database with the flow's extraction at TT, no clock pin is over 60 ps; the worst is
``u_part2/clk`` at 57.1 ps, and the worst register clock pin is under 55 ps. The same script on the
seventh routing's database reads 176 pins and 129.0 ps.

Partition inputs: an edge budget in the partition's timing view
---------------------------------------------------------------

Flat timing of the seventh routing missed setup by 71.7 ps on the table's write data into ``u_part0``,
where the top drove the partition's input with a 205 ps edge and the partition's input delay cell then
took 244 ps. The partition's view held that path's setup as one value timed at a step edge, and its pins
had no slew limit, so the top's repair did not see them: on the seventh routing 848 of 1,660 partition
input pins had edges over 150 ps at SS and the worst 523.8 ps (``u_part2/win_key[59]``, one BUFx2 over a
42.8 fF net to four partitions).

The views are now written by ``flow/lib/model.tcl``: the setup arcs timed with every data input at a
150 ps edge and the hold arcs at a step edge, and each data input limited to 150 ps. At SS the setup arc
of ``tbl_wdata[115]`` went from -136.2 to -80.6 ps; hold arcs did not change. ``check_model`` reads the
level the same way and passes at SS and FF. On the final database no partition pin is over 150 ps at SS
(worst 141.1 ps at ``u_part1/win_key[79]``; 40 over 100 ps).

Data slew: repeaters on long wires
----------------------------------

The seventh routing left 11 data pins over 320 ps at SS on nets of 115 to 124 um with one BUFx3 each.
Placement now repeats wires over 100 um (``max_wire_length`` in ``flow/pcl_top/setup.tcl``), without the
split of long nets that came with it in the sixth routing: 1,179 buffers on 1,098 nets.

After routing, one net was over the limit: ``u_window/net7593``, one BUFx6f driving 44 loads in the
window former over 5.6 kOhm of routed wire, 18 pins up to 338.6 ps. The hold stage after routing now
also gives each signal net whose loads see more than 300 ps at SS a copy of its driver for half of its
loads, fed from the same inputs, so no stage is added (``flow/lib/eco_hold.tcl``). It copied that driver,
and the final database has no pin over the limit at any corner in the flow's reading.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Notes
   * - placement
     -
     -
     - 58 slew violations and 1,086 long wires repaired with 1,179 buffers; 3 of 1,660 partition pins over
       150 ps on the placement estimate (scan inputs)
   * - clock tree
     - -22.7
     - +0.5
     - 25 leaf buffers moved, 1 leaf split, 6 tree buffers made BUFx12; top registers estimated at
       505.1 ps and the partitions' at 753.9 ps at SS, 9 delay stages; 84 balance buffers, worst register
       62.8 ps from the mean arrival of 784.3 ps; 70 hold buffers
   * - global routing
     - -113.6
     - +19.5
     - 7 extra iterations, no overflow; 107 hold buffers. The worst paths are the table's write data into
       ``u_part0`` through a shared hold cell and three BUFx2, now timed against the budgeted view
   * - detailed routing
     - -54.2
     - +20.9
     - 0 violations after 28 rounds (103.6 minutes): 17,307, 6,165, 5,496, 1,982, 1,674, 1,426, 1,111,
       910, 785, 602, 398, 244, 193, 160, 77, 42, 40, 43, 16, 6, 5, 5, 2, 2, 2, 2, 1, 1, 0. The
       violations sat in the 10 um tile at x 190 to 200 um and y 140 to 150 um, among the window
       former's line data (342 of 398 at round 10)
   * - repair
     - +7.4
     - +20.9
     - 1,047 threshold swaps in one round
   * - hold and slew, every mode at FF and TT
     - +9.6
     - +20.9
     - no endpoint under 10 ps of hold in any mode; one driver copied for slew
       (``u_window/place7594``), its nets routed again with 0 violations

The flow's figures are on the flow's extraction with the flow's constraints. Detailed routing took twice
as long as in the seventh routing (103.6 against 53.5 minutes), with the repeaters' 1,179 cells.

Sign-off
--------

``signoff run signoff/pcl_top.toml -j 8`` on the final database, with ``signoff/pending`` emptied of the
``clocks`` and ``electrical`` rows of the seventh routing, ended ``SIGNOFF FAIL pcl_top: 29 passed; failed:
record`` in 36 minutes: every check passed except ``record``, whose one miss was the standard-cell area
(4,538 um2 against the 4,271.8 um2 of ``runs/signoff.csv``; the repeaters added 1,179 cells). The run
``signoff run signoff/pcl_top.toml -j 10 --record`` then wrote the figures into ``runs/signoff.csv`` and ended::

   SIGNOFF PASS pcl_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

A whole run without ``--record`` on the same database then ended ``SIGNOFF PASS pcl_top: 30 passed; not
applicable: frozen, antenna, rebuilt, faults`` in 36 minutes, and the release run (``signoff run
signoff/pcl_top.toml --release -j 10 --out build/signoff/pcl_top.release``) ended with the same line in 23
minutes.

The partition's whole run on its unchanged database, with the new views in place
(``signoff run signoff/pcl_part.toml -j 4 --out build/signoff/pcl_part.now``), ended ``SIGNOFF PASS pcl_part:
29 passed`` in 43 minutes.

Figures of the top's run (``report.json``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - worst setup, every mode
     - +8.2 ps at SS in func and bist
   * - worst hold, every mode
     - +20.8 ps at FF
   * - worst clock edge
     - 41.9 ps (``clock_slew_ps``)
   * - mean ``clk`` arrival at the top's registers
     - 707.6 ps at SS, 512.9 ps at TT, 397.8 ps at FF; skew 163.2 ps; port registers within 38.5 ps
   * - die area
     - 119,705 um2 (409.37 x 292.41 um); the goal of at most 120,800 um2 passes
   * - standard-cell area, placed cells
     - 4,538 um2, 35,738 cells
   * - wire length
     - 491,426 um, 0 router violations, 0 DRC violations
   * - IR drop
     - 1.04% (7.27 mV) on VDD and VSS
   * - power at the workload
     - 46.78 mW, each partition counted at its own run's 8.03 mW
   * - mutants
     - 93.3% (95.0% in control logic), survivors as in ``mutants_3.rst``

Flat timing
-----------

``make -j2 flat-sta`` on the final netlists and the flow's extraction:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup WNS SS (ps)
     - Setup WNS FF (ps)
     - Hold WNS SS (ps)
     - Hold WNS FF (ps)
   * - func, bist
     - +6.7
     - +188.2
     - -11.0 (6 endpoints)
     - -11.0 (9 endpoints)
   * - shift, capture
     - +701.2
     - +835.1
     - -23.2 (12 endpoints)
     - -11.0 (14 endpoints)

Setup at SS in func and bist went from -71.7 to +6.7 ps: the table's write data now reaches the partitions
through repaired edges, timed against the budgeted view. Hold is missed only on paths from the top's input
ports to the top's registers, which the hierarchical reading passes: ``scan_in[14]`` to
``u_collect/buf_data_q[3][19]_reg/SI`` (-23.2 ps at SS in capture) and ``s_axis_tdata[41]`` to
``u_raster/beat_data[41]_reg/D`` (-11.0 ps; +42.1 ps in the hierarchical reading at SS in func).

The port budgets count from the mean clock arrival at the block's registers, which the constraints take as
the register whose arrival lies nearest to the mean. The flat reading chose a partition register at 609.6 ps
at SS, the hierarchical reading a reference at 662.6 ps. A session that loads the die as
``scripts/flat_sta.tcl`` does, at SS in func (run by hand, not a make target), gave the mean late arrival of ``clk`` at each region's registers:

.. list-table::
   :header-rows: 1

   * - Region
     - Registers
     - Mean late arrival (ps)
     - Mean early arrival (ps)
   * - top
     - 3,327
     - 751.2
     - 662.3
   * - ``u_part0`` (north-west)
     - 7,219
     - 727.2
     - 634.2
   * - ``u_part1`` (south-west)
     - 7,219
     - 661.3
     - 575.7
   * - ``u_part2`` (north-east)
     - 7,219
     - 743.5
     - 648.7
   * - ``u_part3`` (south-east)
     - 7,219
     - 646.1
     - 562.1

The trunk to the partitions' root gates has the same number of repeaters on every branch, but the branches
to the south partitions are shorter (the clock port is at the south edge), so those partitions are clocked
about 80 ps ahead of the north ones, and the die's mean falls well ahead of the top's registers. The tree
stage balanced the top's registers to an estimate of 753.9 ps for the partitions' registers.

Trial of the fix at the tree stage
----------------------------------

A trial on a branch of its own (``trunk-balance``, commit 67eec1e; not on main, not routed) reran the tree
stage and global routing on this run's placement, at 4 threads instead of the flow's 12, with two changes in
``flow/pcl_top/cts.tcl``: each trunk branch whose partition pin is clocked more than half a stage ahead of
the latest gets delay stages ahead of its root gate, and the register chain at the port is measured again
with its stages in place and rebuilt until the top's registers and the partitions' are within half a stage.
The first estimate is taken while the port still drives the whole tree; in the trial it read the
partitions' registers at 822.2 ps, and with the chain in place 743.4 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - This run
     - Trial
   * - partition pins at the tree stage, SS
     - 364.3 to 475.9 ps before the balance
     - 475.8 to 489.6 ps (1 stage for ``u_part0``, 4 each for ``u_part1`` and ``u_part3``)
   * - register chain; top and partition registers
     - 9 stages; 771.7 and 753.9 ps (estimate before the chain)
     - 9 stages; 738.4 and 743.4 ps (with the chain in place)
   * - tree stage setup, hold
     - -22.7, +0.5 ps
     - +32.9, +23.8 ps
   * - global routing setup (TNS), hold
     - -113.6 (-3,591.8), +19.5 ps
     - -63.7 (-296.1), +21.0 ps
   * - flat hold at SS in capture on the tree stage's estimate
     - -1.6 ps (``rst_n``); ``scan_in[14]`` +11.8 ps
     - -16.3 ps, ``u_part2/u_rob/res_data[54]_reg`` into ``u_collect/in_data_q[2][54]_reg``

On the tree stage's estimate no input-port path is among the trial's ten worst hold paths, which are all
from the north partitions' result registers into the collector; how far the port paths stand above them was
not read. Those result paths miss by up to 16.3 ps at SS in capture and func. The top's hold repair does not see those paths,
because the partition's view holds the late clock-to-output arrival only. The trial has not been routed,
and the flow on main is the one that built this run.

Own checks on the final databases
---------------------------------

All pass: ``make checks`` (SLVT 2.99% at the top, 0.66% in the partition, 1.01% over the die; floorplan
with the 409.37 x 292.41 um die at 1.4000:1 and channels of 11.90 um; chains of 1,018 to 1,020 at the top
with 39 lockup latches and 901 to 902 in the partition; idle power 4.67% of full load at TT and 9.86% at SS),
``make scan-shift-pcl_top`` (32 chains at both tester skews, 64 runs), ``make bist-netlist`` (4 runs) and
``make xcheck-netlist``. The partition's netlist did not change, so its scan-shift run of
``pcl_part_route_6.rst`` stands.
``make handoff`` built the 21 views of both levels with the manifest, and ``make check-model`` passes for
both levels at SS, TT and FF (input setup and hold within 0.01 ps of the level read the same way; the models
are optimistic for hold at the outputs by up to 72.3 ps at SS, at ``m_axis_tdata[35]``).
