Hippocampus-PCL hand-off views
==============================

Hippocampus-PCL is handed to chip integration as one hard block, ``pcl_top``, which holds four placed copies of the
lookup partition ``pcl_part``. Every view is written from the final databases of both levels into ``build/handoff/``
by ``make handoff``, which reads ``build/pcl_top/6_final.*`` and ``build/pcl_part/6_final.*`` and never starts the
flow. Run ``make part-final top-final part-abstract handoff`` to rebuild the levels first. The target stops if a
database is missing or if the partition's timing views were not written from its final database.


Views
-----

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Written by
   * - GDS, top with the partitions' layout merged
     - ``pcl_top.gds``
     - ``flow/lib/gds.sh`` (copied)
   * - GDS, partition
     - ``pcl_part.gds``
     - ``flow/lib/gds.sh`` (copied)
   * - LEF abstract
     - ``pcl_top.lef``, ``pcl_part.lef``
     - ``flow/lib/handoff_model.tcl``, ``flow/lib/abstract.tcl``
   * - Liberty timing model
     - ``pcl_top_SS.lib``, ``pcl_top_TT.lib``, ``pcl_top_FF.lib``, ``pcl_part_SS.lib``, ``pcl_part_TT.lib``,
       ``pcl_part_FF.lib``
     - ``flow/lib/handoff_model.tcl``, ``flow/lib/abstract.tcl``
   * - routed netlist
     - ``pcl_top.v``, ``pcl_part.v``
     - ``flow/lib/final.tcl`` (copied)
   * - SPEF
     - ``pcl_top.spef``, ``pcl_part.spef``
     - ``flow/lib/extract.tcl``
   * - SDC of the top, one file a mode
     - ``pcl_top_func.sdc``, ``pcl_top_shift.sdc``, ``pcl_top_capture.sdc``, ``pcl_top_bist.sdc``
     - ``flow/lib/handoff_sdc.tcl``
   * - routed database
     - ``pcl_top.odb``, ``pcl_part.odb``
     - ``flow/lib/final.tcl`` (copied)
   * - scan chain definitions
     - ``pcl_top.chains``
     - ``scripts/handoff_chains.py``
   * - manifest
     - ``manifest.tsv``
     - ``scripts/handoff_manifest.py``

The manifest lists every file with its view, level, corner or mode, generator, the file that it was made from, its
SHA-256 checksum and the commit of the checkout that ran ``make handoff``. A commit that ends in ``+changes`` had
uncommitted edits to tracked files. Before it writes the manifest, the script checks that the top's GDS places four
partitions whose cell holds layout, that both abstracts have signal pins, obstructions and ``VDD`` and ``VSS`` pins on
their top supply layers (M8 and M9 at the top, M6 in the partition), that every model has setup, hold and
clock-to-output arcs, that every SDC creates the three clocks and that the chain file holds 32 chains.


Layout and abstracts
--------------------

The top's GDS is streamed with the partition's GDS merged in, so it contains the whole block. The SRAM macros of the
kit have no layout and remain empty cells in both files. Your flow must merge the SRAM layout before DRC and LVS.

The top's abstract is written by ``write_abstract_lef`` from the routed database. Its supply pins carry every strap of
the grid, M8 and M9 included, and its obstructions cover M1 to M9. Connect the bumps to the M9 straps as described in
the integration notes (section Supply).


Timing views
------------

Each Liberty model is written in a session that loads one corner only. With several corners loaded, the fast model
takes the slow clock-to-output delays. The models are timed in operation (``func``) with ``scan_en`` and
``test_mode`` free, so the scan inputs keep their hold arcs. The constraints of the top set up-time exceptions on
``scan_in`` and ``scan_en`` while those pins are free, so the top's model has no setup arcs on them. The models are
written from the constraints without their input drivers, because ``write_timing_model`` counts the driver of the
clock port into every arc. The clock sources have zero latency.

A model's setup and hold arcs are single values, timed at one edge rate at the input. The setup arcs are timed with
every data input at a 150 ps edge, and the hold arcs with a step edge, so both are pessimistic for any edge up to
150 ps. Each data input carries ``max_transition : 150`` at every corner, and your design must meet that limit at
the block's pins. With a faster edge only, the partition's model read a table write-data path 71.7 ps better than
the flat netlist, where a 205 ps edge entered the partition's input delay cell (``flow/lib/model.tcl``).

Note the following when you time the block with its model:

- The model carries the block's clock tree as ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs on each clock
  pin. They count only on a propagated clock, so set your clocks propagated.
- The model carries no on-chip variation derate. Apply your own margins for the block's internal paths.
- The clock-to-output arcs hold the arrival of the block's max analysis only, so hold checks on paths from the
  block's outputs are optimistic. ``write_timing_model`` writes no min arcs, and it ignores derates. The block's
  min analysis, with the fast side's pin capacitances and edges, reached each output earlier, so apply an early
  derate to the model's cell delays: 0.76 times your own early derate for ``pcl_top`` (``make check-model`` holds
  the model to that figure at every corner). The top applies 0.86 times its early derate to the partition's
  views in the same way (``constraints/pcl_top.sdc``, section Derates).

The SPEF is extracted once for each level, because the kit's extraction rules have one corner. Read the same file at
SS, TT and FF. The SDC files are the top's constraints resolved with ``write_sdc`` on the final database, one mode a
file, as sign-off reads them. They are derived views, not the sources. The sources are ``constraints/pcl_top.sdc``
and ``constraints/pcl_part.sdc``, which set the mode from the ``SIGNOFF_MODE`` variable. The input and output delays
refer to a register's clock pin inside the block (``-reference_pin``), so the files must be read with the block's
netlist and SPEF.


Scan chains
-----------

``pcl_top.chains`` is walked in the final databases of both levels, and its lengths are held to the chain view of
the top. Records are one a line, in chain order from ``scan_in`` to ``scan_out``:

.. list-table::
   :header-rows: 1

   * - Record
     - Fields
   * - ``chain``
     - chain number, scan input, scan output, length in cells, segments, lockup latches
   * - ``segment``
     - chain and segment number, clock, length in cells, then ``pcl_top`` or the partition instance with its scan
       input and output pins
   * - ``cell``
     - position from 0 at ``scan_in``, instance, cell, scan pin, output pin, inversion
   * - ``lockup``
     - instance, cell, clock
   * - ``end``
     - chain number

A segment is a run of cells on one clock. A new segment starts after every lockup latch and at every partition
boundary. The inversion is 1 where the value at the cell's scan pin is the inverse of the value shifted in at
``scan_in``. Every scan cell shifts out of ``QN``. Instance names are those of the database, with the brackets of
bus registers escaped and the partition cells under their partition instance (``u_part0/...``).
