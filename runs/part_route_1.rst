Partition detailed route and ECO
================================

The partition of :doc:`part_groute_4` (lane product in two halves) was routed in detail, filled and streamed. Timing is at the slow corner with 5% derates and 0.22 ns uncertainty, from ``build/abe_part/route.log``, ``final.log`` and ``eco.log``.

Getting the route stage to run
------------------------------

Four faults stopped the stage before it routed, each fixed in the stage script:

- ``repair_antennas`` stopped on a clock net with ``GRT-0183`` (heap underflow in 3D maze routing). The clock tree's non-default rules now come off first, and the route is taken again without them.
- It then stopped on the stage's three overflows (``GRT-0232``). The new route holds back 40% of Metal2 and 10% of the others, and has none.
- ``filler_placement`` cannot leave a gap it cannot fill (``DPL-0002``), so decap goes in with filler, which comes out again at once and leaves gaps of up to six sites for diodes.
- ``detailed_route`` no longer takes ``-bottom_routing_layer`` (``DRT-0509``).

Route
-----

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - antenna repair on the global route
     - 179 violations, 0 after four rounds (112 diodes)
   * - decap
     - 18,965 cells, 240,871 um² in 295,631 um² of empty rows (81.5%)
   * - detailed route
     - 9,692 violations in the first round, 0 after 18
   * - antenna check after routing
     - 29, then 5 after one more repair and route
   * - setup, global-route estimate
     - WNS -0.481 ns, TNS -8.273 ns
   * - setup, extracted (final stage)
     - WNS -0.798 ns, TNS -48.9 ns, hold +0.020 ns
   * - standard cells
     - 407,685 um² with 650 spares, 57.0% of 715,808 um²

The partition's own signoff run on this layout (before the ECO) failed ``antenna`` on the five nets that the router's own check also left, with ratios up to 373.65 against 200 (``in_data[189]`` on Metal3).

ECO
---

The ECO stage takes the routed database, times it from an extraction made in a session of its own, and repairs setup and hold. On the extracted wires the setup repair needed only 39 larger cells, 43 pin swaps and one buffer for its 128 endpoints (WNS -0.798 to +0.001 ns before the new routes). The first version kept the routed wires and rerouted the nets it had touched. The router stopped on wires that it had written itself (``DRT-1010``, a non-orthogonal wire on nets that the ECO never touched), so the stage now drops every signal wire and routes again from new guides.

The first whole ``signoff`` run, on the layout before the ECO, also showed that sign-off takes the nominal extraction at 1.12 and 0.88 times its capacitance. The ECO and the final stage now read SPEF scaled the same way, and the ECO repairs slew and capacitance before setup and hold. With the scaled SPEF the ECO read -1.279 ns before its repairs, exactly the sign-off figure, and -0.215 ns after them (15 endpoints). Routed again from new guides, with two antenna rounds, it ended at:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before the ECO
     - After the ECO
   * - routing violations, antenna violations
     - 0, 5
     - 0, 0
   * - setup WNS, TNS (slow, 1.12 times capacitance)
     - -1.279 ns, -108.4 ns
     - -0.722 ns, -35.6 ns
   * - hold (fast, 0.88 times capacitance)
     - +0.028 ns
     - +0.031 ns
   * - sign-off failures
     - mutants, antenna, drc, slack, electrical
     - slack, electrical (mutants open)

The new routes gave back about half a nanosecond of what the repairs had found on the old wires, so a second round on the new wires is the next step. The sign-off drc passed with the project's fill rules.
