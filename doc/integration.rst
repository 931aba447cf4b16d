Hippocampus-PCL integration notes
=================================

Hippocampus-PCL is one hard block, ``pcl_top``, with four lookup partitions inside. It takes a raster on a 64-bit
AXI4-Stream on its west edge and sends 128-bit records on its east edge. APB, TAP, clock, reset and scan pins are on
its south edge at the middle. The ports, registers and their rules are in the document Hippocampus-PCL interface, and
the design behind them is in Hippocampus-PCL specification. BIST, the TAP and scan are described for the test
engineer in Hippocampus-PCL test access. These notes say what the chip must provide and how to use the block.

A figure that names a run comes from the record of that run in the runs folder. Figures of the layout (pins,
insertion delays, power and IR drop) change with each rebuild, and those given here are from the latest records.


Outline and pins
----------------

The block is a rectangle of 409.37 x 292.41 um (1.4000:1), as measured on the final database by
``make check-floorplan-final`` on release 1.1 (`runs/clean_3.rst <../runs/clean_3.rst>`_). The partitions stand two
by two either side of a vertical spine: ``u_part0`` north-west, ``u_part1`` south-west, ``u_part2`` north-east and
``u_part3`` south-east, the east ones mirrored. The horizontal channels between them are 11.90 um wide.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports, in order along the edge
     - Layers, alternating from the first pin
     - Pin positions on the released die
   * - west, south to north, at the mouth of the west channel
     - 68: ``s_axis_tvalid``, ``s_axis_tready``, ``s_axis_tuser``, ``s_axis_tlast``, ``s_axis_tdata[0]`` to ``[63]``
     - M4, M6
     - y = 140.748 to 151.504 um
   * - east, south to north, at the mouth of the east channel
     - 130: ``m_axis_tvalid``, ``m_axis_tready``, ``m_axis_tdata[0]`` to ``[127]``
     - M4, M6
     - y = 140.700 to 151.504 um
   * - south, west to east, under the spine
     - 156: ``scan_in[0]`` to ``[31]``, ``paddr``, ``psel``, ``penable``, ``pwrite``, ``pwdata``, ``pclk``,
       ``presetn``, ``clk``, ``rst_n``, ``scan_en``, ``tck``, ``trst_n``, ``tms``, ``tdi``, ``tdo``, ``tdo_en``,
       ``prdata``, ``pready``, ``pslverr``, ``scan_out[0]`` to ``[31]``, buses from bit 0
     - M5, M7
     - x = 177.516 to 231.888 um

The flow spreads the pins of each edge evenly, each on a track of its layer. The west and east pins fill the
channel between points 0.5 um from the two partitions that border it, and the south pins fill the spine between
points 2 um from the partitions on either side. The positions above are those of the DEF of release 1.1's final
database (`runs/clean_3.rst <../runs/clean_3.rst>`_), the same as release 1.0's; each pin's shape is in
``pcl_top.lef`` of the hand-off views.


Routing layers
--------------

.. list-table::
   :header-rows: 1

   * - Layers
     - Use over the block
   * - M1, M2
     - signals, and the rails of the standard-cell rows
   * - M3, M4
     - signals (the SRAM macros block M1 to M4)
   * - M5, M6
     - signals, and supply straps at a 5.4 um pitch over the spine and inside the partitions, where M6 also holds
       the partitions' supply pins
   * - M7
     - top-level signals, and a VDD and a VSS strap 0.544 um wide every 10.8 um over the whole block
   * - M8, M9
     - supply alone, a VDD and a VSS strap 1.6 um wide every 10.8 um over the whole block, M9 meeting the bumps

The partitions route signals on M1 to M6 and the top on M1 to M7. No layer over the block is left for chip signals,
so route chip wires around it.


Supply
------

The block takes its supply from bumps at a 50 um pitch over its whole area, VDD and VSS in a checkerboard. Each bump
feeds the block's M9 straps of its own net under its 20 x 20 um pad, and those connections are the feed points of the
IR analysis. The bump grid is centred on the die, with as many columns and rows as fit at 50 um: 8 columns and 5
rows on this die. Counting columns from the west and rows from the south, the bump at column c and row r is VDD when
c + r is even. With 8 columns and 5 rows its centre is at x = (W - 350) / 2 + 50c and y = (H - 200) / 2 + 50r on a
die W wide and H tall, which on the released die puts the first bump at (29.687, 46.205) um. The chip's bumps must
stand at these places, because the IR sign-off assumes them.

The feed points that sign-off reads are in ``signoff/pcl_top.sources.toml``: 37 for VDD and 38 for VSS, on M9 straps
under the pads. The top's floorplan stage writes them for each build into ``build/pcl_top/power_sources.toml``, and
the committed file equals the one that the released build wrote.

The requirement allows 3% of static drop at 1.25 times the full-rate workload, which is 2.4% at the workload itself.
That budget belongs to the block, from the bumps to its cells, and it is shared between its two levels. Drop above
the bumps is the chip's own and must be kept out of it.

.. list-table::
   :header-rows: 1

   * - Drop at the workload
     - Limit
     - Measured
   * - block, bumps to cells
     - 2.4%
     - the two levels below together
   * - top level (``signoff/pcl_top.limits.toml``)
     - 1.9%
     - 1.31%, 9.17 mV on VSS, and 1.04% on VDD (release 1.1 sign-off, `runs/clean_3.rst <../runs/clean_3.rst>`_)
   * - partition (``signoff/pcl_part.limits.toml``)
     - 0.5%
     - 0.18%, 1.25 mV (release 1.1's partition sign-off, `runs/clean_2.rst <../runs/clean_2.rst>`_)

.. list-table::
   :header-rows: 1

   * - Power
     - Value
     - Source
   * - whole block at the workload, typical corner, sign-off's figure, which takes each partition at its own
       run's figure
     - 46.73 mW
     - ``runs/signoff.csv``, from the release 1.1 sign-off, `runs/clean_3.rst <../runs/clean_3.rst>`_
   * - one partition at the workload, sign-off's figure
     - 8.04 mW
     - release 1.1's partition sign-off, `runs/clean_2.rst <../runs/clean_2.rst>`_
   * - SRAM macros at the workload (18 x 1.4 mW and 7 x 0.5 mW)
     - 28.7 mW
     - the specification's macro figures
   * - standard cells with the stream stalled, share of full load
     - 4.43% at TT, 9.75% at SS (limit 15%)
     - ``make idle-power``, `runs/clean_3.rst <../runs/clean_3.rst>`_
   * - standard cells with the stream stalled, in mW
     - 2.08 mW at TT (of 46.88 mW at the workload), 3.87 mW at SS (of 39.65 mW)
     - ``make idle-power``, `runs/clean_3.rst <../runs/clean_3.rst>`_


Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Operation and BIST
     - Scan shift and capture
     - Notes
   * - ``clk``
     - 1.0625 GHz (941 ps)
     - 100 MHz
     - core clock
   * - ``pclk``
     - 100 MHz
     - 100 MHz
     - APB clock, 100 MHz assumed by the ``rst_n`` minimum
   * - ``tck``
     - 50 MHz at most
     - 50 MHz at most
     - TAP clock

The three clocks are asynchronous to each other in operation and BIST, and the block synchronizes each crossing
itself. The block's constraints use 28 ps of setup and 8 ps of hold uncertainty on all clocks. All clocks must run
during each reset, because the block resets synchronously. In scan, ``clk`` and ``pclk`` come from separate tester
channels whose edges at the block's pins must stay within 150 ps of each other (Hippocampus-PCL test access,
section Shift).

Clock arrival
~~~~~~~~~~~~~

Every port budget below counts from the mean arrival of its clock at the block's registers, at each corner, not from
the clock pin. That arrival is the clock at the pin plus the block's insertion delay. To use the budgets, balance the
chip's registers that talk to the block to that arrival, or take the difference from the chip's share.

.. list-table::
   :header-rows: 1

   * - Clock port
     - Modes
     - Insertion delay, SS
     - Insertion delay, TT
     - Insertion delay, FF
   * - ``clk``
     - ``func``, ``bist``
     - 725.4 ps
     - 527.1 ps
     - 410.9 ps
   * - ``clk``
     - ``shift``, ``capture``
     - 725.4 ps
     - 527.1 ps
     - 410.9 ps
   * - ``pclk``
     - all
     - 157.9 ps
     - 109.9 ps
     - 83.2 ps
   * - ``tck``
     - all
     - 161.0 ps
     - 115.1 ps
     - 89.3 ps

The figures are the mean arrival of each clock that the constraints count from, on release 1.1's layout (the
``clock_mean`` column of ``make clock-ports-pcl_top``, `runs/clean_3.rst <../runs/clean_3.rst>`_). The registers
on port paths lie at most 24.3 ps from that mean for ``clk`` at SS, 15.9 ps at TT and 16.2 ps at FF in operation and
BIST, and at most 30.4, 21.0 and 19.3 ps in shift and capture; 6.2 ps for ``pclk`` and 16.0 ps for ``tck``. The
partitions' registers see the clock through their own trees, 379.6 ps at SS, 268.3 ps at TT and 205.5 ps at FF after
their clock pins (`runs/clean_2.rst <../runs/clean_2.rst>`_). The top's tree clocks the four partition pins within
14 ps of each other at the tree stage. On release 1.0, timed flat, the reference register that the budgets count
from stood 18.6 ps later at SS than in the hierarchical reading, because the partitions' registers, which dominate
the die's mean, arrive later than the top's (section Known limits).


Port budgets
------------

The budget is the part of the cycle that the chip may use outside the block. The block's constraints drive each input
with ``BUFx4_ASAP7_75t_R`` and load each output with 10 fF, and the result outputs with 20 fF. An input must not
change before the mean clock arrival (a hold budget of 0). The edge at each data input pin must be at most 150 ps at
every corner, the limit that the block's Liberty models carry.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Operation and BIST
     - Scan shift and capture
   * - raster in
     - ``s_axis_*``
     - ``clk``
     - 380 ps
     - 3 ns
   * - results out
     - ``m_axis_*``
     - ``clk``
     - 470 ps
     - 3 ns
   * - APB
     - ``paddr``, ``psel``, ``penable``, ``pwrite``, ``pwdata``, ``prdata``, ``pready``, ``pslverr``
     - ``pclk``
     - 4.5 ns
     - 3 ns
   * - TAP
     - ``tms``, ``tdi``, ``tdo``, ``tdo_en``
     - ``tck``
     - 9 ns
     - 9 ns
   * - scan
     - ``scan_en``, ``scan_in``, ``scan_out``
     - ``clk``, or ``pclk`` for a chain that starts on ``pclk`` flip-flops
     - inputs held low
     - 3 ns
   * - resets
     - ``rst_n``, ``presetn``, ``trst_n``
     - ``clk``, ``pclk``, ``tck``
     - asynchronous
     - 3 ns, and 9 ns for ``trst_n``

The rasterizer must abut the west edge. The result wires may cross the die to the defect merger, because the output
register stands at the east edge. ``s_axis_tready`` and ``m_axis_tvalid`` are also gated by ``rst_n`` directly after
their output registers, so they fall as soon as ``rst_n`` does. Outside scan, ``scan_out`` is bounded to 10 ns but
sampled by nothing.


Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Assertion
     - Release
   * - ``rst_n``
     - 64 ``clk`` cycles, with ``pclk`` running at 100 MHz
     - asynchronous
     - synchronized inside
   * - ``presetn``
     - 4 ``pclk`` cycles
     - asynchronous
     - synchronized inside
   * - ``trst_n``
     - 2 ``tck`` cycles
     - asynchronous
     - asynchronous, as IEEE 1149.1 allows

With a slower ``pclk``, hold ``rst_n`` low for five ``pclk`` cycles and five ``clk`` cycles. Each reset may be used
alone. ``rst_n`` keeps the table contents, and after it the stream discards beats until a frame start. ``presetn``
clears the APB registers, CTRL.LOAD included, so a stopped stream resumes. ``trst_n`` stops a running BIST, whose
status then reads 0.

At power-up, assert ``presetn`` no later than ``rst_n`` is released, because ``s_axis_tready`` follows CTRL.LOAD,
which only ``presetn`` clears (Hippocampus-PCL interface, section Resets). Reset the TAP at power-up as well, with
``trst_n`` low or five ``tck`` cycles with ``tms`` high, because ``test_mode`` and ``bist_mode`` are TAP registers
and are unknown until then.


Registers and table loading
---------------------------

The APB register map is in Hippocampus-PCL interface, section Registers. Load the tables with the stream stopped. The
sequence is in the interface (section Table access). In short:

1. Write CTRL.LOAD = 1.
2. Poll STATUS until LOADED is 1. The block drains first, so records still in flight must be taken on ``m_axis``.
3. For each entry, write TBL_WDATA0 to 3 and TBL_INDEX, then TBL_CMD = 1. A class entry goes to all four copies at
   once.
4. Write CTRL.LOAD = 0.

A TBL_CMD access takes at most eight ``pclk`` cycles. One that returns ``pslverr`` wrote nothing, and one that returns
OKAY wrote every copy, even if ``rst_n`` came during it. Place the blank and
solid keys at their home entries, or their long stretches in real layout will walk chains and cut the throughput. If
STATUS.RELOAD is 1, memory BIST has started and the tables must be loaded again. Write 1 to that bit when you have
done so, after MBIST_RUN is no longer current.


TAP on the chip's chain
-----------------------

The block's TAP is meant to sit on the chip's TAP chain, with ``tdi`` and ``tdo`` in series with the other TAPs and
``tck``, ``tms`` and ``trst_n`` shared. It adds 4 bits to the chain's instruction register, and Capture-IR loads
0001. After Test-Logic-Reset its data register is IDCODE (``0x10c71001``, 32 bits), and BYPASS gives the usual
single bit. ``tdo`` changes on the falling edge of ``tck``, and ``tdo_en`` is high in Shift-IR and Shift-DR, for a
chip-level multiplexer or tri-state driver. The TAP has no boundary-scan register. The instruction codes are in the
interface (section Test access), and the data registers in Hippocampus-PCL test access, section TAP.

Keep the block in BYPASS, IDCODE or Test-Logic-Reset while other TAPs are used. While it runs BIST under MBIST_RUN,
every entry of the shared controller into Run-Test/Idle starts BIST again, so no data-register scan of the chain may
end in Run-Test/Idle then.


What the chip must hold
-----------------------

- Outside scan, hold every ``scan_in`` low and ``scan_en`` low. The block's constraints for operation and BIST take
  them as constants.
- In operation, ``test_mode`` and ``bist_mode`` must stay low, and neither they nor ``scan_en`` may change while
  the stream runs, because the constraints of operation take them as constants. Both modes are TAP instructions, so
  reset the TAP at power-up and never leave SCAN_MODE or MBIST_RUN loaded while the stream runs.
- Keep ``clk``, ``pclk`` and ``tck`` running during each reset.
- Keep ``m_axis_tready`` high when a table load or BIST starts, so that the block can drain.


Memory BIST and scan
--------------------

BIST runs March C- on all 25 macros at once at the core clock, driven from the TAP, and its procedure takes the
20,000 ``clk`` cycles of the limit. BIST overwrites the tables and the line buffers, so load the tables again
afterwards. The stream resumes at the next frame start.

The block has 32 scan chains of 1,018 to 1,020 flip-flops with 40 lockup latches, entered through the TAP
instruction SCAN_MODE. In each capture cycle the tester pulses only one of ``clk`` and ``pclk``, and your ATPG setup
must apply this rule. The procedures, the chain structure and the format of the chain definitions are in
Hippocampus-PCL test access.


Hand-off views
--------------

``make handoff`` writes every view of both levels from their final databases into ``build/handoff``, with a manifest
of generators and checksums. The views and their file names are listed in Hippocampus-PCL hand-off views. The
Liberty models of ``pcl_top`` are written in the ``func`` mode, one corner a session. The BIST and TAP procedure is
in Hippocampus-PCL test access, and the runs folder holds the record of each run.

Liberty model check
~~~~~~~~~~~~~~~~~~~

``make check-model`` times each Liberty model and its routed level with the same port constraints at SS, TT and FF,
and compares the worst setup and hold slack of every port. Both sessions use the operating clocks of the level's
constraints with zero source latency, no uncertainty and propagated clocks. Every input gets an input delay of 0 ps
against each clock that its model arcs name (``clk`` where they name none), and every output gets an output delay of
0 ps and a load of 10 fF. The level is timed on its final database with the hand-off SPEF and with its constraints
less their input drivers, loads, port delays and ``set_max_delay`` bounds, which a Liberty model can't hold. Inputs are
read while the outputs are unconstrained, so a path from an input through the block counts at its output only. The
level's input setup is read with a 150 ps edge at its data inputs and its input hold with a step edge, as the model
is made (Hippocampus-PCL hand-off views, section Timing views).

.. list-table::
   :header-rows: 1

   * - Port check
     - Rule (model slack minus level slack)
   * - input setup and hold
     - within 5 ps either way
   * - output setup (clock to output)
     - at most 5 ps; the model may be pessimistic, because its clock tree arc is the latest latency of the tree
   * - output hold
     - the level's earliest arrival at each output at least the model's early allowance times the model's
       arc: 0.86 for ``pcl_part``, which the top's constraints apply to its views, and 0.76 for ``pcl_top``,
       which you apply (see below)
   * - a port timed in one session only
     - fails

The check also reads the level with the derates of its constraints and reports how far the model's slack exceeds
that reading, since the model carries no derate. ``make check-model-bad`` shortens the SS setup arc of
``s_axis_tvalid`` in a copy of the top's model by 60 ps on both edges and requires the check to fail on that port,
and runs the check on the good top model with an early allowance of 0.99, which must fail on the outputs' hold.

The models' clock-to-output arcs come from the level's max analysis: ``write_timing_model`` writes no min arcs and
ignores derates. The level's min analysis, with the fast side's pin capacitances and edges, reaches each output
earlier, so a model read as it is is optimistic for hold on paths from the block's outputs. Apply the early
allowance to the model's cell delays in min analysis, on top of your own early derate; for example, with a 0.95
early derate::

   set_timing_derate -early [expr {0.95 * 0.76}] -cell_delay [get_lib_cells */pcl_top]

The check holds each model to its allowance at SS, TT and FF. ``make check-model`` on release 1.1's databases
(`runs/clean_3.rst <../runs/clean_3.rst>`_) measured the least ratio of the level's earliest output arrival to the
model's arc as follows. The partition's FF model misses its allowance by 0.001 at ``tbl_rdata[115]`` (275.6 ps
against an arc of 320.9 ps), so the top's hierarchical reading of hold from that output is 0.4 ps optimistic; the
flat reading, which times the partition's netlist, meets hold at FF by 10.7 ps on the top's endpoints. The top's
model, which you use, passes at every corner.

.. list-table::
   :header-rows: 1

   * - Model
     - Allowance
     - SS
     - TT
     - FF
   * - ``pcl_part``
     - 0.86
     - 0.872 (``tbl_rdata[117]``)
     - 0.866 (``tbl_rdata[115]``)
     - 0.859 (``tbl_rdata[115]``), under the allowance
   * - ``pcl_top``
     - 0.76
     - 0.817 (``pready``)
     - 0.819 (``pready``)
     - 0.823 (``pready``)

The top's output with the least ratio is ``pready``, launched on ``pclk``.

The SRAM models of the kit have a typical timing view only, so timing that rests on them, the Liberty model included,
is an estimate.


Known limits of this release
----------------------------

This is release 1.1, the build of commit 31bf456 on the RTL of commit 4e56502, whose whole sign-off runs and release
runs pass at both levels (`runs/clean_2.rst <../runs/clean_2.rst>`_ for the partition's whole run,
`runs/clean_3.rst <../runs/clean_3.rst>`_ for the top's and both release runs). Its build folder was started empty
at 4e56502 and brought to 31bf456 by ``make``, which reran each stage whose inputs' content changed. The limits
below are those that stay open, with the run that measured each.

- The worst port setup path, ``m_axis_tready`` into ``u_collect/m_axis_tdata[57]_reg``, meets by 2.4 ps at SS in
  sign-off, so the 470 ps budget of ``m_axis_tready`` has no room to spare. Flat timing of the whole die (``make
  flat-sta``) meets setup by 9.1 ps and hold by 5.7 ps in every mode at SS and FF. The insertion delays above are
  the mean over the top's registers, as sign-off reads them; the mean over every register of the die, partitions
  included, is later.
- The block is about twice its planned size: 51,714 placed standard cells a partition against 24,000, and about
  244,000 over the die against 113,000 (``make check-vt``, `runs/clean_3.rst <../runs/clean_3.rst>`_).
- Throughput meets 6.5 windows a cycle by 1.8% (6.615 at the least of nine workload cases in ``+test=workload``,
  `runs/bench_3.rst <../runs/bench_3.rst>`_).
- With ``presetn`` first asserted after ``rst_n`` has been released, ``s_axis_tready`` stays unknown in simulation
  until CTRL.LOAD is written, hence the power-up order above.
- The bench does not reach counter saturation, and the frame and row wrap at 65,536 is a run started by hand.
- Mutants survive at both levels (2 in the partition's run, 3 in the top's), each argued equivalent at the ports
  and not proved (`runs/mutants_3.rst <../runs/mutants_3.rst>`_).
- The Murphi models of the lookup ordering check output stalls with one key only, and the request queue cannot
  overflow at their size.
