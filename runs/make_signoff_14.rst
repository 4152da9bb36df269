Whole make signoff from an empty build
======================================

``make THREADS=8 SIGNOFF_ARGS=--record signoff`` ran in the working checkout at commit 0c3bfac, started at 22:21 as the session's first job on an empty ``build/``, and no other flow or sign-off job ran beside it on the 15-core machine. Every line of its output was time-stamped as it came, and the stage times below are the differences between the stamps of make's stage messages. Commit 6b6ad49, made while the run went on, changed only documents that no stage reads.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Start
     - Wall time
   * - partition synthesis to grid
     - 22:21
     - 23 s
   * - partition placement with scan
     - 22:21
     - 1 min 29 s
   * - partition clock tree
     - 22:23
     - 29 s
   * - partition global route
     - 22:23
     - 1 min 30 s
   * - partition detailed route
     - 22:25
     - 15 min 19 s
   * - partition first ECO
     - 22:40
     - 22 min 44 s
   * - partition second ECO
     - 23:03
     - 3 min 58 s
   * - partition final and placed views
     - 23:07
     - 46 s
   * - top synthesis to grid
     - 23:08
     - 25 s
   * - top placement
     - 23:08
     - 4 min 1 s
   * - partition views
     - 23:12
     - 24 s
   * - top clock tree
     - 23:12
     - 4 min 20 s
   * - top global route
     - 23:17
     - 1 min 46 s
   * - top detailed route
     - 23:19
     - 36 min 54 s
   * - top first ECO
     - 23:55
     - 49 min 29 s
   * - top second ECO
     - 00:45
     - 28 min 41 s
   * - top final
     - 01:14
     - 1 min 10 s
   * - hand-off views, constraints and pin files of both levels
     - 01:15
     - 2 min 53 s
   * - partition ``signoff``
     - 01:18
     - 14 min 57 s
   * - top ``signoff``
     - 01:33
     - 35 min 26 s
   * - ``make checks``
     - 02:08
     - 42 min 17 s

The layout took 2 h 57 min (partition 46 min, top 2 h 7 min, hand-off 3 min), the two sign-off runs 50 min and the project's checks 42 min, so the whole run took 4 h 29 min at 8 threads and ended at 02:50 with exit status 0.

Results
-------

The layout repeats the one of run record "Top with the over-relaxed solver": the final netlists of both levels are equal byte for byte to those of the previous session's build, and the flow's figures are the same at every stage.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - top placement
     - setup -0.07 ns (TNS -0.07 ns)
   * - top clock tree
     - setup 0.00 ns, hold +0.05 ns
   * - top global route
     - setup +0.09 ns, hold +0.05 ns, 0 overflow markers, channels 271 of 380 (71.3%) and 244 of 330 (73.9%) raw tracks at the worst cut
   * - top detailed route
     - 0 violations
   * - top second ECO
     - setup +0.01 ns, hold +0.05 ns, 0 routing violations, 0 antenna violations
   * - top final
     - setup +0.11 ns, hold +0.05 ns

Both sign-off runs passed and recorded their figures (``runs/signoff_abe_part_14.txt``, ``runs/signoff_mccall_abe_14.txt``), and ``runs/signoff.csv`` came out unchanged:

::

  SIGNOFF PASS abe_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  figures: ... synth_cells=20186 die_area_um2=1.2392e+06 ... power_mw=12.121 period_ns=7.272 setup_slack_ns=0.006003 hold_slack_ns=0.050277
  SIGNOFF PASS mccall_abe: 30 passed; not applicable: frozen, rebuilt, faults, record
  figures: ... synth_cells=17467 die_area_um2=7.5925e+06 ... power_mw=62.744 period_ns=7.272 setup_slack_ns=0.10771 hold_slack_ns=0.048143

``make checks`` then passed whole (``check-sim: PASS``, ``check-phys: PASS``, ``check-handoff: PASS``):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift, reset, input latency
     - PASS on both levels' final netlists, input latency 4 cycles
   * - memory BIST, 18 SRAMs
     - PASS, ``mbist_done`` at cycle 2,568 of 2,600, ``mbist_fail`` 0, seed 1
   * - flat timing
     - PASS in every mode at both corners: setup +0.006 ns (``func`` and ``mbist``, slow, inside a partition), +0.057 ns through a partition pin; hold +0.026 ns (fast, ``u_input.in_data[104]``), +0.061 ns through a partition pin
   * - utilization
     - partition 51.8% (403,695 um² with 637 spares over 779,122 um²), top 26.4%
   * - floorplan, spares, decap
     - PASS, channels 79.80 and 79.68 um, decap 84.6% and 91.8% of the empty rows
   * - IR of each level
     - PASS
   * - flat IR at 1.25 times peak
     - VDD 20.99 mV (1.75%), VSS 20.69 mV (1.72%)
   * - power windows
     - PASS, the vectorless power 2.30 times the busiest partition's and 2.74 times the whole design's in the correlation window
   * - cell counts
     - 130,712 logic cells placed in the whole design (159% of the estimate of 82,000), 98,211 synthesized; 25,858 in each partition and 27,280 in the top
   * - hand-off
     - PASS, 18 standalone sessions load the views without a warning and meet sign-off's slack within 10 ps; pin order of both west edges and the integration notes' table

Not part of this run: ``make phys-bad-inputs`` and ``make check-sim-faults``, which show the project's checks failing on bad inputs. They were run on earlier layouts (Project checks document, Seen failing).
