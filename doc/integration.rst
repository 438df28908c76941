=================================
Copper-DME integration notes
=================================

Copper-DME is a hard block of the inspection SoC, one for each 1,024-pixel
lane of the line-scan camera. It takes scan tiles and reference windows from
the frame store on its West edge, sends the warped reference and the mesh
nodes to the defect comparator on its East edge, and is configured over
AXI4-Lite on its North edge. The clock, reset and scan pins sit at the centre
of the south edge.

These notes give what the top must provide and may rely on. The port
behaviour is specified in *Copper-DME interface* and the block's design in
*Copper-DME specification*.

Outline and layers
==================

- The die is a rectangle of 2,394.24 x 2,003.40 µm, 1.2:1 wide, from the
  synthesized area at 52% starting utilization.
- The pins are placed by side:

  .. list-table::
     :header-rows: 1
     :widths: 14 46 12 28

     * - side
       - ports
       - count
       - where
     * - West
       - ``st_``, ``rw_``
       - 164
       - y 130 to 281 µm, Metal3
     * - East
       - ``wr_``, ``mn_``
       - 132
       - y 1,268 to 1,873 µm, Metal3
     * - North
       - ``axil_``, ``irq``
       - 113
       - the central 320 µm, Metal2
     * - South
       - ``scan_in[7:0]``, ``test_mode``, ``scan_en``, ``rst_n``, ``clk``,
         ``cfg_clk``, ``cfg_rst_n``, ``scan_out[7:0]``
       - 22
       - at the centre, in that order, 2.88 µm apart, Metal2

- The block routes signals on Metal1 to Metal5 and its supply grid on Metal5
  and TopMetal1. The top must not route on those layers over the block.
- TopMetal2 belongs to the top, over the block too. The block has no signal
  and no grid on it.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 18 20 20 42

   * - clock
     - base
     - ECO revision
     - requirement at the pin
   * - ``clk``
     - 7.8125 ns
     - 7.52 ns
     - main clock
   * - ``cfg_clk``
     - 15.625 ns
     - 15.04 ns
     - half of ``clk``, same source, rising edges aligned
   * - both, scan shift
     - 40 ns
     - 40 ns
     - 25 MHz

The block times every path between ``clk`` and ``cfg_clk`` as a single-period
synchronous path, so the two clocks must come from one source with their
rising edges aligned. The top delivers ``cfg_clk`` as its own port, divided
outside the block, and its rising edges at our ``cfg_clk`` pin must lie within
50 ps of the coincident rising edges at our ``clk`` pin, at every corner. The
two pins sit 2.88 µm apart at the centre of the south edge, and the
block's crossing paths are timed with these 50 ps added to the clock
uncertainty. More skew at the pins comes straight off those paths.

Inside the block each clock has its own tree from the south-edge centre, with
an insertion delay of at most 3.0 ns at the slow corner to match the
neighbouring blocks' trees. We build to 2.7 ns and keep 0.3 ns for clock-buffer
sizing in the ECO rounds. On the slow corner's max-RC extraction the base
reaches the ``clk`` registers in 1.608 to 1.981 ns, 0.719 ns under that build
target, and in at most 0.915 ns at the fast corner (clock check of the base
built at ``96187a7``). The ``clk`` and ``cfg_clk`` trees are balanced to each
other, their mean register latencies 0.059 ns apart at the slow corner (the
step of one balance buffer at the ``cfg_clk`` root). The SRAM clock pins take an early tap of the ``clk`` tree, about
0.8 ns ahead of the registers, which the top does not see.

The top has no asynchronous clock to cross into the block. There is no clock
output.

Resets
======

- ``rst_n`` resets the ``clk`` domain and ``cfg_rst_n`` the ``cfg_clk``
  domain, both active low.
- Each may be asserted and released at any time. The block synchronises both
  edges in its own domain, so no reset synchroniser is needed at the top.
- Each must stay asserted for at least four cycles of its own clock
  (``rst_n`` 4 ``clk`` cycles, ``cfg_rst_n`` 4 ``cfg_clk`` cycles), with that
  clock running.
- The two may be asserted together or alone, in either order and with any
  overlap.
- In scan shift (``test_mode`` = 1) the synchronisers are bypassed and the
  resets act straight from the pins, on every register's asynchronous clear.
  The test program holds both resets still while it shifts: a reset pin's
  change reaches the outputs through the clear arcs later than a shift
  cycle's output budget (8.218 ns late at the slow corner, run ``rarc-5``).
- In the functional mode the outputs do not change through the clear arcs:
  each register that drives an output and whose arc would miss the output's
  budget is cleared through D at the same clock edge (run ``rarc-5``).

A reset of one domain alone is safe. After a ``clk`` reset the configuration
written over AXI4-Lite is kept and reloaded into the ``clk`` side, and AXI
writes wait until the ``clk`` domain is alive again. After a ``cfg_clk`` reset
the registers return to their reset values while the stream side goes on,
and tiles and fits that start afterwards use those values, except the lane
width. The stream side keeps the lane width it took after the last ``clk``
reset while LANE_TILES reads 32. Software that runs a lane narrower than 32
writes its configuration again, LANE_TILES included, before the next ``clk``
reset, which would otherwise widen the lane to 32.

Port budgets
============

All budgets count from the mean clock arrival at the block's registers, as a
fraction of the period of the port's clock. Every output that switches is
driven straight from a flop and every input goes into a flop. The block is characterized with
an ``sg13g2_buf_4`` driving each input and 25 fF on each output.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 34

   * - ports
     - input delay
     - output delay
     - side
   * - ``st_``, ``rw_``
     - 45%
     - 50%
     - West
   * - ``wr_``
     - 45%
     - 50%
     - East
   * - ``mn_``
     - 45%
     - 40%
     - East
   * - ``axil_``, ``irq``
     - 50%
     - 50%
     - North
   * - resets, scan and test ports
     - 50%
     - 50%
     - South

Duties of the frame store
=========================

The frame store drives ``st_`` and ``rw_``. For each tile row R it has these
duties:

- It sends the scan tiles (R, 0) to (R, L−1) on ``st_``, 128 beats each.
- It sends C(R, c) followed by W(R−3, c) on ``rw_`` for c = 0 to L−1, 200
  beats each.
- It tags every beat of a tile or window with that tile's tag. In this order
  consecutive tiles of a stream always differ in tag, which is what frames
  them.
- It keeps each beat stable from valid until the handshake, and never waits
  for ready before raising valid.
- It drives the two streams independently. ``rw_ready`` can stay low while
  the block waits for a warp buffer, and ``st_`` must not wait on it, nor the
  other way round.

At full rate a row of 32 tiles must arrive within 207,500 ``clk`` cycles at
7.52 ns. The block accepts ``st_`` at up to one beat every two cycles and
``rw_`` at one beat a cycle, far above that rate.

After a ``clk`` reset the first tag on each stream is discarded. The frame
store does not need to resynchronise, since the block frames by tag and
recovers from any restart point. It does not replay anything after a reset.
To keep the first tile of its first frame, it can send one throw-away beat
with another tag on each stream before it.

Duties of the defect comparator
===============================

The comparator takes ``wr_`` (warped tiles, 128 beats each) and ``mn_`` (one
beat for each mesh node) on separate handshakes. It has these duties:

- It accepts each port without waiting for the other, because ``mn_`` leads
  ``wr_`` by one tile row.
- It takes the ``mn_`` nodes of a row within four rows of their commit. The
  mesh fitter stops when the ``mn_`` side is five committed rows behind, and
  the warp and then ``rw_`` stall behind it.
- It takes ``wr_`` at the row rate on average (128 beats per tile). A stalled
  ``wr_`` fills the warp buffers and then holds ``rw_``.
- It matches tiles by tag, because a warp window dropped for a missing mesh
  row leaves a gap in ``wr_``.

After a ``clk`` reset the first mesh row arrives on ``mn_`` three frames
later and the first warped tile five frames later. The warp windows in
between are dropped by design and set ERRORS bit 5 (*Copper-DME interface*,
section *Start-up after a reset*), which the driver should clear once the
first warped tile has arrived.

Scan and test
=============

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - port
     - use
   * - ``test_mode``
     - 1 in scan shift. Bypasses the reset synchronisers and opens every
       clock gate. 0 in functional mode.
   * - ``scan_en``
     - 1 shifts the chains, 0 captures
   * - ``scan_in[7:0]``
     - chain inputs
   * - ``scan_out[7:0]``
     - chain outputs

There are two modes. In ``func`` both ``scan_en`` and ``test_mode`` are 0.
In ``shift`` both are 1 and both clocks run at 25 MHz. Every flop is a scan
flop. Chains 0 to 6 hold the ``clk`` flops and chain 7 the ``cfg_clk`` flops,
no chain mixes the two clocks, and the chains of one domain are balanced in
length (2,642 to 2,644 flops on chains 0 to 6, 262 on chain 7). In shift,
``clk`` clocks chains 0 to 6 and ``cfg_clk`` clocks chain 7, so a full load
takes 2,644 shift cycles.

Power
=====

The block's supply pins, VDD and VSS, are its vertical TopMetal1 straps,
2.2 µm wide. Each net has a strap every 75.6 µm, VDD and VSS 37.8 µm apart,
and they run the full height of the core, over the macros too. Underneath,
Metal5 straps run horizontally over the whole core and cross the SRAM supply
pins on Metal4.

The top connects from TopMetal2. It runs horizontal TopMetal2 rails across
the block, 151.2 µm apart for each net with VDD and VSS alternating every
75.6 µm, and drops a TopVia2 at every crossing with a strap of the same net.
These crossings are the block's supply sources (416 for VDD and 403 for VSS
over the present outline), and its IR drop is computed with a source at each
one. A top that uses another rail pitch must tell us, because the block's IR
figure holds only for these sources.

Static IR drop is limited to 3% of the supply on each rail, and the drops of
the top and of this block add. The block takes 2% (24 mV at 1.2 V) from the
crossings down to the cell rails. The top keeps 1% (12 mV) for everything up
to the crossings.

Fill and density
================

The block carries no metal, Activ or GatPoly fill. The kit's density deck on
the base's GDS (built at ``96187a7``, run ``dens-3``) reads these global
densities over the die: Activ 31.4%, GatPoly 17.7%, Metal1 28.4%, Metal2
13.8%, Metal3 16.6%, Metal4 14.7%, Metal5 13.9%, TopMetal1 5.7% and
TopMetal2 0%. Every minimum but GatPoly's is missed (35% for Activ and
Metal1 to Metal5, 25% for the top metals), Metal2 to Metal5 also miss the
25% minimum in 20 of the 800 µm windows each, and no maximum is passed.

The top fills the block's area as it fills its own, to the kit's fill rules:
Activ and GatPoly in the gaps between cell rows and around the macros,
Metal1 to Metal5 between the block's wires, and the top metals. The block's
timing views, SPEF files and slack figures carry no fill, so the coupling
that floating fill adds to the block's nets is not in them. The base has
0.584 ns of setup slack at 7.8125 ns and the ECO revision 0.438 ns at
7.52 ns (runs ``base-11`` and ``eco-9``); how much of that fill takes was not
measured.

Views
=====

Both revisions are built from a clean checkout with ``make handoff`` (the
base, 7.8125 ns) and ``make eco-handoff`` (the ECO revision, 7.52 ns), and
plain ``make`` builds both. No view is committed. The files lie in
``build/copper_dme`` for the base and ``build/copper_dme_eco`` for the ECO
revision.

.. list-table::
   :header-rows: 1
   :widths: 26 30 44

   * - view
     - file
     - content
   * - GDS
     - ``6_final.gds``
     - the routed layout with the kit's cells and the SRAMs merged in
   * - LEF
     - ``copper_dme.lef``
     - abstract: outline, pins on their sides, the TopMetal1 supply pins and
       the obstructions of Metal1 to Metal5 and TopMetal1
   * - Liberty
     - ``copper_dme_slow.lib``, ``copper_dme_typ.lib``,
       ``copper_dme_fast.lib``
     - timing model of the ``func`` mode at the slow (1.08 V, 125 C),
       typical (1.2 V, 25 C) and fast (1.32 V, −40 C) corners, each written in
       a session of its own on that corner's extraction
   * - netlist
     - ``6_final.v``, ``6_final_pg.v``
     - the routed Verilog netlist with the scan chains stitched, without and
       with supply pins
   * - SPEF
     - ``6_final_slow.spef``, ``6_final_typ.spef``, ``6_final_fast.spef``
     - parasitics with sign-off's rules and via resistances, max RC for the
       slow corner, nominal for the typical one and min RC for the fast one
   * - SDC
     - ``copper_dme_func.sdc``, ``copper_dme_shift.sdc``
     - the constraints of each mode as read on the extracted layout, with the
       port budgets' reference pins resolved

The Liberty views carry the functional mode only (``scan_en`` and
``test_mode`` at 0), so scan shift at the top is timed from the netlist and
SPEF with ``copper_dme_shift.sdc``. The timing models are written from
constraints without the input driving cells, which would otherwise count into
every input arc. Because each corner's view is written in a session with only
that corner loaded, the fast view keeps the fast clock-to-output: in the base
built at ``96187a7`` the first entry of ``axil_arready``'s rising arc reads
2.361 ns in the slow view, 1.496 ns in the typical and 1.022 ns in the fast
one. The clock ports may be up to 50 ps apart at the block's pins
(see Clocks), and the block takes 2% of the supply as static IR drop from the
feed points listed under Power.

What was not checked on the views: the timing models were not compared
against flat timing of the block inside a top, the LEF abstract was not
checked against the GDS beyond sign-off's own LVS of the block, and the
kit's extra DRC rules were run apart from sign-off, by name, on the base's
GDS. All 272 gave no item: 267 in the kit's deep mode (run ``xdrc-6``) and
the five latch-up rules in 500 um tiles (run ``lu-1``), and again in 400 um tiles
(run ``lu-2``). LU.a, LU.c and LU.d1 (run ``lu-3``), LU.d (run ``lu-5``) and
LU.c1 (run ``lu-6``) gave no item in deep mode too, so all 272 ran in deep
mode. Inside the SRAM
macros, which sign-off takes as the kit's black boxes, the kit's main DRC
rules on each macro alone give 8 off-grid items on a Metal1 label box of one
kit cell (run ``mac-1``), and the kit's LVS of the macros gave no verdict
in four attempts (runs ``mac-2`` to ``mac-6``): the bit-cell array is compared
flat, and those comparisons did not end within 4.5 hours.
