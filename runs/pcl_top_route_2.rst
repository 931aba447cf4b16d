Top level, overflow macros at the spine's ends and a second clock tree
=====================================================================

These trials took ``pcl_top`` from its synthesized netlist through floorplan, placement, scan stitching, the
clock tree and global routing, outside make, in ``build/top_trial3`` with the flow's own stage scripts at
4 threads. The partitions were seen through the views of the partition's second detailed routing
(`pcl_part_route_2.rst <pcl_part_route_2.rst>`_). The changes that they led to are in the flow, and make
builds the top again from the routed partition's views (`pcl_top_route_3.rst <pcl_top_route_3.rst>`_).

Floorplan
---------

The first pass (`pcl_top_route_1.rst <pcl_top_route_1.rst>`_) left 555 overflow after five rounds of
global routing. Its congestion report put almost all of it in the middle of the spine's east half,
between x = 180 and 240 um and y = 120 and 180 um::

    ('Vertical', 220, 120) 205
    ('Vertical', 200, 120) 98
    ('Vertical', 180, 120) 46
    ('Vertical', 200, 160) 42

That is where the overflow macros stood, north and south of the middle beside the east partitions' pin
edges. Their obstructions close M1 to M4, so a horizontal cut through the spine there had M3 only in its
west half. The wires from the partition pins to the window former and the collector are most numerous
at the middle and fewest at the spine's ends, so the overflow macros now stand at the ends, 12 um
inside the core. A probe of the old floorplan with 40 rounds of global routing was stopped after 25
rounds and 25 minutes without a result.

.. list-table::
   :header-rows: 1

   * - Overflow macros
     - Global routing overflow
     - Rounds
   * - beside the middle
     - 555 (M3 147, M5 237, M7 105)
     - 5, then stopped
   * - at the spine's ends
     - 0
     - 9

Clock tree
----------

The tree builder had put the nine SRAMs on a macro tree of their own, which clocked the line buffers
ahead of the registers that drive their read address (setup -87.0 ps after the tree). Their clock pins
now come off before the tree is built and are then joined to the nearest leaf of their own gate's
tree::

    cts: u_window/g_line\[0\].u_line/u_macro/rclk on clknet_leaf_26_former_clk, 4.5 um from its driver
    cts: u_overflow/g_macro\[0\].u_bank/u_macro/clk on clknet_leaf_4_overflow_clk, 70.7 um from its driver

The first tree after that change read setup -51.1 ps after global routing, on a collector path whose
launching register was clocked 126 ps after the capturing one. Leaves and gates of the top's ``clk``
tree that arrive more than 25 ps ahead of the mean now get buffers, as in the partition. A first trial
of that step counted every clock and delayed the TAP's ``tck`` registers by 9 ns. It now counts only
the ``clk`` registers, and added 13 buffers.

.. list-table::
   :header-rows: 1

   * - Trial
     - After the tree, setup / hold (ps)
     - After global routing, setup / hold (ps)
   * - first pass, SRAMs on the macro tree
     - -87.0 / +7.6
     - -84.5 / -12.6, 555 overflow
   * - SRAMs on register leaves
     - -0.1 / -27.6
     - -51.1 / -55.6, no repair
   * - and early branches delayed
     - +0.8 / +6.0
     - -71.6 / -84.4, no repair

Repair after global routing was tried on the last tree. Its hold pass had not finished its first
iteration after 90 minutes, while the same repair at the tree stage took minutes, so the top repairs
at the tree stage and again after detailed routing (the post-route repair stage), and not after global
routing. The worst setup path after global routing starts at ``u_part1/win_ready``, whose view gives
511 ps from the clock pin, and passes a 200 ps HB4xp67 hold cell that the tree stage's hold repair put
on it.

A detailed routing trial at 4 threads reached 12,387 violations after its first round (50 minutes). It
was stopped in its second round, when the routed partition was ready, to give the cores to the run
that make builds.
