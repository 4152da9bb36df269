Integration notes
=================

``mccall_abe`` is delivered as a hard block for the receive ASIC. It abuts the beamformer on its west edge, takes its supply from the chip's TopMetal2 and uses no metal above TopMetal1 of its own. This page gives what you need to place it, connect it and time it at the chip level.

Hand-off views
--------------

``make handoff`` writes the views below for both levels from their final databases, into ``build/handoff/mccall_abe`` and ``build/handoff/abe_part``. In the file names, ``LEVEL`` stands for ``mccall_abe`` or ``abe_part``.

.. list-table::
   :header-rows: 1

   * - File
     - Content
     - How it is made
   * - ``LEVEL.gds``
     - Layout with metal fill. The top's holds the partition's.
     - Streamed by KLayout from the final DEF in the level's final stage (``flow/common/gds.sh``), and copied
   * - ``LEVEL.v``
     - Final netlist
     - Written in the level's final stage, and copied
   * - ``LEVEL.lef``
     - Abstract with outline, pins and blockages
     - ``write_abstract_lef -bloat_occupied_layers`` in ``flow/common/handoff.tcl``
   * - ``LEVEL_slow.lib``, ``LEVEL_typ.lib``, ``LEVEL_fast.lib``
     - Timing views of the ``func`` mode, one for each corner
     - ``write_timing_model`` in ``flow/common/handoff.tcl``, one session for each corner
   * - ``LEVEL_slow.spef``, ``LEVEL_typ.spef``, ``LEVEL_fast.spef``
     - Parasitics at each corner
     - OpenRCX extraction with the kit's nominal rules in the level's final stage (``flow/common/parasitics.tcl``). The typical file is the nominal extraction, and the slow and fast files take its capacitance at 1.12 and 0.88 times, as sign-off does.
   * - ``func.sdc``, ``shift.sdc``, ``mbist.sdc``
     - Standalone constraints of each mode
     - ``flow/common/handoff_constraints.tcl`` reads the level's own constraints against the routed database at all three corners with the clocks propagated, and ``write_sdc`` writes them back with every value resolved
   * - ``LEVEL_pins.csv``
     - Every pin with its edge, order, layer and position
     - ``flow/common/handoff_pins.tcl`` from the final database

The folder also holds the log of each session.

Each timing view is written in a session with only its own corner loaded, so that the fast view carries the fast clock-to-output delays. The views time the ``func`` mode. They are written from the functional constraints without the ports' driving cells, because the timing model would count a driving cell into every arc from its port, although your own clock tree and buffers drive those ports.

The project's constraints count the port budgets from the mean clock arrival at the registers, which they measure on the built tree with the ``sdc.tcl`` of ``signoff``. The hand-off constraints carry the result instead and need no such file. Each budget refers to one register's clock pin (``-reference_pin``), the one whose arrival lies nearest the mean at all three corners. ``constraints_MODE.log`` names it with its offset at each corner: at most 2.2 ps in the top and 4.8 ps in the partition. The clocks are propagated, and the files hold the uncertainty (0.22 ns setup, 0.05 ns hold) and the 5% early and late derates on cells and nets. Time them with on-chip variation analysis and with recovery, removal and clock-gating checks on, as sign-off does. These are OpenSTA's defaults.

``make check-handoff`` loads these files with the kit's Liberty at each corner in a fresh OpenSTA session, with nothing else, for every mode of both levels. Every session loads without a warning and meets the sign-off slack within 10 ps. The top's ``func`` mode at the slow corner gives +0.223070 ns setup and +0.249336 ns hold, the same as sign-off (Project checks, section "Hand-off checks"). Those figures hold for the standard-cell Liberty that the flow and sign-off read, the copy in the flow's IHP SG13G2 platform (revision 0.1.3). A standalone session run by hand with revision 0.1.4 from the kit's ``libs.ref`` gave +0.032 ns setup and +0.157 ns hold for the same mode and corner.

Pins
----

The west edge carries both streams in the beamformer's order, ascending from the south corner:

.. list-table::
   :header-rows: 1

   * - Order from the south
     - Pins
   * - 1 to 192
     - ``s_axis_tdata[0]`` to ``s_axis_tdata[191]``
   * - 193 to 195
     - ``s_axis_tvalid``, ``s_axis_tlast``, ``s_axis_tready``
   * - 196 to 387
     - ``m_axis_tdata[0]`` to ``m_axis_tdata[191]``
   * - 388 to 392
     - ``m_axis_tvalid``, ``m_axis_tlast``, ``m_axis_tuser[0]``, ``m_axis_tuser[1]``, ``m_axis_tready``

APB (``pclk``, ``presetn``, ``psel``, ``penable``, ``pwrite``, ``paddr``, ``pwdata``, ``prdata``, ``pready``, ``pslverr``), ``clk``, ``rst_n``, the scan ports and the BIST ports are on the north edge. Signal pins use Metal2 to Metal5.

``mccall_abe_pins.csv`` and ``abe_part_pins.csv`` give every pin shape, supply pins included, one to a line:

.. list-table::
   :header-rows: 1

   * - Column
     - Content
   * - ``edge``
     - ``west``, ``north``, ``east`` or ``south``. The top's supply taps lie in the margins and take the nearest edge.
   * - ``order``
     - Position along the edge, from 1, counted from the south corner on the west and east edges and from the west corner on the north and south edges
   * - ``pin``
     - Port name, one bit to a line
   * - ``direction``, ``use``
     - ``input``, ``output`` or ``inout``, and ``signal``, ``power`` or ``ground``
   * - ``layer``
     - Pin layer
   * - ``x_um``, ``y_um``, ``width_um``, ``height_um``
     - Centre and size of the pin shape in um, from the level's lower left corner

``make handoff-pins`` holds the top's west edge in the pin file to the order above and to this table, the rest of its signal ports to the north edge, and the partition's west edge to the order of its floorplan settings.

Each signal input port of the partition, the clock port included, has an ``sg13g2_antennanp`` in the core beside it, its centre within 15 um of the core's point nearest the pin, and each cell input that the port drives has one within 15 um too, except three hold cells whose nearest diodes are 15.3 to 15.7 um away (``make phys-diodes``; Project checks, "Antennas at block edges"). The top's flow does the same for its own ports before global routing; the top has not yet been rebuilt and checked with it (README, Open items). A route at the next level that reaches an input pin thus joins a diode through the block's own wiring. The LEF abstracts carry no antenna values (no ``ANTENNAGATEAREA`` or ``ANTENNADIFFAREA``), so your router sees neither those diodes nor the gates behind the pins: run your antenna check on the merged GDS.

Supply
------

The block has one supply pair, ``VDD`` and ``VSS``, at 1.2 V nominal. Connect each rail from TopMetal2 to the block's TopMetal1 bars at three taps on the north edge and three on the south. With the whole array analysed flat from these six taps per rail at 1.25 times peak power, the static IR drop is 20.99 mV on ``VDD`` (1.75%) and 20.69 mV on ``VSS`` (1.72%), within 2% of the supply (run record "Whole make signoff from an empty build"). The worst cells are in ``u_part3`` (VDD) and ``u_part2`` (VSS).

The die is 3,733.44 x 2,033.64 um. Each tap is a 20 um wide TopMetal1 pin across the rail's bar in the margin, over the middle of the strip and of each partition column, with its centre at:

.. list-table::
   :header-rows: 1

   * - Rail
     - Edge
     - Centres (x, y in um)
   * - ``VDD``
     - north
     - (490.08, 2,025.58), (1,638.48, 2,025.58), (3,034.96, 2,025.58)
   * - ``VDD``
     - south
     - (490.08, 8.06), (1,638.48, 8.06), (3,034.96, 8.06)
   * - ``VSS``
     - north
     - (490.08, 2,010.96), (1,638.48, 2,010.96), (3,034.96, 2,010.96)
   * - ``VSS``
     - south
     - (490.08, 22.68), (1,638.48, 22.68), (3,034.96, 22.68)

Clocks and budgets
------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Relation
   * - ``core_clk``
     - ``clk``
     - 7.272 ns (``func``, ``mbist``), 40 ns (``shift``)
     - none
   * - ``apb_clk``
     - ``pclk``
     - 20 ns (``func``, ``mbist``), 40 ns (``shift``)
     - asynchronous to ``core_clk``

.. list-table::
   :header-rows: 1

   * - Interface
     - Input delay
     - Output delay
     - Reference
   * - ``s_axis_*``, ``m_axis_*``
     - 2.9 ns
     - 2.9 ns
     - mean clock arrival of ``core_clk`` at the port registers
   * - APB
     - 9 ns
     - 9 ns
     - mean clock arrival of ``apb_clk``

The stream ports are registered right at the west edge, so the beamformer can abut with 2.9 ns on each side. Both clocks must run during reset, and each reset must be held for the minimum length that the interface specification gives.

Test
----

In scan shift, hold ``test_mode`` and ``scan_en`` at 1 and clock both ``clk`` and ``pclk`` at up to 25 MHz. Chains 0 to 3 start at ``scan_in[0]`` to ``[3]``, pass a segment of the top and then partitions 0 to 3 in turn, and end at ``scan_out[0]`` to ``[3]``. Chain 4 holds the APB domain. Spare cells are outside every chain.

For memory BIST, hold ``mbist_en`` at 1 with ``clk`` at speed and wait for ``mbist_done``. ``mbist_fail`` is then valid. Lower ``mbist_en`` before functional use.
