Top level, routed from the routed partition's views
===================================================

``make part-final part-abstract top-final`` built the top on commit 4ff70f2 at 12 threads, from the
views of the partition's clean routing (`pcl_part_route_3.rst <pcl_part_route_3.rst>`_), with the
floorplan and clock tree of the trials in `pcl_top_route_2.rst <pcl_top_route_2.rst>`_. The top
repairs at the tree stage only; the final stage reads the detailed route.

.. image:: pcl_top_route_3.png

Clock tree
----------

The routed partition's views put its registers later than the earlier views did, so the register
trunk got one more delay stage::

    cts: top registers at 508.0 ps, partition registers at 791.9 ps
    cts: 11 delay stages, top registers now at 836.9 ps
    clock balance: 51 buffers added, mean register arrival 844.0 ps, worst register 133.6 ps from it

Hold repair inserted 649 buffers for 1,296 endpoints.

Routing
-------

Global routing left no overflow. Detailed routing reached 0 violations in 27 rounds and 54 minutes
(peak 17 GB)::

    11445 1976 1550 193 29 9 5 3 3 2 2 2 2 2 2 1 1 1 1 1 1 2 2 1 1 1 0

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
   * - clock tree
     - -35.8
     - -45.3
     - +0.7
   * - global routing, no repair
     - -95.7
     - -60,173
     - -47.8
   * - final, extracted
     - -92.8
     - -17,187
     - -24.4

The worst setup paths start at ``u_part1``'s ``win_ready`` and end in the window former
(``u_window/win_key[0]_reg``, -92.8 ps). The final report also lists 29 slew misses, the worst 392 ps
against 320 ps on clock pins of ``u_window/u_bist``, on leaves that the SRAM clock pins joined.

What failed or was not checked
------------------------------

- Setup, hold and slew miss, with no repair after the tree stage. The post-route repair stage is not
  in the chain (`pcl_part_route_3.rst <pcl_part_route_3.rst>`_).
- The whole sign-off run of the top is recorded in the runs table when it ends.
