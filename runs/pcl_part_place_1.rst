Lookup partition, first placement
=================================

This run took ``pcl_part`` (``LANES`` = 2) from RTL to a legal placement with ``make part-place``, then
wrote its abstract views with ``make part-abstract`` and timed the placed database in every mode with
``make part-timing``. Timing is at SS (0.63 V, 100 C) with estimated placement parasitics and ideal
clocks, so hold figures mean little until the tree is built. The bank macros have a typical view only,
so every figure that passes through them is an estimate.

Synthesis
---------

The first synthesis mapped logic over LVT, RVT and SLVT and gave 51,826 cells, 34% of them SLVT,
against a limit of 28%. Synthesis now maps over LVT and RVT only and leaves SLVT to repair. The RTL
also changed between runs. The figures below are from the netlist that was placed.

.. list-table::
   :header-rows: 1

   * - Item
     - First netlist
     - Placed netlist
   * - Cells (without macros)
     - 51,826
     - 48,613
   * - LVT / RVT / SLVT
     - 10,826 / 23,547 / 17,453
     - 23,437 / 25,176 / 0
   * - Flip-flops, all swapped to SDFH
     - 7,560
     - 7,286
   * - Clock gates inferred by Yosys
     - 118
     - 146

The partition has about twice the instances that the plan expected (24,000) and 2.6 times its
flip-flops (2,800). The reorder buffer (``u_rob``, 14,466 cells in the first netlist) and the key
store (7,014) are most of it.

Floorplan
---------

The floorplan stage sizes the core from the scan netlist's cell area (6,653 um2) with 15% growth
and the four banks (5,618 um2) at 54%, in the shape that the top's 1.4:1 die needs::

    floorplan: cells 6653 um2, macros 5618 um2, core 175.01 x 140.67 um, die 177.71 x 141.75 um
    pins: 646 on the east edge from 10.631250000000001 to 131.11875000000003 um on M4 M6

The banks stand at the west edge in two mirrored pairs (MY, R0, MY, R0), each pair facing one 12 um
pin channel. After placement the utilization is 49.9%, and the rest of the growth is expected from
the clock tree and hold repair.

Placement
---------

The first placement of the first netlist reached ``-448.4`` ps at global placement (38 logic levels
from ``u_walker`` through ``u_keystore`` into ``u_rob``). ``repair_timing -repair_tns 10`` had not
finished its first pass after ten minutes and was stopped. Placement now runs a light repair (sizing,
pin swaps and Vt swaps on the worst path), which took that netlist to ``-302.9`` ps in six minutes.

On the placed netlist the worst paths started at ``scan_en``, which the flow leaves free so that shift
paths get hold repair. With the port budget of 60% of 941 ps, its tree to 7,286 SE pins could not be
met (``-75.6`` ps). The flow now takes ``scan_en`` and ``test_mode`` at the clock edge, since they
are static in operation, and the sign-off modes keep the 60% budget.

.. list-table::
   :header-rows: 1

   * - Stage
     - Before (first netlist)
     - After (placed netlist)
   * - Global placement, flow constraints
     - -448.4 ps, TNS -613,868 ps
     - +0.5 ps (netlist before last)
   * - Detailed placement, flow constraints
     - -302.9 ps, TNS -421,140 ps
     - -1.0 ps, TNS -1.7 ps

Setup at SS after placement, each mode from ``constraints/pcl_part.sdc``::

    func     setup wns     -1.0 ps  tns       -1.7 ps  hold wns     12.6 ps (ideal clocks)
    shift    setup wns   3641.2 ps  tns        0.0 ps  hold wns     14.6 ps (ideal clocks)
    capture  setup wns   3639.5 ps  tns        0.0 ps  hold wns     14.6 ps (ideal clocks)
    bist     setup wns     -1.0 ps  tns       -1.7 ps  hold wns     12.6 ps (ideal clocks)

The worst path runs inside the partition from ``u_walker/key[38]_reg`` to
``u_rob/walk_ptr[266]_reg``. On the netlist before it, the worst path came from the input
``ovf_req_ready`` through ten levels of walker and reorder-buffer logic, because that input is not
registered at the port and so spends the top's 60% and the partition's 40% in one path.

Run times with four threads: synthesis 1.5 min, floorplan 1.2 min, global placement 9 min, repair
and detailed placement 1 min, three abstract views 1 min, timing in four modes 2 min.

Checks
------

``scripts/check_floorplan.py`` passes on the placed database::

    check_floorplan: PASS utilization: 49.9% of the core, target 54% (-5/+1 points while placed)
    check_floorplan: PASS macro keep-outs: 4 macros, halo 1.0 x 1.08 um, 0 cells inside
    check_floorplan: PASS macro orientation: banks west to east MY R0 MY R0
    check_floorplan: PASS pin sides: 646 east
    check_floorplan: PASS routing layers: signals up to M6, supplies up to M6, 0 routed nets
    check_floorplan: PASS scan flops: 7286 scan flops
    check_floorplan: PASS scan chains: not stitched yet: every SI takes its own flop's output

It was seen to fail on a copy of a placed database in which one bank was turned to R0::

    check_floorplan: FAIL macro keep-outs: 4 macros, halo 1.0 x 1.08 um, 727 cells inside; ...
    check_floorplan: FAIL macro orientation: banks west to east R0 R0 MY R0; ... do not face one channel; ...
    5 passed, 2 failed

An early sign-off run (``signoff run --early``) on the floorplan database passed ``sdc``,
``constrained`` and ``exceptions`` in all four modes. It used a configuration outside the repository
with ``[[timing.port]]`` entries of ``input_pct = [0, 60]``, ``output_pct = [0, 60]``, the
``BUFx4_ASAP7_75t_R`` driver and 10 fF. Without those entries the ``sdc`` check fails, because the
partition's limits give no port budgets.

Not checked
-----------

- Hold and the shift mode are not meaningful before the clock tree. OpenSTA also leaves the registers
  behind a clock gate whose test enable is held at 1 untimed, so the shift figures leave out most
  flops.
- The scan chains are not stitched. Each SI takes its own flop's output.
- IR drop, routing and the partition's 0.5% drop share are not run. The grid uses the kit's strap
  pitch of 5.4 um on M5 and M6.
- The picture ``pcl_part_place_1.png`` shows the placed partition, without supplies.
