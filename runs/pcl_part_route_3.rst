Lookup partition, third pass to a clean route
=============================================

``make part-final part-abstract`` took the partition from synthesis to detailed routing on commit
1050dd3 at 8 threads, and on to its GDS and its three timing views on commit cc8d7c7 at 10 threads. The run changed three things against the second routing
(`pcl_part_route_2.rst <pcl_part_route_2.rst>`_), each from a report of that run.

.. list-table::
   :header-rows: 1

   * - Change
     - Cause in the second routing
   * - placement density 0.62 to 0.55
     - cells crowded the pin half of the core, where the router's M2 and M3 violations were
   * - early clock branches delayed toward the mean at the tree stage
     - the 134 registers behind one clock gate arrived 48 ps early, and sign-off's port skew read 57.6 ps
       against 47.05
   * - slew repair 20% under the limit
     - 29 pins over 320 ps at SS after extraction, although repair had met the limit on estimated wires

.. image:: pcl_part_route_3.png

Clock tree and global routing
-----------------------------

The balance step added ten buffers, two at gates and eight at leaves::

    clock balance: gate u_rob/_20941_ 74 registers 42.1 ps early, round 1, u_rob/clkdly_26332 ...
    clock balance: 10 buffers added, mean register arrival 468.8 ps, worst register 35.2 ps from it

Hold repair at the tree stage inserted 2,555 buffers (4,294 in the second routing), and utilization
is 53%. Global routing left no overflow, with M2 at 37.6% and M3 at 35.6% of their capacity.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - detailed placement
     - +7.5
     - n/r
   * - clock tree
     - +3.2
     - +8.4
   * - global routing
     - +0.8
     - +8.2
   * - final, extracted
     - +8.3
     - -8.1

Detailed routing
----------------

Detailed routing reached 0 violations in seven rounds and 2 h 29 min (peak 22 GB)::

    13083 1713 1040 14 1 1 0

Final timing
------------

The final stage's report, with the kit's extraction at both corners, has no slew, capacitance or fanout
violation. Two input ports miss hold at SS, because their registers' clock arrives 68 ps after the
port's reference latency::

    u_table/request_bank[1]_reg/D   460.06  451.97   -8.09 (VIOLATED)   from tbl_addr[9]
    u_table/access_wdata[1]_reg/D   456.10  455.48   -0.62 (VIOLATED)

Post-route repair
-----------------

The post-route repair stage added 48 hold buffers and 11 slew buffers and resized two cells, and
routed 121 nets again. Its detailed routing then swept the whole die and left 1,268 violations after
its first round, about 40 minutes in. It was stopped, and the final stage reads the detailed route
without it, so the two hold misses stay open.

What failed or was not checked
------------------------------

- The two hold misses at the input ports above.
- The post-route repair stage does not yet leave a clean route.
