Diodes at the block edges
=========================

The final GDS of the signed-off top (run record "Whole make signoff from an empty build") breaks the antenna rule on nets that cross a block's edge, when the gates and wires inside the partitions and the SRAMs are counted and a diode or driver protects a gate only from the layer that joins them. ``check_antennas`` in the flow and ``signoff`` do not see those gates. This run rebuilt the partition with a diode beside each such gate, signed it off, and started the top on it.

What the flow now does
----------------------

``flow/common/block_diodes.tcl`` (Project plan, "Test, spares and fill"):

- Before the partition's global placement, each SRAM input pin and each input port gets an ``sg13g2_antennanp`` on a site of its own, FIRM, in its row's orientation: an SRAM pin's in the second row outside the halo, between the rows of its pin registers, and a port's at the core's edge, taken before the input registers are seated. Each diode carries its pin's name and goes back to that pin's net after ``buffer_ports`` and the repairs.
- The clock pins get theirs after the tree, since a diode on a clock net stopped the tree builder's latency balancing with a segmentation fault.
- Before global routing, each cell input that a port drives (at the top also each one that a partition output drives), each clock pin and each pin whose diode is more than 15 um away gets a diode FIRM on the site beside it, with its gate held through the legalization that follows. The partition's first ECO, which routes every wire again, does the same; the second and third ECOs and the top's ECOs take the nearest free site.
- The top reserves no sites before placement (see "Top" below).

Partition stages
----------------

The partition was built in the working checkout at 8 threads by ``make``, restarted after each flow fix at the stage that changed. Every stage ran from the content that HEAD holds for it: place to detailed route at d00e992 (23:10 to 23:27), first ECO at 4697d3b (00:04 to 00:21), second ECO at 07f5fd4 (00:27 to 00:32), third ECO and final at c3c0366 (01:02 to 01:08). The third ECO and the final stage ran at 6 threads beside the top's jobs; a rebuild at 8 threads may route them differently.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - placement
     - 1,343 diodes reserved, the farthest 12.9 um beyond the halo; utilization 46.4% (45.3% before)
   * - global route
     - 225 diodes added (226 gates held), 0 overflow, utilization 52.0%; WNS -0.181 ns and hold -0.070 ns in the stage's last report, on the new global route
   * - detailed route
     - 0 violations, 0 antenna violations
   * - first ECO
     - 18 diodes added; 0 antenna violations after two rounds; WNS -0.069 ns, hold +0.065 ns (extracted)
   * - second ECO
     - 11 diodes added; 0 antenna violations; WNS -0.071 ns, hold +0.072 ns (extracted)
   * - third ECO
     - ``_35242_`` sized from ``sg13g2_nor2_1`` to ``sg13g2_nor2_2``; 0 antenna violations; WNS +0.095 ns, hold +0.072 ns (extracted)
   * - final
     - 1,746 diodes in all; decap 84.0% of the empty rows

Before the third ECO existed, ``signoff`` failed the partition on one endpoint: setup -0.071 ns from ``in_start`` to ``macro_read[3]``, where a NOR2 of drive 1 drove 187 fF (1.94 ns). Everything else passed.

Partition results
-----------------

- ``signoff run signoff/abe_part.toml -j 4 --record``: **SIGNOFF PASS abe_part**, 29 passed, setup +0.095 ns, hold +0.072 ns, 12.264 mW, 409,392 um² of cells (``runs/signoff_abe_part_15.txt``).
- ``checks/phys/antenna.py`` on ``build/abe_part/final.gds`` (3 threads, 6 minutes): 2 gates at the limit, both in the flop ``in_data[99]``, at a ratio of 200 from Metal4; none over 220. PASS, with those two standing.
- ``checks/phys/diodes.tcl`` on ``build/abe_part/final.odb``: 3 of 1,578 pins without a diode within 15 um, the hold cells ``hold9509``, ``hold9423`` and ``hold9534`` on ``bc_data[36]``, ``[78]`` and ``[84]``, whose nearest diodes are 15.3, 15.7 and 15.7 um away (the second ECO's, in rows with no free site nearer). FAIL.
- The top's timing views written from this partition equal those that the top's clock tree read, except four values of ``scan_out[2]``'s clock-to-output tables, which differ by 0.00001 ns.

Top
---

With the sites reserved before the top's placement as in the partition (812 diodes), the top's placement read WNS -1.37 ns and TNS -60.64 ns, against -0.07 ns in run record "Whole make signoff from an empty build"; its clock tree ended at -0.80 ns after a setup repair of 20 minutes; and its global route was congested and read -9.25 ns before repair. That run was stopped. The same placement without the reservation, in a separate checkout, read WNS -0.04 ns and TNS -0.07 ns, so the top now puts its diodes in before global routing only. The top was started again from placement at 84041cb at 01:30 and reached:

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - placement
     - WNS -0.04 ns, TNS -0.07 ns
   * - clock tree
     - setup 0.00 ns, hold +0.05 ns
   * - global route
     - 927 diodes pushed in for 1,197 pins (371 gates held), 0 overflow markers, WNS +0.13 ns, hold +0.03 ns; channels 277 of 380 (72.9%) and 242 of 330 (73.3%) raw tracks at the worst cuts; 62 pins without a diode within 15 um, 61 of them hold cells on ``s_axis_tdata`` inputs and one on a partition output
   * - detailed route
     - 0 violations; 10 antenna violations left for the ECOs after two repairs

Its first ECO stopped twice: on a second twin of a clock buffer that went over the fanout limit again (the diodes on clock nets count as loads), whose name was taken, and on a hold cell's pin for whose diode no site was free within 100 um. Both are mended (a numbered twin; the pin is left to the diode check, which lists it), and the ECO was started again at 02:29.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - first ECO (02:29 to 03:15)
     - 121 diodes added at the nearest free sites, the farthest 57.2 um beyond the halo, 2 pins (``hold7852/A``, ``hold7853/A``) with no free site within 100 um; 0 routing violations; 0 antenna violations after five rounds; extracted afterwards: setup -0.53 ns (TNS -3.28 ns), hold +0.03 ns
   * - second ECO (03:15 to 03:24)
     - 154 diodes put back on their pins' nets (the first ECO's clock-buffer split had moved them with the loads), 135 diodes added, the farthest 65.9 um beyond the halo; setup +0.24 ns and hold +0.05 ns on the extracted wires before routing; the first detailed route left 3 antenna violations, and the detailed route after their repair stopped with DRT-0352 (input route guides are congested)

The top run ended there. Its final layout, hand-off views, ``signoff`` and the strict antenna check of its GDS were not reached.

The second of those fixes changed ``block_diodes.tcl`` only where no free site is found. Neither the partition's stages nor the top's stages up to detailed routing met that case (it stopped the run), so they were not run again: their outputs were marked up to date with ``make -t`` at 02:29. A rebuild from the committed files runs them again.

On the top's clock-tree database the push-in of the diodes before global routing left 47 of 1,239 pins without a diode within 15 um, all hold cells on ``s_axis_tdata`` inputs at 15.0 to 30.4 um (a trial of ``add_block_diodes`` on the clock-tree database of an earlier top run of this session, with the orientation and blockage handling of d00e992).

Not done in this run
--------------------

- The top's second ECO to its end, its final layout, its ``signoff`` and the strict antenna check of its GDS, which is the one that holds the partitions' edges.
- ``make checks``. Only the two new checks ran, on the partition alone.
