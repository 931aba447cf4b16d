Lookup partition, fourth routing: rebuilt from the frozen RTL
=============================================================

``make part-final part-abstract`` rebuilt the partition from synthesis on commit 3ce6056, at 12
threads, from the RTL of commit db5f7f7 (the packed lane state of the reorder buffer and the bank
check guard). The flow reads one Liberty release of each cell group, the one that sign-off reads,
where it had loaded both of the kit's SIMPLE releases for some corners. A trial of a fanout limit of
32 at global routing (see below) was taken back, and the global routing stage run again wrote the
same database byte for byte, so the stages after it stand.

.. image:: pcl_part_route_4.png

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Notes
   * - global placement
     - -30.2
     - n/r
     - estimated wires, ideal clocks
   * - detailed placement, scan stitched
     - +12.2
     - n/r
     - eight chains of 910 and 911 flops
   * - clock tree
     - +2.5
     - +6.4
     - 16 balance buffers, worst register 37.8 ps from the mean arrival; 18 hold buffers
   * - global routing
     - +0.3
     - +4.1
     - no overflow (M2 the busiest at 38.0%, M3 35.1%); 217 hold buffers; 53% utilization with the SRAMs
   * - detailed routing
     - n/r
     - n/r
     - 0 violations after 7 rounds (13,446, 1,771, 1,113, 29, 1, 1, 0), 49.5 minutes
   * - repair after routing
     - +8.2
     - +5.8
     - one hold swap and one slew swap (threshold voltage only)
   * - final, extracted
     - +2.5
     - +5.8
     - the flow's own reading at SS and FF

The stages from synthesis to the three timing views took 1 h 11 min.

Sign-off
--------

``signoff run signoff/pcl_part.toml -j 4 --record``: SIGNOFF FAIL, 25 checks passed, ``electrical``
failed, and ``rtl`` failed only on its stale pending row (the check itself passed: the register
pairing now holds, with 16 of 23,393 compare points resting on 20,000 random cycles at
``u_rob.leader``). With that row removed and a row for ``electrical`` added, the whole run
``signoff run signoff/pcl_part.toml -j 3 --record`` ended SIGNOFF OPEN: 26 checks passed and
``electrical`` is open.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, worst of all modes
     - +2.6 ps (func and bist, SS)
   * - hold slack, worst of all modes
     - +5.8 ps (FF), +15.2 ps at SS
   * - port registers' clocks, worst from the mean
     - 26.9 ps
   * - clock pin slew, sign-off's figure
     - 53.0 ps (limit 60 ps at TT)
   * - IR drop
     - 0.18% (1.27 mV)
   * - cells, area, wire
     - 52,369 placed cells, 7,222 um2 of standard cells, 378,240 um of wire
   * - power, sign-off's figure
     - 8.16 mW, of it 7.30 mW in the SRAMs' Liberty

The worst setup path enters on ``ovf_req_ready``, whose budget counts from the registers' mean
arrival, and ends at the reorder buffer's walk state::

    0.9610 v input external delay
    0.9654 v ovf_req_ready (in)
    0.9870 v input29/Y (BUFx6f_ASAP7_75t_SL)
    ...
    1.2360 ^ u_rob/walk_wait[0]_reg/D (SDFHx1_ASAP7_75t_L)
    1.2887 ^ u_rob/walk_wait[0]_reg/CLK (capture, 0.9410 later)
    0.0026   slack (MET)

Slew, the one miss: one net, ``g_bank[2].u_bank/net3991`` (70 loads, 66 to 97 fF), is over the
320 ps limit at its far loads: 342 ps at SS, 358 ps at TT and 385 ps at FF (22, 28 and 32 pins). Its
BUFx24 driver's own edge is 16.6 ps at FF, so the resistance is in the detailed routes. Global
routing read its worst load at 204 ps. A fanout limit of 32 at the global routing repair was tried:
it put 3,490 buffers on 329 nets, the scan enable's among them, left setup at -664 ps at a scan
enable pin and stopped global routing with an edge usage error, so it was taken back. The repair
after routing only swaps thresholds, and it made the driver SLVT.

Own checks on the final database: chain walk (8 chains, 910 and 911 flops, 7,282 of 7,282 scan
flops) and scan shift simulation of all 8 chains pass; the port registers' clocks at every mode and
corner are at most 26.9 ps from the mean (``make clock-ports-pcl_part``).

What failed or was not checked
------------------------------

- ``electrical``: the one net above. Splitting it needs a buffer and a route of its own after
  detailed routing, which the flow does not yet do.
- The hold margin is +5.8 ps at FF in the partition alone; flat timing of the whole die is the run
  that shows hold inside the partition as the top sees it.
