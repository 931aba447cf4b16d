Runs
====

Each row is one run that reached the stage named, at SS (0.63 V, 100 C) with 5% OCV and 28 ps setup
uncertainty, in the ``func`` mode unless said. From the clock tree on, hold is at FF in the same session. Placed figures use estimated wires and ideal clocks,
and everything that passes through an SRAM rests on its typical-only model, so they are estimates.
Hold is not meaningful before the clock tree. Overflow and DRC are not reached before routing (n/r).
Area is the standard-cell area without macros. The record of each run is the ``.rst`` file named in
the last column.

.. list-table::
   :header-rows: 1

   * - Level
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - pcl_part
     - synthesis, LANES 2 and 3
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - 6,631 (LANES 2)
     - `lanes_1.rst <lanes_1.rst>`_
   * - both
     - RTL bench, mutants and coverage
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - `bench_1.rst <bench_1.rst>`_
   * - both
     - RTL mutants, second pass
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - `mutants_2.rst <mutants_2.rst>`_
   * - pcl_top
     - RTL mutants, third pass
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - `mutants_3.rst <mutants_3.rst>`_
   * - pcl_part
     - global placement, first netlist
     - -448.4
     - -613,868
     - 13.9
     - n/r
     - n/r
     - 6,631
     - `pcl_part_place_1.rst <pcl_part_place_1.rst>`_
   * - pcl_part
     - detailed placement, first netlist
     - -302.9
     - -421,140
     - 13.7
     - n/r
     - n/r
     - 6,631
     - `pcl_part_place_1.rst <pcl_part_place_1.rst>`_
   * - pcl_part
     - detailed placement, placed netlist
     - -1.0
     - -1.7
     - 12.4
     - n/r
     - n/r
     - 6,653
     - `pcl_part_place_1.rst <pcl_part_place_1.rst>`_
   * - pcl_top
     - detailed placement, ``scan_en`` at 30%
     - -114.1
     - -6,250
     - 40.6
     - n/r
     - n/r
     - n/m
     - `pcl_top_place_1.rst <pcl_top_place_1.rst>`_
   * - pcl_top
     - detailed placement, latest netlist
     - +48.2
     - 0
     - 40.6 (shift -81.6)
     - n/r
     - n/r
     - n/m
     - `pcl_top_place_1.rst <pcl_top_place_1.rst>`_
   * - pcl_part
     - clock tree, after repair
     - +6.7
     - 0
     - +7.6
     - n/r
     - n/r
     - 12,995
     - `pcl_part_route_1.rst <pcl_part_route_1.rst>`_
   * - pcl_part
     - global route, after repair
     - -33.0
     - -63.4
     - +0.5
     - 0
     - n/r
     - 13,033
     - `pcl_part_route_1.rst <pcl_part_route_1.rst>`_
   * - pcl_part
     - detailed route, first attempt (database lost)
     - n/m
     - n/m
     - n/m
     - 0
     - 0 router violations
     - n/m
     - `pcl_part_route_1.rst <pcl_part_route_1.rst>`_
   * - pcl_top
     - clock tree, after repair
     - -87.0
     - -15,785
     - +7.6
     - n/r
     - n/r
     - n/m
     - `pcl_top_route_1.rst <pcl_top_route_1.rst>`_
   * - pcl_top
     - global route, five rounds, no repair
     - -84.5
     - -56,037
     - -12.6
     - 555
     - n/r
     - n/m
     - `pcl_top_route_1.rst <pcl_top_route_1.rst>`_
   * - pcl_part
     - detailed route, two rounds, extracted
     - +9.8
     - 0
     - +1.3
     - n/r
     - 2,048 router violations
     - n/m
     - `pcl_part_route_2.rst <pcl_part_route_2.rst>`_

   * - pcl_top
     - clock tree, trial, overflow macros at the spine's ends, SRAMs on register leaves, early branches delayed
     - +0.8
     - 0
     - +6.0
     - n/r
     - n/r
     - n/m
     - `pcl_top_route_2.rst <pcl_top_route_2.rst>`_
   * - pcl_top
     - global route, same trial, no repair
     - -71.6
     - -6,237
     - -84.4
     - 0
     - n/r
     - n/m
     - `pcl_top_route_2.rst <pcl_top_route_2.rst>`_
   * - pcl_part
     - clock tree, density 0.55, early branches delayed
     - +3.2
     - 0
     - +8.4
     - n/r
     - n/r
     - n/m
     - `pcl_part_route_3.rst <pcl_part_route_3.rst>`_
   * - pcl_part
     - global route
     - +0.8
     - 0
     - +8.2
     - 0
     - n/r
     - n/m
     - `pcl_part_route_3.rst <pcl_part_route_3.rst>`_
   * - pcl_part
     - detailed route to the end, extracted
     - +8.3
     - 0
     - -8.1
     - n/r
     - 0 router violations
     - n/m
     - `pcl_part_route_3.rst <pcl_part_route_3.rst>`_

   * - pcl_top
     - clock tree, routed partition's views
     - -35.8
     - -45.3
     - +0.7
     - n/r
     - n/r
     - n/m
     - `pcl_top_route_3.rst <pcl_top_route_3.rst>`_
   * - pcl_top
     - global route, no repair
     - -95.7
     - -60,173
     - -47.8
     - 0
     - n/r
     - n/m
     - `pcl_top_route_3.rst <pcl_top_route_3.rst>`_
   * - pcl_top
     - detailed route to the end, extracted
     - -92.8
     - -17,187
     - -24.4
     - n/r
     - 0 router violations
     - n/m
     - `pcl_top_route_3.rst <pcl_top_route_3.rst>`_
   * - pcl_part
     - post-route threshold swaps, sign-off
     - +8.3
     - 0
     - +0.24
     - n/r
     - sign-off drc passes
     - n/m
     - `pcl_part_eco_1.rst <pcl_part_eco_1.rst>`_
   * - pcl_top
     - clock tree, SRAM clock buffers
     - -57.7
     - n/m
     - +4.2
     - n/r
     - n/r
     - n/m
     - `pcl_top_route_4.rst <pcl_top_route_4.rst>`_
   * - pcl_top
     - global route, no repair
     - -100.4
     - n/m
     - -47.3
     - 0
     - n/r
     - n/m
     - `pcl_top_route_4.rst <pcl_top_route_4.rst>`_
   * - pcl_top
     - detailed route, threshold swaps, final
     - +2.2
     - 0
     - -44.6
     - n/r
     - 0 router violations
     - n/m
     - `pcl_top_route_4.rst <pcl_top_route_4.rst>`_
   * - pcl_part
     - rebuilt from the frozen RTL: clock tree
     - +2.5
     - 0
     - +6.4
     - n/r
     - n/r
     - 7,296
     - `pcl_part_route_4.rst <pcl_part_route_4.rst>`_
   * - pcl_part
     - global route, repaired
     - +0.3
     - 0
     - +4.1
     - 0
     - n/r
     - 7,321
     - `pcl_part_route_4.rst <pcl_part_route_4.rst>`_
   * - pcl_part
     - detailed route, threshold swaps, sign-off
     - +2.6
     - 0
     - +5.8
     - n/r
     - 0 router violations; sign-off drc passes
     - 7,222
     - `pcl_part_route_4.rst <pcl_part_route_4.rst>`_
   * - pcl_top
     - rebuilt from the frozen RTL: clock tree, SRAMs balanced
     - -7.0
     - -7.0
     - -32.9
     - n/r
     - n/r
     - n/m
     - `pcl_top_route_5.rst <pcl_top_route_5.rst>`_
   * - pcl_top
     - global route, hold repaired
     - -87.7
     - -4,617
     - -12.5
     - 0
     - n/r
     - n/m
     - `pcl_top_route_5.rst <pcl_top_route_5.rst>`_
   * - pcl_top
     - detailed route, threshold swaps, sign-off
     - +6.4
     - 0
     - -40.9
     - n/r
     - 0 router violations; sign-off drc passes
     - 4,240
     - `pcl_top_route_5.rst <pcl_top_route_5.rst>`_
   * - pcl_top
     - hold repair by delay cells after routing, final
     - +6.3
     - 0
     - -16.0
     - n/r
     - 0 router violations
     - n/m
     - `pcl_top_route_5.rst <pcl_top_route_5.rst>`_
   * - both
     - RTL bench, workload over nine seeds
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - `bench_2.rst <bench_2.rst>`_
   * - pcl_top
     - post-route repair stage, timer readings against fresh sessions
     - +6.6
     - 0
     - -40.9
     - n/r
     - n/r
     - n/m
     - `pcl_part_eco_2.rst <pcl_part_eco_2.rst>`_
   * - pcl_top
     - clock tree trials at the tree stage and global routing, old partition views
     - -209.4 (global routing, copies of tree drivers)
     - -22,414
     - n/m
     - 0
     - n/r
     - n/m
     - `pcl_top_clock_1.rst <pcl_top_clock_1.rst>`_
   * - both
     - RTL bench: the cache takes walks alone
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - `bench_3.rst <bench_3.rst>`_
   * - pcl_part
     - sixth routing, walks-only cache, inputs from a minimum delay of 0: final, sign-off
     - +5.5
     - 0
     - +6.2
     - 0
     - 0 router violations; sign-off drc passes
     - 7,148
     - `pcl_part_route_6.rst <pcl_part_route_6.rst>`_
   * - pcl_top
     - sixth routing, global route with clock nets on M5 to M7, hold repaired; stopped
     - -2,026.6
     - n/m
     - -68.5
     - 0 after 42 extra iterations
     - n/r
     - n/m
     - `pcl_top_route_6.rst <pcl_top_route_6.rst>`_
   * - pcl_part
     - sixth routing, release run of sign-off
     - +5.5
     - 0
     - +6.2
     - 0
     - sign-off drc passes
     - 7,148
     - `pcl_part_route_6.rst <pcl_part_route_6.rst>`_
   * - pcl_top
     - seventh routing, partition outline strips obstructed; stopped in detailed routing
     - -64.9
     - -687.7
     - +10.3
     - 0 after 31 extra iterations
     - 326 after 10 rounds
     - n/m
     - `pcl_top_route_7.rst <pcl_top_route_7.rst>`_
   * - pcl_top
     - seventh routing, west channel's mouth kept free of cells: final, sign-off
     - +4.6
     - 0
     - +15.0
     - 0 after 5 extra iterations
     - 0 router violations; sign-off drc passes
     - 4,272
     - `pcl_top_route_7.rst <pcl_top_route_7.rst>`_
   * - pcl_top
     - eighth routing, leaf buffers at their loads, repeaters over 100 um, budgeted partition view: final,
       sign-off
     - +8.2
     - 0
     - +20.8
     - 0 after 7 extra iterations
     - 0 router violations after 28 rounds; sign-off drc passes
     - 4,538
     - `pcl_top_route_8.rst <pcl_top_route_8.rst>`_
   * - pcl_top
     - ninth routing, trunk balanced by delay stages, partition views derated early, post-route slew and
       setup margins: final, sign-off
     - +15.4
     - 0
     - +10.1
     - 0 after 7 extra iterations
     - 0 router violations after 28 rounds; sign-off drc passes; sign-off slew fails on 5 pins
     - 4,490
     - `pcl_top_route_9.rst <pcl_top_route_9.rst>`_
   * - pcl_top
     - tenth routing, a driver beside each partition input on a shared or long net: final, sign-off
     - +10.7
     - 0
     - +6.7
     - 0 after 7 extra iterations
     - 0 router violations after 33 rounds; sign-off drc passes
     - 4,675
     - `pcl_top_route_10.rst <pcl_top_route_10.rst>`_
   * - pcl_part
     - clean clone from an empty build folder, under load: final, sign-off
     - +5.5
     - 0
     - +6.2
     - n/m
     - 0 router violations; sign-off drc passes; database equal to the sixth routing's
     - 7,148
     - `clean_1.rst <clean_1.rst>`_
   * - pcl_part
     - release 1.0, ``make signoff`` in a clean clone: final, sign-off, release run
     - +5.5
     - 0
     - +6.2
     - n/m
     - 0 router violations; sign-off drc passes; database equal to the sixth routing's
     - 7,148
     - `release_1.rst <release_1.rst>`_
   * - pcl_top
     - release 1.0, ``make signoff`` in a clean clone: final, sign-off, release run
     - +17.1
     - 0
     - +10.3
     - 0 after 7 extra iterations
     - 0 router violations after 22 rounds; sign-off drc passes
     - 4,685
     - `release_1.rst <release_1.rst>`_
   * - pcl_top
     - eleventh routing, from the tree stage in the release's clone: third final, sign-off, flat timing
     - +3.8
     - 0
     - +8.4
     - 0 after 12 extra iterations
     - 0 router violations after 21 rounds; flat timing met in every mode at SS and FF
     - 4,719
     - `pcl_top_route_11.rst <pcl_top_route_11.rst>`_
   * - pcl_part
     - rebuilt from the mended BIST and handshake RTL in a clean clone: final, sign-off
     - +9.1
     - 0
     - +5.1
     - n/m
     - 0 router violations after 7 rounds; sign-off FAIL on clock slew at TT (2 pins, 63.955 ps against 60)
     - 7,157
     - `clean_2.rst <clean_2.rst>`_
   * - pcl_part
     - the same routes after the leaf clock slew repair: final, sign-off
     - +9.1
     - 0
     - +4.6
     - n/m
     - 0 router violations; sign-off SIGNOFF PASS (29 checks)
     - 7,157
     - `clean_2.rst <clean_2.rst>`_
   * - pcl_top
     - twelfth routing, first run on the mended RTL: global routing, stopped in its hold repair
     - n/m
     - n/m
     - -45.1 before repair
     - n/m
     - n/r
     - n/m
     - `clean_2.rst <clean_2.rst>`_
   * - pcl_top
     - twelfth routing, second run on the mended RTL, the chain sized again after the leaf balance: final,
       sign-off (FAIL on ``record`` alone), flat timing
     - +2.5
     - 0
     - +10.6
     - 0 after 9 extra iterations
     - 0 router violations after 22 rounds; sign-off drc passes; flat timing met in every mode at SS and FF
     - 4,721
     - `clean_2.rst <clean_2.rst>`_
   * - pcl_top
     - first run from placement on the SDC of bebff0d, stopped in detailed routing when that SDC failed the early
       run
     - -50.3 at global routing
     - n/m
     - +17.7 at global routing
     - n/m
     - n/r
     - n/m
     - `clean_3.rst <clean_3.rst>`_
   * - pcl_top
     - thirteenth routing, from placement on the SDC of 8bf7f3d: final, whole sign-off with ``--record``, release
       runs of both levels, flat timing (release 1.1)
     - +2.4
     - 0
     - +10.7
     - 0 after 9 extra iterations
     - 0 router violations after 22 rounds; SIGNOFF PASS (29 checks), release runs SIGNOFF PASS at both levels;
       flat timing met in every mode at SS and FF
     - 4,720
     - `clean_3.rst <clean_3.rst>`_

n/m: not measured in that run.
