Both levels rebuilt from the mended BIST and handshake RTL
==========================================================

The RTL of commit 4e56502 mends six faults of the core handshake and the BIST status under resets and cancelled
runs (``pcl_top_tap``, ``pcl_top_bist``, ``pcl_top_apb``, ``pcl_top_core`` and all six ``pcl_mbist`` engines,
the partition's included), so both levels were built again. A clone of the repository at 4e56502, with
``build/`` on a new empty folder, ran ``make -j2 part-final top-final`` from 13:52:53 UTC on 2026-12-26 at the
Makefile's 12 threads. The clone was later brought to 34f1112 (bench and documents only, no stage input) and to
574fc33 (two flow fixes, below), and ``make`` reran only the stages whose inputs' content changed.

Bench
-----

``+test=handshake`` and ``+test=bist_cancel`` were written for the six faults. On the RTL before the mend
(5500f39) every check of the six faults fails (STATUS 0d after ``rst_n``, RELOAD 0 after ``presetn`` or a clear
in mid-run, ``pslverr`` with the new entry written in all copies at cycles 17 to 29, OKAY and a zeroed TBL_RDATA
on refusals at cycles 21 to 37, done 1 after a start cut by ``trst_n`` 0 to 800 ps after the entry edge and in
the drain, and MBIST_STATUS 3fffffe or 301ffff after cancelled runs and a blank frame). On 4e56502 all 12 runs
pass. ``make signoff-function-pcl_top`` (bench, coverage and mutants, ``-j 3``) passes: 17 bench items, coverage,
and mutants with the survivors 4, 24 and 102 of ``runs/mutants_3.rst`` (survivor 4 now at
``rtl/pcl_top_apb.sv:207``). BIST reads done after 5,153 cycles (5,132 before), the extra 21 being the return of
``bist_runs`` from ``pclk`` before the engines start. ``make xcheck`` passes (303,111 checks, 0 unknown).

Partition
---------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Notes
   * - synthesis
     -
     -
     - 46,911 cells (46,826 in the release). 0.8 min.
   * - floorplan, placement, scan
     - +1.1
     -
     - 6.3 min
   * - clock tree
     - +12.7
     - -20.0
     - 12.2 min
   * - global routing
     - -23.9
     - +6.5
     - 6.3 min
   * - detailed routing
     -
     -
     - 0 violations after 7 rounds (13,015 after the first); 53.7 min beside Verilator builds of the bench
   * - repair
     - +9.1
     - +4.6
     - 1.8 min

The partition's whole sign-off (``make signoff-pcl_part SIGNOFF_JOBS=4``, beside the top's flow) ended
``SIGNOFF FAIL`` on one check:

::

    FAIL  clocks       16 of 20 items passed, 2190 s
            fail slew/func/TT: 63.955 ps (at most 60), reset_reg/CLK; 2 of 7215 pins over

The other pin is ``idle_reg/CLK`` (63.2 ps at TT, 83.7 ps at SS). Both registers hang on
``clknet_leaf_32_clk_regs``, a BUFx8 at x = 131 um whose 20 registers spread from x = 105 to 168 um; these two
stand 33 to 37 um east of it, beside their ports. The partition's tree stage sizes leaves on estimated wires, and
the repair stage after routing left clock cells alone. Every other check passed, ``record`` included (figures
within 2% of ``runs/signoff.csv``): setup +9.1 ps, hold +5.1 ps, 7,156.9 um2 of cells, 8.04 mW, mutants with
survivors 101 and 105 (``rtl/pcl_part.sv:328`` and ``:125``, the two argued in ``runs/mutants_2.rst``).

Fix (574fc33): the repair stage (``flow/lib/eco.tcl``) gives each leaf driver whose registers see a clock edge
over a block's limit at SS on the extracted routes a faster threshold voltage, up to two steps. The partition
sets 75 ps (``flow/pcl_part/eco.tcl``), from the ratio of 1.32 between SS and TT at those pins. On the same routed
database it swapped ``clkbuf_leaf_32_clk_regs`` from BUFx8 R to L (84.3 ps at SS before) and then met the limit;
the repair ended at setup +9.1 ps and hold +4.6 ps.

The repair stage, final and GDS, and the three timing views then ran again (16:43 to 16:51), and the partition's
whole sign-off (``-j 3``, beside the top's flow, about 63 minutes) ended ``SIGNOFF PASS pcl_part: 29 passed``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup, SS, every mode
     - +9.1 ps (``u_walker/response[8]_reg`` to ``u_rob/_20303_/ENA``)
   * - hold, FF, every mode
     - +4.6 ps
   * - clock slew at TT
     - 58.9 ps at ``reset_reg/CLK`` (at most 60)
   * - clock insertion SS, TT, FF
     - 379.6, 268.3 and 205.5 ps; skew 82.6 ps over all registers
   * - port registers' clocks
     - 45.7 ps from the mean at SS (at most 47.05), 29.7 at TT, 20.6 at FF
   * - cells, utilization
     - 46,911 synthesized; 7,156.9 um2 of cells, 53.99% of the core with the SRAMs
   * - die
     - 24,408 um2 (174.85 x 139.59 um), goal at most 24,660
   * - IR drop
     - 0.18% (1.25 mV on VSS)
   * - power at the workload
     - 8.04 mW
   * - coverage
     - 100% of lines, 99.5% of branches
   * - mutants
     - 100% (30 of 30), 90% in control logic (18 of 20); survivors 101 and 105 as above

``make scan-shift-pcl_part`` (8 chains, 1,222 shift cycles) and ``make check-chains-pcl_part`` (lengths 901 to
902) pass on the repaired final netlist.

Top
---

The first run of the top's tree stage (15:23 to 15:31) inserted 2,783 hold buffers (4,649 endpoints under the 25 ps
margin, worst -84.1 ps at ``u_collect/in_data_q[0][64]_reg/D``); 147 had sufficed in the eleventh routing. Its
global routing then found 390 endpoints with hold violations (worst -45.1 ps at
``u_overflow/queue_q[2][0]_reg/D``) and added 86 cells in 80 minutes of repair, so it was stopped. On that path
the capture register's clock arrived at 473.4 ps at FF, and the partition's data at 417.4 ps (its clock pin at
185.4 ps and the view's arc of 232.1 ps). A fresh session on the saved tree
database put the top's mean register arrival at 814.1 ps at SS against the partitions' 742 ps, where the tree
stage had trimmed the register chain to 741.1 ps before its leaf balance added 38 delay buffers. Taking the balance
for the cause, the tree stage was changed to measure, resize and trim the chain again after it (574fc33). In the
second run that step found the top at 747.1 ps and made one more stage LVT (740.1 against 742.5 ps), and hold
repair again found 4,649 endpoints and put in 3,003 buffers, so the balance was not the cause; the step stays, as
it keeps the chain trimmed to the final tree. A fresh session on the second tree database reads the top's mean at
807.5 ps against the partitions' 739.4 ps on placement parasitics, but at 734.8 against 726.2 ps on
global-routing parasitics (413.6 ps at FF, the partitions' pins at 196 to 205 ps), which agrees with the tree
stage's own balance. Whether the tree stage's hold repair runs on a reading like the fresh placement one, which
would explain its buffers, was not found out, nor why this build differs from the eleventh routing there.

The comment above that step in ``flow/pcl_top/cts.tcl`` first gave the 814.1 ps as the balance's effect; it was
corrected after this build (commit after 574fc33). The file is a stage input, so ``make`` in this build folder would
run the top again from its tree stage.

The second run's global routing took 2.9 minutes: no overflow after 9 extra iterations, 156 hold endpoints
repaired with 145 buffers, setup -63.0 ps and hold +18.8 ps. The worst setup path runs from
``u_bist/bist_own_reg`` to the line buffers' write address through three hold delay cells (``HB4xp67``, 203.6,
123.4 and 179.0 ps) that the tree stage's hold repair put on the shared fan-out of ``bist_own``.

Stages of the second run, at 12 threads:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Notes
   * - floorplan, placement, scan (on the repaired partition's views)
     -
     -
     - 5.4 min
   * - clock tree
     - +6.0
     - +21.1
     - 11 register chain stages, 4 of them LVT; 38 balance buffers; 3,003 hold buffers (4,649 endpoints, worst
       -84.1 ps). 7.5 min.
   * - global routing
     - -63.0
     - +18.8
     - no overflow after 9 extra iterations; 156 hold endpoints repaired with 145 buffers. 2.9 min.
   * - detailed routing
     -
     -
     - 0 violations after 22 rounds (18,581 after the first, 486 after the tenth); 66.9 min
   * - repair
     - +1.6
     - -2.5
     - the trim found the top's registers at 725.3 ps against the partitions' 722.6 ps on the extracted routes and
       moved nothing; -73.8 ps before the threshold-voltage swaps. 7.4 min.

The hold stage (24.4 minutes) judged 3,350 endpoints that no mode session times in its own session, put 51 delay
cells ahead of 47 endpoints (37 from input ports), left 1 short of its margin, and copied or buffered the drivers of
4 nets over 300 ps; its routing ended with 0 violations. The final database reads setup +1.6 ps and hold +10.6 ps
in the flow's func session (18:46:23), with 37,306 standard cells.

.. image:: clean_2.png

The picture is the final database (``PICTURE_STAGE=6_final PICTURE_RESOLUTION=0.5 flow/lib/picture.tcl``).

Own checks on this final, run in the clone: ``make check-vt`` passes (SLVT 4.09% at the top, 0.67% in the
partition, 1.20% over the die), ``make check-floorplan-final`` passes (outline 409.37 x 292.41 um, 1.4000:1,
channels 11.90 um, partition utilization 54.0%), ``make check-chains-pcl_top`` passes (32 chains of 1,018 to
1,020), and ``make trunk-table`` reads 357.78 ps at a 50 ps edge.

The top's first whole sign-off (``signoff run signoff/pcl_top.toml -j 8``, from 18:46:53) was stopped after its
``slack`` check failed on two paths that the SDC's exceptions missed:

::

    FAIL  slack        83 of 90 items passed, 368 s
            fail setup/func/SS: -0.29448 ns (at least 0), scan_lockup_0_118/Q to u_part0/scan_in[0]; 1 of 9961 endpoints miss, by 0.2945 ns in all
            fail hold/shift/SS: -0.37542 ns (at least 0), u_apb/bist_seen_reg/QN to u_bist/u_seen_sync/meta_reg/D; 1 of 9999 endpoints miss, by 0.3754 ns in all

Four buffers (three long-wire repeaters and the partition input driver) stood between that lockup latch and the
partition's scan input, and the SDC's search for the latches ahead of a partition stopped after four stages; it now
follows up to eight. The second path is the new return of ``bist_runs`` from ``pclk``; in shift every scan flop
takes SI, so its synchronizer's D pin is never captured, and the SDC now drops its hold there as it did for the
core's handshake D pins (7e1b50f). The same gap showed in the flat reading (func at SS, setup -264.2 ps), whose run
was stopped too. The database was not changed.

The second whole sign-off (``-j 10``) and ``make -j2 flat-sta`` were started on the same final at 18:56 with the
corrected SDC. It ended ``SIGNOFF FAIL pcl_top (not signed off): 29 passed; failed:
record`` (about 30 minutes): setup +2.5 ps at SS, hold +10.6 ps at FF, 90 of 90 slack items, clocks, IR drop,
DRC, LVS, gatesim and mutants (93.3%, 95% in control logic; survivors 4, 24 and 102 as before) all pass, and

::

    FAIL  record       21 of 22 items passed, 0 s
            fail excepted_endpoints: 2449, recorded as 2438 (within 0.02)

The two exceptions added to the SDC above raised the count. ``signoff run --record --only
lock,design,exceptions`` renewed that figure in ``runs/signoff.csv`` afterwards; no whole run has read it since.
``make -j2 flat-sta`` prints ``FLAT TIMING PASS: 8 sessions, no failing endpoint``
(20.5 minutes):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup WNS SS (ps)
     - Setup WNS FF (ps)
     - Hold WNS SS (ps)
     - Hold WNS FF (ps)
   * - func, bist
     - +9.1
     - +150.0
     - +21.9
     - +5.7
   * - shift, capture
     - +722.3
     - +839.1
     - +21.9
     - +5.7

``make -j3 scan-shift-pcl_top bist-netlist xcheck-netlist`` (from 18:49) passes: the 32 chains at both tester
skews, BIST on the final netlists in 4 runs (clean and three planted faults), and the four-state check (303,111
checks, 0 unknown). ``make idle-power``, ``make handoff``, ``make check-model`` and ``make clock-ports-pcl_top``
were not run on it.
