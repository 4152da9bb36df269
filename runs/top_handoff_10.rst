Hand-off views without the ports' driving cells
===============================================

The partition's timing views, which the top's stages and its sign-off read, were written by ``flow/mccall_abe/partition_views.tcl`` from the partition's functional constraints. Those set ``sg13g2_buf_4`` as the driving cell of every input, and ``write_timing_model`` counts a port's driving cell into every arc from that port. The script's ``set_drive 0 [all_inputs]`` was meant to take the drivers out. A small test design shows that it does not: with and without ``set_drive 0`` after ``set_driving_cell``, the written views are identical. Writing the partition's views again from a copy of the constraints without ``set_driving_cell``, one corner a session, changes every clock arc:

.. list-table::
   :header-rows: 1

   * - Arc (``abe_part``, all pins)
     - Fast corner, old minus new (ps)
     - Typical (ps)
     - Slow corner (ps)
   * - ``clk`` clock tree path, min and max
     - 71 to 82
     - 127 to 158
     - 250 to 293
   * - Input hold constraints
     - 44 to 75
     - 82 to 144
     - 154 to 269
   * - Input setup constraints
     - -75 to -44
     - -144 to -82
     - -269 to -154
   * - Clock to output
     - 0 to 82
     - 0 to 156
     - 0 to 289

With the old views the top saw the partition's clock, and so its outputs, too late, which reads hold on paths out of the partition too good (design review D8). The LEF abstract is the same byte for byte.

Fix
---

A new stage, ``flow/common/handoff.tcl`` (``make handoff``), writes the hand-off views of both levels from their final databases and extractions, one corner a session, from the functional constraints without the driving cells. It fails when the constraints do not hold exactly one ``set_driving_cell`` (seen failing on a copy without it: ``handoff: expected one set_driving_cell in the abe_part constraints, found 0``). The Makefile copies the GDS, netlist, SPEF and constraints of each level beside the views in ``build/handoff``. The top's sign-off configuration now reads the partition's hand-off views.

The views that the top's own stages read (``build/mccall_abe/abe_part``) still count the driving cells, because the signed-off layout was built with them from the clock tree on, and ``make`` must rebuild that layout. Their script lost the ineffective ``set_drive 0``; the view it writes is unchanged byte for byte. They are to be replaced by the hand-off views when the top is next rebuilt from its clock tree.

Results
-------

``signoff run signoff/mccall_abe.toml -j 10 --record`` on the unchanged final layout of :doc:`top_eco2_9` (``runs/signoff_mccall_abe_10.txt``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Old views (:doc:`top_eco2_9`)
     - Hand-off views
   * - Verdict
     - SIGNOFF PASS, 30 passed
     - SIGNOFF PASS, 30 passed
   * - Setup slack
     - +0.186 ns
     - +0.223 ns
   * - Hold slack
     - +0.066 ns
     - +0.060 ns

The run with the release bars (``signoff run signoff/mccall_abe.toml --release -j 10``, ``runs/release_mccall_abe_10.txt``) also ends with SIGNOFF PASS, 31 passed, the record of the figures above included.

The ``signoff`` run with only the timing groups, on copies of the new views before the configuration was changed, had given the same slack. Flat timing over both levels (``make phys-flat-timing``), which reads no view, was run again and gave the figures of :doc:`top_eco2_9`: setup +0.029 ns in ``func`` at the slow corner, hold +0.033 ns in ``shift`` at the fast corner. The hand-off views were not compared with flat timing arc by arc, and the top's own views have not been read by any level above.
