# Hippocampus-PCL

Hippocampus-PCL is a layout pattern classifier for the image computer of a design-based wafer inspector. It takes a
raster of 1-bit layout pixels on a 64-bit AXI4-Stream, forms the 8x8 window around every pixel, reduces each window to
the least of its eight rotations and mirrors, and looks that key up in a class table. Each window whose pattern is in
the table with a non-zero sensitivity code leaves as one 128-bit record, and unknown windows are counted. The block is
built in ASAP7 at 1.0625 GHz as one hardened lookup partition (`pcl_part`), placed four times, and a top level
(`pcl_top`) with the window former, the shared overflow table, the collector, APB, a TAP and memory BIST.

![Release 1.1 top level: four partitions around the spine, line buffers beside the middle, overflow macros at the spine's ends](runs/clean_3.png)

**Release 1.1** is the build of commit 31bf456 ([runs/clean_3.rst](runs/clean_3.rst)). Its RTL, that of commit
4e56502, mends six faults of the core handshake and of the BIST status under resets and cancelled runs:
STATUS.RELOAD set by `rst_n` alone, or left clear when a run went on past a write of 1 or past `presetn`;
MBIST_STATUS reading done from an earlier run after a start that never reached the engines; engines that stepped on
after a run was called off; and TBL_CMD responses that did not say what the `clk` side had done when `rst_n` cut the
access. The bench runs `+test=handshake` and `+test=bist_cancel` fail on the RTL before the mend and pass on it.
The change reaches the partition's BIST engine, so both levels were built again from an empty build folder
([runs/clean_2.rst](runs/clean_2.rst)), and the top once more from placement on its corrected constraints (the
thirteenth routing). The partition ends SIGNOFF PASS (29 checks) on its database of commit 574fc33, which the later
flow commits left equal byte for byte; the top ends SIGNOFF PASS (29 checks, setup +2.4 ps, hold +10.7 ps); `signoff
run --release` passes at both levels at 31bf456; and `make flat-sta` meets setup and hold in every mode at SS and FF
(setup +9.1 ps, hold +5.7 ps). One own check fails: the partition's FF timing model misses the early allowance
that the top applies to it by 0.001 of its arc at one output (see Open items).

**Release 1.0** is the build of commit b8cbd30, which ended SIGNOFF PASS at both levels in a clean clone
([runs/release_1.rst](runs/release_1.rst)). After it, the top was built again from its tree stage at commit
26c74d2 (the eleventh routing, [runs/pcl_top_route_11.rst](runs/pcl_top_route_11.rst)), which ended SIGNOFF PASS
(30 checks) and met flat timing in every mode at SS and FF. Both builds are of the RTL before the mend.

## Targets and results

| Target | Limit | Measured | Where |
|---|---|---|---|
| Sustained throughput, random Manhattan layout, table a third full, keys drawn from the layout's patterns so that at most half of the lookups other than blank and solid hit, sensitive windows few and scattered (more hits, or sensitive windows that come together, lower the rate to about 5.7 to 6.2) | at least 6.5 windows a cycle | 6.615, the least of nine seeds (seed 1103; the others 6.731 to 7.477) | bench run `test=workload`, sign-off bench at both levels, [runs/bench_3.rst](runs/bench_3.rst), bench at commit bbeb0a5; the release's sign-off bench runs (build of commit b8cbd30) read the same |
| Latency, no conflict or chain in the window's group, at most two records waiting ahead of it, and no delay passed on from earlier windows (a delay of any cause, a full `m_axis` path included, passes to every later window while beats arrive at the full rate) | at most 14 cycles | 14 | bench run `test=latency`, release sign-off, [runs/release_1.rst](runs/release_1.rst), build of commit b8cbd30 |
| Memory BIST of all 25 macros | at most 20,000 cycles | 5,153 | bench run `test=bist`, partition sign-off, [runs/clean_2.rst](runs/clean_2.rst), build of commit 574fc33 |
| Setup and hold, partition, every mode and corner | no negative slack | sign-off `slack` passes 72 of 72 items: setup +9.1 ps at SS, hold +4.6 ps at FF, in every mode | partition sign-off, [runs/clean_2.rst](runs/clean_2.rst), build of commit 574fc33 |
| Setup and hold, top, every mode and corner | no negative slack | sign-off `slack` passes 90 of 90 items: setup +2.4 ps at SS, hold +10.7 ps at FF | thirteenth routing, sign-off, [runs/clean_3.rst](runs/clean_3.rst), build of commit 8bf7f3d |
| Flat timing of the whole die, every mode, SS and FF | no negative slack | met: setup +9.1 ps at SS in func and bist, hold +21.9 ps at SS and +5.7 ps at FF in every mode; `FLAT TIMING PASS` | `make -j2 flat-sta` on the thirteenth routing, [runs/clean_3.rst](runs/clean_3.rst), build of commit 8bf7f3d |
| Detailed routing, top | no violation | 0 after 22 rounds (77.4 min at 12 threads); sign-off `routing`, `drc` and `lvs` pass | thirteenth routing, [runs/clean_3.rst](runs/clean_3.rst), build of commit 8bf7f3d |
| Detailed routing, partition | no violation | 0 after 7 rounds (53.7 min at 12 threads); sign-off `routing`, `drc` and `lvs` pass | [runs/clean_2.rst](runs/clean_2.rst), build of commit 574fc33 |
| Global routing, top | no overflow | 0, 9 extra iterations | thirteenth routing, [runs/clean_3.rst](runs/clean_3.rst), build of commit 8bf7f3d |
| Partition utilization | 54% | 53.99% of the core at sign-off (7,157 um2 of cells and 5,618 um2 of SRAMs) | sign-off figures, [runs/clean_2.rst](runs/clean_2.rst), build of commit 574fc33 |
| Die area, partition | goal at most 24,660 um2 | 24,408 um2 (174.85 x 139.59 um, sign-off's reading); sign-off `goals` passes | [runs/clean_2.rst](runs/clean_2.rst), build of commit 574fc33 |
| Die area, top | goal at most 120,800 um2 | 119,705 um2 (409.37 x 292.41 um, sign-off's reading); sign-off `goals` passes | thirteenth routing, [runs/clean_3.rst](runs/clean_3.rst), build of commit 8bf7f3d |
| Clock insertion and skew, partition | port registers within 5% of the period of the mean | insertion 379.6 ps at SS, 268.3 ps at TT, 205.5 ps at FF in every mode; skew 82.6 ps over all registers, 45.7 ps over the port registers; clock slew 58.9 ps at TT; sign-off `clocks` passes | [runs/clean_2.rst](runs/clean_2.rst), build of commit 574fc33 |
| Clock insertion and skew, top | port registers within 5% of the period of the mean | mean arrival at the top's registers 725.7 ps at SS, 527.3 ps at TT, 411.1 ps at FF in every mode; skew 147.6 ps over all of them; port registers within 30.7 ps of the mean; sign-off `clocks` passes | sign-off figures, thirteenth routing, [runs/clean_3.rst](runs/clean_3.rst), build of commit 8bf7f3d |
| Outline | 1.4:1 | 409.37 x 292.41 um (1.4000:1) | `make check-floorplan-final`, thirteenth routing, [runs/clean_3.rst](runs/clean_3.rst), build of commit 8bf7f3d |
| Channels between partitions | at most 12 um | 11.90 um | `make check-floorplan-final`, thirteenth routing, [runs/clean_3.rst](runs/clean_3.rst), build of commit 8bf7f3d |
| Scan chain lengths | within 3% | partition 901 and 902 (0.11%), top 1,018 to 1,020 (0.20%), 40 lockup latches each driving only scan inputs | `make check-chains-pcl_part check-chains-pcl_top`, thirteenth routing, [runs/clean_3.rst](runs/clean_3.rst), build of commit 8bf7f3d |
| Instances a partition | 24,000 planned | 46,911 synthesized | partition sign-off, [runs/clean_2.rst](runs/clean_2.rst), build of commit 574fc33 |
| Instances at the top | 17,000 planned | 37,302 standard cells on the final database (27,672 synthesized) | `make check-vt` and sign-off, thirteenth routing, [runs/clean_3.rst](runs/clean_3.rst), build of commit 8bf7f3d |
| SLVT share | at most 28% | 4.09% at the top, 0.67% in the partition, 1.20% over the die | `make check-vt`, thirteenth routing, [runs/clean_3.rst](runs/clean_3.rst), build of commit 8bf7f3d |
| IR drop | 0.5% partition, 1.9% top | partition 0.18% (1.25 mV), [runs/clean_2.rst](runs/clean_2.rst), build of commit 574fc33; top 1.31% (9.17 mV on VSS, 1.04% on VDD); sign-off `ir` passes | thirteenth routing, [runs/clean_3.rst](runs/clean_3.rst), build of commit 8bf7f3d |
| Port registers' clocks, every mode and corner | within 5% of the period of the mean (47.05 ps in operation, 500 ps in shift and capture) | top `clk` 24.6 ps at SS, 16.1 ps at TT, 16.4 ps at FF in func and bist, 30.7, 20.8 and 19.5 ps in shift and capture, `pclk` 6.2 ps, `tck` 16.0 ps; partition 45.7 ps at SS, 29.7 ps at TT, 20.6 ps at FF; sign-off `clocks` passes at both levels | sign-off figures, thirteenth routing, [runs/clean_3.rst](runs/clean_3.rst), build of commit 8bf7f3d; the partition's from [runs/clean_2.rst](runs/clean_2.rst), build of commit 574fc33 |
| Idle standard-cell power | at most 15% of full load | 4.43% at TT (2.08 mW of 46.88 mW), 9.75% at SS (3.87 mW of 39.65 mW) | `make idle-power`, thirteenth routing, [runs/clean_3.rst](runs/clean_3.rst), build of commit 8bf7f3d |
| Scan shift through every chain, both skews | length and parity as in the chain view | the 32 top chains at both tester skews (two simulations) and the partition's 8 pass on the final netlists | `make scan-shift-pcl_top`, thirteenth routing, [runs/clean_3.rst](runs/clean_3.rst), build of commit 8bf7f3d; `make scan-shift-pcl_part` on the same partition database, [runs/clean_2.rst](runs/clean_2.rst) |
| Memory BIST on the netlists | clean pass, planted faults reported | pass on the final netlists, 4 runs (clean, and a stuck bit in a bank, a line buffer and an overflow macro) | `make bist-netlist`, thirteenth routing, [runs/clean_3.rst](runs/clean_3.rst), build of commit 8bf7f3d |
| Four-state reset check | no control output unknown after reset | passes on the RTL (303,111 checks) and on the final netlists | `make xcheck` ([runs/clean_2.rst](runs/clean_2.rst)) and `make xcheck-netlist` (thirteenth routing, [runs/clean_3.rst](runs/clean_3.rst), build of commit 8bf7f3d) |

The bench, coverage and mutant figures come from each level's whole sign-off run of release 1.1: the bench and
coverage pass at both levels, the partition's mutants reach 100% (90% in control logic; survivors 101 and 105),
and the top's 93.3% (95% in control logic) with three survivors, 4, 24 and 102, each argued equivalent at the ports
([runs/mutants_3.rst](runs/mutants_3.rst)). Timing and electrical figures are sign-off's, on extracted parasitics,
unless a row names the flow; every path through an SRAM rests on the kit's typical-only model. Power at the
workload is 46.73 mW for the block on the thirteenth routing (46.75 mW in release 1.0), each partition counted at
8.04 mW.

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
| `make checks` | on the final databases: SLVT share, floorplan, outline and channels, chain walks and lengths, idle power, and the partition's clock insertion table read as the top's flow reads it (`make checks-bad` runs each check on a faulty input, and plants a plain `clk` flop in the routed top, which the top's shift constraints must refuse) |
| `make scan-shift bist-netlist xcheck-netlist` | scan shift through every chain, BIST with planted faults and the four-state check, on the final netlists |
| `make -j2 flat-sta` | flat timing of the whole die, every mode at SS and FF; fails on any failing endpoint, which `make flat-summary-bad` shows on a written setup miss |

Put `build/` on a link to a folder outside the checkout if you want results to survive a new checkout. Flow stages
rerun when the content of their inputs changes, not their dates. Do not edit a flow script while a stage that reads
it is running: a stage was seen to fail on a line of the edited file after it had run for hours.

## RTL freeze

The RTL is frozen at commit db5f7f7: both levels were rebuilt from it, and the partition's `rtl` check
passes on its layout. The last changes before the freeze were the reorder buffer's packed lane state
(the `rtl` check's register pairing failed on synthesis's widened `u_rob.leader`) and the bank queue
assertion's reset guard (a gate-level simulation failure at the top). A later change to `rtl/` needs a
reason from a report, a review finding or a failing test, named in its commit message.

Changes since the freeze, up to the release:

- RTL, commit aa25108: the recent-key cache takes only the walks that end, called for by the failing
  sustained-workload run (6.377 windows a cycle at seed 1103, now 6.615); the bank's read key and valid became
  internal. The partition's `rtl` and `equiv` checks pass on its layout.
- Bench: nine workload seeds with the least rate reported, the repeats and walks cases with latency bounds, and a
  destructive-read fault in the SRAM model, which catch mutants that survived before.
- Constraints: the lockup latches' false path into the partitions named at the latches in both readings, the top's
  scan ports constrained by mode, and the partition's views timed against a 150 ps input edge and derated early by
  0.86 at the top.
- Partition flow: sized for 54% after measured growth, wide data nets split at placement, repair after routing by
  threshold-voltage swaps only.
- Top flow: SRAM clocks buffered at their pins, clock nets on M5 to M7, leaves of at most 25 um, the trunk to the
  partitions balanced by delay stages, a driver beside each partition input on a shared or long net, 5% of each
  layer's tracks in reserve at global routing, the west channel's mouth kept free of cells, and a hold and slew
  stage after routing that judges every mode at FF and TT.
- Hand-off: `make handoff` with the Liberty models written one corner a session and checked against their level
  by `make check-model`.

Changes after release 1.0, up to release 1.1:

- RTL, commit 4e56502: the six faults of the core handshake and of the BIST status under resets and cancelled
  runs, called for by the bench runs `+test=handshake` and `+test=bist_cancel`, which fail before the change. The
  partition's `rtl` and `equiv` checks pass on its layout.
- Constraints: the search for the lockup latches ahead of a partition follows up to eight buffers, and the top's
  shift-mode hold exception from `pclk` takes every `clk` flop's D pin, which no scan flop captures in shift, and
  stops on a netlist where only some `clk` flops are scan flops.
- Partition flow: the repair stage after routing gives a leaf clock driver over the block's edge limit a faster
  threshold voltage.
- Top flow: the register chain is sized again after the tree stage's leaf balance, by the same procedure as
  before it; the repair stages share their slack helper and the stitching helpers.

## Documents

- `doc/interface.rst`: ports, registers, formats, ordering rules, resets and test access.
- `doc/specification.rst`: units, pipeline, derivations of throughput, buffers, resets, clocking, floorplan and power.
- `doc/lookup_model.rst`: the Murphi models of the lookup ordering and their findings.
- `doc/design_review.rst`: the review findings with their fixes and the runs that cover them.
- `doc/integration.rst`: notes for the chip team, on the die of release 1.1.
- `doc/test.rst`: the TAP, memory BIST and scan for the test engineer.
- `runs/`: the table of runs and a record of each run that decided something.

## Open items

- Release 1.1's build folder was not started empty at 31bf456. It was started empty at 4e56502 and brought to
  31bf456 by `make`, which reran each stage whose inputs' content changed: the whole partition and top at first,
  the partition's repair stage twice more (equal databases), and the top from global placement on
  ([runs/clean_2.rst](runs/clean_2.rst), [runs/clean_3.rst](runs/clean_3.rst)). `make signoff` from an empty
  folder at one commit was last run for release 1.0.
- The top's tree stage puts in some 3,000 hold buffers (3,003 in this build's last two runs, 4,649 endpoints under its
  25 ps margin), where the seventh, tenth and eleventh routings needed 364, 107 and 147. On the tree database, the
  4,033 cells named `hold*` have 4,065 loads, 3,338 of them scan inputs: a scan input fed straight from its
  neighbour's QN meets hold at FF by about 15 ps at equal clock arrival (`clk` to QN 26.0 ps, hold 2.7 ps, uncertainty
  8.0 ps), under the margin. Most of the 334 D pins are the collector's input registers, which hang five levels below
  their clock gate and are clocked about 60 ps after the partitions' registers at SS, while the tree stage balances
  only the mean of all top registers to the partitions' (hold -77.2 ps at `u_collect/in_data_q[0][64]_reg`). Why the
  earlier routings needed so few was not found. Some of the buffers sit on setup paths: the worst at global routing,
  -63.0 ps, runs from `u_bist/bist_own_reg` to the line buffers' write address through three of them
  ([runs/clean_3.rst](runs/clean_3.rst)). The 68 ps by which a fresh session had read the top's registers later than
  the partitions' on placement parasitics came from that session's clock wire estimate: with the tree stage's setting
  (`set_wire_rc -clock -layer M5`) it reads 737.0 against 739.8 ps on the same database.
- Not run for release 1.1: `make checks-bad` other than its new `sdc-shift-guard-bad` (no script of its other
  checks changed after 4e56502), `make model` (the Murphi models, whose files
  did not change), and the hand-run `+test=wrap`. The own checks on its die ran and pass: flat timing, the SLVT,
  floorplan, chain, trunk-table, idle power and clock port checks, scan shift of the top (the partition's on the
  same database in [runs/clean_2.rst](runs/clean_2.rst)), BIST and the four-state check on the netlists, the
  hand-off views, and the model check of the top's models and of the partition's at SS and TT
  ([runs/clean_3.rst](runs/clean_3.rst)).
- `make check-model` fails on the partition's FF model: at `tbl_rdata[115]` the partition's earliest output
  arrival, 275.6 ps, is 0.859 of the model's clock-to-output arc of 320.9 ps, under the 0.86 early allowance that
  the top's constraints apply to the partition's views (SS 0.872 and TT 0.866 pass; release 1.0's partition read
  0.862 at FF). The top's hierarchical hold reading of paths from that output is therefore 0.4 ps optimistic; the
  flat reading, which times the partition's netlist, meets hold at FF by 10.7 ps on the top's endpoints and 5.7 ps
  over the die, and the top's own models pass at every corner. A lower allowance changes
  `constraints/pcl_top.sdc`, an input of the top's stages from global placement on, so it waits for the next
  layout of the top ([runs/clean_3.rst](runs/clean_3.rst)).
- Flat timing of the released die (release 1.0) missed setup by 1.5 ps at SS on `m_axis_tready` into the
  collector's output register, because the tree stage balanced the top's registers against the midpoint of the
  partition view's shortest and longest clock paths, 20.6 ps under the partition registers' mean late arrival. The
  eleventh routing closed it ([runs/pcl_top_route_11.rst](runs/pcl_top_route_11.rst)), and release 1.1 meets
  flat timing in every mode at SS and FF ([runs/clean_3.rst](runs/clean_3.rst)).
- The worst port setup path of release 1.1, `m_axis_tready` into `u_collect/m_axis_tdata[57]_reg`, meets by
  2.4 ps in sign-off (the top's paths meet by 11.5 ps in the flat reading). Its data path is SLVT throughout, and
  the capture register's clock arrives 107 ps (late reference against early capture, OCV included) ahead of the
  reference register's, so the repair stage could not reach its 20 ps margin. Shortening the top's insertion
  would take OCV off it.
- The register trunk balances the top's registers against the partitions' at SS, where the port setup paths
  bind. At FF the trunk's long wires keep the top's registers later, and the flat reading's reference for the port
  budgets lies about 22 ps earlier than the hierarchical one; the hold stage covers that with a fixed 25 ps
  allowance on paths from input ports (`flow/pcl_top/hold.tcl`), measured on one build rather than computed.
- The top's clock tree stage does not repeat exactly. From the same inputs at 12 threads, five runs of it ended in
  three different databases, first told apart by the count of instances or the HPWL of its last
  `optimize_mirroring`; two runs in different folders gave equal results, so the folder does not set it. The
  release is the database of its own clean build, not the tenth routing's. The partition's flow repeated exactly
  in all three of its builds. The cause in the top's tree stage was not found. In release 1.1's build the
  twelfth routing's second run and the thirteenth matched in every figure up to global routing; a run between
  them on another SDC matched them at the tree stage's counts but not at global routing
  ([runs/clean_3.rst](runs/clean_3.rst)).
- Insertion delay at the top was not shortened: eleven delay stages at the port in the eleventh and thirteenth
  routings (nine in
  the release, which balanced against too early a partition mean), and the trunk's branches to the south
  partitions carry four delay stages each so that all four partition pins are clocked within 14 ps of each other
  at the tree stage.
- Throughput is 6.615 windows a cycle at the least of nine workload cases, 1.8% over 6.5
  ([runs/bench_3.rst](runs/bench_3.rst)). Eight cache entries measured 6.825 for about 400 um2 a
  partition, the next step if more margin is needed.
- The partition is about twice its planned size (46,911 synthesized cells against 24,000), because the key
  store and reorder buffer hold more than the plan counted.
- The Murphi models were written before the RTL and then brought in line with the RTL's rules; they pass and found
  no fault. Output stalls are checked with one key only, and the request queue cannot overflow at the models' size.
- The four-state check holds `presetn` low from power-up. With `presetn` first asserted after `rst_n` has been
  released, `s_axis_tready` stays unknown in simulation until CTRL.LOAD is written, so the interface states the
  power-up order.
- The bench does not reach counter saturation. The frame and row wrap at 65,536 has its own run (`+test=wrap`), which
  is too long for the run list and is started by hand.
- Mutants: the partition's run survives 101 and 105 ([runs/clean_2.rst](runs/clean_2.rst); 102 and 106 of the same two lines in [runs/bench_3.rst](runs/bench_3.rst)), and the top's
  run 4, 24 and 102 ([runs/mutants_3.rst](runs/mutants_3.rst)). All five are argued equivalent at the ports,
  not proved. Partition `rtl/pcl_part.sv:328` (`stall <= 1'b0` inverted), `rtl/pcl_part.sv:125` (the spare
  slot condition stuck at 1) and top `rtl/pcl_part_bank.sv:159` are argued in
  [runs/mutants_2.rst](runs/mutants_2.rst), and top `rtl/pcl_top_apb.sv:207` (`:211` before the mend) and `rtl/pcl_part_bank.sv:87` in
  [runs/mutants_3.rst](runs/mutants_3.rst). The top's former survivors `rtl/pcl_part_cache.sv:64`,
  `rtl/pcl_part_rob.sv:129` and `rtl/pcl_part_table.sv:40` changed only when a result is known, and the
  latency bounds of the `repeats` case in `+test=latency` now catch them.
- The hold repair after routing judges func, shift, capture and bist at FF and TT in sessions of one mode and
  corner, in the hierarchical reading. On the released top it put 19 delay cells ahead of 19 endpoints under its
  10 ps margin and left none short; on the tenth routing it had left 4 at 6.8 to 9.4 ps, where a delay cell
  gained nothing; on the thirteenth it put 47 ahead of 46 and left none short. It judges slew once, before it
  routes its nets again, so it does not see nets that its routing moves; it copies no driver whose inputs reach a
  partition, and holds only the partitions' inputs, not the SRAMs', to the view's budget. Its DRT-1231 retry has
  not yet been seen to run.
- The partition's stages after its floorplan do not list `flow/pcl_part/setup.tcl`, which `flow/lib/common.tcl`
  sources, among their inputs in `mk/flow.mk`, so an edit of it alone would not rerun them. The top's stages
  list their settings, the stitching helpers of its tree stage, and the partition's views and clock insertion
  table. Listing the file for the partition changes the input hash of every partition stage from placement on
  and reruns the partition, so it waits for the next rebuild of both levels.
- Flow readability left open: the hold stage's driver copy (`flow/lib/eco_hold.tcl`) twins the leaf split in
  `flow/pcl_top/cts.tcl` and the centroid of `split_net` in `flow/lib/common.tcl`, where one helper would serve
  all three, but `flow/lib/common.tcl` is an input of every stage of both levels; and the hold stage's
  block-input slew limit is derived from a literal 320 ps that repeats the kit's default maximum transition, which
  the timer's Tcl properties do not give. The other items of this kind (the hold stage's hand-made buffer, the
  three copies of the finite-slack test, the repair stage's defaults in two places, the tree stage's two chain
  sizing loops, the repair stage's second clock walk) were mended for release 1.1.
- `flow/lib/platform.tcl` says that loading both of the kit's SIMPLE releases left the choice of cell to
  the reading order. In this kit the FF RVT file of release 211120 is a link to release 250407, so both
  names read one library; the flow and sign-off read the same files either way.
