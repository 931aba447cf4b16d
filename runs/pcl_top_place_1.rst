Top level, first placement
==========================

This run took ``pcl_top`` to a legal placement with ``make top-place`` and timed it in every mode with
``make top-timing``. The four partitions are macros, seen through the LEF and Liberty views that
``make part-abstract`` wrote from the placed partition (one corner a session, without input drivers).
Timing is at SS with estimated placement parasitics and ideal clocks. The partitions' views come from
a placed, not a routed, partition, and the SRAMs have a typical view only, so the figures are
estimates.

Synthesis
---------

The top synthesizes with ``pcl_part`` as a black box: 21,754 cells (8,887 LVT, 12,867 RVT, no SLVT),
2 overflow macros, 7 line buffers and 4 partitions. 3,731 flip-flops were swapped to SDFH. The 52
flops of the TAP (``u_tap/*``) stay out of scan, because they hold the test mode. The 45 clock gates
that Yosys inferred take the test enable ``test_en`` of the hand-placed gates.

The front end left the partition's parameters on its four instances (``pcl_part #(.BANK_BITS(...))``),
which OpenROAD's reader refuses (``STA-0171 ... syntax error``). Synthesis now removes them from the
netlist, since the partition's views have none.

Floorplan
---------

The die follows from the placed partition (177.71 x 141.75 um)::

    floorplan: partition 177.71 x 141.75 um, die 415.42 x 296.73 um (1.400:1), spine 58.91 um, channels 11.85 um
    pins: 68 on the west edge from 142.826 to 153.67600000000002 um on M4 M6
    pins: 130 on the east edge from 142.826 to 153.67600000000002 um on M4 M6
    pins: 156 on the south edge from 180.254 to 235.16799999999995 um on M5 M7
    power: 8 x 5 bumps, 72 feed points in build/pcl_top/bumps.tsv

The west partitions are placed R0 and the east ones MY, so every partition's pins face the spine.
The line buffers stand in two columns (four MY, three R0) facing the window former at the middle of
the spine's west half. The overflow macros stand north and south of the middle on the spine's east
side, with their pins toward the middle. Raster ports sit on the west edge in the mouth of the west
channel, result ports on the east edge in the mouth of the east channel, and the rest on the south
edge under the spine.

The grid runs rails on M1 and M2, straps on M5 and M6 in the spine, M7 straps over everything that
meet the partitions' M6 supply pins, and M8 and M9 for power alone. ``bumps.tsv`` lists the M9 feed
points under each 20 um bump pad of the 50 um checkerboard, for the sign-off configuration.

Two faults were found and fixed on the way: the tie cells that ``repair_tie_fanout`` put next to the
partition pins sat over the partitions, off any row, and failed ``check_power_grid``
(``PSM-0039 Unconnected instance u_part3_62/VDD``). Tie repair now runs in the placement stage,
which moves them onto rows.

Placement
---------

.. list-table::
   :header-rows: 1

   * - Constraints in the flow
     - Worst setup slack
     - TNS
     - Worst path
   * - ``scan_en`` at 30% of the period
     - -114.1 ps
     - -6,250 ps
     - ``scan_en`` to ``u_part2/scan_en``, whose view asks for 533 ps of setup
   * - ``scan_en`` at the clock edge
     - +2.7 ps
     - 0
     - ``u_core/ovf_valid_reg`` to ``u_overflow/queue_q[1][13]_reg``
   * - The same, on the latest netlist
     - +48.2 ps
     - 0
     - ``u_core/ovf_valid_reg`` to ``u_overflow/queue_q[1][16]_reg``

``scan_en`` is static in operation, so the flow now takes it at the clock edge. The sign-off modes
keep 3 ns in shift and capture and 30% of the period in func and bist.

Setup at SS after placement, each mode from ``constraints/pcl_top.sdc``::

    func     setup wns     48.2 ps  tns        0.0 ps  hold wns     40.6 ps (ideal clocks)
    shift    setup wns    741.0 ps  tns        0.0 ps  hold wns    -81.6 ps (ideal clocks)
    capture  setup wns    741.0 ps  tns        0.0 ps  hold wns     15.5 ps (ideal clocks)
    bist     setup wns     48.2 ps  tns        0.0 ps  hold wns     40.6 ps (ideal clocks)

The shift hold figure comes from the ``D`` pins of the ``pclk`` and ``clk`` synchronizers, which
carry the 150 ps tester skew between the two clock pins. Scan flops take ``SI`` in shift, but the
timer checks ``D`` as well, so hold repair after the tree will add delay there.

Run times with four threads: synthesis 45 s, floorplan 1.2 min, global placement 2.3 min, repair
and detailed placement 50 s, timing in four modes 2 min.

Checks
------

``scripts/check_floorplan.py`` passes on the placed database::

    check_floorplan: PASS utilization: 88.6% of the core (no target at this level)
    check_floorplan: PASS macro keep-outs: 13 macros, halo 1.0 x 1.08 um, 0 cells inside
    check_floorplan: PASS macro orientation: die 415.4 x 296.7 um (1.400:1), partitions u_part0 R0 u_part1 R0 u_part2 MY u_part3 MY, 7 line buffers
    check_floorplan: PASS pin sides: 130 east, 156 south, 68 west
    check_floorplan: PASS routing layers: signals up to M7, supplies up to M9, 0 routed nets
    check_floorplan: PASS scan flops: 3731 scan flops
    check_floorplan: PASS scan chains: not stitched yet: every SI takes its own flop's output

An early sign-off run on the floorplan database passed ``sdc``, ``constrained`` and ``exceptions`` in
all four modes, with the partition's SS, TT and FF views named under ``[[macro]]``. It first failed
on ``trst_n``, which had a TAP budget in func and bist that no limit gives. ``trst_n`` is now bounded
as an asynchronous input there and timed with ``tms`` in shift and capture.

Not checked
-----------

- The clock tree, the root gates' placement beside the partitions' clock pins, and flat timing across
  the partitions.
- Scan chains and lockup latches are not stitched.
- Routing, IR drop from the bumps and the 1.9% drop share are not run.
- The picture ``pcl_top_place_1.png`` shows the placed top, without supplies.
