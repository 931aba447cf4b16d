Top level, tenth routing: a driver beside each partition input
===============================================================

.. image:: pcl_top_route_10.png

The picture is the final database (``PICTURE_STAGE=6_final PICTURE_RESOLUTION=0.5 flow/lib/picture.tcl``).
The top was rebuilt from detailed placement with ``make top-final`` at 12 threads on the partition of the
sixth partition routing (``pcl_part_route_6.rst``), whose database and timing views did not change. Global
placement did not run again: its inputs did not change. The rebuild took the flow of commit 6853fe2. It
addresses the open item of the ninth routing (``pcl_top_route_9.rst``): sign-off's slew check failed on 5
partition input pins.

Cause of the slow partition inputs
----------------------------------

Every data input of the partition's view carries a 150 ps edge budget (``flow/lib/model.tcl``). In the ninth
routing's final database the table's write data reached ``u_part3/tbl_wdata[39]`` at 209.6 ps and
``u_part1/tbl_wdata[39]`` at 199.2 ps at SS. A session on the final databases of the ninth routing, with the
flow's extraction, read the same 209.6 ps and showed the net: one INVx3 in ``u_core`` at x = 185.6 um drove
``u_part1`` (10 um west), ``u_part3`` (49 um east), ``place10337`` (a BUFx2 repeater toward the north
partitions) and ``eco_slew_3``, 30 um east and 83 um north of it. The hold stage had made ``eco_slew_3`` as a copy
of ``place10337``, whose own net read 319.6 ps against the stage's common 300 ps target, and placed it at its
moved load; the copy's input joined the table's write data net there, after the stage had judged that net. The
same happened to ``tbl_wdata[40]`` through ``eco_slew_2``, a copy of ``place10334`` (169.7 ps at ``u_part3``). The
stage's test for block inputs also took the SRAM macros, which are blocks too, and copied the drivers of three nets
into SRAM inputs at 131.8 to 140.2 ps. Without the
copy, in the first final database of the same routing, the same kind of net read 178.7 ps (``tbl_wdata[34]``).
Placement had estimated these pins under 89 ps, so a margin on the placement estimate would have had to be
about half the budget.

Fixes
-----

- Placement (``flow/pcl_top/place.tcl``) gives each partition data input a BUFx4f beside its pin, 2 um outside
  the partition, wherever its net has other loads or its driver stands more than 15 um from the pin. A first
  try with shared nets alone (748 buffers) reached global routing with ``u_part0/tbl_wdata[36]`` at 109.8 ps on
  global-route parasitics: that pin was driven alone by a BUFx2 39 um away, which global placement's timing
  repair had placed. It was stopped in detailed routing. With the reach rule the stage put in 1,592 buffers.
- The hold stage after routing (``flow/lib/eco_hold.tcl``) holds only the partitions' inputs (the masters named
  in ``hardened``) to the view's budget less its margin; SRAM inputs keep the common target. It no longer copies
  a driver whose input nets reach a partition, since the copy would lengthen those nets after they were judged.

Partition inputs on global-route parasitics at SS (a session on ``5_1_grt.odb`` with ``estimate_parasitics
-global_routing``):

.. list-table::
   :header-rows: 1

   * - Figure
     - First try, shared nets only (stopped)
     - Tenth routing
   * - partition input buffers
     - 748
     - 1,592
   * - slowest data input
     - 114.3 ps (``u_part1/win_key[103]``)
     - 103.9 ps (``u_part0/tbl_addr[9]``; ``tbl_addr[9]``, a 19.8 fF pin, reads 87.4 to 103.9 ps at the four
       partitions, and every other data input 61.3 ps or less)
   * - ``u_part0/tbl_wdata[36]``
     - 109.8 ps
     - 54.3 ps or less

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Notes
   * - placement
     - -12.3
     - +25.1
     - 1,592 partition input buffers, then 43 slew violations and 1,084 long wires repaired with 1,148
       buffers, and 22 nets over 64 loads split behind 46 buffers (ideal clocks)
   * - clock tree
     - +32.9
     - +23.8
     - as in the ninth routing: 9 trunk delay stages, 9 register chain stages (738.4 and 743.4 ps at SS for
       the top's and the partitions' registers), 107 hold buffers
   * - global routing
     - -13.3
     - +22.6
     - 7 extra iterations, no overflow; 78 hold buffers
   * - detailed routing
     -
     -
     - 0 violations after 33 rounds (108.4 minutes): 6,794 after the second, 649 after the tenth, 81 after the
       sixteenth; the ninth routing took 28 rounds
   * - repair
     - +10.4
     - +4.8
     - from -27.5 and -5.6 ps: 1,887 threshold swaps for setup, 122 for hold, 1 for slew. The worst path is
       again ``m_axis_tready`` into ``u_collect/m_axis_tdata[51]_reg``, every cell SLVT, under the stage's
       20 ps margin
   * - hold and slew, every mode at FF and TT
     - +10.6
     - +6.7
     - 38 delay cells ahead of 42 endpoints under the 10 ps margin, 29 of them the raster input registers
       of ``u_raster`` in shift at FF (from -3.2 ps; 10 in the ninth routing); 4 in ``u_overflow/queue_q[3]`` left at 6.8 to
       9.4 ps, where a delay cell gave nothing; 3 collector registers given a BUFx4 for nets over 300 ps; no
       partition input over its 130 ps target, so no driver copied for one. The 41 nets routed again took 17
       rounds, from 1,833 violations to 0 (54.8 minutes for the stage)

The flow's figures are on the flow's extraction with the flow's constraints in ``func``.

Sign-off
--------

``signoff/pending`` was emptied of its ``pcl_top:electrical`` row. ``signoff run signoff/pcl_top.toml --record -j 8``
on the final database then ended, in 34.6 minutes::

   SIGNOFF PASS pcl_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``--record`` wrote the run's figures into ``runs/signoff.csv``, so ``record`` was not compared in this run; against
the figures that the file held before (the eighth routing's), the standard-cell area had grown 3.0% (4,538.0 to 4,674.8 um2, the 1,592
partition input buffers among them) and hold slack had changed from +20.8 to +6.7 ps.

The release run on the same database, ``signoff run signoff/pcl_top.toml --release -j 8 --out
build/signoff/pcl_top.release``, compared the figures with the file just written and ended, in about 32 minutes::

   SIGNOFF PASS pcl_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Its ``record`` check found all 22 figures within their tolerance of ``runs/signoff.csv``. Its ``drc`` ran on 246 of the
die's 1,230 windows, as the first run's did, and its line of figures equals the first run's.

Figures of the run (``report.json``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - worst setup, every mode
     - +10.7 ps at SS in func and bist (``m_axis_tready`` to ``u_collect/m_axis_tdata[51]_reg``)
   * - worst hold, every mode
     - +6.7 ps at FF in every mode (``u_part3/ovf_req_ptr[6]`` to ``u_overflow/queue_q[3][6]_reg``, one of the
       four endpoints that the hold stage left short); +23.8 ps at SS in shift and capture (``scan_in[14]``)
   * - data slew
     - 0 pins over in every mode and corner; worst 300.1 ps against 320 ps at ``u_window/_08087_/A2`` (SS); no
       partition input over the view's 150 ps
   * - worst clock edge
     - 38.4 ps (``clock_slew_ps``)
   * - mean ``clk`` arrival at the top's registers
     - 715.5 ps at SS, 520.6 ps at TT, 405.0 ps at FF in every mode; skew 166.9 ps; port registers within
       45.1 ps (``port_skew_ns``, shift and capture)
   * - die area
     - 119,705 um2 (409.37 x 292.41 um); the goal of at most 120,800 um2 passes
   * - standard-cell area, placed cells
     - 4,674.8 um2, 36,893 cells
   * - wire length
     - 500,358 um, 0 router violations, 0 DRC violations (the deck ran on 246 of the die's 1,230 windows)
   * - IR drop
     - 1.04% (7.27 mV) on VDD and VSS
   * - power at the workload
     - 46.75 mW, each partition counted at its own run's figure
   * - mutants
     - 93.3% (95.0% in control logic), the same three survivors as before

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
     - +3.5
     - +151.9
     - +16.8
     - +5.4
   * - shift, capture
     - +718.1
     - +836.3
     - +16.8
     - +5.4

Setup and hold are met in every mode at SS and FF, with no failing endpoint; the ninth routing missed setup by
0.2 ps. The worst setup path is again ``m_axis_tready`` into ``u_collect/m_axis_tdata[51]_reg``: the flat reading
takes the port budgets' reference register at 767.4 ps (``u_part2/u_rob/walk_ptr[175]_reg``, late), the
hierarchical one at 760.1 ps, 7.3 ps apart where the ninth routing had 15.9 ps. The flat reading counts 32
unconstrained endpoints in func and bist, as it did on the ninth routing.

Why the references differ was measured on the ninth routing's final netlists: a flat session at SS in func (the
flow's extraction) read the mean late clock arrival of the top's registers at 750.1 ps and of each partition's
at 754.3, 780.3, 767.1 and 770.8 ps, with the partitions' root gates at 370.0 to 390.2 ps, so each partition's
own tree took 382.4 to 397.1 ps. The tree stage balances the top's registers against the partition pins'
arrival plus the midpoint of the view's earliest and latest clock tree path, 340.4 ps at SS, and it read the
pins at about 403 ps on estimated wires: the view's midpoint is short of the partitions' mean, and the tree
stage's trunk estimate is long, which partly cancel. The partition's own sign-off reads its mean register
arrival at 381.7 ps with its clock port driven by a cell. The margin that this leaves on the port paths is the
flat reading's +3.5 ps; a better estimate of the partitions' mean arrival in the tree stage is not made here.

Own checks on the final databases
---------------------------------

All pass: ``make checks`` (SLVT 4.43% at the top, 0.66% in the partition, 1.23% over the die; floorplan with the
409.37 x 292.41 um die at 1.4000:1 and channels of 11.90 um; chains of 1,018 to 1,020 at the top with 39 lockup
latches, each driving only scan inputs, and 901 to 902 in the partition; idle power 4.55% of full load at TT and
9.88% at SS), ``make scan-shift-pcl_top`` (32 chains at both tester skews, two simulations), ``make
bist-netlist`` (4 runs), ``make xcheck-netlist`` and ``make clock-ports-pcl_top`` (``clk`` port registers within
27.2, 19.3 and 20.0 ps of the mean at SS, TT and FF in func and bist, against 47.05 ps; 45.4, 40.0 and 36.1 ps
in shift and capture, against 500 ps; ``pclk`` within 5.4 ps and ``tck`` within 15.8 ps).

``make handoff`` built the 21 views of both levels with the manifest (which names commit 6853fe2 with these
records not yet committed), and ``make check-model`` passes for both levels at SS, TT and FF with the early
allowance held: the partition model's earliest output arrival is at least 0.867, 0.867 and 0.862 of its arc
(allowance 0.86) and the top model's 0.798, 0.783 and 0.767 (allowance 0.76). ``make check-model-bad`` fails on
both of its bad inputs.
