Partition outline at 53% and the first routes without overflow
==============================================================

The partition was 61.2% full after its clock tree in an outline of 1,217.28 x 869.40 um, against the plan's 53%, and its first global route overflowed 184 times, mostly where channel nets were dropped through the SRAMs. The outline is now 1,279.68 x 918.54 um. The extra height widens the two SRAM channels from 89 to 112 um and the extra width goes to the west region, so the core outside the macros and their halos grows from 599,618 to 715,808 um². All figures are at the slow corner with 5% derates and 0.22 ns uncertainty, from ``build/abe_part/place.log``, ``cts.log`` and ``groute.log`` of each run.

.. list-table::
   :header-rows: 1

   * - Run
     - Placed WNS
     - After the tree
     - Global route, before and after repair
     - Overflow
     - Utilization at global route
   * - new outline
     - -0.584 ns
     - 0.000 ns, hold +0.050
     - -2.460, -1.777 ns
     - 0
     - 52.1%
   * - no split from the west part into the outer strips
     - -0.583 ns
     - 0.002 ns, hold +0.050
     - -1.697, -1.200 ns
     - 0
     - 51.7%
   * - lane product in two halves
     - -0.171 ns
     - -0.046 ns, hold +0.051
     - -1.153, -0.725 ns (TNS -37.8 ns)
     - 3 (upper channel mouth)
     - 56.8%

Mouth buffers on a carry chain
------------------------------

In the first run the worst path was the peak pick's multiplier, whose cells straddle the west end of the south strip. Buffers that split nets at the strip's mouth, added after the tree, sat six times on its carry chain::

     1    0.015    0.051    0.168    3.569 ^ late_mouth_buffer_13/X (sg13g2_buf_4)
     1    0.014    0.060    0.262    4.683 ^ late_mouth_buffer_18/X (sg13g2_buf_4)
    ...
                                    -1.777   slack (VIOLATED)

An outer strip is open along its whole west end, so a net from the west region into it needs no route round a macro. Only channel nets from the west region are split now, and nets between different channels and strips as before.

The lane product
----------------

The worst path then ran from a broadcast register through 35 cells of a lane's 12 x 12 product (7.4 ns from clock to data). Each lane now multiplies by the two halves of ``b`` into two registers and adds both in its accumulate stage, which leaves its results and latency unchanged (design review D6). The partition unit test and the top-level bench pass with it.

What is left
------------

After repair 142 endpoints miss setup. Most are in the peak pick (the split multiplier's operand registers, the neighbour registers and the divider), where the selected lane sum passes a 30-bit compare and a mux in one cycle, and the launching registers sit behind a clock gate whose branch is 0.6 ns later than the capturing ones::

     1    0.019    0.223    2.328 ^ _35281_/GCLK (sg13g2_slgcp_1)
    ...
                           -0.303   slack (VIOLATED)    u_peak.left[23]

The lanes' accumulate adders miss by up to 0.54 ns. The route goes on to detailed routing with these misses, which are listed in the pending list, since the extracted timing and an ECO on the routed database come next.

Not tried: balancing the gated branches of the tree against the free ones, or keeping the peak pick out of the outer strip.
