Top closure on the signed-off partition
=======================================

These runs build the top from its floorplan on the views of the signed-off partition (1,316.64 x 941.22 um, its ``final.gds`` and ``clock_latency.txt`` of 2.220 ns), written one corner a session without the ports' driving cells. The top's synthesis is that of the earlier builds (its inputs unchanged). Timing is at the slow corner with 5% derates and 0.22 ns uncertainty; hold at the fast corner. Threads: 8.

Wire parasitics
---------------

The run record "Top global route without crossings on the 53% outline" left the partition clock branch moving by up to 0.44 ns from one global route to the next. The cause is the estimate, not the route. The platform's wire values (``setRC.tcl``) give each routing layer its own resistance: 2.54e-3 kohm/um on Metal2, 1.54e-3 on Metal3, 0.63e-3 on Metal4 and 0.68e-3 on Metal5. The extraction rules give the four layers one resistance, 0.44 ohm/um at minimum width, and the router moves the branch's 1.4 mm channel run between Metal3 and Metal5 as other nets change. The estimate then moved the branch by a third of a nanosecond where the extraction sees almost nothing.

A fit on the earlier routed top (the signed-off 3,659.52 x 1,980.72 um layout: its own global route estimated, against the extraction of its detailed route before its ECO, slow corner):

.. list-table::
   :header-rows: 1

   * - Estimate
     - ``u_part0/clk``
     - ``u_part1/clk``
     - ``u_part2/clk``
     - ``u_part3/clk``
     - Registers' mean
   * - extraction of the detailed route
     - 2.185
     - 2.263
     - 2.564
     - 2.559
     - 4.695
   * - platform values
     - 2.053
     - 2.094
     - 2.235
     - 2.236
     - 4.699
   * - 0.6e-3 kohm/um on all four layers, Metal5 at Metal4's capacitance
     - 2.146
     - 2.202
     - 2.369
     - 2.369
     - 4.693
   * - 0.8e-3 kohm/um, the same
     - 2.217
     - 2.287
     - 2.488
     - 2.488
     - 4.725
   * - 1.0e-3 kohm/um, the same
     - 2.284
     - 2.365
     - 2.606
     - 2.607
     - 4.760

Arrivals in ns. With Metal5 at the platform's own capacitance (0.86e-4 pF/um, half of Metal4's) every setting put the east pins 0.2 to 0.5 ns early. The top's stages from the clock tree on now read ``flow/mccall_abe/rc.tcl``: the platform's values, then 0.8e-3 kohm/um on Metal2 to Metal5 and Metal5 at Metal4's capacitance. Three global routes of the same database (the run record's run 9) then gave:

.. list-table::
   :header-rows: 1

   * - Route
     - Estimate
     - ``u_part0/clk``
     - ``u_part2/clk``
     - Registers' mean
   * - 1
     - platform values
     - 1.576
     - 1.770
     - 4.324
   * - 2
     - platform values
     - 1.689
     - 2.139
     - 4.348
   * - 1
     - ``rc.tcl``
     - 1.669
     - 1.955
     - 4.306
   * - 2
     - ``rc.tcl``
     - 1.681
     - 1.968
     - 4.307

The partition pins moved by 0.012 to 0.013 ns between routes with ``rc.tcl`` and by 0.113 to 0.369 ns with the platform's values. A setting of set_layer_rc with a resistance alone sets the layer's capacitance to nothing; those first trials (all pins within 0.03 ns of each other) are not counted.

Each partition its own target
-----------------------------

The branch to the four partitions has a root by the clock port and a leaf buffer at each partition's clock pin; the east leaves sit 1.4 mm further along the channel. The balance loop brought the latest leaf to its lead and left the west ones 0.2 to 0.3 ns early, which missed hold at the top's result registers. Each partition is now a group of its own: its lead is measured at its clock pin, and a delay goes in front of its leaf buffer. A ``sg13g2_buf_4`` (about 0.1 ns) joins the delay cells, since the smallest of those (0.35 ns) overshoots such gaps.

Run 1
-----

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Other
   * - views, floorplan to grid
     - 1 min, 1 min
     - 
     - 
     - 
     - views written from the signed-off partition, one corner a session
   * - placement
     - 3.5 min
     - 0.00
     - 0.00
     - -0.69
     - 40 ties at partition pins, 185 broadcast forks, 1,063 antenna diodes, 279 SRAM pin registers seated
   * - clock tree
     - 5.5 min
     - -0.04
     - -0.05
     - +0.05
     - five balance rounds: registers at 3.584 ns; leads 2.267, 2.160, 2.119 and 2.118 ns for 2.220 (``u_part0`` to ``u_part3``), SRAM 0.785 ns for 0.800
   * - global route
     - 5 min
     - **+0.03**
     - **0.00**
     - **+0.05**
     - 0 overflow; the balance found every branch within 0.1 ns (leads 2.252, 2.164, 2.124, 2.123 ns; SRAM 0.789 ns) and added nothing; -0.37 ns before repair, 91 buffers in 90 nets; channels 72.4% and 73.3%

The leads at the global route are those of the tree within 0.016 ns. The worst path at the tree was the solver's clock-gate enable (``u_neq.u_solver.pinned[1]`` to its gate, -0.04 ns). The project's floorplan check on ``5_groute.odb`` passes all 21 items.

Detailed route, run 1
---------------------

The route stage (8 threads) repaired the global route's antennas (270 violations down to 0 in eight rounds), placed 91,605 decap cells and started the detailed route at 01:55. The violations fell from 20,504 after the first pass to 1,183 after the 11th round, 92 after the 15th and 1 after the 22nd (at about 03:47). Almost all of them lay in the strip's north-east corner at the horizontal channel's mouth: of the 1,183 in the report after the 10th round, 1,038 were shorts and 145 spacing violations, 1,123 of them in one 200 um square, x and y from 800 to 1,000 um, on the broadcast nets (``bc_data``) and their forks. The last one, from the 22nd round on, is a Metal5 short between ``broadcast_fork_69_out`` and ``broadcast_fork_121_out`` at (977.38, 977.66) um, the corner of ``u_part1``'s outline (980.16, 976.92 um). There ``broadcast_fork_121_out`` comes up on Metal4 in the column between x 972 and 979 um along the partition's west edge and turns east on Metal5 in the channel's first gcell row, where ``broadcast_fork_69_out`` runs east on Metal5 as well. The router kept that short through its 46th round; its rounds took up to 11 minutes each by then, and the run was stopped at 04:32, with no database written.

Detailed routes now stop after 30 rounds, and the top's ECO drops the wires of every net that the route's last report names, so that the global route of the ECO gives them new guides (``eco_drop_violating_wires``; it stops the stage on a missing report or a net that is not in the design, seen on both). The second ECO does the same with the first one's report. Run 2 routes the same global route again, with 14 threads.

Route adjustment in the strip, tried at global route
----------------------------------------------------

Most of the detailed route's time goes to the strip's north-east corner. A global route of run 1's ``5_groute.odb`` (1 thread, 12 minutes, beside run 2) with the strip given adjustments of 0.65 on Metal2, 0.5 on Metal3 and 0.15 on Metal4 and Metal5 (``set_global_routing_region_adjustment`` west of the array, 0.2 elsewhere) overflowed 13,867 times, with 11,757 markers in the congestion report spread over the partitions' outlines as well (about 590 in each 200 um square along y 400 to 600 um from x 1,000 to 2,200 um), where no signal may run. Its report also gave Metal3 and Metal5 resources of about 18 million, against the tens of thousands that a layer of this die has, so the region command did not act as read and the run says nothing about the strip. It was not taken further, and no detailed route was run on it.

Detailed route, run 2
---------------------

Run 2 (14 threads) reproduced run 1's violation counts round by round (20,504, 9,002, 8,610, 2,852 ... 1,183 after the 11th round, 1 after the 22nd) and was no faster in the later rounds, which the strip's corner at the channel mouth holds up. It stopped at its 30th round with the one short left, at about 06:30. The check found 29 antenna violations; after their repair the second detailed route started from 3,354 violations and was at 87 after its 11th round at 06:58, when this record was written. The second pass ended at its 30th round with 2 violations, both Metal5 shorts between broadcast forks at the same corner (``broadcast_fork_69_out`` with ``broadcast_fork_121_out`` at (977.38, 977.66) um, ``broadcast_fork_82_out`` with ``broadcast_fork_139_out`` at (970.54, 981.86) um), and 3 antenna violations; the stage wrote ``6_route.odb`` at 07:37. The route stage took 3 h 4 min at 14 threads (04:33 to 07:37), about two hours of it in the rounds at the corner.

Extracted before the ECO
------------------------

The extraction of the routed layout (``7_eco_before_slow.spef``) reads setup -0.97 ns, TNS -27.06 ns, and hold -0.04 ns, where the global route's estimate read +0.03 ns; the earlier outline's layout read -0.08 ns at the same point. The partition clock pins arrive at 1.198, 1.295, 1.348 and 1.345 ns against the registers' mean of 3.484 ns, leads of 2.29, 2.19, 2.14 and 2.14 ns for 2.22, close to the estimate's. The misses are not in the clock branches. The worst paths end in the result collector (``u_results.beat_index``, ``u_results.fifo``, ``res_ready``) and are carried by small drivers on long wires that the estimate had met: from ``res_ready[3]``, a ``sg13g2_buf_2`` (``place3460``) drives 0.50 pF at 1.58 ns of slew and a ``sg13g2_nand2_2`` 0.38 pF in 2.56 ns (-0.97 ns); on the collector's grant path a ``sg13g2_nor2_1`` drives 0.12 pF at 1.57 ns (-0.61 ns). So the fitted resistance, taken from the clock trunk, is optimistic for the long signal nets of the strip, and the repairs at the global route left them weak. The ECO's first step repairs slew and capacitance on the extraction; its result was not in when this record was written. The estimate for signal nets (the platform's values for short nets, or a fit on signal nets of the extraction) is the next thing to settle, at global route against this extraction.
