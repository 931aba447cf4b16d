The top built again from placement on the corrected constraints (thirteenth routing), both levels signed off
============================================================================================================

.. image:: clean_3.png

The picture is the top's final database (``PICTURE_STAGE=6_final PICTURE_RESOLUTION=0.5 flow/lib/picture.tcl``).

This build continues ``runs/clean_2.rst`` in the same clone and build folder. The clone was made at commit 4e56502
(the mended RTL of the core handshake and of the BIST status) with ``build/`` on a new empty folder, and ``make``
brought it to each later commit, rerunning only the stages whose inputs' content changed. Here it was brought from
75faea5 to 8bf7f3d, which changed inputs of the top's stages from global placement on and of the partition's repair
stage, and then to 31bf456 (records only). All stages ran at the Makefile's 12 threads on 2026-12-26.

Flow and constraint changes
---------------------------

- bebff0d: the top's tree stage sizes its register chain with one procedure before and after its leaf balance,
  where two near copies of the loop stood; the shift-mode hold exception from ``pclk`` into ``clk`` D pins
  took every ``clk`` scan flop's D pin in place of two named groups (``u_core/*`` and the ``bist_runs`` return
  synchronizer), so that a new crossing needs no name.
- 88a0657: the repair stage walks the clock trees once and keeps the walk's cells and leaves.
- ff5bc20: the repair stages share one helper for an unconstrained slack (three copies before), the hold stage
  makes its register buffer and driver copies with ``new_inst`` and ``new_net`` of ``flow/lib/stitch.tcl`` (now an
  input of that stage), and the repair stage sets its block defaults in one place.
- 8bf7f3d: the scan-flop form of bebff0d found no pins in sign-off's early reading of the synthesized netlist,
  which has no scan flops yet, and stopped ``make early-pcl_top`` (seen in a ``.ci/run`` of 88a0657 in a clean
  clone). Every ``clk`` flop is a scan flop once the flow has inserted scan (only the TAP's ``tck`` flops stay out
  of the chains, and all 3,764 SDFH cells of the twelfth routing have SE on ``scan_en``), so the exception now
  takes every ``clk`` flop's D pin and the SDC stops when only some ``clk`` flops are scan flops. ``make
  sdc-shift-guard-bad`` plants a plain ``clk`` flop in the routed top and must see the SDC stop; it did on the
  twelfth routing's final (3,293 pins, 0 on plain flops, then ``1 clk flops outside the scan chains``).

The first layout run at bebff0d was stopped 35 minutes into detailed routing when the early run failed, since the
SDC is an input of the top's stages from global placement on; the run below started again at 8bf7f3d. The stopped
run's tree stage gave the same counts as the run below (4,649 hold endpoints, 3,003 buffers), but its global
routing read setup -50.3 ps and hold +17.7 ps with 135 hold endpoints repaired, against -63.0 ps, +18.8 ps and 156
below; whether its SDC or a difference in its tree database caused that was not traced.

Partition
---------

The partition's repair stage ran again at 88a0657 and at ff5bc20 (about 2 minutes each), because
``flow/lib/eco.tcl`` and ``flow/lib/eco_lib.tcl`` are its inputs. Both runs wrote a database equal byte for byte to
the one of 574fc33 (``sha256sum`` of ``5_3_eco.odb`` and ``6_final.odb`` unchanged; the same held in a scratch copy
of the stage before each commit), so its final, GDS and timing views were not run again and its whole sign-off of
``runs/clean_2.rst`` (``SIGNOFF PASS``, 29 checks) stands on the same GDS.

Top
---

``make build/pcl_top/6_final.gds`` from 20:39:27 to 22:52:12 UTC:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Notes
   * - global and detailed placement, scan (floorplan and synthesis unchanged)
     - -14.6
     - +14.9
     - ideal clocks. 3.5 min.
   * - clock tree
     - +6.0
     - +21.1
     - 11 register chain stages, 4 of them LVT (top registers at 740.1 ps against the partitions' 742.5 ps after
       the balance); 38 balance buffers; hold repair on 4,649 endpoints (worst -77.1 ps) with 3,003 buffers, as
       in the twelfth routing. 7.2 min.
   * - global routing
     - -63.0
     - +18.8
     - no overflow after 9 extra iterations; 156 hold endpoints repaired with 145 buffers. 2.9 min.
   * - detailed routing
     -
     -
     - 0 violations after 22 rounds (18,581 after the first); 77.4 min
   * - repair
     - +1.6
     - -2.5
     - the trim found the top's registers at 725.3 ps against the partitions' 722.6 ps and moved nothing;
       -73.8 ps before 2,116 threshold swaps for setup, 90 for hold and 5 for slew. 9.5 min.
   * - hold and slew stage
     - +1.6
     - +8.9
     - 3,351 endpoints that no mode session times judged in its own session; 47 delay cells ahead of 46
       endpoints (37 from input ports), none left short (51, 47 and 1 in the twelfth routing on the same
       repair database; which endpoint dropped out was not traced); 4 nets over 300 ps
       copied or buffered (one register buffer, three copies); routing to 0 violations. 30.8 min.
   * - final, GDS
     - +1.6
     - +10.7
     - 37,302 standard cells. 1.6 min.

Up to global routing every figure equals the twelfth routing's second run, so the tree stage, which gave three
different databases in five runs before the release, repeated here.

Hold buffers of the tree stage
------------------------------

The tree stage's hold repair (margin 25 ps, both corners, the flow's constraints with ``scan_en`` free) reads
4,649 endpoints under the margin and puts in 3,003 buffers, where the seventh, tenth and eleventh routings needed
364, 107 and 147. Separate sessions traced two causes: the slack readings below come from the stopped run's tree
database with the hold cells removed and the stage's clock wire setting, and the load counts from the thirteenth
routing's tree database; the two tree stages gave equal counts.

- Scan inputs. Of the 4,065 loads of the cells named ``hold*`` in the tree database (4,033 cells), 3,338 are SI
  pins. A scan input fed straight from its neighbour's QN meets hold at FF by about 15 ps at equal clock arrival
  (``clk`` to QN 26.0 ps, library hold 2.7 ps, uncertainty 8.0 ps; ``u_collect/in_data_q[1][34]_reg`` to
  ``[1][44]``, 15.4 ps with ideal clocks), under the 25 ps margin. With the propagated tree, 1,224 of the
  collector's 1,866 SI pins read 10 to 20 ps and 332 below 10 ps.
- The collector's clock. Its 1,879 registers hang five levels below their clock gate, and the balance holds only
  the mean of all top registers to the partitions': at SS ``u_collect/in_data_q[0][64]_reg`` is clocked at
  799.9 ps, while the partition's output ``res_data[64]`` reaches its D pin at 739.2 ps (clock pin at 345.8 ps and
  the view's arc of 393.1 ps), hold -77.2 ps. 334 of the loads are D pins, most of them the collector's input
  registers.

Why the seventh to eleventh routings needed so few was not found; their databases are gone. The buffers cost
0.4% of the design area by the resizer's count, which includes the macros and the partitions, and sign-off and
the flat reading meet setup and hold with them.

Sign-off
--------

``signoff run signoff/pcl_top.toml --record -j 8`` (22:52 to 23:30), whole, on the final database:

::

    SIGNOFF PASS pcl_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``record`` wrote the 20 figures to ``runs/signoff.csv`` instead of comparing them (commit 31bf456). The file
held the eleventh routing's figures besides the exception figures renewed after the twelfth; against them setup
moved from +3.8 to +2.4 ps, hold from +8.4 to +10.7 ps, cell area from 4,718.6 to 4,720.3 um2, wire from 501,259
to 505,096 um, power from 46.77 to 46.73 mW, synthesized cells from 27,739 to 27,672 and BIST from 5,132 to 5,153
cycles, and 34 exceptions take 2,449 endpoints as in the twelfth routing, the wider shift exception of 8bf7f3d
included. The twelfth routing's second whole run had read setup +2.5 ps and hold +10.6 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup, SS
     - +2.4 ps, ``m_axis_tready`` to ``u_collect/m_axis_tdata[57]_reg/D`` (func and bist); +722.3 ps in shift
       and capture
   * - hold, FF
     - +10.7 ps, ``u_window/skid_data_q[12]_reg/QN`` to ``u_window/skid_data_q[5]_reg/SI`` (every mode)
   * - clock arrival, ``clk``
     - mean 725.7, 527.3 and 411.1 ps at SS, TT and FF; skew 147.6 ps; clock slew 41.7 ps at TT
   * - port registers, ``clk``
     - 24.6, 16.1 and 16.4 ps from the mean at SS, TT and FF in func and bist (at most 47.05 ps); 30.7, 20.8 and
       19.5 ps in shift and capture (at most 500 ps); ``pclk`` 6.2 ps, ``tck`` 16.0 ps
   * - electrical
     - worst slew 300.8 ps at SS (at most 320), worst load 19.5 fF at TT (at most 23.04)
   * - cells
     - 27,672 synthesized, 37,302 placed; 4,720.3 um2 of cells, 89.9% of the core with the partitions and SRAMs
   * - routing
     - 505,096 um of wire, 428,893 vias, 0 router violations; the deck on 246 of the die's 1,230 windows passes,
       its 159,408 markers in 18 rules that stock blocks break too not judged
   * - IR drop
     - 1.31% (9.17 mV on VSS), 1.04% on VDD
   * - power at the workload, TT
     - 46.73 mW, each partition counted at 8.041 mW
   * - bench
     - 17 items; 6.615 windows a cycle, latency 14 cycles, BIST 5,153 cycles
   * - coverage
     - 99.8% of lines, 99.1% of branches
   * - mutants
     - 93.3% (28 of 30), 95% in control logic (19 of 20); survivors 4, 24 and 102 as in ``runs/mutants_3.rst``

``make -j2 flat-sta`` on the same final (22:52 to 23:11) prints ``FLAT TIMING PASS: 8 sessions, no failing
endpoint``, with the twelfth routing's figures except setup at FF (+150.2 against +150.0 ps):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup WNS SS (ps)
     - Setup WNS FF (ps)
     - Hold WNS SS (ps)
     - Hold WNS FF (ps)
   * - func, bist
     - +9.1 (+11.5 on the top's own endpoints)
     - +150.2
     - +21.9
     - +5.7
   * - shift, capture
     - +722.3
     - +839.1
     - +21.9
     - +5.7

Own checks
----------

Run in the clone on the final databases, beside the sign-off runs:

- ``make check-vt``: SLVT 4.09% at the top (1,527 of 37,302 standard cells), 0.67% in the partition, 1.20% over
  the die (244,158 standard cells).
- ``make check-floorplan-final``: both levels pass; outline 409.37 x 292.41 um (1.4000:1), channels 11.90 um,
  pins 68 west, 130 east and 156 south, 32 chains of 1,018 to 1,020 over 3,764 scan flops.
- ``make check-chains-pcl_part check-chains-pcl_top``: both pass; the top's chains carry 40 lockup latches (one at
  each of the 32 partition entries, and a second on the 8 chains whose top segment passes from ``pclk`` to
  ``clk``), each driving only scan inputs. The RTL of 4e56502 added ``pclk`` and ``clk`` flops, so the top has
  3,764 scan flops and 40 latches where the documents still gave 3,757 and 39; they now give the new counts.
- ``make trunk-table``: 357.78 ps at a 50 ps edge.
- ``make idle-power``: 4.43% of full load at TT (2.08 mW of 46.88 mW), 9.75% at SS (3.87 mW of 39.65 mW), limit
  15%.
- ``make scan-shift-pcl_top``: ``SCAN SHIFT PASS``, 32 chains at both tester skews (1,340 shift cycles each).
- ``make bist-netlist``: ``BIST NETLIST PASS``, 4 runs (clean, and a stuck bit in a bank, a line buffer and an
  overflow macro, each reported in its fail bit).
- ``make xcheck-netlist``: passes, 303,111 checks over 1,870 cycles, 0 unknown.
- ``make handoff check-model``: the views are written; the model check fails on the partition's FF model (section
  Hand-off views and model check below) and passes for the top's models.
- ``make clock-ports-pcl_top``: mean ``clk`` arrival 725.4, 527.1 and 410.9 ps at SS, TT and FF in every mode,
  port registers at most 24.3, 15.9 and 16.2 ps from it in func and bist and 30.4, 21.0 and 19.3 ps in shift and
  capture; ``pclk`` 157.9, 109.9 and 83.2 ps (6.2 ps at most off), ``tck`` 161.0, 115.1 and 89.3 ps (16.0 ps at
  most off). These are the insertion delays in the integration notes.
- ``make sdc-shift-guard-bad``: the shift constraints take 3,293 ``clk`` flop D pins, none on a plain flop, and stop
  on the planted plain flop (``1 clk flops outside the scan chains``).

Release runs
------------

With ``runs/signoff.csv`` committed (31bf456) and the clone at that commit, ``make build/pcl_top/6_final.gds
build/pcl_part/6_final.gds build/pcl_part/pcl_part_FF.lib`` found every stage up to date, and the two release runs
ran side by side from 23:31:49 on the same databases:

- ``signoff run signoff/pcl_top.toml --release -j 8 --out build/signoff/pcl_top.release``, to 00:11:11::

     SIGNOFF PASS pcl_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

  ``record`` compared 22 of 22 figures within their tolerance.
- ``signoff run signoff/pcl_part.toml --release -j 5 --out build/signoff/pcl_part.release``, to 00:14:59::

     SIGNOFF PASS pcl_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

  ``record`` compared 21 of 21 figures within their tolerance. The partition's rows of ``runs/signoff.csv`` are
  still those recorded from release 1.0's partition; the partition's figures of this build lie within 2% of them
  (46,911 synthesized cells against 46,826, for example), so they were not renewed.

CI
--

``.ci/run`` in a fresh clone with an empty ``HOME`` (``nice -n 19``, beside the layout run) failed at 88a0657 on
``make early-pcl_top``, whose three timing modes stopped on the SDC's ``no clk scan flop D pins`` (above), and
passed at 8bf7f3d (exit 0): the model tests, case check, four-state check and its failing inputs, bench, coverage
and mutants on both levels, the partition's placement with the floorplan check, and the early runs of both levels.

Hand-off views and model check
------------------------------

``make handoff`` wrote the 21 views of both levels with their manifest, which names commit 31bf456 without
``+changes``. ``make check-model`` then stopped on the partition's FF model::

    check_model: pcl_part FF output hold: the level's earliest arrival is at least 0.859 of the model's arc (at tbl_rdata[115]), early allowance 0.860
    check_model: FAIL early tbl_rdata[115]: level's earliest arrival 0.859 of the model's, under the early allowance 0.860

The partition's earliest arrival at ``tbl_rdata[115]`` at FF is 275.6 ps and the model's arc 320.9 ps, so the
0.86 allowance that ``constraints/pcl_top.sdc`` applies to the partition's views leaves the top's hierarchical hold
reading of paths from that output 0.4 ps optimistic. SS (0.872 at ``tbl_rdata[117]``) and TT (0.866 at
``tbl_rdata[115]``) pass; release 1.0's partition read 0.867, 0.867 and 0.862. The flat reading, which times the
partition's netlist, meets hold at FF by 10.7 ps on the top's endpoints. The miss stays listed; a lower allowance
is an input of the top's stages and waits for its next layout. ``make -k check-model-pcl_top check-model-bad``
passes: the top's models at 0.817, 0.819 and 0.823 of their arcs at SS, TT and FF (at ``pready``, allowance
0.76), and both faulty inputs fail as they must (a 60 ps setup shift on ``s_axis_tvalid``, and an allowance of
0.99).
