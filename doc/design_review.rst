=========================
Copper-DME design review
=========================

The plan was reviewed before any design work, from the requirements and the
plan alone, by working concrete cases through it. Every finding below came
with a failing case, and the plan was changed as stated before the RTL was
written. A second round on the corrected plan found six more cases, and the
reference model found seven while its rules were worked through. Their fixes
are part of *Copper-DME specification* and *Copper-DME interface*.

The last column names the testbench run or flow run that covers each
finding. Runs of the top-level testbench are named by their test case. All
fifteen of them pass on the RTL with one mesh node unit, twelve in sign-off's
bench check and three as its extra bench. The twelve alone cover 99.6% of
lines and 98.9% of branches. Write-queue
overflow cannot be seen at the ports and is covered by assertions in the RTL
instead.

First round
===========

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 33 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A column pass writes single samples into 64-bit words. With the bit
       masks tied on, each write destroys the other sample, and read plus
       write per sample needs twice the bank bandwidth (about 7,300 cycles a
       tile).
     - high
     - ``A_BM`` driven per 32-bit half, an 8-entry write queue per spectrum
       bank with reads first, and a cycle-exact bank schedule.
     - ``workload`` (``tile_cycles``), with the queue overflow assertions
       active in every run, and the engine's unit testbench (peak occupancy
       2)
   * - R2
     - With no fixed ``rw_`` order, sending the warp windows first makes
       C(R, 0) about 8,500 cycles late (a row of about 208,500 cycles), and
       sending the correlation windows first leaves the warp about 570 cycles
       a tile.
     - high
     - ``rw_`` alternates C(R, c) and W(R−3, c). The warp takes at most
       6,000 cycles a tile.
     - ``workload`` (``row_cycles`` with that order), ``stream_errors`` (W
       before C flagged)
   * - R3
     - The inverse column pass is not stored, so a peak at (31, 5) lacks its
       neighbours (30, 5), (0, 5) across the wrap, and (31, 4), (31, 6), which
       arrive in bit-reversed order.
     - medium
     - The peak fitter takes the neighbours as the surface streams, from a
       line of the last 32 samples and a copy of column 0 (1,024 flops
       against the plan's 1,500 for three columns).
     - ``tiles`` (peaks at x or y = 0 and 31)
   * - R4
     - A toggle crossing fires or loses events when one domain is reset
       alone. ``rst_n`` alone clears the ``clk`` follower, which then sees a
       pulse nobody wrote, and a sticky error can be cleared unread.
     - high
     - Every receiver of a crossing signal is re-loaded from its sender, with
       no event, in its first cycle after release and while the sender is in
       reset.
     - ``reset_phases`` (each reset alone after odd and even toggle counts,
       in each cycle of a crossing), ``workload`` (``cfg_rst_n`` alone in
       mid-traffic)
   * - R5
     - A reset after beat 57 of a tile leaves a beat counter misframed, so
       every later tile straddles two. A beat handshaken just as reset asserts
       is lost.
     - high
     - Framing by tag change, a tile of the wrong length dropped and
       flagged, the first tag after reset discarded, and reset assertion
       synchronised.
     - ``reset_clk`` (reset after beat 57, restart mid-tile, beat in the
       first cycle after release), ``stream_errors`` (truncated and long
       tiles), unit testbench ``tb_loader``
   * - R6
     - Missing neighbours count as zero in the relaxation. A uniform shift of
       2.00 px with λ = 0.25 settles at 1.56 px mid-lane and 1.12 px at the
       edges. After a reset the first fits read unwritten RS rows.
     - high
     - Existing neighbours weighted by (1 − λ)/n, a valid flag per RS and FM
       row, and no commit until all three rows are valid.
     - ``uniform`` (uniform shift stays uniform), ``lane_one``,
       ``reset_clk`` (no output from the first rows), four-state reset
       check of the RTL (no control output unknown after the minimum reset)
   * - R7
     - A comparator that takes mesh row R−2 only after warped row R−3 holds
       ``mn_ready`` low. The FM commit stops, the warp waits on FM, and
       ``wr_`` never completes.
     - medium
     - FM is written without waiting on ``mn_``, a reader of its own feeds
       ``mn_``, and the fit waits only when ``mn_`` is five rows behind.
     - ``east`` (comparator that takes row R only after warped row R−1,
       random East back-pressure)
   * - R8
     - A flat tile has 1,023 zero bins and no defined unit magnitude. With
       ±1 grey of noise the peak lands anywhere and the mesh keeps it.
     - high
     - Normalizer floor, offset and quality 0 on a tie or a non-negative
       denominator, and λ = 0 for low quality.
     - ``tiles`` (flat, noise-only and zero-bin tiles, blank margin of five
       flat tiles in nine)
   * - R9
     - Closing 7.8125 ns to zero slack leaves 500 to 1,000 endpoints
       failing at 7.52 ns, 1,000 to 3,000 instances against about 1,050 a
       round.
     - high
     - Base repair works to 7.52 ns with sign-off at 7.8125 ns, placed WNS at
       7.52 ns at least 0 before freeze, failing endpoints at 7.52 ns
       recorded on the routed base.
     - Revisited as E1 to E3 below. The base built this way met 7.52 ns
       unchanged (sign-off run ``eco-1``: setup +0.679 ns, hold +0.097 ns), so
       ECO round 1 touched nothing. The base is now built to 7.8125 ns.
   * - R10
     - SRAM input hold is 1.05 ns at the slow corner against a flop
       clock-to-output of 0.38 ns, −0.73 ns on 788 inputs, about 1,500 delay
       cells.
     - medium
     - SRAM clocks from an early tap about 0.8 ns ahead of the registers.
     - routed base at both corners: hold WNS +0.011 ns with 2,124 hold
       buffers, SRAM clock taps 0.73 to 0.90 ns ahead. Sign-off's hold checks
       pass on the released base (run ``base-5``: +0.058 ns fast), with the
       tap wires repeated every 250 µm, after one unrepeated tap wire broke an
       SRAM clock pin's slew limit in run ``base-4``. With the shallower tree
       of run ``base-7`` the taps lie 0.61 to 1.07 ns ahead (four of twelve
       about 0.2 ns off the aim) and sign-off's hold checks pass with 481
       hold buffers at the tree stage (+0.063 ns fast). On the base laid out
       again for RTL ``b69cda5`` (run ``base-11``) they lie 0.48 to 0.93 ns
       ahead, and hold passes at +0.065 ns fast.
   * - R11
     - Fixed band heights of 180, 350 and 420 µm put band C at 60 to 70%
       local density while band A sits near 25%.
     - medium
     - Band heights from each band's synthesized area at one density (about
       140, 250 and 560 µm), redone once ``N_MESH_UNITS`` is set. At one unit
       they came out at 151, 491 and 605 µm.
     - floorplan of the full design (42.7% in every band) and its global
       route (6 edges over adjusted capacity, all with free tracks). Run
       ``dens-1`` on base-7: 53.7 to 53.8% cell density in every band after
       placement, 54.8 to 55.3% after routing; the global route's last 4
       overflowing edges all lie in band B beside macro S1, and detailed
       routing cleared them. Run ``dens-4`` on the base of ``96187a7``:
       53.5 to 54.0% after placement, 55.3 to 55.6% after routing.

The first round also checked and found sound the pins per edge, the wiring
through the central gaps (300 to 490 crossing nets against about 1,500
vertical tracks), the FFT feedback loop, the two-cycle mesh loop, the
``cfg_clk`` crossing paths, the static IR drop and the insertion cap
(estimated at 2.4 to 2.9 ns, so the 2.7 ns target is tight). The tree built
with buffers 250 µm apart reached 2.815 ns (run ``base-5``); with buffers
550 µm apart it reaches 1.896 ns (run ``base-7``), and 1.981 ns on the base
of run ``base-11``.

Second round
============

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 33 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - After a ``clk`` reset the first fits are skipped, so the warp windows
       of the first rows never get their mesh rows. The warp waits on them,
       both WW buffers stay full, and ``rw_`` blocks the correlation windows
       behind them. The block stops.
     - high
     - The warp decides on a window once a tile of a row later than R'+2 has
       started and no fit is pending, or, with no fit pending, once ``rw_``
       waits on a full WW pair and no correlation window is buffered. A
       window without its three mesh rows is consumed, sends nothing, sets
       ERRORS b5 and counts a drop.
     - ``reset_clk`` (windows without a mesh consumed and flagged, ``irq``),
       ``warp_reset`` (``clk`` reset while ``wr_`` holds both WW buffers),
       ``warp_lost_row`` (every scan tile of a row cut short)
   * - S2
     - A scan tile dropped for its length leaves the engine pairing each
       scan tile with the previous column's window. Every later tile of the
       lane is correlated against the wrong reference, and a reset of the
       loader has the same effect.
     - high
     - The engine pairs buffers by tag and releases the older one of a
       mismatch (ERRORS b4). RS keeps a written mask per row, so a missing
       tile enters the fit as a rejected node.
     - ``stream_errors`` (dropped scan tile, pairing recovery)
   * - S3
     - Port and crossing flops with an asynchronous reset change their
       outputs through a reset-to-Q arc that no port budget or crossing path
       times, so a neighbour can see a change in mid-cycle.
     - medium
     - The synchroniser samples the port for assertion too, and port and
       crossing flops are cleared through D one cycle before the asynchronous
       reset reaches them.
     - ``reset_clk`` and ``reset_both`` at the ports. The reset-arc check
       (``make check-reset-arcs``) times the arcs into the ports and the
       crossings at both corners, and proves that each register whose arc
       misses a port budget holds its reset value through D when the arc
       fires (runs ``rarc-5``, ``rarc-6``). Scan shift is not judged.
   * - S4
     - The crossings between ``clk`` and ``cfg_clk`` are timed as
       single-period paths with aligned edges, but the plan put the
       ``cfg_clk`` pin on the North edge and bounded nothing between the two
       ports. Any skew at the top comes straight off those paths.
     - high
     - Both clock pins sit at the centre of the south edge, where both trees
       start. The top delivers them at most 50 ps apart, and the crossing
       paths are timed with that skew added to the uncertainty.
     - routed base timed with the 50 ps in the constraints (setup +0.257
       ns, hold +0.011 ns). The skew at the top is the integrator's to
       hold.
   * - S5
     - A configuration write acknowledged during a ``clk`` reset, or just
       after it before the shadow is re-loaded, never reaches ``clk``. A second
       write can also change the bus while ``clk`` is still copying the
       first.
     - high
     - AXI writes are held off while ``clk`` is not alive as seen in
       ``cfg_clk`` and while an earlier configuration write is not yet
       acknowledged.
     - ``reset_clk`` (write held off until release, then used),
       ``reset_phases`` (writes at each cycle of the crossing)
   * - S6
     - The relaxation has no defined start value for a rejected node or for
       a row without an accepted node, so model and RTL can differ and a
       fully rejected row has nothing to relax from.
     - medium
     - Start values from the nearest accepted node in the row, else from
       the previous fit's final row when the window moved by exactly one row,
       else 0.
     - unit testbench ``tb_mesh_fitter`` (bit-exact with the model, eight
       scenes), ``tiles``

Found while modelling
=====================

Writing the reference model took every rule of the corrected plan through
integer cases, and seven more cases came out of it. Each was decided before
the RTL of its unit was final.

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 33 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - With L = 1, or a row whose other tiles were all dropped, the row's
       only raw shift is written after the next row start and clears the
       complete bit that the row start had just set. Every fit over that row
       is skipped.
     - high
     - A row is complete only once the peak fitter has written its last raw
       shift after the later row start.
     - ``lane_one``
   * - M2
     - A second row start can arrive while a fit is still deferred by the
       five-row rule (only with L of 2 or less). The plan left that open.
     - low
     - The newer row start replaces the pending fit. The older one never
       runs and does not count as a previous fit.
     - ``lane_one`` (two fits replaced in a row). The run compares every
       output with the model's, less the mesh rows of the replaced fits and
       the warped windows that need them, and counts the mesh rows missing
       from ``mn_``.
   * - M3
     - If ``fit_busy`` rose a cycle after the latest row-start row changed,
       the warp could decide on a window before that frame's fit commits and
       drop it wrongly.
     - medium
     - The fit is pending from the same edge at which the row start is
       recorded.
     - ``workload`` (no warp drop in steady state, counters checked)
   * - M4
     - Two tags 512 rows apart are later than each other in neither
       direction, so pairing had no older tile to release.
     - low
     - The signed 10-bit distance makes 512 count as earlier, and the scan
       tile is released.
     - ``stream_errors`` (scan tile of row 522 ahead of C(10, 0), released
       with one pairing drop)
   * - M5
     - A larger LANE_TILES without a ``clk`` reset makes the warp and the
       ``mn_`` reader use FM columns that no fit wrote.
     - medium
     - The ``clk`` side takes LANE_TILES only until the first tile after a
       ``clk`` reset and holds it until the next one, so neither a later write
       nor a ``cfg_clk`` reset alone changes the width of a running lane.
     - ``lane_one`` (lane widened from 1 to 3 tiles after a ``clk`` reset),
       ``lane_cfg_reset`` (``cfg_clk`` reset alone in a lane of 4 tiles)
   * - M6
     - The warp interpolated between mesh rows over 32 lines, but tile rows
       are 64 lines apart, so the y gradient of the displacement was applied
       at twice its size inside a tile.
     - high
     - Weights in y count in 1/64 of a row pitch, with the bilinear sum
       rounded by 2\ :sup:`11`.
     - ``workload`` (every ``wr_`` beat bit-exact with the model)
   * - M7
     - With λ other than the default, w·nn + λ is 4096 ± 1 in Q12, and a
       uniform shift of 8 pixels or more drifts by a few LSB over the sweeps
       (λ = 2048 and d = 4000 give 4001 after 32 sweeps).
     - low
     - No change. Below 8 pixels, and so within the warp's clamp, a uniform
       shift stays exact.
     - ``uniform`` (at the default λ)

Review of the revised closure and ECO plan
==========================================

The timing plan was revised once the routed base had been through sign-off,
because the base built to 7.52 ns left the ECO nothing to do. The revised plan
builds the base to its own period and leaves the raise to the rounds. It was
reviewed again against the budgets, with the routed base's figures.

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 33 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - The trial round at 6.9 ns ran on a base already repaired to 7.52 ns,
       so it does not tell how many endpoints a base built to 7.8125 ns
       leaves at 7.52 ns. The Makefile also passed the repair period to
       synthesis.
     - high
     - Synthesis and repair get periods of their own. A base built to
       7.8125 ns is measured in a scratch folder first, and synthesis stays
       at 7.52 ns only if it would leave more than about two rounds of work.
     - runs ``scratch-A`` and ``scratch-B``: either base meets 7.52 ns.
       Synthesis stays at 7.52 ns because the netlist synthesized for
       7.8125 ns could not be proved equal to the RTL; repair moved to
       7.8125 ns (runs ``base-4`` and ``base-5``)
   * - E2
     - An empty round leaves the revision equal to the base, and sign-off
       judges a frozen table only against a changed layout.
     - high
     - Measure first (E1). An empty round stays open and says so, and the
       README then says that the revision is not signed off. Nothing is
       slowed to give a round work.
     - the ECO revision's whole sign-off
   * - E3
     - With ``scan_en`` free, shift paths were held to the functional
       period, and the flow read +0.164 ns (+0.443 ns in the functional
       view) where sign-off read +0.679 ns, so repair and the rounds were
       spent on paths that pass.
     - medium
     - Setup repair in ``func`` and ``shift`` as sign-off times them, hold
       in both, on the platform's Liberty and with the parasitics read
       ahead of the port budgets. A round also repairs the hold misses that
       it causes.
     - run ``corr-1``: internal endpoints within 4 ps of sign-off at both
       corners, output ports 0.08 to 0.18 ns pessimistic
   * - E4
     - A clock buffer resized by a round is moved by legalization, which
       fails the frozen clock tree, and the insertion cap was read on the
       nominal extraction.
     - medium
     - Each round lists the clock buffers that it resized under the frozen
       table's exceptions, with the reason, and the 3.0 ns cap is measured
       on the slow corner's max-RC extraction after each round.
     - the ECO revision's frozen check, the clock check after each round
   * - E5
     - The budget script compared the final revision with the base, so two
       rounds of 2.0% and 1.1% failed together, and rounds 2 and 3 had no
       extraction of their own start.
     - medium
     - Each round is counted against its own start in units of 3% of the
       base's instances, with a running total, and each round's start is
       extracted at both corners as a step that fails rather than falling
       back.
     - the budget script's figures in each round's record

