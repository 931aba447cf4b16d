Top level, fifth pass: rebuilt on the frozen RTL, SRAMs in the clock balance, hold repair at global routing
=========================================================================================================

``make top-final`` rebuilt the top from synthesis on commit 39cd27d, at 12 threads, on the views of
the rebuilt partition (`pcl_part_route_4.rst <pcl_part_route_4.rst>`_) and the RTL of commit db5f7f7.
Each change answers a finding of the fourth pass (`pcl_top_route_4.rst <pcl_top_route_4.rst>`_) or of
trial runs of the tree and global routing stages on early partition views, made before this run.

.. list-table::
   :header-rows: 1

   * - Change
     - Finding
   * - the SRAMs take part in the balance of gates and leaves
     - a trial left the line buffers on the arrival of the leaf inputs, up to 200 ps ahead of the
       registers that drive their addresses: setup -160 ps at a read address after the tree
   * - each SRAM's buffer (now BUFx12) stands at its clock pins, with a feed buffer beside a leaf
       further than 10 um away
     - at the pin alone, its input wire loaded the shared net (67.5 ps clock slew at TT in the fourth
       pass); beside the leaf alone, it drove the wire and the pins with a 157 ps edge at FF
   * - tree buffers whose loads see more than 45 ps at SS are made BUFx12 before the balance
     - clock slew at TT on leaves beside the overflow SRAMs
   * - hold repair at the tree stage with 25 ps more hold uncertainty at the SRAMs' clock pins
     - routing took up to 50 ps of hold at the SRAM inputs in the fourth pass
   * - hold repair at global routing (setup and slew repair stay off there)
     - global routing read hold within 3 ps of the extracted routes in the fourth pass; a trial of
       slew repair there put 2,425 buffers on 285 nets and left setup at -653 ps
   * - the ``rst_n`` bound adds the registers' mean clock arrival
     - a trial read setup -131.6 ps from ``rst_n`` to its synchronizer: the port's input delay counts
       from the mean arrival, which ``-ignore_clock_latency`` leaves in
   * - the scan outputs are bounded by the tester cycle outside scan
     - output setup at ``scan_out[5]`` missed the one-period bound by 90 ps

.. image:: pcl_top_route_5.png

Clock tree and routing
----------------------

The top's registers were at 506.8 ps at SS after the tree, the partitions' at 752.6 ps (clock pin
plus the views' insertion), so nine delay stages went in at the port. Thirteen tree buffers were made
BUFx12, the balance step added 42 buffers (worst register 74.0 ps from the mean of 780.0 ps), and
five of the nine SRAMs got a feed buffer (10.0 to 73.9 um from their leaf). Hold repair took 65
buffers at the tree stage, against 2,586 in the fourth pass, and 58 at global routing.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Notes
   * - detailed placement
     - +1.3
     - n/r
     - estimated wires, ideal clocks
   * - clock tree
     - -7.0
     - -32.9
     - one scan input of the overflow's response register left at -32.4 by the repair
   * - global routing, hold repaired
     - -87.7
     - -12.5
     - no overflow (M3 the busiest at 34.2%)
   * - detailed routing
     - n/r
     - n/r
     - 0 violations after 8 rounds (13,276, 2,905, 2,288, 167, 61, 14, 14, 0), 28.5 minutes
   * - repair after routing, final
     - +6.4
     - -40.9
     - 1,851 setup, 91 hold and 14 slew swaps; the flow's own reading at SS and FF

The repair stage's in-session readings jumped again (setup -85.2 ps before, -1,589.8 ps after the
first round of 1,732 swaps, then -1,262.2 and -1,026.7 ps); the final stage, in a session of its own,
reads +6.4 ps.

Hold after routing
------------------

The worst hold paths at FF end on scan inputs and SRAM inputs in the window former. Their capture
leaves in the former's tree are slow: ``clkbuf_leaf_14_former_clk`` (BUFx8, 20 fF) takes 120.9 ps at
FF where the launching register's leaf takes 24.7 ps, so its registers are clocked late::

    377.5 ^ u_collect/unknown_add[1]_reg/CLK
    408.3 v u_collect/unknown_add[1]_reg/QN
    453.1 v hold9748/Y (HB4xp67_ASAP7_75t_R)
    453.2 v u_window/length_q[0][5]_reg/SI
    ...
    381.1 ^ clkbuf_1_1__f_former_clk/Y (BUFx12_ASAP7_75t_R)
    502.0 ^ clkbuf_leaf_14_former_clk/Y (BUFx8_ASAP7_75t_R)
    506.0 ^ u_window/length_q[0][5]_reg/CLK
    -40.9   slack (VIOLATED)

Global routing had read the same kind of leaf at 229.7 ps at SS in a trial, so the slow leaves are
in the routes, not only in the extraction. Why a leaf of 20 fF is that slow was not found.

Sign-off of the routed and swapped layout
-----------------------------------------

``signoff run signoff/pcl_top.toml -j 8 --record`` on the layout above (final stage from the threshold
swaps): SIGNOFF OPEN, 25 checks passed, and slack, clocks, electrical and levels open under their
pending rows. Setup is met in every mode and corner (+6.4 ps at SS); hold misses by 40.9 ps at FF
(45 to 47 endpoints), 27.1 ps at TT and 1.8 ps at SS; 13 data pins break the slew limit at SS and 8
at FF; 9 clock pins are over 60 ps at TT (79.6 ps at ``u_overflow/queue_q[0][9]_reg/CLK``, on a leaf
that gathers registers 78 um apart beside an overflow SRAM). The constraints of that run matched the
lockup latches ahead of a partition by any endpoint under ``u_part*`` rather than by the partition's
scan input pins; with the partitions read as timing views both select the same 32 latches, and the
committed constraints keep the narrower match (see the flat timing below).

Hold repair by delay cells after routing
----------------------------------------

A new stage, ``flow/lib/eco_hold.tcl`` (5_4_hold), now runs between the threshold swaps and the final
stage at the top. On parasitics extracted in a session of its own it found 85 endpoints under 10 ps
of hold (flow constraints, both corners), put 80 delay cells (HB1 to HB4, one or two an endpoint)
ahead of 76 of them, and left 9 whose setup slack did not cover three times the added delay and the
40 ps setup margin (D pins of ``u_window/left_q``, 22 to 70 ps of setup). Every other cell was locked
while the new ones were legalized; the wires of the 62 nets whose pins changed were destroyed and
those nets routed again. Detailed routing reached 0 violations in its first round, 19.4 minutes at 12
threads, though the round visits the whole die. The final stage then read setup +6.3 ps and hold
-16.0 ps (the flow's own reading at SS and FF), against +6.4 ps and -40.9 ps before.

Sign-off of the final layout
----------------------------

``signoff run signoff/pcl_top.toml -j 12 --record`` on the layout with the delay cells: SIGNOFF OPEN, 25 checks passed, and slack,
clocks, electrical and levels open under their pending rows (the last since the partition is open).
Setup is met in every mode and corner. Hold:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Before the delay cells
     - After
   * - func and bist, FF
     - -40.9 ps, 45 endpoints
     - -4.7 ps, 3 endpoints (``u_window/left_q`` D pins, left by the setup guard)
   * - shift and capture, FF
     - -40.9 ps, 47 endpoints
     - -16.4 ps, 5 endpoints (from ``scan_in[20]`` and ``scan_in[14]`` into scan inputs of the former)
   * - shift and capture, TT
     - -27.1 ps, 6 endpoints
     - -7.5 ps, 2 endpoints
   * - every mode, SS
     - -1.8 ps, 1 endpoint
     - met

Slew (13 data pins at SS, 8 at FF) and clock slew (9 pins at TT, 79.6 ps) are as before the delay
cells.

Flat timing and own checks
--------------------------

``make flat-sta`` on the final netlists and parasitics of both levels, with the committed constraints:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup WNS at SS
     - Hold WNS at SS
     - Hold WNS at FF
   * - func, bist
     - -301.8 ps (38 paths from lockup latches into the partitions)
     - +20.0 ps
     - -7.9 ps (10 endpoints)
   * - shift, capture
     - +697.5 ps
     - -4.6 ps
     - -40.1 ps (14 endpoints, from ``scan_in[20]`` and ``scan_in[14]``)

The lockup latches' false path matches the partition's scan input pin, which the flat reading does not
have; with the match widened to any endpoint under ``u_part*`` (tried on the layout before the delay
cells) flat setup in func was -38.9 ps on five paths from the top's registers into a partition. Hold
inside the partitions reads +5.8 ps at FF, as in the partition alone.

Own checks on the final databases: SLVT 4.19% at the top, 0.68% in the partition, 1.16% over the die
(``make check-vt``); floorplan, outline 414.67 x 296.19 um (1.4000:1), channels 11.93 um and the chain
walk (32 chains of 1,027 to 1,029 stages) pass (``make check-floorplan-final check-chains-pcl_top``);
idle power is 4.24% of full load at TT and 9.35% at SS (``make idle-power``); scan shift through all 32
chains passes on the final netlists (``make scan-shift-pcl_top``); BIST on the final netlists passes (4 runs, ``make bist-netlist``);
the top's port registers' clocks are at most 43.4 ps from the mean in func and bist at SS, against
47.05 ps, and 74.8 ps in shift and capture, whose 10 ns period allows 500 ps (``make
clock-ports-pcl_top``).

What failed or was not checked
------------------------------

- Hold at the five scan inputs in shift and capture and at three D pins in operation (above). The
  delay-cell stage judges the flow's constraints only, and leaves endpoints whose setup slack is short.
- The slow leaves of the former's tree are not explained.
- Slew on 13 data pins and the clock slew of one overflow leaf: no stage splits a net after routing,
  and the tree builder's cluster diameter did not hold on that leaf.
- The repair stage's in-session timing readings still jump; the final stage is trusted instead.
