Top second ECO: the whole run's last misses mended on kept routes
==================================================================

The whole ``signoff`` runs on the layout of :doc:`top_outline_8` left a few misses, each on a handful of cells. A new stage, ``flow/mccall_abe/eco2.tcl`` (``8_eco2.odb``), mends them on the first ECO's routed database and keeps the routes of every net it leaves alone, as the partition's second ECO does (:doc:`part_eco_5`). Timing in the stage comes from an extraction of ``7_eco.odb`` scaled to 1.12 and 0.88 times capacitance.

.. list-table::
   :header-rows: 1

   * - Miss (check, run)
     - Cause found
     - Fix in the stage
   * - grid: 406 supply pins on no net (whole run on :doc:`top_outline_8`)
     - ``global_connect`` skips cells marked do-not-touch (ODB-0383), and the 203 broadcast forks carry that mark
     - ``connect_supplies`` lifts the mark for the call, sets it again, and fails if any supply pin is left open; the final stage calls it too
   * - electrical: ``_24085_/Y`` 2.69 ns and 416 fF against 2.507 ns and 300 fF; ``wire5737/A`` 2.72 ns
     - ``_24085_`` is the NOR of ``u_part2`` and ``u_part3``'s ``mbist_fail``, at the east edge, driving a 1.36 mm route west; ``sg13g2_nor2`` has no size above 2
     - an ``sg13g2_buf_4`` half way between the NOR and its load, in the horizontal channel
   * - electrical: ``u_neq.u_neq1.u_macro/A_BM[4]`` 0.398 ns against 0.38 ns at the fast corner
     - one tie cell 400 um away drove the bit-mask pins of the upper solver SRAM
     - a tie cell for every eight tied SRAM pins, at their centre (34 new tie cells)
   * - antenna: ``res_last[3]``, Metal2 ratio 368.28 against 200 at ``hold5791/A``
     - the first ECO moved the hold buffer to its loads, 920 um north of ``u_part3``'s output pin, so the gate saw a long Metal2 run with no diffusion on it; five diode rounds did not clear it
     - an ``sg13g2_buf_4`` at the partition pin drives the long route
   * - lvs: VDD shorted to VSS; routing: short on Metal5 at (34.80, 39.28) um (whole run on the first version of this stage)
     - the grid stage joins each strip strap to the south VDD bar through a Metal5 bridge that runs to the strap's end; over the lower SRAM that end is 20.8 um inside the core, so the 14 bridges and their TopVia1 arrays crossed the SRAM grid's first VSS strap and its Metal4 via stacks (design review D7). A KLayout extraction of the GDS cut down to Metal5 and up, and then a check of the DEF's supply shapes, found exactly these 14 overlaps and no other
     - each bridge is cut back to 5 um inside the core with a 10 x 4 um TopVia1 array under the TopMetal1 join; the stage fails on any other Metal5 crossing of VDD and VSS
   * - slack: removal in ``shift`` at the fast corner, -0.001 ns at ``u_regs.u_apb_reset.stage1`` and ``stage2`` (same run); flat timing hold -0.001 ns in ``shift`` at the fast corner
     - in shift, ``test_mode`` bypasses the synchronizer and ``presetn`` reaches its flops directly, as the core's reset did before the first ECO
     - an ``sg13g2_dlygate4sd3_1`` in front of each ``RESET_B``; recovery there has 19.6 ns to spare

The grid stage itself (``pdn.tcl``) still draws the long bridges; the second ECO corrects them. Changing the grid stage would rebuild the top from its grid, which this session did not do.

Flow figures (``build/mccall_abe/eco2.log`` and ``final.log``, 8 threads):

.. list-table::
   :header-rows: 1

   * - Point
     - Setup (ns)
     - Hold (ns)
     - Other
   * - first ECO, extracted
     - 0.00
     - +0.07
     - 3 slew pins, 1 capacitance pin, 1 antenna net
   * - second ECO, routed
     - 
     - 
     - 39 cells legalized; 23,556 nets kept, 6 dropped, 50 new; routing violations 167, 49, 22, 0; 0 antenna violations
   * - final, extracted
     - **+0.19**
     - **+0.07**
     - no slew or capacitance violation; decap in 93.8% of the empty row space

The project's own checks on the final netlists and databases (``make check-sim``, ``make check-phys``): scan shift passes through the partition's four chains and the top's five (3,246, 3,246, 3,246, 3,236 and 338 flops, 0 bits wrong); the reset check and the input latency (4 cycles, limit 5) pass; flat timing passes in every mode at both corners (setup +0.029 ns in ``func`` at the slow corner, hold +0.033 ns in ``shift`` at the fast corner); floorplan, spares (1.97% at the top), decap (93.8%) and IR pass (top and partition added: VDD 17.47 mV, VSS 9.32 mV; flat: VDD 22.54 mV, VSS 22.64 mV, limit 24 mV). Utilization misses on the partition (57.6% against 53 +- 2%), as listed before.

The whole ``signoff`` run on this layout (``signoff run signoff/mccall_abe.toml -j 12 --record``, 36 minutes, excerpt in ``runs/signoff_mccall_abe_9.txt``) ends with **SIGNOFF PASS mccall_abe**, 30 checks passed: setup +0.186 ns and hold +0.066 ns over every mode and corner with the partition's timing views, electrical, antenna, grid, routing, drc (3 of 3, 34 minutes) and lvs (11 of 11, the partition and the SRAMs as black boxes) among them; power 65.10 mW at the top with each partition at its own run's 12.94 mW. Its figures are in ``runs/signoff.csv``. An earlier whole run on the first version of this stage had failed on the Metal5 short (lvs, routing) and the 1 ps removal miss, and, with a partial run on the first ECO's layout, showed that the pending rows of electrical, antenna, grid, drc, levels, rtl and lvs no longer had a miss under them; those rows were removed, and the flat timing row once ``make check-phys`` passed.

Both levels were then run with the release bars on the same layouts (``signoff run ... --release``, 6 cores each, side by side): **SIGNOFF PASS abe_part** (29 passed) and **SIGNOFF PASS mccall_abe** (31 passed, record included, which compares the run's figures with ``runs/signoff.csv``). Excerpts: ``runs/release_abe_part_9.txt`` and ``runs/release_mccall_abe_9.txt``.
