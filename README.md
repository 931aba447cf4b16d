# Hippocampus-PCL

Hippocampus-PCL is a layout pattern classifier for the image computer of a design-based wafer inspector. It takes a
raster of 1-bit layout pixels on a 64-bit AXI4-Stream, forms the 8x8 window around every pixel, reduces each window to
the least of its eight rotations and mirrors, and looks that key up in a class table. Each window whose pattern is in
the table with a non-zero sensitivity code leaves as one 128-bit record, and unknown windows are counted. The block is
built in ASAP7 at 1.0625 GHz as one hardened lookup partition (`pcl_part`), placed four times, and a top level
(`pcl_top`) with the window former, the shared overflow table, the collector, APB, a TAP and memory BIST.

![Placed top level: four partitions around the spine with the line buffers and overflow macros](runs/pcl_top_place_1_small.png)

The design is not signed off. It has reached placement at both levels, and the open items are listed below.

## Targets and results

| Target | Limit | Measured | Where |
|---|---|---|---|
| Sustained throughput, random Manhattan layout, table a third full | at least 6.5 windows a cycle | 6.515 | bench run `test=workload` |
| Latency, no conflict or chain, up to two earlier sensitive windows | at most 14 cycles | 14 | bench run `test=latency` |
| Memory BIST of all 25 macros | at most 20,000 cycles | 5,132 | bench run `test=bist` |
| Setup at SS with OCV, placed, partition | 941 ps period, within 5% at placement | -1.0 ps WNS | [runs/pcl_part_place_1.rst](runs/pcl_part_place_1.rst) |
| Setup at SS with OCV, placed, top | 941 ps period, within 5% at placement | +48.2 ps WNS | [runs/pcl_top_place_1.rst](runs/pcl_top_place_1.rst) |
| Partition utilization | 54% | 49.9% placed, before tree and repair | [runs/pcl_part_place_1.rst](runs/pcl_part_place_1.rst) |
| Outline | 1.4:1 | 415.4 x 296.7 um, 1.400:1 | [runs/pcl_top_place_1.rst](runs/pcl_top_place_1.rst) |
| Channels between partitions | at most 12 um | 11.85 um | [runs/pcl_top_place_1.rst](runs/pcl_top_place_1.rst) |
| Instances a partition | 24,000 planned | 48,617 cells at `LANES` = 2 | [runs/lanes_1.rst](runs/lanes_1.rst) |
| Instances at the top | 17,000 planned | 21,295 cells | [runs/lanes_1.rst](runs/lanes_1.rst) |
| SLVT share | at most 28% | 0% after placement (synthesis maps LVT and RVT) | [runs/pcl_part_place_1.rst](runs/pcl_part_place_1.rst) |
| Hold at FF, every mode | 8 ps uncertainty | not run (no clock tree yet) | |
| IR drop | 0.5% partition, 1.9% top | not run | |
| Idle standard-cell power | at most 15% of full load | not run | |
| Scan chain lengths | within 3% | not run (chains not stitched) | |

The bench figures come from `signoff run signoff/pcl_top.toml --only lock,design,bench`, which passed all nine runs;
mutants reach 27 of 30 and 17 of 20 in control logic at the top, 28 and 18 in the partition, and coverage is 99.7% of
lines and 98.9% of branches ([runs/bench_1.rst](runs/bench_1.rst)). They were measured on commit 0831f94; the
placement figures come from the flow runs recorded in runs/, made on the partition and top RTL of commits 979a29c
and 346f335, which differ only in how the hash masks are stored.
Timing figures use estimated wires and ideal clocks, and every path through an SRAM rests on the kit's typical-only
model, so they are estimates.

## Running it

You need the tools installed on the build machine: Yosys with `read_slang`, Verilator, OpenROAD and OpenSTA,
OpenROAD-flow-scripts' ASAP7 platform in `$FLOW_HOME`, Python 3 with pytest, and the `signoff` command, which is the
project's sign-off. `rumur` (Debian package) is needed only for `make model`.

| Command | What it does |
|---|---|
| `make ci` | the test command that CI runs (about 17 minutes on 15 cores): model tests and case check, bench and mutants on both levels, the partition flow through placement with the floorplan check, and the early constraint runs of both levels |
| `make model` | the Murphi models of the lookup ordering, outside CI (about 13 minutes) |
| `make part-place top-place` | synthesis, floorplan, power grid and placement of both levels |
| `make part-timing top-timing` | placed timing of both levels in every mode |
| `make check-floorplan` | utilization, keep-outs, pin sides, macro orientation, layers and scan flops of both placed levels |

Put `build/` on a link to a folder outside the checkout if you want results to survive a new checkout.

## Documents

- `doc/interface.rst`: ports, registers, formats, ordering rules, resets and test access.
- `doc/specification.rst`: units, pipeline, derivations of throughput, buffers, resets, clocking, floorplan and power.
- `doc/lookup_model.rst`: the Murphi models of the lookup ordering and their findings.
- `doc/design_review.rst`: the review findings with their fixes and the runs that cover them.
- `doc/integration.rst`: notes for the chip team.
- `runs/`: the table of runs and a record of each run that decided something.

## Open items

- Scan chains, lockup latches, clock trees, routing, GDS, IR drop, power and every sign-off check after placement are
  not done yet. `signoff run` has been run only with `--only lock,design,bench`, `--only mutants` and `--early`.
- The partition is about twice its planned size (48,617 cells against 24,000), and the whole block about 216,000 cells
  against 113,000, because the key store and reorder buffer hold more than the plan counted.
- Throughput meets 6.5 windows a cycle with little margin (6.515). A likely cause, argued from the RTL and not
  measured, is that repeated keys waiting behind one chain walk each walk again, because the recent-key cache is
  filled only when a walk ends.
- The Murphi models were written before the RTL and then brought in line with the RTL's rules; they pass and found
  no fault. Output stalls are checked with one key only, and the request queue cannot overflow at the models' size.
- The RTL does not yet compile in Icarus (unpacked array ports and constant selects), so the four-state simulation
  is not run.
- The bench does not reach counter saturation. The frame and row wrap at 65,536 has its own run (`+test=wrap`), which
  is too long for the run list and is started by hand.
- Ten mutants survive; each is argued in [runs/bench_1.rst](runs/bench_1.rst), none is proved.
