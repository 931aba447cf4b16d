Top level, eleventh routing: register trunk balanced on the partitions' measured insertion
==========================================================================================

.. image:: pcl_top_route_11.png

The picture is the final database (``PICTURE_STAGE=6_final PICTURE_RESOLUTION=0.5 flow/lib/picture.tcl``).

The build is the release's clean clone of commit b8cbd30 (``release_1.rst``), brought to commit f586b4d, and
for the hold stage to a92331d, 4a388ed and 26c74d2, with ``make`` rerunning only the stages whose inputs' content changed, at 12 threads: the
partition's abstract stage (its three timing views and its abstract came out byte for byte equal to the
release's), the top's global and detailed placement (their databases and chain view also came out equal, since
their input lists had gained the top's settings and the partition's views), and the top from its tree stage
on. The partition's database is the release's. It addresses the open item of the release: flat timing missed
setup by 1.5 ps at SS on ``m_axis_tready`` into the collector's output register.

Cause
-----

Each port's budget counts from the register nearest the mean clock arrival (``at_mean_arrival`` of the
sign-off SDC helper), each register taken midway between its early and late latency. In the hierarchical
reading that mean is the top's registers' alone; in the flat reading it is the die's, which the partitions'
registers set. The tree stage delayed the top's register trunk to the partitions' mean, but took that mean
from the partition view's shortest and longest clock paths: it added their midpoint, 340.4 ps at SS, to the
partition pins' late arrival and compared that with the top's registers' late arrival, where a session on the
partition's final database puts the mean late arrival of its 7,219 registers at 361.0 ps at a step edge (their
mean midway between early and late latency, which the port budgets use, is 336.3 ps there and 350.0 ps at a
40 ps edge). The tree stage also balanced on estimated wires: the routes of the one
long wire from the delay chain at the port to the main tree's root set the top's registers 16 to 19 ps apart
between two builds of equal placement (``release_1.rst``).

Fixes
-----

- The partition's abstract stage (``flow/lib/abstract.tcl``) writes the mean register insertion at SS against
  the edge at its clock port, 0 to 120 ps (``pcl_part_insertion_SS.tsv``: 336.3 ps at a step edge, 350.0 ps at
  40 ps, 369.5 ps at 120 ps).
- The top's tree stage (``flow/pcl_top/cts.tcl`` with ``flow/lib/register_trunk.tcl``) balances the top's
  registers' mean (sign-off's midpoint) against the partitions' (clock pin's midpoint arrival plus the
  insertion at the pin's edge), in whole delay stages and then by moving the chain's buffers one threshold
  voltage at a time while that brings the means closer.
- The repair stage after routing (``flow/pcl_top/eco.tcl``) runs the same trim on the extracted routes before
  its repair. A threshold-voltage swap keeps the footprint, so no route changes.
- The hold stage after routing (``flow/lib/eco_hold.tcl``, ``flow/pcl_top/hold.tcl``) holds endpoints whose
  worst hold path starts at an input port to its 10 ps margin plus 25 ps (second final, below).
- The top's stage input lists in ``mk/flow.mk`` gained the top's settings, the stitching helpers of the tree
  stage, and the partition's views and insertion table. ``make trunk-table-bad`` shows the table reader failing
  on an unparsed line, a single row and an edge beyond the table.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Notes
   * - clock tree
     - +11.5
     - +12.4
     - 11 register chain stages (9 in the release): on estimated wires the top's registers at 754.0 ps and the
       partitions' at 737.8 ps with all stages RVT, then two stages made LVT: 739.8 against 737.5 ps
       (midpoints, SS). Worst setup into ``u_part0/tbl_wdata[87]`` from ``u_core``; 147 hold buffers. 8.8 min.
   * - global routing
     - -48.8
     - +13.8
     - 12 extra iterations, no overflow; 188 hold endpoints repaired with 178 buffers. 31.4 min.
   * - detailed routing
     -
     -
     - 0 violations after 21 rounds (117 minutes; 156 left after the fourteenth, 706 after the seventeenth)
   * - repair
     - +3.7
     - -2.7
     - trim on the extracted routes: top's registers at 753.9 ps against the partitions' 720.2 ps before, five
       stages made LVT, 721.2 against 720.2 ps after (chain: seven LVT, four RVT). Setup from -44.5 ps; the
       worst path (``m_axis_tready`` into ``u_collect/m_axis_tdata[51]_reg``) is SLVT throughout and the stage
       could not reach its 20 ps margin
   * - hold and slew, first final
     - +3.7
     - +10.1
     - 52 delay cells ahead of 52 endpoints under the 10 ps margin, none left short
   * - hold and slew, second final
     - +3.7
     - +10.1
     - 126 delay cells ahead of 109 endpoints, 70 of them from input ports held to 35 ps; none left short
   * - hold and slew, third final
     - +3.7
     - +10.1
     - 3,345 endpoints that no mode session timed judged in the stage's own session; 138 delay cells ahead of
       119 endpoints, 80 of them from input ports; none left short. 17.2 min

The flow's figures are on the flow's extraction with the flow's constraints in ``func``.

First final: sign-off and flat timing
-------------------------------------

``signoff run signoff/pcl_top.toml -j 8`` on the first final database ran 39.3 minutes and ended SIGNOFF
FAIL on ``record`` alone, with the other 29 checks passing: ``max_delays_ns`` read 16.149 against the 14.462
that ``runs/signoff.csv`` holds from the release (within 0.289 allowed). What that figure of the exceptions
check sums was not traced; the record is written again from the final build. Setup +3.6 ps at SS in func and bist (``m_axis_tready`` to ``u_collect/m_axis_tdata[51]_reg``,
+17.1 ps in the release); hold +10.6 ps at FF; the top's mean ``clk`` arrival 722.0 ps at SS, 531.1 ps at TT,
418.9 ps at FF (698.0, 505.6 and 392.0 ps in the release); skew 164.3 ps; port registers within 34.2 ps of the
mean at SS in func (limit 47.05 ps); worst clock edge 42.3 ps; 37,252 placed cells, 4,711.0 um2; 501,221 um of
wire; IR 1.04%; 46.77 mW.

``make -j2 flat-sta`` on the first final (17.5 minutes):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup WNS SS (ps)
     - Setup WNS FF (ps)
     - Hold WNS SS (ps)
     - Hold WNS FF (ps)
   * - func, bist
     - +6.6
     - +161.2
     - +16.8
     - +5.5
   * - shift, capture
     - +698.0
     - +832.5
     - +10.3
     - **-8.8** (5 endpoints)

Flat setup now meets: the flat reading of the worst port path is 3.2 ps better than the hierarchical one
(+6.6 against +3.4 ps), where the release's was 18.6 ps worse. Flat hold failed at FF in shift and capture on
five paths from scan inputs into the first scan register of a top chain: ``scan_in[26]`` into
``u_overflow/rsp_data_q[0][217]_reg/SI`` met hold by 13.7 ps in sign-off's hierarchical reading and missed it by
8.8 ps in the flat one. The flat reading counted the port's budget from ``u_part3/u_rob/res_data[15]_reg``,
clocked at 371.1 ps (early, FF), and the capture register's clock arrived at 459.3 ps (late): the top's
registers arrive later against the partitions' at FF than at SS, since the register trunk's long wire to the
main tree's root (97.2 ps through ``clkbuf_0_clk`` at FF) does not speed up with the cells. With one trunk
delay for both corners, the two readings' references cannot agree at SS and FF at once: moving the top's
registers earlier by the 16 ps that FF hold needs would cost the SS port setup paths more than their 6.6 ps.
So the hold stage holds paths from input ports to a 25 ps larger target (the 22.5 ps gap and 2.5 ps more);
the shift paths from the scan inputs carry 3 ns of setup budget.

Second final: the hold stage's port allowance
---------------------------------------------

The hold stage ran again from the same repaired database (commit a92331d) and put 126 delay cells ahead of 109
endpoints, 70 of them paths from input ports held to 35 ps; a second run of the same stage in another folder
wrote an equal database. ``make -j2 flat-sta`` on this final read func and bist as before (setup +6.6 ps at SS,
hold +5.5 ps at FF) and shift at FF with hold **-9.4 ps** on the same ``scan_in[26]`` path; the run was stopped
after shift. The stage had not judged that endpoint at all. In shift and capture the clock gates' test enable is
held at 1, and OpenSTA, which the stage's mode sessions use, passes no clock edge through such a gate: a session
on this final in shift at FF reported the path from ``scan_in[26]`` as unconstrained, its register "rising
edge-triggered" with no clock, while sign-off timed it at +13.7 ps. 3,345 endpoints, the scan inputs of the
registers behind the gates, were timed for hold in no mode session; they had been repaired only at the tree
stage and at global routing, whose constraints leave the test pins free.

Third final: endpoints that no mode session times
-------------------------------------------------

The hold stage (commits 4a388ed and 26c74d2) judges an endpoint that no mode session timed in its own reading,
with the test pins free and the gates passing the clock, and reads a pin's slack as 1e6 ps where nothing
constrains it (the first try stopped on the difference of two infinite setup slacks). It judged the 3,345
endpoints so and put 138 delay cells ahead of 119 endpoints, 80 of them from input ports held to 35 ps, none
left short: ``scan_in[26]`` into ``u_overflow/rsp_data_q[0][217]_reg/SI`` went from +13.4 to +35.7 ps in its
reading, with an HB3 cell. The flow's final reading: setup +3.8 ps, hold +8.4 ps in func.


Sign-off of the third final, in the clone: ``signoff run signoff/pcl_top.toml --record --only
lock,design,bench,size,placement,routing,parasitics,corners,electrical,slack,sdc,exceptions,constrained,power``
wrote the top's 20 figures to ``runs/signoff.csv`` (12.9 minutes), and the whole run, ``signoff run
signoff/pcl_top.toml -j 8`` (33.0 minutes), ended **SIGNOFF PASS pcl_top: 30 passed** with ``record`` passing
22 of 22 against the new figures. ``max_delays_ns`` read 14.486, against 16.149 on the first final and 14.462 in
the release.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - worst setup, every mode
     - +3.8 ps at SS in func and bist (``m_axis_tready`` to ``u_collect/m_axis_tdata[51]_reg``); outputs +140.8 ps
   * - worst hold, every mode
     - +8.4 ps at FF in every mode (``u_raster/beat_data[51]_reg`` to ``u_window/cur_data_q[51]_reg``)
   * - data slew
     - 0 pins over in every mode and corner; worst 301.0 ps against 320 ps at ``u_overflow/u_bist/mismatch[7]_reg/D`` (SS)
   * - worst clock edge
     - 42.3 ps at ``u_overflow/rsp_macro_q[0]_reg`` (TT), against 60 ps
   * - mean ``clk`` arrival at the top's registers
     - 722.1 ps at SS, 531.2 ps at TT, 419.0 ps at FF in every mode; skew 164.0 ps; port registers within 34.1,
       30.4 and 26.5 ps of the mean at SS, TT and FF in func and bist (limit 47.05 ps), 49.6, 44.6 and 40.7 ps in
       shift and capture (limit 500 ps)
   * - die area
     - 119,705 um2 (409.37 x 292.41 um); the goal of at most 120,800 um2 passes
   * - standard-cell area, placed cells
     - 4,718.6 um2, 37,338 cells
   * - wire length
     - 501,259 um, 0 router violations, 0 DRC violations
   * - IR drop
     - 1.04% (7.27 mV) on VDD and VSS
   * - power at the workload
     - 46.77 mW
   * - mutants
     - 93.3% (95.0% in control logic)

``make -j2 flat-sta`` on the third final (17.5 minutes) prints ``FLAT TIMING PASS: 8 sessions, no failing
endpoint``:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup WNS SS (ps)
     - Setup WNS FF (ps)
     - Hold WNS SS (ps)
     - Hold WNS FF (ps)
   * - func, bist
     - +6.6
     - +160.4
     - +16.8
     - +5.5
   * - shift, capture
     - +698.0
     - +832.5
     - +16.8
     - +5.5

The worst flat hold at FF, +5.5 ps, lies inside a partition (``u_part2/u_cache/write_outcome[20]_reg`` to
``entry_outcome[3][20]_reg``); the scan input paths that failed before now meet it.

Own checks on the third final, run in the clone: ``make checks`` passes (SLVT 4.74% at the top, 0.66% in the
partition, 1.29% over the die; outline 1.4000:1, channels 11.90 um; chains 1,018 to 1,020 at the top with 39
lockup latches that drive only scan inputs, 901 and 902 in the partition; idle power 4.59% of full load at TT,
2.14 of 46.65 mW, and 9.94% at SS; the insertion table reads 352.51 ps at a 50 ps edge); ``make
scan-shift-pcl_top`` passes (32 chains, both tester skews).
``make bist-netlist`` passes (4 runs: clean and three planted faults) and ``make xcheck-netlist`` passes, both on
the third final's netlists.

``make clock-ports-pcl_top`` on the third final passes: top ``clk`` port registers within 33.8, 30.2 and 26.3 ps
of the mean at SS, TT and FF in func and bist (limit 47.05 ps), 49.9, 44.8 and 40.9 ps in shift and capture
(limit 500 ps); ``pclk`` 5.9 ps, ``tck`` 16.6 ps; clock means 721.8, 531.0 and 418.8 ps for ``clk``.

``make handoff`` (5.8 minutes) wrote the views of both levels from the third final with a manifest that names
commit 12881ca, whose flow scripts differ from the build's 26c74d2 only in the two corrected header comments, and
``make -j3 check-model`` (8.0 minutes) passes at SS, TT and FF on both levels (top SS output hold: the level's
earliest arrival at least 0.799 of the model's arc against the 0.760 allowance).

Not run on this build: the partition's scan shift and clock ports (its netlist and database are the release's). The partition's whole sign-off ran again
in the clone on its unchanged database and ended SIGNOFF PASS (29 checks).

After this build, the header comments of ``flow/lib/register_trunk.tcl`` and ``flow/lib/abstract.tcl`` were
corrected (the 20.6 ps is against the partition registers' mean late arrival, not their midpoint mean). No
statement changed, but both files are stage inputs, so ``make`` in this build folder would run the partition's
abstract stage and the top from its tree stage again.
