Interface
=========

This page gives what you see at the ports and registers of ``mccall_abe`` and of its partition ``abe_part``, in enough detail to verify the block from. Numbers that a test needs are given here once. The reasons behind them are in the plan.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock ``core_clk``, 137.5 MHz (7.272 ns) in ``func`` and ``mbist``, 25 MHz in ``shift``.
   * - ``rst_n``
     - in
     - Core reset, active low, asserted asynchronously and released through a two-stage synchronizer on ``clk``.
   * - ``pclk``
     - in
     - APB clock ``apb_clk``, 50 MHz, asynchronous to ``clk``.
   * - ``presetn``
     - in
     - APB reset, active low, asserted asynchronously and released through a two-stage synchronizer on ``pclk``.

Both clocks must run while either reset is asserted. Either clock may run slower than its nominal frequency, and ``pclk`` may stop while neither reset is asserted. Lags between the two clock domains are given for the nominal clocks. Each reset must be held low for at least 5 ``pclk`` periods and at least 8 ``clk`` periods (100 ns at the nominal clocks). That length lets the other domain's synchronizer see the reset and lets the settings handshake return to idle at both ends before either end leaves reset.

A core reset alone does the following:

* Every core register returns to its reset value. The core leaves reset at the second ``clk`` edge after ``rst_n`` rises. ``s_axis_tready`` is 0 from ``rst_n`` falling and 1 from the third ``clk`` edge after ``rst_n`` rises. The input then waits for a ``tlast`` before it counts samples, so the line that was running is skipped.
* ``m_axis_tvalid`` falls at once. A beat that was offered and not accepted is lost, and the rest of that solve is not sent.
* The APB side sees the core reset through a synchronizer. While it does, ``STATUS.CORE_READY`` is 0 and every access to a core setting or core status register ends with ``pslverr`` and has no effect. The settings held on the APB side are kept, and the whole settings word is sent to the core again once it leaves reset. A solve request that had not reached the core is dropped.
* After the core leaves reset it clears all 256 normal-equation records before the first capture can start (256 cycles), so the first solve contains only snapshots captured after the reset.

An APB reset alone does the following:

* Every APB register returns to its reset value, and ``prdata``, ``pready`` and ``pslverr`` are 0. ``COUNTS``, ``TOTALS``, ``SNAP_CYCLES``, ``PAIR_CYCLES`` and the ``STATUS`` bits that come from the core read 0 until the first status transfer, which completes within 4 ``pclk`` periods (80 ns) of ``pready`` rising.
* The core keeps running with the settings it last received. The settings word that was being sent, if any, is still read correctly by the core, since it is held in a register that ``presetn`` does not clear and is not reloaded until the core has dropped its request.
* A solve request whose transfer was already under way when ``presetn`` fell is either taken by the core within 3 ``clk`` cycles of that edge or dropped, never later.
* Once ``presetn`` is released, the reset values of all settings are sent to the core. This stops captures (``CTRL.ENABLE`` is 0 after reset), and the core then behaves as after a settings write of those values.

Both resets together return the whole block to its reset state.

Input stream
------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``s_axis_tdata[191:0]``
     - in
     - One beat: 16 elements of 12-bit two's complement focused RF. Beat ``b`` of a sample carries elements ``16b`` to ``16b+15``, element ``e`` in bits ``12(e-16b)+11`` to ``12(e-16b)``.
   * - ``s_axis_tvalid``
     - in
     - Beat valid.
   * - ``s_axis_tlast``
     - in
     - Last beat of a line.
   * - ``s_axis_tready``
     - out
     - 1 whenever the core is out of reset. The beamformer cannot stall, so beats that no capture needs are dropped.

A sample is four consecutive transferred beats (beats 0 to 3). A transfer is a cycle with ``s_axis_tvalid`` and ``s_axis_tready`` both high. Gaps between transfers are allowed anywhere. Every ``tlast`` ends the line: the next transfer is beat 0 of sample 0 of a new line, whatever beat carried the ``tlast``. After a core reset the input waits for the first ``tlast`` and counts from the transfer after it.

The sample index counts samples from the line start and stops at 65,535, so a capture whose last sample would lie beyond that never completes and is aborted by the line's ``tlast``.

Capture
~~~~~~~

At the first beat of every line the core decides whether that line is captured. It is captured when all of these hold at that beat:

* ``CTRL.ENABLE`` is 1,
* the round is collecting (no solve is pending or running, and no clear is running),
* no snapshot is outstanding (see below),
* at least one zone is armed. Zone ``z`` is armed when ``ZONES.ZONE_EN[z]`` is 1 and its count of completed snapshots in this round is below ``ZONES.SNAPS``.

The captured zone is the first armed zone in the order ``next``, ``next+1``, and so on modulo 4, where ``next`` is one more than the zone of the previous capture that started (0 after a core reset). At most one zone is captured per line, and a line that is not captured is skipped whole. Depth and zone are taken at the decision and hold for that capture. The snapshot becomes outstanding at the decision.

The capture takes samples ``DEPTHz`` to ``DEPTHz+255`` of the line into snapshot addresses 0 to 255. It completes with the transfer of beat 3 of sample ``DEPTHz+255``. It is aborted when a ``tlast`` arrives before that beat, including a ``tlast`` on beat 3 of an earlier sample and a ``tlast`` on beat 0, 1 or 2 of any sample of the capture. A ``tlast`` on beat 3 of the capture's last sample completes it normally. An aborted capture is not correlated, adds 1 to ``COUNTS.ABORTS``, releases the snapshot at once, and leaves its zone armed.

The latency from the transfer of a beat to the write of that beat into the snapshot SRAMs is 4 ``clk`` edges: a beat transferred at edge ``T`` is latched by the SRAMs at edge ``T+4``.

Correlation and snapshot
~~~~~~~~~~~~~~~~~~~~~~~~

When a capture completes, every partition correlates its pairs over the snapshot with the window offset ``W = WINDOW`` taken at that moment. Partition ``p`` covers elements ``16p`` to ``16p+17`` and issues its pairs in the order ``(i, i+1), (i, i+2)`` for local ``i = 0 .. 15``, which is pair number ``k = 2i + s - 1`` for spacing ``s``. Partition 3 skips pairs 29, 30 and 31, which need elements 64 and 65. A snapshot therefore gives 125 results. A pair window takes 136 cycles, so a snapshot's results are all accepted within 4,400 cycles of its first correlation read.

For a pair ``(i, j)`` with ``a`` the samples of element ``i`` and ``b`` those of element ``j``, the 16 lag sums are

* ``C(L) = sum over t = W .. W+63 of a[t] * b[t+L]`` for ``L = 0 .. 7``,
* ``C(L) = sum over u = W .. W+63 of a[u-L] * b[u]`` for ``L = -8 .. -1``,

and the energies are ``Ea = sum of a[t]^2`` for ``t = W .. W+71`` and ``Eb = sum of b[t]^2`` for ``t = W .. W+70``. All sums are exact (30-bit signed sums, 29-bit unsigned energies).

The peak lag ``P`` is the lag of the largest ``C``. Where several lags share that value, the most negative of them is taken. The delay ``d`` in 1/64 sample is ``64 P + f``, where

* ``f = 0`` when ``P`` is -8 or +7,
* otherwise, with ``n = C(P+1) - C(P-1)`` and ``m = 2 C(P) - C(P-1) - C(P+1)``, ``f = sign(n) * floor(32 |n| / m)`` when ``m > 0``, and 0 when ``m = 0``.

``d`` lies in -512 to +448.

The weight ``w`` is a 16-bit unsigned fraction with 15 fractional bits, so 32,768 is exactly 1.0. It is 0 when ``C(P) <= 0`` or ``Ea * Eb = 0``. Otherwise, with ``Q = Ea * Eb``, ``k = max(0, bitlength(Q) - 32)``, ``N = C(P)^2 >> k`` and ``D = Q >> k``, it is ``w = floor(32768 * N / D)``. Since ``C(P)^2 <= Ea * Eb``, ``w`` never exceeds 32,768. Two identical elements give exactly 32,768 when both are 0 outside samples ``W`` to ``W+63``, since the energies also cover the 8 and 7 samples after the window.

The snapshot stops being outstanding when the record update of its 125th result has been written, or when its capture is aborted. A correlated snapshot is released within 18 cycles of the acceptance of its last result beat. Its zone's count then goes up by 1 (not for an abort). While a snapshot is outstanding no new capture starts, so lines are skipped.

Rounds and solve
~~~~~~~~~~~~~~~~

A round collects snapshots. It ends when every zone enabled in ``ZONES.ZONE_EN`` has at least ``ZONES.SNAPS`` completed snapshots, or when ``CTRL.SOLVE`` is written with 1. The condition is checked when a snapshot completes, so a write that lowers ``SNAPS`` or clears a bit of ``ZONE_EN`` takes effect at the next completion or with ``CTRL.SOLVE``. No zone enabled means that only ``CTRL.SOLVE`` ends the round. A solve request is acted on only while the round is collecting. Otherwise it is ignored.

When the round ends, no new capture starts. A snapshot whose capture had already started belongs to this round: the solve waits until no snapshot is outstanding, every partition is idle and the result FIFO is empty, and the last record write has completed. Once the round has ended, the solve starts within 3 cycles of those conditions holding. ``ZONE_EN``, ``SOLVE.SWEEPS`` and ``SOLVE.PIN`` are then taken, and the zones enabled at that point are solved in ascending order. With no zone enabled when the solve starts, nothing is sent and the clear follows at once.

For one zone, with ``x`` a signed 21-bit vector in 1/8192 sample, all 0 at the start, each of ``SWEEPS`` sweeps visits ``e = 0 .. 63`` in order, skips ``e = PIN``, and sets

* ``x[e] = 0`` when ``diag[e] = 0``,
* otherwise ``x[e] = clamp(q + t - round(t / 16))`` with ``t = q - x[e]``, ``q = clamp(round(N / diag[e]))`` and ``N = 128 rhs[e] + off1[e-1] x[e-1] + off1[e] x[e+1] + off2[e-2] x[e-2] + off2[e] x[e+2]``,

where terms whose index lies outside 0 to 63 are 0, ``clamp`` limits to -1,048,576 to 1,048,575, ``round`` rounds to nearest with ties away from zero (``round(N / D) = sign(N) * floor((2 |N| + D) / (2 D))``), and values of ``x`` already updated in this sweep are used. This is Gauss-Seidel over-relaxed by 31/16: ``q`` is the plain Gauss-Seidel update and ``x[e]`` moves 31/16 of the way to it. The correction of element ``e`` is ``c[e] = clamp((x[e] + 64) >> 7, -2048, 2047)`` with an arithmetic shift, which rounds to nearest with ties upward. It is the element's estimated arrival delay relative to the pinned element, in 1/64 sample.

At the default 128 sweeps the corrections lie within 2/64 sample of the exact solution of the zone's normal equations for any ``PIN``, when the weights along the aperture vary by up to a factor of two. Fewer sweeps leave the smooth part of the profile unsolved, by up to 5/64 sample at 96 sweeps and 25/64 at 64 in the model's self-test. A pair whose weight is far below its neighbours' slows the solve, so raise ``SWEEPS`` where such pairs are expected. With one pair at 1% of the others' weight and ``PIN`` at an end of the aperture, 255 sweeps leave up to 16/64 sample.

A zone's solve takes 35 cycles for each element that is solved and 3 cycles for each skipped element (the pinned one and any with ``diag[e] = 0``) in every sweep. With 63 elements solved that is 2,208 cycles a sweep, or 282,624 cycles (2.06 ms) at 128 sweeps. The first zone's first beat is offered its sweeps' cycles plus 4 cycles after the clock edge that takes ``ZONE_EN``, ``SWEEPS`` and ``PIN``; counted from the transfer of a ``tlast`` that aborts the last capture, that is its sweeps' cycles plus 8. Each later zone's first beat is offered its sweeps' cycles plus 20 cycles after the previous zone's last beat. Both figures are 2 cycles less when element 63 is skipped in the last sweep or ``SWEEPS`` is 0. The four beats of a zone are offered 17 cycles apart.

A zone's corrections leave on ``m_axis`` as four beats before the next zone's solve starts. A beat counts as sent once it is offered on ``m_axis``. Neither the next zone's solve nor the clear after the last zone waits for the beat to be accepted. Later beats wait behind it. After the last enabled zone has been sent, all 256 records and all zone counts are cleared (256 cycles), and a new round starts. ``COUNTS`` keeps the round's counts until the clear ends.

Normal equations
~~~~~~~~~~~~~~~~

For a result of pair ``(i, j = i + s)`` of global elements, with delay ``d`` and weight ``w``, in a snapshot of zone ``z``:

.. list-table::
   :header-rows: 1

   * - Record field
     - Update
   * - ``diag[i]``, ``diag[j]``
     - ``+ w``
   * - ``off1[i]`` (s = 1) or ``off2[i]`` (s = 2)
     - ``+ w``
   * - ``rhs[i]``
     - ``- w d``
   * - ``rhs[j]``
     - ``+ w d``

``diag``, ``off1`` and ``off2`` are 32-bit unsigned and ``rhs`` is 32-bit signed. Each addition saturates at the field's range and sets ``STATUS.SATURATED``. ``SNAPS`` is capped at 32, which keeps every field below its range (the largest ``|rhs|`` is 32 x 1,920 x 32,768 = 2,013,265,920), so saturation marks a fault. Records are kept per zone and element at address ``64 z + e``.

Output stream
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``m_axis_tdata[191:0]``
     - out
     - 16 corrections of 12 bits, two's complement, in 1/64 sample. Beat ``b`` of a zone carries elements ``16b`` to ``16b+15``, element ``e`` in bits ``12(e-16b)+11`` to ``12(e-16b)``.
   * - ``m_axis_tvalid``
     - out
     - Beat valid. Held with its data until accepted.
   * - ``m_axis_tready``
     - in
     - The delay table accepts the beat. It may be low for any time.
   * - ``m_axis_tlast``
     - out
     - 1 on beat 3 of a zone.
   * - ``m_axis_tuser[1:0]``
     - out
     - Zone of the beat.

APB3 register file
------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``psel``, ``penable``, ``pwrite``
     - in
     - APB3 control.
   * - ``paddr[11:0]``
     - in
     - Byte address; bits 1 and 0 are ignored.
   * - ``pwdata[31:0]``
     - in
     - Write data.
   * - ``prdata[31:0]``
     - out
     - Read data, valid in the access phase; 0 otherwise.
   * - ``pready``
     - out
     - Always 1 out of APB reset: every access completes in its first access phase.
   * - ``pslverr``
     - out
     - 1 in the access phase of a failed access.

An access fails, and has no effect, when its address is not in the table below, when it writes a read-only register, or when it reaches a register marked "core" while ``STATUS.CORE_READY`` is 0. Reads return 0 in bits that the table does not name.

.. list-table::
   :header-rows: 1

   * - Offset
     - Register
     - Access
     - Core
     - Fields (reset value)
   * - 0x000
     - ``ID``
     - RO
     - no
     - 0x41424531
   * - 0x004
     - ``CTRL``
     - RW
     - yes
     - [0] ``ENABLE`` (0); [8] ``SOLVE``, write 1 to request a solve, reads 0
   * - 0x008
     - ``ZONES``
     - RW
     - yes
     - [3:0] ``ZONE_EN`` (0); [13:8] ``SNAPS`` (1), a write stores ``min(max(v, 1), 32)``
   * - 0x00C
     - ``WINDOW``
     - RW
     - yes
     - [7:0] ``W`` (0), a write stores ``min(v, 184)``
   * - 0x010, 0x014, 0x018, 0x01C
     - ``DEPTH0`` to ``DEPTH3``
     - RW
     - yes
     - [15:0] capture start in samples from the line start (0)
   * - 0x020
     - ``SOLVE``
     - RW
     - yes
     - [7:0] ``SWEEPS`` (128); [21:16] ``PIN`` (32)
   * - 0x040
     - ``STATUS``
     - RO
     - no
     - [0] ``CORE_READY``; [1] ``SETTINGS_BUSY``; [3:2] ``ROUND`` (0 collecting, 1 waiting to solve, 2 solving, 3 clearing); [4] ``CAPTURE``, a capture running, from its decision to its completion or abort; [5] ``OUTSTANDING``; [9:6] ``PART_BUSY``, bit ``6+p`` is partition ``p``'s ``part_busy``; [10] ``SATURATED``
   * - 0x044
     - ``COUNTS``
     - RO
     - yes
     - [5:0], [13:8], [21:16], [29:24] completed snapshots of zones 0 to 3 in this round
   * - 0x048
     - ``TOTALS``
     - RO
     - yes
     - [15:0] ``ABORTS``, saturating; [31:16] ``SNAPSHOTS`` completed since reset, wrapping
   * - 0x04C
     - ``SNAP_CYCLES``
     - RO
     - yes
     - [15:0] cycles from the first correlation read to the acceptance of the last result beat, of the last completed snapshot
   * - 0x050
     - ``PAIR_CYCLES``
     - RO
     - yes
     - [15:0] cycles between the first beats of partition 0's first two results of the last completed snapshot

``STATUS`` bits other than ``CORE_READY`` and ``SETTINGS_BUSY`` come from the core and read 0 while the core is in reset. ``SATURATED`` is sticky until a core reset. ``SNAP_CYCLES`` and ``PAIR_CYCLES`` read 0 until the first snapshot completes.

``pready`` is 1 from the third ``pclk`` edge after ``presetn`` rises. ``CORE_READY`` follows the core reset through a two-stage synchronizer on ``pclk``, so an access to a core register fails for up to 3 ``pclk`` edges after the core has left reset, and for up to 3 edges after ``rst_n`` falls an access can still reach the APB copy of a setting. Software should wait for ``CORE_READY`` after a core reset.

Settings transfer
~~~~~~~~~~~~~~~~~

The core does not read the APB registers. A write to a core setting updates the APB register at once and marks the settings word dirty. The whole word (all fields of ``CTRL`` to ``SOLVE``, plus a solve flag) is then copied into a holding register and sent by a four-phase handshake: request, acknowledge, request low, acknowledge low. The core takes the word while its synchronized request is high. ``STATUS.SETTINGS_BUSY`` is 1 from the write until the core has the word and the handshake is idle again. Writes that arrive during a transfer are sent in the next one, so the last write wins and no write is lost. Order between registers is free: the core sees them all at once.

A setting takes effect in the core as below.

.. list-table::
   :header-rows: 1

   * - Setting
     - Taken
   * - ``ENABLE``, ``ZONE_EN``, ``SNAPS``
     - At every line start; ``ZONE_EN`` and ``SNAPS`` also whenever a snapshot completes (round end)
   * - ``DEPTHz``
     - At the line start that starts a capture of zone ``z``
   * - ``W``
     - When a capture completes and its correlation starts
   * - ``SWEEPS``, ``PIN``, ``ZONE_EN``
     - When the solve starts
   * - ``SOLVE``
     - When the core takes the word. The round ends one cycle after the word's other fields take effect.

A transfer takes at most 4 ``pclk`` and 4 ``clk`` periods once it starts, so the core has a setting at most about 200 ns after the write that changed it. Status (counts, cycles, flags) returns to the APB side by the same handshake in the other direction, repeated continuously, so a read may lag the core by up to 11 ``pclk`` periods (220 ns).

Test and memory BIST
--------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``scan_en``
     - in
     - Scan shift enable; also the test enable of every clock gate.
   * - ``test_mode``
     - in
     - 1 in scan modes: reset synchronizers are bypassed so that ``rst_n`` and ``presetn`` act directly.
   * - ``scan_in[4:0]``, ``scan_out[4:0]``
     - in, out
     - Chains 0 to 3 run through a core segment of the top and partitions 0 to 3 in turn; chain 4 is the APB domain.
   * - ``mbist_en``
     - in
     - Memory BIST mode. Held high to run the test; functional inputs are ignored meanwhile.
   * - ``mbist_done``
     - out
     - 1 when all 18 SRAMs have been tested, until ``mbist_en`` falls.
   * - ``mbist_fail``
     - out
     - With ``mbist_done``: 1 if any SRAM failed.

Memory BIST runs March C- (up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; up r0) on every word of all 18 SRAMs at once, through their BIST ports, with all-zero and all-one data. It takes 2,600 cycles or fewer. While ``mbist_en`` is 1, input beats are dropped (``s_axis_tready`` stays 1) and the input loses its line position. As after a core reset, it then waits for the next ``tlast`` before it counts samples. Raise ``mbist_en`` only while no snapshot is outstanding and no solve is running, or follow the test with a core reset. When ``mbist_en`` falls, the records and the zone counts are cleared as after a core reset.

Partition ``abe_part``
----------------------

Every partition port is registered on both sides of the boundary.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``, ``rst_n``
     - in
     - Core clock and the top's synchronized core reset. The partition synchronizes ``rst_n`` again.
   * - ``part_id[1:0]``
     - in
     - Partition number, tied at the top.
   * - ``bc_valid``
     - in
     - A captured beat: write it into the snapshot.
   * - ``bc_beat[1:0]``
     - in
     - Beat number within the sample.
   * - ``bc_addr[7:0]``
     - in
     - Snapshot address (sample index minus depth).
   * - ``bc_data[191:0]``
     - in
     - The beat, as on ``s_axis_tdata``.
   * - ``ctl_start``
     - in
     - One-cycle pulse: correlate the snapshot. Sent no earlier than the last captured beat.
   * - ``ctl_window[7:0]``
     - in
     - Window offset ``W``, stable from ``ctl_start`` to the end of correlation.
   * - ``part_busy``
     - out
     - 1 from the cycle after ``ctl_start`` reaches the partition until its last result beat is accepted.
   * - ``res_valid``, ``res_ready``
     - out, in
     - Result beat handshake.
   * - ``res_last``
     - out
     - 1 on the third beat of a result.
   * - ``res_data[15:0]``
     - out
     - Beat 0: pair number ``k`` in bits 4 to 0. Beat 1: delay ``d``, signed. Beat 2: weight ``w``.
   * - ``scan_en``, ``test_mode``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, out
     - As at the top; the partition holds one segment of each core chain.
   * - ``mbist_en``, ``mbist_done``, ``mbist_fail``
     - in, out, out
     - The partition's own BIST of its four SRAMs.

The partition's SRAMs latch the first correlation read at the fourth edge after the edge that sets ``ctl_start`` at the top, which is three edges after the partition's input register takes it. ``SNAP_CYCLES`` counts from that edge.

Partition ``p`` writes beat ``p`` of a sample into fields 0 to 3 of all four snapshot macros and beat ``p+1`` into field 4 of macros 0 and 1 (its elements 16 and 17). Local element ``n`` lives in macro ``n mod 4``, field ``n div 4`` (bits ``12f+11`` to ``12f``) at the sample's address. Partition 3 has no beat 4 and ignores it.

A partition never stalls its correlation and holds one result at a time. The top must accept all three beats of a result within 100 cycles of the first being offered. Its per-partition result registers accept a beat in every cycle in which they are not full, which meets that.
