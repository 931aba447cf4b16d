# Hippocampus-PCL

Hippocampus-PCL is a layout pattern classifier for the image computer of a design-based wafer inspector. It takes a
raster of 1-bit layout pixels on a 64-bit AXI4-Stream, forms the 8x8 window around every pixel, reduces each window to
the least of its eight rotations and mirrors, and looks that key up in a class table. Each window whose pattern is in
the table with a non-zero sensitivity code leaves as one 128-bit record, and unknown windows are counted. The block is
built in ASAP7 at 1.0625 GHz as one hardened lookup partition (`pcl_part`), placed four times, and a top level
(`pcl_top`) with the window former, the shared overflow table, the collector, APB, a TAP and memory BIST.

![Routed top level: four partitions around the spine, line buffers beside the middle, overflow macros at the spine's ends](runs/pcl_top_route_10.png)

The partition's whole sign-off run and its release run end SIGNOFF PASS on its final database
([runs/pcl_part_route_6.rst](runs/pcl_part_route_6.rst)), and a clone with an empty build folder rebuilt the same
database, netlist and views and signed it off again ([runs/clean_1.rst](runs/clean_1.rst)). The top's tenth routing
([runs/pcl_top_route_10.rst](runs/pcl_top_route_10.rst)) gives each partition input a driver beside its pin, which
closed the ninth routing's slew miss at the partition pins; its whole sign-off run ends SIGNOFF PASS. Flat timing of the die meets setup and hold
in every mode at SS and FF (setup +3.5 ps, hold +5.4 ps), and the top's release run on the same database ends
SIGNOFF PASS. Release 1.0 waits for `make signoff` run to its end from a clean clone, which, since the top's tree stage
did not repeat exactly once, will sign off a top database of its own. The RTL changed once since the freeze: each
partition's recent-key cache now takes only the results of chain walks, which lifts the sustained-workload run's
least case from 6.377 to 6.615 windows a cycle. The open items are below.

## Targets and results

| Target | Limit | Measured | Where |
|---|---|---|---|
| Sustained throughput, random Manhattan layout, table a third full | at least 6.5 windows a cycle | 6.615, the least of nine seeds (seed 1103; the others 6.731 to 7.477) | bench run `test=workload`, sign-off bench at both levels, [runs/bench_3.rst](runs/bench_3.rst), bench at commit bbeb0a5 |
| Latency, no conflict or chain, up to two earlier sensitive windows | at most 14 cycles | 14 | bench run `test=latency`, bench at commit bbeb0a5 |
| Memory BIST of all 25 macros | at most 20,000 cycles | 5,132 | bench run `test=bist`, bench at commit bbeb0a5 |
| Setup and hold, partition, every mode and corner | no negative slack | sign-off `slack` passes 72 of 72 items: setup +5.5 ps at SS, hold +6.2 ps at FF, in every mode | [runs/pcl_part_route_6.rst](runs/pcl_part_route_6.rst), commit 9de4fc1 |
| Setup and hold, top, every mode and corner | no negative slack | sign-off `slack` passes 90 of 90 items: setup +10.7 ps at SS in func and bist, hold +6.7 ps at FF | [runs/pcl_top_route_10.rst](runs/pcl_top_route_10.rst), database of commit 6853fe2 |
| Flat timing of the whole die, every mode, SS and FF | no negative slack | met in every mode: setup +3.5 ps at SS in func and bist (`m_axis_tready` to `u_collect/m_axis_tdata[51]_reg`), hold +16.8 ps at SS and +5.4 ps at FF | `make flat-sta`, [runs/pcl_top_route_10.rst](runs/pcl_top_route_10.rst), database of commit 6853fe2 |
| Detailed routing, top | no violation | 0 after 33 rounds (108.4 min at 12 threads); sign-off `routing`, `drc` and `lvs` pass | [runs/pcl_top_route_10.rst](runs/pcl_top_route_10.rst), database of commit 6853fe2 |
| Detailed routing, partition | no violation | 0 after 6 rounds (54 min at 12 threads); sign-off `routing`, `drc` and `lvs` pass | [runs/pcl_part_route_6.rst](runs/pcl_part_route_6.rst), commit 9de4fc1 |
| Global routing, top | no overflow | 0, 7 extra iterations | [runs/pcl_top_route_10.rst](runs/pcl_top_route_10.rst), database of commit 6853fe2 |
| Partition utilization | 54% | 53.97% of the core at sign-off (7,148 um2 of cells and 5,618 um2 of SRAMs) | sign-off figures, [runs/pcl_part_route_6.rst](runs/pcl_part_route_6.rst), commit 9de4fc1 |
| Die area, partition | goal at most 24,660 um2 | 24,400 um2 (174.80 x 139.59 um, sign-off's reading); sign-off `goals` passes | [runs/pcl_part_route_6.rst](runs/pcl_part_route_6.rst), commit 9de4fc1 |
| Clock insertion and skew, partition | port registers within 5% of the period of the mean | insertion 375.5 ps at SS, 264.9 ps at TT, 202.5 ps at FF in every mode; skew 73.3 ps over all registers, 25.4 ps over the port registers; sign-off `clocks` passes | [runs/pcl_part_route_6.rst](runs/pcl_part_route_6.rst), commit 9de4fc1 |
| Clock insertion and skew, top | port registers within 5% of the period of the mean | mean arrival at the top's registers 715.5 ps at SS, 520.6 ps at TT, 405.0 ps at FF in every mode (sign-off's figures); skew 166.9 ps over all of them, port registers within 27.2 ps of the mean in func and bist and 45.4 ps in shift and capture; worst clock edge 38.4 ps; sign-off `clocks` passes | sign-off figures and `make clock-ports-pcl_top`, [runs/pcl_top_route_10.rst](runs/pcl_top_route_10.rst), database of commit 6853fe2 |
| Die area, top | goal at most 120,800 um2 | 119,705 um2 (409.37 x 292.41 um, sign-off's reading); sign-off `goals` passes | [runs/pcl_top_route_10.rst](runs/pcl_top_route_10.rst), database of commit 6853fe2 |
| Outline | 1.4:1 | 409.37 x 292.41 um (1.4000:1) | `make check-floorplan-final`, [runs/pcl_top_route_10.rst](runs/pcl_top_route_10.rst), database of commit 6853fe2 |
| Channels between partitions | at most 12 um | 11.90 um | `make check-floorplan-final`, [runs/pcl_top_route_10.rst](runs/pcl_top_route_10.rst), database of commit 6853fe2 |
| Scan chain lengths | within 3% | partition 901 and 902 (0.11%), top 1,018 to 1,020 (0.20%), 39 lockup latches, final databases | `make check-chains-pcl_part check-chains-pcl_top`, commit 9de4fc1 and [runs/pcl_top_route_10.rst](runs/pcl_top_route_10.rst), database of commit 6853fe2 |
| Instances a partition | 24,000 planned | 46,830 synthesized | [runs/pcl_part_route_6.rst](runs/pcl_part_route_6.rst), commit 9de4fc1 |
| Instances at the top | 17,000 planned | 36,893 standard cells on the final database (27,739 synthesized; 1,592 of them the partition input buffers) | `make check-vt`, [runs/pcl_top_route_10.rst](runs/pcl_top_route_10.rst), database of commit 6853fe2 |
| SLVT share | at most 28% | 4.43% at the top, 0.66% in the partition, 1.23% over the die, final databases | `make check-vt`, commit 9de4fc1 and [runs/pcl_top_route_10.rst](runs/pcl_top_route_10.rst), database of commit 6853fe2 |
| IR drop | 0.5% partition, 1.9% top | partition 0.16% (1.13 mV); top 1.04% (7.27 mV on VDD and VSS); sign-off `ir` passes | [runs/pcl_part_route_6.rst](runs/pcl_part_route_6.rst), commit 9de4fc1; [runs/pcl_top_route_10.rst](runs/pcl_top_route_10.rst), database of commit 6853fe2 |
| Port registers' clocks, every mode and corner | within 5% of the period of the mean (47.05 ps in operation, 500 ps in shift and capture) | top `clk` 27.2 ps at SS, 19.3 ps at TT, 20.0 ps at FF in func and bist, 45.4, 40.0 and 36.1 ps in shift and capture; 5.4 ps for `pclk`, 15.8 ps for `tck`; partition 25.4 ps; sign-off `clocks` passes at both levels | `make clock-ports-pcl_top`, [runs/pcl_top_route_10.rst](runs/pcl_top_route_10.rst), database of commit 6853fe2; partition [runs/pcl_part_route_6.rst](runs/pcl_part_route_6.rst), commit 9de4fc1 |
| Idle standard-cell power | at most 15% of full load | 4.55% at TT, 9.88% at SS, final netlists | `make idle-power`, [runs/pcl_top_route_10.rst](runs/pcl_top_route_10.rst), database of commit 6853fe2 |
| Scan shift through every chain, both skews | length and parity as in the chain view | the 32 top chains at both tester skews (two simulations) and the partition's 8 pass on the final netlists | `make scan-shift-pcl_top`, [runs/pcl_top_route_10.rst](runs/pcl_top_route_10.rst), database of commit 6853fe2; partition commit 9de4fc1 |
| Memory BIST on the netlists | clean pass, planted faults reported | pass on the final netlists, 4 runs | `make bist-netlist`, [runs/pcl_top_route_10.rst](runs/pcl_top_route_10.rst), database of commit 6853fe2 |
| Four-state reset check | no control output unknown after reset | passes on the RTL (303,111 checks) and on the final netlists | `make xcheck xcheck-netlist`, RTL at bbeb0a5; netlists of the database of commit 6853fe2 |

The bench, coverage and mutant figures come from each level's whole sign-off run: the bench and coverage
pass at both levels, the partition's mutants reach 100% (90% in control logic), and the top's survivors
are three, each argued equivalent at the ports ([runs/mutants_3.rst](runs/mutants_3.rst)). Top figures are
those of the tenth routing, whose database was built with the flow of commit 6853fe2 (the top rebuilt from
detailed placement). The ninth routing, whose sign-off failed slew at 5 partition pins and whose flat setup
missed by 0.2 ps, is recorded in [runs/pcl_top_route_9.rst](runs/pcl_top_route_9.rst). Timing and electrical figures are sign-off's, on extracted parasitics,
unless a row names the flow; every path through an SRAM rests on the kit's typical-only model.

## Running it

You need the tools installed on the build machine: Yosys with `read_slang`, Verilator, Icarus Verilog 13, OpenROAD
and OpenSTA, KLayout with its Python module, OpenROAD-flow-scripts' ASAP7 platform in `$FLOW_HOME`, Python 3 with
pytest, and the `signoff` command, which is the project's sign-off. `rumur` (Debian package) is needed only for
`make model`.

| Command | What it does |
|---|---|
| `make ci` | the test command that CI runs: model tests, case check, the four-state reset check and its failing inputs, bench, coverage and mutants on both levels, the partition flow through placement with the floorplan check, and the early constraint runs of both levels |
| `make model` | the Murphi models of the lookup ordering, outside CI (about 13 minutes) |
| `make part-final top-final` | synthesis, floorplan, scan, clock tree, routing and GDS of both levels; the top reads the partition's views |
| `make signoff` | rebuilds every level and runs `signoff run` whole on the partition and then on the top |
| `make xcheck` | the four-state Icarus check that no control output is unknown after reset |
| `make handoff` | every hand-off view of both levels from their final databases, with a manifest, in `build/handoff` |
| `make check-model` | the Liberty models of both levels against their routed timing at the ports, SS, TT and FF |
| `make check-floorplan` | utilization, keep-outs, pin sides, macro orientation, layers and scan flops of both placed levels |

Put `build/` on a link to a folder outside the checkout if you want results to survive a new checkout. Flow stages
rerun when the content of their inputs changes, not their dates. Do not edit a flow script while a stage that reads
it is running: a stage was seen to fail on a line of the edited file after it had run for hours.

## RTL freeze

The RTL is frozen at commit db5f7f7: both levels were rebuilt from it, and the partition's `rtl` check
passes on its layout. The last changes before the freeze were the reorder buffer's packed lane state
(the `rtl` check's register pairing failed on synthesis's widened `u_rob.leader`) and the bank queue
assertion's reset guard (a gate-level simulation failure at the top). A later change to `rtl/` needs a
reason from a report, a review finding or a failing test, named in its commit message.

Changes since the freeze:

- Commit aa25108: the recent-key cache takes only the walks that end, called for by the failing
  sustained-workload run (6.377 windows a cycle at seed 1103); the bank's read key and valid became
  internal. The partition's `rtl` and `equiv` checks pass on its rebuilt layout
  ([runs/pcl_part_route_6.rst](runs/pcl_part_route_6.rst)).

## Documents

- `doc/interface.rst`: ports, registers, formats, ordering rules, resets and test access.
- `doc/specification.rst`: units, pipeline, derivations of throughput, buffers, resets, clocking, floorplan and power.
- `doc/lookup_model.rst`: the Murphi models of the lookup ordering and their findings.
- `doc/design_review.rst`: the review findings with their fixes and the runs that cover them.
- `doc/integration.rst`: notes for the chip team.
- `doc/test.rst`: the TAP, memory BIST and scan for the test engineer.
- `runs/`: the table of runs and a record of each run that decided something.

## Open items

- Flat setup at SS in func and bist is met by 3.5 ps on `m_axis_tready` into `u_collect/m_axis_tdata`, which the
  hierarchical reading of sign-off meets by 10.7 ps. The two readings count the port budgets from registers
  7.3 ps apart (767.4 ps flat, a partition register; 760.1 ps hierarchical, a top register), because the tree stage
  balances the top's registers against the midpoint of the partition view's earliest and latest clock path
  (340.4 ps at SS), where the partitions' registers arrive later on average. On the ninth routing's flat reading
  the partitions' registers arrived at 754.3 to 780.3 ps (late, SS) and the top's at 750.1 ps; the tree stage had
  estimated both at about 740 ps. Every cell on the path is SLVT, so the margin left is that of the placement.
- Insertion delay at the top was not shortened: nine delay stages at the port, and the trunk's branches to the
  south partitions now carry four delay stages each so that all four partition pins are clocked within 14 ps
  of each other at the tree stage.
- The partition's flow repeats exactly from an empty build folder under load ([runs/clean_1.rst](runs/clean_1.rst)).
  The top's does not, as far as it was tried: in a clean clone at commit 6853fe2 its stages up to detailed
  placement wrote the same files as the working build, but the tree stage's last `optimize_mirroring` ended
  0.2 um of HPWL apart, and every later database differs. The cause was not found, and the clone's top build was
  not finished or signed off.
- Release 1.0 is not made: `make signoff` from a clean clone has not been run to its end for the top. Both
  levels' release runs (`signoff run --release`) end SIGNOFF PASS on the current databases
  ([runs/pcl_part_route_6.rst](runs/pcl_part_route_6.rst), [runs/pcl_top_route_10.rst](runs/pcl_top_route_10.rst)),
  `make handoff` built the 21 views of both levels from them, and `make check-model` passes for both levels'
  Liberty models at SS, TT and FF with each model held to its early allowance on output hold (0.86 for the
  partition, 0.76 for the top).
- Throughput is 6.615 windows a cycle at the least of nine workload cases, 1.8% over 6.5
  ([runs/bench_3.rst](runs/bench_3.rst)). Eight cache entries measured 6.825 for about 400 um2 a
  partition, the next step if more margin is needed.
- The partition is about twice its planned size (46,830 synthesized cells against 24,000), because the key
  store and reorder buffer hold more than the plan counted.
- The Murphi models were written before the RTL and then brought in line with the RTL's rules; they pass and found
  no fault. Output stalls are checked with one key only, and the request queue cannot overflow at the models' size.
- The four-state check holds `presetn` low from power-up. With `presetn` first asserted after `rst_n` has been
  released, `s_axis_tready` stays unknown in simulation until CTRL.LOAD is written, so the interface states the
  power-up order.
- The bench does not reach counter saturation. The frame and row wrap at 65,536 has its own run (`+test=wrap`), which
  is too long for the run list and is started by hand.
- Mutants: the partition's run survives 102 and 106 ([runs/bench_3.rst](runs/bench_3.rst)), and the top's
  run 4, 24 and 102 ([runs/mutants_3.rst](runs/mutants_3.rst)). All five are argued equivalent at the ports,
  not proved. Partition `rtl/pcl_part.sv:328` (`stall <= 1'b0` inverted), `rtl/pcl_part.sv:125` (the spare
  slot condition stuck at 1) and top `rtl/pcl_part_bank.sv:159` are argued in
  [runs/mutants_2.rst](runs/mutants_2.rst), and top `rtl/pcl_top_apb.sv:211` and `rtl/pcl_part_bank.sv:87` in
  [runs/mutants_3.rst](runs/mutants_3.rst). The top's former survivors `rtl/pcl_part_cache.sv:64`,
  `rtl/pcl_part_rob.sv:129` and `rtl/pcl_part_table.sv:40` changed only when a result is known, and the
  latency bounds of the `repeats` case in `+test=latency` now catch them.
- The hold repair after routing judges func, shift, capture and bist at FF and TT in sessions of one mode and
  corner, in the hierarchical reading. On the tenth routing of the top it put 38 delay cells ahead of 42
  endpoints under its 10 ps margin and left 4 at 6.8 to 9.4 ps, where a delay cell gained nothing. It judges slew
  once, before it routes its nets again, so it does not see nets that its routing moves; since the tenth routing
  it copies no driver whose inputs reach a partition, and holds only the partitions' inputs, not the SRAMs', to
  the view's budget. Its DRT-1231 retry has not yet been seen to run.
- Flow readability left for the next rebuild of both levels: the hold stage's register buffer creates its
  cell and net by hand where `new_inst` and `new_net` in `flow/lib/stitch.tcl` do the same, and its driver
  copy twins the leaf split in `flow/pcl_top/cts.tcl` and the centroid of `split_net` in
  `flow/lib/common.tcl`; its block-input slew limit is derived from a literal 320 ps that repeats the kit's
  default maximum transition; and `flow/lib/eco.tcl` sets the defaults of the block settings in two places (the
  register swap beside the threshold list, the setup margin and endpoint swap beside the other margins). Mending
  them changes inputs of signed-off stages, so it waits for a rebuild.
- `flow/lib/platform.tcl` says that loading both of the kit's SIMPLE releases left the choice of cell to
  the reading order. In this kit the FF RVT file of release 211120 is a link to release 250407, so both
  names read one library; the flow and sign-off read the same files either way.
