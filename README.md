# Hippocampus-PCL

Hippocampus-PCL is a layout pattern classifier for the image computer of a design-based wafer inspector. It takes a
raster of 1-bit layout pixels on a 64-bit AXI4-Stream, forms the 8x8 window around every pixel, reduces each window to
the least of its eight rotations and mirrors, and looks that key up in a class table. Each window whose pattern is in
the table with a non-zero sensitivity code leaves as one 128-bit record, and unknown windows are counted. The block is
built in ASAP7 at 1.0625 GHz as one hardened lookup partition (`pcl_part`), placed four times, and a top level
(`pcl_top`) with the window former, the shared overflow table, the collector, APB, a TAP and memory BIST.

![Routed top level: four partitions around the spine, line buffers beside the middle, overflow macros at the spine's ends](runs/pcl_top_route_3.png)

The design is not signed off. The partition is routed without violations, and its whole sign-off run
passes every check but those listed in `signoff/pending`. The top is routed from the routed partition's
views; its timing still misses. The open items are listed below.

## Targets and results

| Target | Limit | Measured | Where |
|---|---|---|---|
| Sustained throughput, random Manhattan layout, table a third full | at least 6.5 windows a cycle | 6.515 | bench run `test=workload` |
| Latency, no conflict or chain, up to two earlier sensitive windows | at most 14 cycles | 14 | bench run `test=latency` |
| Memory BIST of all 25 macros | at most 20,000 cycles | 5,132 | bench run `test=bist` |
| Setup and hold, partition, every mode and corner | no negative slack | sign-off `slack` passes 60 of 72 items: hold misses by 8.8 ps at SS at input port `tbl_addr[9]`; setup met | [runs/pcl_part_route_3.rst](runs/pcl_part_route_3.rst) |
| Setup at SS with OCV, top | 941 ps period | flow after extraction: -92.8 ps setup, -24.4 ps hold, from `u_part1/win_ready` into the window former | [runs/pcl_top_route_3.rst](runs/pcl_top_route_3.rst) |
| Detailed routing, top | no violation | 0 after 27 rounds (54 min at 12 threads) | [runs/pcl_top_route_3.rst](runs/pcl_top_route_3.rst) |
| Detailed routing, partition | no violation | 0 after seven rounds; sign-off `routing`, `drc` and `lvs` as in the record | [runs/pcl_part_route_3.rst](runs/pcl_part_route_3.rst) |
| Global routing, top | no overflow | 0, with the overflow macros at the spine's ends | [runs/pcl_top_route_3.rst](runs/pcl_top_route_3.rst) |
| Partition utilization | 54% | 53% after tree and hold repair | [runs/pcl_part_route_3.rst](runs/pcl_part_route_3.rst) |
| Outline | 1.4:1 | 415.4 x 296.7 um, 1.400:1 | [runs/pcl_top_place_1.rst](runs/pcl_top_place_1.rst) |
| Channels between partitions | at most 12 um | 11.85 um | [runs/pcl_top_place_1.rst](runs/pcl_top_place_1.rst) |
| Scan chain lengths | within 3% | 1,027 to 1,029 stages (0.19%), walked in the database after the tree | `make check-chains-pcl_top`, [runs/pcl_top_route_1.rst](runs/pcl_top_route_1.rst) |
| Instances a partition | 24,000 planned | 48,617 cells at `LANES` = 2 | [runs/lanes_1.rst](runs/lanes_1.rst) |
| Instances at the top | 17,000 planned | 21,295 cells | [runs/lanes_1.rst](runs/lanes_1.rst) |
| SLVT share | at most 28% | 1.25% at the top, 0.17% over the die, after the tree | `make check-vt`, [runs/pcl_top_route_1.rst](runs/pcl_top_route_1.rst) |
| IR drop | 0.5% partition, 1.9% top | not run | |
| Idle standard-cell power | at most 15% of full load | 3.93% at TT, 8.73% at SS, after the tree, estimated wires | `make idle-power`, [runs/pcl_top_route_1.rst](runs/pcl_top_route_1.rst) |
| Scan shift through every chain, both skews | length and parity as in the chain view | all 40 chains pass on the placed netlists | `make scan-shift`, [runs/pcl_top_route_1.rst](runs/pcl_top_route_1.rst) |
| Memory BIST on the netlists | clean pass, planted faults reported | pass, 3 of 3 faults at their bits, placed netlists | `make bist-netlist`, [runs/pcl_top_route_1.rst](runs/pcl_top_route_1.rst) |
| Four-state reset check | no control output unknown after reset | passes on the RTL (303,111 checks) | `make xcheck` |

The bench figures come from `signoff run signoff/pcl_top.toml --only lock,design,bench`, which passed all nine runs
on commit 454643a. Mutants reached 27 of 30 and 17 of 20 in control logic at the top, 28 and 18 in the partition, and
coverage 99.7% of lines and 98.9% of branches on commit 0831f94 ([runs/bench_1.rst](runs/bench_1.rst)); the top's RTL
has changed since in its reset gating and BIST status register, and CI now runs coverage and mutants again on every
commit. The layout figures come from the flow runs named in each record, on the RTL of commit 454643a. Timing figures
are the flow's, with estimated parasitics, and every path through an SRAM rests on the kit's typical-only model.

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
| `make check-floorplan` | utilization, keep-outs, pin sides, macro orientation, layers and scan flops of both placed levels |

Put `build/` on a link to a folder outside the checkout if you want results to survive a new checkout. Flow stages
rerun when the content of their inputs changes, not their dates. Do not edit a flow script while a stage that reads
it is running: a stage was seen to fail on a line of the edited file after it had run for hours.

## Documents

- `doc/interface.rst`: ports, registers, formats, ordering rules, resets and test access.
- `doc/specification.rst`: units, pipeline, derivations of throughput, buffers, resets, clocking, floorplan and power.
- `doc/lookup_model.rst`: the Murphi models of the lookup ordering and their findings.
- `doc/design_review.rst`: the review findings with their fixes and the runs that cover them.
- `doc/integration.rst`: notes for the chip team.
- `runs/`: the table of runs and a record of each run that decided something.

## Open items

- Sign-off of the partition, whole run on the clean routing (the record of its third pass): drc, lvs,
  routing, electrical, grid, macros, crossings, structure, equiv, gatesim (18 of 18, with the planted
  memory faults), bench, coverage, power and ir pass. Open in `signoff/pending`: `slack` (hold 8.77 ps short at
  SS on one input port) and `rtl` (register pairing in two-dimensional register arrays, cause not proved).
  The run also failed `routing` and `electrical` only because their pending rows had become stale; those rows are
  removed. Mutants, sdc, constrained, exceptions pass; clocks failed only on its stale pending row (removed). The run ended SIGNOFF FAIL on rtl, slack and the three stale rows, and recorded runs/signoff.csv.
- The top's whole sign-off run was started on its routed layout and had not ended. Its timing misses in the flow:
  setup -92.8 ps, hold -24.4 ps and 29 slew misses on clock leaves that the SRAM clock pins joined.
- The post-route repair stage (`flow/lib/eco.tcl`, `make part-eco`, `make top-eco`) repairs as intended, but its
  detailed routing swept the whole partition and left 1,268 violations after its first round, so neither level's
  final stage uses it yet.
- Flat timing across the hierarchy, the port-register clock report of the top, the scan shift of the top's
  chains, BIST on the final netlists and the SLVT, floorplan and idle power checks have not run on the final
  databases. On the partition's final database the chain walk, the port-register clocks (worst 23.8 ps from the
  mean at SS, limit 47.05 ps) and the scan shift of its eight chains pass.
- The partition is about twice its planned size (48,617 cells against 24,000), and the whole block about 216,000
  cells against 113,000, because the key store and reorder buffer hold more than the plan counted.
- Throughput meets 6.5 windows a cycle with little margin (6.515). A likely cause, argued from the RTL and not
  measured, is that repeated keys waiting behind one chain walk each walk again, because the recent-key cache is
  filled only when a walk ends.
- The Murphi models were written before the RTL and then brought in line with the RTL's rules; they pass and found
  no fault. Output stalls are checked with one key only, and the request queue cannot overflow at the models' size.
- The four-state check holds `presetn` low from power-up. With `presetn` first asserted after `rst_n` has been
  released, `s_axis_tready` stays unknown in simulation until CTRL.LOAD is written, so the interface states the
  power-up order.
- The flow's Liberty list takes both of the kit's fast SIMPLE RVT files (`nldm_211120` and `nldm_250407`), and
  OpenSTA warns that the library already exists. The kit's own configuration uses `nldm_211120`. Pinning it changes
  a file that every stage reads, so it waits for the next full rebuild.
- The congestion arguments are built the same way in `flow/lib/route_global.tcl` and `flow/lib/route_detail.tcl`;
  one procedure should serve both, which also waits for the next full rebuild.
- The bench does not reach counter saturation. The frame and row wrap at 65,536 has its own run (`+test=wrap`), which
  is too long for the run list and is started by hand.
- Ten mutants survive; each is argued in [runs/bench_1.rst](runs/bench_1.rst), none is proved.
- The RTL is not frozen. The `rtl` check's register pairing may call for two-dimensional register arrays to be
  written as packed vectors, which would change the partition's RTL.
