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
