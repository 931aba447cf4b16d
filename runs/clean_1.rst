Clean clone from an empty build folder, under load
==================================================

A clone of the repository at commit 0e25ee0, with ``build/`` on a new empty folder, ran
``nice -n 19 make signoff-pcl_part`` at the Makefile's 12 threads (``NUM_CORES``) and 4 sign-off jobs, while the
top's tenth routing (``pcl_top_route_10.rst``) ran its placement, tree, global and detailed routing at 12
threads beside it on the same 15 cores. That target builds the partition from synthesis to GDS, writes its
timing views and runs ``signoff run signoff/pcl_part.toml`` whole. The partition's flow inputs are the same at
commit 6853fe2, the flow of the tenth routing: the stage input lists (``build/pcl_part/*.inputs``) of the clone,
pulled to 6853fe2, hashed the same, and ``make top-final`` there started at the top's synthesis.

A first attempt was stopped by hand 21 minutes into its detailed routing (a ``pkill`` meant for the top's
routing also matched it); its folder was emptied and the run started again. The figures below are the second
run's.

Wall time
---------

.. list-table::
   :header-rows: 1

   * - Step
     - Start (UTC)
     - Minutes
   * - synthesis
     - 15:00:15
     - 0.7
   * - floorplan
     - 15:00:56
     - 0.8
   * - global placement
     - 15:01:41
     - 4.7
   * - detailed placement and scan
     - 15:06:24
     - 0.5
   * - clock tree
     - 15:06:55
     - 13.6
   * - global routing
     - 15:20:30
     - 5.9
   * - detailed routing
     - 15:26:22
     - 59.7
   * - repair, final, GDS
     - 16:26:01
     - 3.2
   * - timing views, SS, TT and FF
     - 16:29:14
     - 1.8
   * - ``signoff run signoff/pcl_part.toml -j 4``
     - 16:31:04
     - 43.7
   * - whole target
     - 15:00:15 to 17:14:48
     - 134.6

Verdict
-------

::

   SIGNOFF PASS pcl_part: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``lock`` is not applicable in a clone that has no copy of the specification's locked limits beside it, so
sign-off compared nothing there; in the working checkout it passes. ``record`` passed all 21 figures against
``runs/signoff.csv``: setup +5.5 ps and hold +6.2 ps, 53.97% utilization, 24,400 um2, 8.03 mW, mutants 100%.

Same result as the working build
--------------------------------

``sha256sum`` of the clone's files against the working build of the sixth partition routing
(``pcl_part_route_6.rst``), which was made without load:

.. list-table::
   :header-rows: 1

   * - File
     - Result
   * - ``synth.v``, ``3_place.odb``, ``5_2_route.odb``, ``6_final.odb``, ``6_final.v``
     - equal
   * - ``pcl_part.lef``, ``pcl_part_SS.lib``, ``pcl_part_TT.lib``, ``pcl_part_FF.lib``
     - equal
   * - ``6_final.spef``
     - equal once the ``*DATE`` line is left out
   * - ``6_final.gds``
     - same size; 1,026 bytes differ, and KLayout's ``LayoutDiff`` finds the two layouts equal (171 cells each),
       so the bytes are the records' time stamps

The partition's flow therefore repeats exactly at a fixed thread count, under load and from an empty folder.

The top in the same clone
-------------------------

The clone, pulled to commit 6853fe2, then ran ``nice -n 19 make top-final`` from 17:42:52 UTC, beside the working
build's stages after routing, sign-off runs, flat timing and own checks. Its stages up to detailed placement wrote
the same files as the working build of the tenth routing (``pcl_top_route_10.rst``): ``synth.v``,
``2_floorplan.odb``, ``3_1_global.odb``, ``3_place.odb`` and ``scan_chains.tsv`` have equal checksums. Its tree
stage did not: the two logs agree line for line, every figure of the tree, the repairs and the legalization
included, up to the stage's last ``optimize_mirroring``, which ended at 448,654.9 um of HPWL in the clone and
448,655.1 um in the working build. From there the two databases differ; the clone's global routing stage, which took
38.6 minutes where the working build's took 5.3, wrote a different ``5_1_grt.odb``. The same
command at placement gave equal results in both builds, so the difference is not explained by the inputs; what
in ``optimize_mirroring`` depends on the run was not found. So the top's flow is not shown to repeat exactly: its
tree stage did not, once, at 12 threads under load. The clone's detailed routing was still running when these
records were written, and the top was not signed off from it.
