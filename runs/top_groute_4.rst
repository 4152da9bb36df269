Top on the new partition outline
================================

The top was placed again on the 1,279.68 x 918.54 um partition (die 3,659.52 x 1,980.72 um), with the record SRAMs first at 1,150 and 1,650 um. Figures are at the slow corner with 5% derates and 0.22 ns uncertainty.

A trial tree and global route on the placement before the lane change, with the old partition views, had no overflow after the first route but WNS -2.06 ns after repair. The worst path was the clock-gating check of the solver's position register (1,152 flops): its gate sat 2.3 ns ahead of its flops, and its enable, which comes from the record data, arrived 2 ns late::

     1    0.29    1.53    1.18   11.28 v _23894_/Y (sg13g2_nand2_2)
                  1.67    0.37   11.65 v _24137_/GATE (sg13g2_slgcp_1)
                                 -2.06   slack (VIOLATED)

Clock gates with more than 128 registers are now cloned by location before the tree (5 gates, 12 clones). A trial tree then had WNS -0.22 ns and hold +0.05 ns.

On the placement made with the new partition's views, the stage's first global route ran for more than 50 minutes of rip-up without ending and was stopped. A route of the same database with 5 rounds overflowed 1,948 times, 1,504 of them vertical in gcells over the two SRAMs, and a route of the placed database without the tree 1,499 times, so the tree is not the cause. About 420 nets span an SRAM vertically within its width (the solver's position and operand registers, their buffers, shared ties and the SRAM data registers), because the solver spreads beyond the 381 um between the SRAMs. They were moved to 1,080 and 1,750 um (540 um apart); the placed database then still overflowed 1,403 times after 5 rounds, a count that is not comparable with a full route. The global-route stage now stops its rip-up at 30 rounds and leaves what is left to the detailed route.

Not done yet: the full route of the new placement, a placement region for the solver between the SRAMs (tried once in :doc:`top_cts_1`, where it made the solver's output paths 4.73 ns late), and the detailed route of the top.
