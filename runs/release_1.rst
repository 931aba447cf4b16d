Release 1.0: ``make signoff`` from a clean clone
=================================================

.. image:: release_1.png

The picture is the released top's final database (``PICTURE_STAGE=6_final PICTURE_RESOLUTION=0.5
flow/lib/picture.tcl``).

A clone of the repository at commit b8cbd30, with ``build/`` on a new empty folder, ran
``make -j2 signoff SIGNOFF_JOBS=8`` from 19:41:42 to 23:29:29 UTC on 2026-12-25 on the machine's 15 cores, the
flow's stages at the Makefile's 12 threads. Beside it ran, at lower priority, the two trials of the top's tree
stage described below (``nice -n 19``, 19:50 to 20:50), the partition's own checks once its views were written
(``nice -n 10``) and, from 23:10, the own checks on the top's final netlists. That target builds the partition from synthesis to GDS, writes
its timing views, runs ``signoff run signoff/pcl_part.toml`` whole, builds the top from synthesis to GDS on those
views and runs ``signoff run signoff/pcl_top.toml`` whole. ``-j2`` let the top's synthesis run beside the
partition's, and the partition's sign-off run beside the top's floorplan, placement, tree and global routing.
The commit's flow is that of commit 6853fe2, which built the tenth routing of the top (``pcl_top_route_10.rst``);
the commits since then changed only records and documents.

Both levels end SIGNOFF PASS. The whole target took 3 hours 47.8 minutes of wall time.

Wall time
---------

.. list-table::
   :header-rows: 1

   * - Step
     - Start (UTC)
     - Minutes
   * - partition synthesis (top synthesis beside it, 0.4)
     - 19:41:42
     - 0.6
   * - partition floorplan, global placement, detailed placement and scan
     - 19:42:16
     - 5.1
   * - partition clock tree
     - 19:47:24
     - 9.4
   * - partition global routing
     - 19:56:47
     - 3.6
   * - partition detailed routing
     - 20:00:21
     - 43.0
   * - partition repair, final, GDS
     - 20:43:20
     - 2.5
   * - partition timing views, SS, TT and FF
     - 20:45:42
     - 1.5
   * - ``signoff run signoff/pcl_part.toml -j 8``, beside the top's stages below
     - 20:47:12
     - 24.5
   * - top floorplan, global placement, detailed placement and scan
     - 20:47:12
     - 3.4
   * - top clock tree
     - 20:50:35
     - 6.9
   * - top global routing
     - 20:57:27
     - 34.3
   * - top detailed routing
     - 21:31:46
     - 62.8
   * - top repair after routing
     - 22:34:35
     - 6.1
   * - top hold and slew stage
     - 22:40:38
     - 15.9
   * - top final and GDS
     - 22:56:30
     - 1.3
   * - ``signoff run signoff/pcl_top.toml -j 8``
     - 22:57:46
     - 31.7
   * - whole target
     - 19:41:42 to 23:29:29
     - 227.8

Verdicts
--------

::

   SIGNOFF PASS pcl_part: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pcl_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``lock`` was not applicable in the partition's run: sign-off found no copy of the specification's locked limits
beside the clone. They were put beside it before the top's run, whose ``lock`` passes. In the working checkout the
partition's ``lock`` passes on the same files. ``record`` passed at both levels against ``runs/signoff.csv`` as it
stood at commit b8cbd30: 21 of 21 figures for the partition and 22 of 22 for the top, the top's setup slack
+17.1 ps against +10.7 ps recorded and its hold slack +10.3 ps against +6.7 ps, within their tolerance of 18.8 ps.

The partition
-------------

The clone's partition files equal the working build of the sixth partition routing (``pcl_part_route_6.rst``)
and the first clean clone's (``clean_1.rst``): ``sha256sum`` finds ``synth.v``, ``3_place.odb``,
``5_2_route.odb``, ``6_final.odb``, ``6_final.v``, ``scan_chains.tsv``, ``pcl_part.lef`` and the three Liberty
views equal, and ``6_final.spef`` equal once its ``*DATE`` line is left out. Its sign-off figures equal the sixth
routing's: setup +5.5 ps at SS, hold +6.2 ps at FF, 24,400 um2 at 53.97%, 8.03 mW, mutants 100%.

The top
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Notes
   * - placement
     - -12.3
     - +25.1
     - as in the tenth routing: every file up to ``3_place.odb`` and ``scan_chains.tsv`` equal
   * - clock tree
     - +32.9
     - +23.8
     - 9 trunk delay stages, 9 register chain stages, 107 hold buffers, as in the tenth routing; its last
       ``optimize_mirroring`` mirrored 18,233 instances (18,234 in the tenth routing)
   * - global routing
     - -24.7
     - +14.7
     - 7 extra iterations, no overflow; 17 hold buffers (78 in the tenth routing)
   * - detailed routing
     -
     -
     - 0 violations after 22 rounds (62.8 minutes): 6,021 after the second, 154 after the eleventh; the
       tenth routing took 33 rounds
   * - repair
     - +18.5
     - +10.3
     - from -21.1 and +10.2 ps: 1,877 threshold swaps for setup, none for hold or slew
   * - hold and slew, every mode at FF and TT
     - +18.4
     - +10.3
     - 19 delay cells ahead of 19 endpoints under the 10 ps margin, all raster input registers of ``u_raster``
       in shift at FF, none left short; 3 collector registers given a BUFx4 for nets over 300 ps; 22 nets
       routed again in 6 rounds

The flow's figures are on the flow's extraction with the flow's constraints in ``func``.

Figures of the top's whole sign-off run (``report.json``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - worst setup, every mode
     - +17.1 ps at SS in func and bist (``m_axis_tready`` to ``u_collect/m_axis_tdata[51]_reg``)
   * - worst hold, every mode
     - +10.3 ps at FF in every mode (``u_raster/beat_data[11]_reg`` to ``u_window/cur_data_q[11]_reg``);
       +21.2 ps at SS in shift and capture (``scan_in[28]`` to ``u_bist/status[11]_reg``)
   * - data slew
     - 0 pins over in every mode and corner; worst 298.6 ps against 320 ps at ``u_overflow/_5805_/A`` (SS)
   * - worst clock edge
     - 38.2 ps at ``u_window/win_key[71]_reg`` (TT), against 60 ps
   * - mean ``clk`` arrival at the top's registers
     - 698.0 ps at SS, 505.6 ps at TT, 392.0 ps at FF in every mode; skew 161.7 ps; port registers within
       32.2, 21.2 and 15.6 ps of the mean at SS, TT and FF in func and bist (limit 47.05 ps), 50.4, 44.1 and
       39.4 ps in shift and capture (limit 500 ps)
   * - mean ``pclk`` and ``tck`` arrival
     - ``pclk`` 152.9, 106.4 and 80.5 ps, ``tck`` 163.6, 116.4 and 90.0 ps at SS, TT and FF
   * - die area
     - 119,705 um2 (409.37 x 292.41 um); the goal of at most 120,800 um2 passes
   * - standard-cell area, placed cells
     - 4,684.8 um2, 36,987 cells
   * - wire length
     - 500,214 um, 0 router violations, 0 DRC violations (the deck ran on 246 of the die's 1,230 windows)
   * - IR drop
     - 1.04% (7.27 mV) on VDD and VSS, at the line buffers' macros by the spine
   * - power at the workload
     - 46.75 mW, each partition counted at its own run's 8.03 mW
   * - mutants
     - 93.3% (95.0% in control logic), the same three survivors as before

The top's clock tree stage does not repeat exactly
--------------------------------------------------

This clone's top differs from the tenth routing's from the tree stage on, as the first clean clone's did
(``clean_1.rst``). The tree stage was run three more times from the same ``3_place.odb``, partition views and
scripts, at 12 threads, to find out whether its result follows the folder it runs in or the run:

.. list-table::
   :header-rows: 1

   * - Run of the tree stage
     - Instances mirrored
     - HPWL after mirroring (um)
     - ``4_cts.odb``
   * - tenth routing, working build
     - 18,234
     - 448,655.1
     - A
   * - first clean clone, at commit 6853fe2
     - 18,234
     - 448,654.9
     - B
   * - a copy of the working build's inputs in a third folder, build folder named relatively
     - 18,234
     - 448,654.9
     - B
   * - the working checkout with the build folder named by its absolute path
     - 18,233
     - 448,654.6
     - C
   * - this clone (the release)
     - 18,233
     - 448,654.6
     - C

The five logs agree line for line up to the stage's last ``optimize_mirroring``, whose count of mirrored
instances or HPWL differs. Two runs in different folders wrote equal databases, and so did two others, so the
stage's result is not set by its folder; with equal inputs it takes one of at least three results. The cause
inside the tree stage or the mirroring was not found. The partition's tree stage, which ends with the same
command, wrote equal databases in all three of its builds.

Flat timing
-----------

``make -j2 flat-sta`` on the clone's final netlists and the flow's extraction:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup WNS SS (ps)
     - Setup WNS FF (ps)
     - Hold WNS SS (ps)
     - Hold WNS FF (ps)
   * - func, bist
     - -1.5
     - +146.8
     - +16.8
     - +5.4
   * - shift, capture
     - +713.3
     - +840.9
     - +16.8
     - +5.4

Flat setup at SS in func and bist misses by 1.5 ps on 4 endpoints, all from ``m_axis_tready`` into
``u_collect/m_axis_tdata`` registers; the tenth routing met it by 3.5 ps, and the hierarchical sign-off meets
this path by 17.1 ps. The two readings count the port budget from different registers: the flat reading takes
``u_part2/g_bank[3].u_bank/p5_class[1]_reg``, whose late clock arrives at 760.9 ps, and the hierarchical one
``u_collect/field_q[1][58]_reg``, at 742.3 ps: 18.6 ps apart, against 7.3 ps in the tenth routing. From the
tenth routing to this one, the hierarchical reference moved 17.8 ps earlier (760.1 to 742.3 ps), as the mean of
the top's registers in sign-off did (715.5 to 698.0 ps at SS), and the flat reference, which the partitions'
registers set (15,102 timed endpoints in each copy against 8,669 at the top), moved 6.5 ps (767.4 to 760.9 ps).
The partitions' own trees are the same database in both. The tree stage's figures were the same in both builds
(top registers estimated at 738.4 ps at SS), so the difference arose in the stages after it. Along the capture
clock path of the worst endpoint, read in both builds' flat reports, the register's clock arrives 20.5 ps earlier
here (638.6 against 659.1 ps after the edge). Of that, 15.8 ps lie in one stage: the net ``clk_register_trunk``,
which carries the clock 162 um from the end of the register delay chain at the south edge
(``clk_register_delay_8``, at y = 1.9 um) to the root buffer of the top's register tree (``clkbuf_0_clk``, at
y = 163.6 um), took 127.6 ps to that buffer's output in the tenth routing and 111.8 ps here; the next stage, fed
by a faster edge, took 3.6 ps less, and every other stage is within 1.2 ps.
The final SPEF gives the net, with its short branch to ``delaybuf_2_clk``, 35.1 fF and 3,467 ohm of segment
resistance in the tenth routing and 30.7 fF and 2,935 ohm here: routed differently, the one long wire of the
register trunk moved the top's registers by 16 to 19 ps. The miss stays open in this release. Closing it needs the tree stage to balance the top's registers
against the partitions' routed mean arrival and that wire to be held to a routing that the balance can count on
(repeaters along it, or a layer range of its own), and that means another build of the top.

``make flat-sta`` now fails when any session has a failing endpoint (``scripts/flat_summary.tcl``, added after
this run and run again on its tables): on the release's tables it prints ``FLAT TIMING FAIL`` with the func and
bist misses at SS, and on the tenth routing's tables ``FLAT TIMING PASS``. ``make flat-summary-bad`` writes a
session table with a setup miss and requires the verdict to fail on it.

Own checks on the released databases
------------------------------------

Run in the clone on its final databases after the sign-off runs, all passing:

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``make checks``
     - SLVT 4.25% at the top (1,571 of 36,987 cells), 0.66% in the partition, 1.21% over the die, limit 28%;
       floorplan of both levels (partition at 54.0% of its core, the top's die 409.37 x 292.41 um at 1.4000:1,
       channels 11.90 um); chains of 901 to 902 in the partition and 1,018 to 1,020 at the top (0.20%), 39 lockup
       latches each driving only scan inputs; idle power 4.54% of full load at TT (2.12 of 46.59 mW) and 9.86% at
       SS (3.89 of 39.44 mW), limit 15%
   * - ``make check-chains-pcl_part scan-shift-pcl_part``
     - the partition's 8 chains walked and shifted on its final netlist
   * - ``make scan-shift-pcl_top``
     - the 32 chains shifted with ``pclk`` 150 ps after and before ``clk``, two simulations
   * - ``make bist-netlist``
     - 4 runs: clean, and a stuck bit in ``u_part2``'s bank 1, line buffer 3 and overflow macro 1, each
       reported in its fail bit
   * - ``make xcheck-netlist``
     - 303,111 checks over 1,870 ``clk`` cycles, none unknown
   * - ``make clock-ports-pcl_part clock-ports-pcl_top``
     - top ``clk`` port registers within 31.9, 21.0 and 15.4 ps of the mean at SS, TT and FF in func and bist
       (limit 47.05 ps), 50.7, 44.3 and 39.6 ps in shift and capture (limit 500 ps); ``pclk`` 5.7 ps, ``tck``
       16.1 ps; clock means 697.7, 505.3 and 391.8 ps for ``clk``
   * - ``make handoff``
     - the 21 views of both levels with their manifest, which names commit b8cbd30 with ``+changes``: the
       clone's ``runs/signoff.csv`` had just been rewritten by the record run below, and no other file differed
   * - ``make check-model check-model-bad``
     - both levels' Liberty models pass at SS, TT and FF; the least ratio of the level's earliest output arrival
       to the model's arc is 0.867, 0.867 and 0.862 for the partition (allowance 0.86) and 0.800, 0.785 and 0.769
       for the top (allowance 0.76), at ``prdata[7]``; the bad model (``s_axis_tvalid`` setup 60 ps short) and
       the good top model at an allowance of 0.99 both fail, as they must

Record and release runs
-----------------------

In the clone, on the same databases, after the whole runs above:

- ``signoff run signoff/pcl_top.toml --record --only
  lock,design,bench,size,placement,routing,parasitics,corners,electrical,slack,sdc,exceptions,constrained,power
  -j 8 --out build/signoff/pcl_top.record`` (ended 23:43:46) renewed the top's figures in ``runs/signoff.csv``:
  cell area 4,684.8 um2, hold slack +10.3 ps, setup slack +17.1 ps, power 46.747 mW, wire length 500,214 um and
  ``max_delays_ns`` 14.462, each equal to the whole run's. Sign-off refuses ``--record``
  together with ``--release``. The partition's recorded figures already equalled its run's.
- ``signoff run signoff/pcl_top.toml --release -j 8 --out build/signoff/pcl_top.release``, 31.1 minutes
  to 00:14:49, compared the figures with the file just written::

     SIGNOFF PASS pcl_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

- ``signoff run signoff/pcl_part.toml --release -j 6 --out build/signoff/pcl_part.release``, beside it, to
  00:10:07::

     SIGNOFF PASS pcl_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

  Its ``lock`` passes here, with the locked limits beside the clone.

Both release runs' ``record`` checks found every figure within its tolerance (22 of 22 and 21 of 21), and their
lines of figures equal those of the whole runs.
