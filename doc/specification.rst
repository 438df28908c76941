==========================
Copper-DME specification
==========================

Copper-DME measures how the printed web has shifted against its reference
image, for one 1,024-pixel lane of the inspection line-scan camera. Every 64
camera lines the frame store delivers a row of 32 scan tiles of 32x32 pixels
and the matching 40x40 reference windows. For each tile we correlate the scan
tile with the centre of its reference window by phase correlation and fit the
correlation peak to a sub-pixel shift. Over three tile rows we reject outliers
and relax a smooth mesh of shifts, and we then resample a second pass of the
reference windows through that mesh. The warped reference and the mesh nodes
go to the defect comparator.

The block is one flat level, ``copper_dme``, in IHP SG13G2, with twelve
single-port SRAM macros. We first estimated 35,000 placed cells. Trial
synthesis of the full RTL gives about 71,000 cells with one mesh node unit,
so we set ``N_MESH_UNITS`` to 1, the nearest to the estimate (about 74,800
cells at two units), and the plan was corrected to 71,000 cells at RTL freeze. The base revision signs off at 128 MHz. Timing ECO rounds on the routed
base raise it to 133 MHz for the faster camera without an RTL change, so the
RTL is pipelined for 7.52 ns from the start.

The ports, stream protocols and registers are specified in *Copper-DME
interface*. This document gives the architecture, the numerics and the
physical plan.

Rates and cycle budgets
=======================

The throughput target comes from the faster camera at the ECO clock, because
the ECO changes no RTL and the base revision must already keep up with it.

.. list-table::
   :header-rows: 1
   :widths: 38 18 44

   * - figure
     - value
     - derivation
   * - main period, base
     - 7.8125 ns
     - 128 MHz
   * - main period, ECO
     - 7.52 ns
     - 133 MHz, 3.9% above the base
   * - tile row, 41,000 lines/s at 7.52 ns
     - 207,577 cycles
     - 64 / 41,000 s = 1,561.0 µs, divided by 7.52 ns
   * - tile row, 38,000 lines/s at 7.8125 ns
     - 215,579 cycles
     - 64 / 38,000 s = 1,684.2 µs, divided by 7.8125 ns
   * - row budget (``row_cycles``)
     - 207,500 cycles
     - the faster camera, rounded down
   * - tile budget (``tile_cycles``)
     - 6,400 cycles
     - customer requirement
   * - 32 tiles at the tile budget
     - 204,800 cycles
     - leaves 2,700 cycles (1.3%) of the row budget
   * - tile schedule, six passes
     - 6,144 cycles
     - 6 x 1,024 samples, one a cycle
   * - tile schedule with the drains
     - 6,246 cycles
     - drains of 37 and 65 cycles, measured, 154 cycles (2.4%) under budget
   * - mesh fit, one unit
     - about 6,560 cycles
     - about 375 to prepare (median and start values), 192 x K = 6,144 sweep
       cycles at K = 32, 37 to finish and commit, measured
   * - warp, one tile
     - at most 4,171 cycles
     - 1,024 pixels at 1 to 4 window reads each, plus about 75, against a
       limit of 6,000. Measured 1,333 on average and 1,416 at most

The two throughput figures are measured by the testbench in steady state with
every stream valid and every ready high:

- ``tile_cycles`` is the longest interval between the acceptances of
  consecutive scan tiles (the handshake of a tile's last beat), at most 6,400.
  The scan double buffer takes a new tile only when the engine releases one,
  so in steady state this is the engine's tile period.
- ``row_cycles`` is the longest interval between the acceptances of the last
  tiles of consecutive 32-tile rows, the port-level image of consecutive rows'
  last raw shifts, at most 207,500.

The ``workload`` run of the testbench (six rows of 32 tiles, default
configuration) measures:

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - figure
     - goal
     - measured
     - margin
   * - ``tile_cycles``
     - 6,400
     - 6,246
     - 154 cycles (2.4%)
   * - ``row_cycles``
     - 207,500
     - 199,872
     - 7,628 cycles (3.7%)

The row takes exactly 32 tile periods, so the mesh fit, the warp and the
East ports never stalled the engine.

The mesh fit and the warp run beside the next row's tiles. The warp of row
R−3 can start only after the fit of frame R ends, so at K = 32 the 32 warps
at the 6,000-cycle limit end about 6,560 + 32 x 6,000 = 198,560 cycles into
the frame, about 8,900 cycles inside the row budget. At their bound of 4,171
cycles they end after about 140,000 cycles.

While the fit runs, the two warp buffers hold W(R−3, 0) and W(R−3, 1), and
``rw_`` waits at W(R−3, 2) until the first warp ends, about 8,000 cycles into
the frame at K = 32. By then C(R, 2) has arrived, and the engine does not need
C(R, 3) before its fourth tile, at about 18,700 cycles, so the correlation
pass does not wait on the warp pass.

At one mesh unit every sweep adds 192 cycles to the fit. Above K = 86 the
first warp ends so late that C(R, 3), queued behind W(R−3, 2) on ``rw_``,
reaches the engine after it is needed, and the fourth tile of every row starts
late. With L = 32, every stream valid and every ready high, the testbench
measures:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - K
     - ``tile_cycles``
     - ``row_cycles``
   * - 86 and below
     - 6,246
     - 199,872
   * - 88
     - 6,611
     - 200,237
   * - 100
     - 8,915
     - 202,541
   * - 124
     - 13,523
     - 207,149
   * - 127
     - 14,099
     - 207,725

From K = 88 on, each further sweep adds 192 cycles to both figures. At one
unit the tile budget therefore holds up to K = 86 and the row budget up to
K = 125. Four mesh units keep K = 127 at 6,246 and 199,872 cycles.

The streams are lightly loaded. Per tile the frame store sends 128 beats on
``st_`` (256 cycles at one beat every two cycles) and 400 on ``rw_`` (a
correlation window and a warp window, 6.4% of 6,246 cycles), and the
comparator takes 128 beats on ``wr_`` and one on ``mn_``.

Clocks, resets and modes
========================

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 22 22 40

   * - clock
     - base period
     - ECO period
     - use
   * - ``clk``
     - 7.8125 ns
     - 7.52 ns
     - every unit, the stream ports, the SRAMs
   * - ``cfg_clk``
     - 15.625 ns
     - 15.04 ns
     - register file, AXI4-Lite port, ``irq``

``cfg_clk`` runs at half the main frequency from the same source, with its
rising edges aligned to every other rising edge of ``clk``. The two clocks are
related and timed together. Every path between them is a timed path of one
main period, so the crossings carry no data synchronisers. There is no
asynchronous clock.

Resets
------

``rst_n`` resets the ``clk`` domain and ``cfg_rst_n`` the ``cfg_clk`` domain.
Each port goes through its own synchroniser (``dme_reset_sync``), a chain of
three flops clocked by the domain that samples the port for assertion and for
release alike. The second stage gives ``rst_early_n`` and the third gives
``rst_sync_n``, which drives the asynchronous reset pins of the domain's
flops. Every flop of a domain therefore enters and leaves reset on a clock
edge.

Port output flops and flops whose outputs cross to the other domain are
cleared through their D input while ``rst_early_n`` is low, one cycle before
``rst_sync_n`` asserts. They also carry the asynchronous reset, but it arrives
when their output is already 0, so a reset-to-Q arc never changes a port or a
crossing signal. This keeps every port change at a clock edge, where the port
budgets time it.

Each domain has an alive flag (``clk_alive``, ``cfg_alive``), a crossing flop
that is cleared with the port flops and rises in the second cycle after
``rst_sync_n`` releases. The timeline at the ports, edge by edge, is given in
*Copper-DME interface*, section *Reset at the ports*. The port flops are
cleared at the third edge that samples the port low, and the first handshake
after release can occur at the fourth edge that samples it high.

The minimum reset length at the port is four cycles of the domain's own clock
(``rst_n`` 4 ``clk`` cycles, ``cfg_rst_n`` 4 ``cfg_clk`` cycles). We chose it
from the crossing that is slowest to clear:

- A ``clk`` reset of four cycles keeps ``clk_alive`` low for five ``clk``
  cycles (edges 3 to 8). That spans at least two ``cfg_clk`` edges, so the
  ``cfg_clk`` side sees the ``clk`` domain in reset at least once and re-loads
  every receiver of a ``clk`` signal.
- A ``cfg_clk`` reset of four cycles keeps ``cfg_alive`` low for five
  ``cfg_clk`` cycles, ten ``clk`` cycles.
- Every pipeline and handshake of a domain has an asynchronous reset on
  ``rst_sync_n`` or is cleared with the port flops, so one cycle of
  ``rst_sync_n`` clears it. The SRAM contents are not cleared. Every
  structure that could read them (buffer full flags, RS and FM row slots,
  the mesh history) carries a valid flag that is cleared.

The two resets may be asserted together or alone, in either order and with
any overlap. While a domain is in reset none of its ports accepts a transfer.
The ready and valid outputs of that domain are low (``st_ready``,
``rw_ready``, ``wr_valid`` and ``mn_valid`` in ``clk``, the AXI ready and
response valid outputs and ``irq`` in ``cfg_clk``).

Reset of one domain alone
-------------------------

Every receiver register of a crossing signal (a toggle follower or a status
copy) is re-loaded from its sender, with no event, in the receiver's first
cycle after its own release and in every cycle in which the sender's alive
flag is 0. A reset of one domain therefore neither fires an event that nobody
raised nor loses one that was raised before it.

A reset of ``clk`` alone has these effects:

- The loader, the transform engine, the peak fitter, the mesh fitter, the
  warp and the ``mn_`` reader return to idle. Buffers are empty, the RS and FM
  row slots are invalid and the mesh history of the previous fit is gone.
- The counters TILE_COUNT, CLAMP_COUNT and DROP_COUNT, which live in
  ``clk``, read 0 afterwards.
- The register file keeps every configuration value and every sticky error
  bit. From the second ``cfg_clk`` edge after edge 3 of the reset (the third
  ``clk`` edge that samples ``rst_n`` low) on, a read of a ``clk``-sourced
  status register during the reset returns that register's reset value. A
  read at the first ``cfg_clk`` edge after edge 3 still returns the value
  from before the reset, because the ``cfg_clk`` copy is a cycle behind.
- AXI writes are held off until ``clk_alive`` is seen again in ``cfg_clk``.
  Its fall is seen a cycle late, so a write can still complete at the first
  two ``cfg_clk`` edges after edge 3. Nothing is lost. The shadow is
  re-loaded from the register file at release, and a counter clear taken
  then adds nothing to the reset's own clear of the counters. Reads are
  served throughout.
- In its first cycle after release the ``clk`` side copies the whole
  configuration from the register file, so the first tile uses the values
  last written.
- The first tag seen on each input stream after release is discarded, and
  no fit commits before three complete rows have been seen, so the first
  rows after a reset give no output on ``mn_`` and their warp windows are
  dropped.

A reset of ``cfg_clk`` alone has these effects:

- Every register returns to its reset value, ERRORS and IRQ_ENABLE included,
  and ``irq`` is low.
- The ``clk`` units keep running. While ``cfg_alive`` is 0 the ``clk``
  shadow of the configuration follows the register file, so tiles and fits
  that start after the reset use the reset values. A tile or fit in flight
  keeps the values it sampled at its start.
- The lane width is the exception. The ``clk`` side takes LANE_TILES only
  until the loader starts its first tile after a ``clk`` reset, and holds it
  from then until the next ``clk`` reset. A lane narrower than 32 therefore
  keeps its width while LANE_TILES reads 32, and software writes LANE_TILES
  again before the next ``clk`` reset, which would otherwise widen the lane
  to 32.
- Error events raised in ``clk`` while ``cfg_clk`` is in reset are not
  recorded. The counters keep counting and read their live values afterwards.
- No counter clear is raised, whatever state the clear toggle was in.

Modes
-----

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 58

   * - mode
     - ``scan_en``
     - ``test_mode``
     - clocks
   * - ``func``
     - 0
     - 0
     - ``clk`` 128 or 133 MHz, ``cfg_clk`` half of it
   * - ``shift``
     - 1
     - 1
     - both clocks 25 MHz (40 ns)

``test_mode`` bypasses both reset synchronisers, so reset is controlled from
the ports, and opens every clock gate. There is no other mode. Every flop is a
scan flop. Eight chains run from ``scan_in[7:0]`` to ``scan_out[7:0]``.
Chains 0 to 6 hold the ``clk`` flops, 2,642 to 2,644 each, and chain 7
holds the 262 ``cfg_clk`` flops. No chain mixes clocks, and the chains of one
domain are balanced in length. The
scan ports stand in the RTL with ``scan_out`` tied low and are stitched by
location after the first global placement.

Clock gating
------------

Each unit that idles has its own clock gate, ``sg13g2_slgcp_1`` behind the
wrapper ``dme_clock_gate``, with its test enable on ``test_mode``. The gated
units are the transform engine with the normalizer, the peak fitter, each
mesh node unit (idle about 97% of a row), the warp and the loader's write
side. An SRAM's ``A_MEN`` is low whenever its bank is idle.

Units and data flow
===================

The data flow runs from the West edge to the East edge, through three logic
bands stacked between the macro rows.

#. **Tile loader** (``dme_loader``). It accepts both West streams, frames
   tiles and windows by their tag, and writes scan tiles to ST0 and ST1,
   correlation windows to RW0 and RW1 and warp windows to WW0 and WW1. Each
   pair is double-buffered. A full buffer belongs to its reader until the
   reader releases it.
#. **Transform engine** (``dme_engine``, ``dme_fft32``). One radix-2²
   single-path delay-feedback 32-point FFT, 16-bit complex, one sample a cycle
   in and out, forward and inverse. It never stalls inside a pass. It writes
   both spectra to the four spectrum banks S0 to S3 and streams the
   correlation surface into the peak fitter.
#. **Cross-power normalizer** (``dme_normalizer``). For each bin it forms the
   scan spectrum times the conjugate reference spectrum and scales it to unit
   magnitude with a CORDIC, one bin a cycle, straight into the inverse row
   pass. A bin below the programmed floor gives 0.
#. **Peak fitter** (``dme_peak_fitter``, ``dme_divider``). It tracks the
   maximum of the inverse column pass as it streams. A line of the last 32
   samples gives the west neighbour as the samples arrive and holds the whole
   column at its end, and a frozen copy of column 0 gives the east neighbour
   of a peak in column 31 (1,024 flops of surface in all). It then fits a
   parabola in x and y with one restoring divider (9 cycles for each axis)
   and writes the raw shift to RS 22 cycles after the last sample, while the
   next tile's surface is already streaming.
#. **Mesh fitter** (``dme_mesh_fitter``, ``dme_mesh_median``,
   ``dme_mesh_unit``). At the start of each frame it reads three rows of raw
   shifts, rejects low-quality shifts and outliers against the 3x3 median,
   relaxes the mesh for K sweeps on ``N_MESH_UNITS`` node units and commits
   the middle row to FM.
#. **Backward warp** (``dme_warp``). During frame R it warps row R−3, whose
   mesh row and both neighbouring rows are final. It interpolates the
   displacement bilinearly from the four surrounding mesh nodes, clamps it to
   ±4 pixels, resamples the warp window bilinearly and sends 8 pixels a beat
   on ``wr_``. It makes one pixel a cycle as long as the window words it
   needs are at hand, in four 64-bit word slots, and reads 1 to 4 words a
   pixel.
#. **Mesh-node reader** (``dme_mn_reader``). It reads each committed FM row and
   sends its nodes on ``mn_``, independently of ``wr_``.
#. **Register file** (``dme_regfile``, ``dme_cfg_bridge``). The AXI4-Lite
   slave in ``cfg_clk``, with the configuration shadow, the error toggles and
   the counter copies that cross to and from ``clk``.

``N_MESH_UNITS`` is the sizing parameter of the block. It can be 1 to 4, and
trial synthesis set it to 1. The three-row mesh state is held in register
rings of 6,336 flops, shared out over the units whatever their number. The
fitter takes about
20,700 cells at one unit and 24,400 at two, and the transform engine with the
normalizer about 28,800, which is where the first estimate fell short.

Tile schedule
-------------

One transform engine does six passes of 1,024 samples a tile. The sequencer
issues one sample a cycle, passes 1 to 4 follow each other with no gap, and
the next tile's scan rows follow the inverse columns with no gap. Two drains
remain, 37 cycles before the inverse rows and 51 + L\ :sub:`N` cycles before
the inverse columns, where L\ :sub:`N` is the normalizer latency (14). A tile
therefore takes 6,232 + L\ :sub:`N` = 6,246 cycles in steady state, as
measured in the engine's unit testbench. A pairing drop between two tiles
adds 2 cycles.

Cycle 0 is the first sequencer cycle of the scan-row pass. The start decision
(pairing, MAG_FLOOR sampled, row start computed) is taken in cycle −1, and
``row_start`` is high in cycle 0. Read requests are the cycles in which a
request is presented to a wrapper or a loader read port.

.. list-table::
   :header-rows: 1
   :widths: 14 13 27 13 13 20

   * - pass
     - sequencer
     - read requests
     - FFT input
     - FFT output
     - writes
   * - scan rows
     - 0 to 1,023
     - ST word k at 1 + 4k
     - 7 to 1,030
     - 51 to 1,074
     - words at 53 + 2i, S0 53 to 563, S1 565 to 1,075
   * - reference rows
     - 1,024 to 2,047
     - RW at 1,025 + 32y + {0, 4, 12, 20, 28}
     - 1,031 to 2,054
     - 1,075 to 2,098
     - words, S2 1,077 to 1,587, S3 1,589 to 2,099
   * - scan columns
     - 2,048 to 3,071
     - 2,049 + 32P + y, S0 for y < 16, S1 above
     - 2,055 to 3,078
     - 2,099 to 3,122
     - samples through the S0 and S1 queues, nominal 2,100 + 32P + Q
   * - reference columns
     - 3,072 to 4,095
     - 3,073 + 32P + y on S2 and S3
     - 3,079 to 4,102
     - 3,123 to 4,146
     - samples through the S2 and S3 queues, nominal 3,124 + 32P + Q
   * - drain
     - 4,096 to 4,132
     - none
     -
     -
     - last S2 write 4,131, last S3 write 4,147
   * - inverse rows
     - 4,133 to 5,156
     - 4,134 + 32ky + kx on S0 and S2 (ky even) or S1 and S3 (ky odd)
     - 4,154 to 5,177, from the normalizer
     - 4,198 to 5,221
     - words at 4,200 + 2k into the write slots
   * - inverse columns
     - 5,222 to 6,245
     - 5,223 + 32x + ky
     - 5,229 to 6,252
     - 5,273 to 6,296
     - none, ``pf_valid`` 5,274 to 6,297

The latencies behind the table are one cycle from sequencer to request, three
from request to ``rdata`` (the wrappers and the loader's read ports), three
more through the capture, select and FFT input registers, and 44 through the
FFT. A column pass writes a sample 51 cycles after its read request. With
another normalizer latency every cycle from the inverse-row FFT input on
moves by L\ :sub:`N` − 14. The inverse column pass starts in the cycle after
the last inverse-row FFT output.

The engine releases its scan buffer in cycle 1,021 and its correlation-window
buffer in cycle 2,045, the cycles of their last read requests. The stream of
a tile's surface into the peak fitter ends in cycle 6,297, 51 cycles into the
next tile.

Spectrum banks
--------------

A spectrum word holds two samples {re[15:0], im[15:0]}, the even one in bits
31:0 (mask bit 0) and the odd one in bits 63:32. The scan spectrum lives in S0
(rows 0 to 15) and S1 (rows 16 to 31), the reference spectrum in S2 and S3.

.. list-table::
   :header-rows: 1
   :widths: 40 20 22 18

   * - after the pass
     - bank
     - address
     - half
   * - row pass, row y, output position P (kx = bitrev5(P))
     - by y[4]
     - {y[3:0], P[4:1]}
     - P[0]
   * - column pass, column P, output position Q (ky = bitrev5(Q)), in place
     - by Q[4]
     - {Q[3:0], P[4:1]}
     - P[0]

Row passes write whole words (mask 11). Column passes write single samples
(mask 01 or 10) in place. The in-place write of column P never touches the
half that column P+1 still has to read, so queued writes need no ordering
against the reads of their own pass.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - pass
     - S0
     - S1
     - S2
     - S3
   * - scan rows
     - writes, every other cycle
     - writes
     - idle
     - idle
   * - reference rows
     - idle
     - idle
     - writes
     - writes
   * - scan columns
     - reads 16 cycles of 32, queued writes in the other 16
     - reads in the other 16, queued writes
     - last reference-row writes until 2,098
     - same as S2
   * - reference columns
     - last scan-column writes until about 3,140
     - same as S0
     - reads and queued writes
     - same as S2
   * - inverse rows
     - reads 32 cycles of 64 (ky even) with S2, word writes when idle
     - reads with S3 (ky odd)
     - reads with S0
     - reads with S1
   * - inverse columns
     - reads, at most every other cycle
     - same
     - same
     - same

A bank takes at most one request a cycle. A read wins, else a direct word
write, else the head of the bank's write queue. The cross-power pass reads a
scan bank and a reference bank in the same cycle, which is the 128-bit read
bus into the engine.

Column-pass write queues
------------------------

Each bank has an 8-entry queue of single-sample writes ({address, half,
sample}, 41 bits). In a column pass a bank is read for 16 cycles of every 32.
The nominal write of output Q of column P to the low bank falls 51 + Q cycles
after the column's first read request, which meets the read burst of column
P+2 for Q = 13, 14 and 15. Those three writes wait and retire in the first
three idle cycles after the burst, before the writes of column P+1 arrive, and
the high bank does the same for Q = 29 to 31. The peak occupancy is therefore
3 of the 8 entries on every bank, as measured.
Each queue asserts that it never takes a write while holding 8 entries and
is never popped while empty.

The inverse row pass starts once the last S2 sample of the reference column
pass has left the S2 queue. Its first 32 cycles read only S0 and S2, and the
last 16 column samples, which all go to S3, are written by cycle 4,147, before
S3 is first read in cycle 4,166. An assertion checks that the inverse row
pass never reads a bank while its queue holds a write.

Inverse-row write slots
-----------------------

During the inverse row pass one bank pair is read for 32 cycles, then the
other. The results are written as whole words, two consecutive FFT outputs
every other cycle, into the pair that is idle, with no queue:

- With τ the request cycle counted from the first inverse-row read request,
  a write in cycle τ goes to slot s = floor(τ / 32) − 1, the row slot read in
  the previous 32-cycle block.
- Slot s < 32 is the scan bank of storage row bitrev5(s) (S0 for even s, S1
  for odd s). Slot s ≥ 32 is the reference bank (S2 or S3 by s[0]) of storage
  row bitrev5(s − 32). Every one of them has already been read.
- The address is {row[3:0], (τ mod 32) >> 1}, and each block has exactly 16
  writes.
- The first write is at τ = 52 + L\ :sub:`N` = 66 (slot 1, position 1) and
  the last at τ = 1,088 (slot 33, S3 row 16). The engine records the first
  write's slot (base) and position (pos0) and asserts that 32 ≤ τ < 1,056 for
  it, so any normalizer latency up to 1,003 works.

The inverse column pass reads the word of (row ky, output position p) at
slot = base + ky + carry and position pos = pos0 + p[4:1], where carry is
the carry of that 5-bit sum. The bank is {slot[5], slot[0]}, the address
{bitrev5(slot[4:0])[3:0], pos} and the half p[0]. Column x of the surface
reads p = bitrev5(x), so within a column the bank pair alternates every
cycle.

Numerics
========

Every value below is an integer, and RTL and reference model agree on it bit
for bit. ``>>>`` is an arithmetic shift right, which floors. ``rnd2(v)`` is
``(v + 1) >>> 1`` on each component.

FFT pass
--------

One pass transforms 32 complex samples x[0..31] of 16-bit signed components.
We write the input index as n = 16·n1 + 8·n2 + n3 with n3 in 0..7. The
pipeline is BF1 (span 16), BF2 (span 8, −j), twiddle 1, BF1 (span 4), BF2
(span 2, −j), twiddle 2, and a last butterfly of span 1. Samples enter in
natural order, one a cycle, and leave in bit-reversed order, so output
position P holds X[bitrev5(P)]. Every one of the five butterfly stages halves
with ``rnd2``. The ±j rotation is exact.

::

    stage 1, span 16, j = 0..15:
        y[j]    = rnd2(x[j] + x[j+16])
        y[j+16] = rnd2(x[j] - x[j+16])

    stage 2, span 8, half h = 0, 1, j = 0..7:
        a = y[16h+j],  b = y[16h+j+8]
        if h == 1:  b = mulj(b)
        z[16h+j]   = rnd2(a + b)
        z[16h+j+8] = rnd2(a - b)

    mulj(b), forward:  (b.im, -b.re)        (-j * b)
    mulj(b), inverse:  (-b.im, b.re)        (+j * b)

    twiddle 1: position p = 16*k1 + 8*k2 + n3 is multiplied by W32^(n3*(k1 + 2*k2))

Stages 3 to 5 repeat the radix-2² structure on each block of eight positions
(8b to 8b+7). Stage 3 is a span-4 butterfly over the block. Stage 4 is a
span-2 butterfly in each half of the block, with ``mulj`` on the b operand in
the upper half (block-local positions 4 to 7). Twiddle 2 multiplies the
block-local position q = 4·p3 + 2·q4 + c by W32^(4·c·(p3 + 2·q4)). Stage 5
adds and subtracts the pairs (2i, 2i+1), and no twiddle follows it.

The twiddle exponent e lies in 0..21. The coefficients are Q1.14, and the
multiply rounds half up:

::

    wr = round_half_away( 16384 * cos(2*pi*e/32))
    wi = round_half_away(-16384 * sin(2*pi*e/32))      forward, negated for inverse

    out.re = (a.re*wr - a.im*wi + 8192) >>> 14
    out.im = (a.re*wi + a.im*wr + 8192) >>> 14

For 8-bit pixel input every result fits 16 bits signed, so the datapath has no
saturation (the RTL asserts it). Against a floating-point transform the pass
is within about 2.1 LSB. Each feedback butterfly closes a one-cycle loop, an
add or subtract and a select, with nothing else in it.

Tile transform
--------------

- The scan tile s[y][x] enters as re = s[y][x] << 7, im = 0.
- The reference is the centre of the correlation window,
  r[y][x] = C[y+4][x+4] << 7 (window rows and columns 4 to 35).
- The forward 2-D transform is a row pass (each row over x) followed by a
  column pass (each column over y), giving F[ky][kx].
- The cross power of each bin is exact, up to 33 bits signed:
  Pr = Sr·Rr + Si·Ri and Pi = Si·Rr − Sr·Ri. The normalizer turns it into
  U[ky][kx].
- The inverse 2-D transform is an inverse row pass over kx followed by an
  inverse column pass over ky. The correlation surface c[y][x] is its real
  part.

Normalizer
----------

::

    m = max(|Pr|, |Pi|)
    if m == 0 or m < MAG_FLOOR (unsigned):   U = (0, 0)
    else:
        bl = bit length of m                 (2^(bl-1) <= m < 2^bl)
        s  = bl - 15
        xr, xi = Pr >>> s, Pi >>> s          if s >= 0
        xr, xi = Pr << -s, Pi << -s          if s < 0
        flip = xr < 0
        if flip:  xr, xi = -xr, -xi
        x, y, u, v = xr, xi, 9949, 0
        for i in 0..15:
            d = +1 if y >= 0 else -1
            x, y = x + d*(y >>> i), y - d*(x >>> i)      simultaneous
            u, v = u - d*(v >>> i), v + d*(u >>> i)      simultaneous
        U = (-u, -v) if flip else (u, v)

The start value 9949 is 16384 divided by the CORDIC gain 1.64676, so U has a
magnitude of about 16384. The iteration needs 19 bits signed for x and y and
17 bits for u and v. U fits 16 bits signed (``|u|`` and ``|v|`` stay below 16,500).

Peak fitter
-----------

::

    C = max over the 1,024 values of c, at position (px, py)
    tie = more than one position holds C
    W = c[py][(px-1) & 31]    E = c[py][(px+1) & 31]
    N = c[(py-1) & 31][px]    S = c[(py+1) & 31][px]
    denx = W - 2C + E         deny = N - 2C + S

    if tie or denx >= 0 or deny >= 0:
        (dx, dy, quality) = (0, 0, 0)
    else:
        fx = trunc_div(128*(W - E), denx)            toward zero, |fx| <= 128
        fy = trunc_div(128*(N - S), deny)
        ix = px if px < 16 else px - 32              iy likewise
        dx = 256*ix + fx                             dy = 256*iy + fy
        quality = C if C > 0 else 0

dx and dy are 16 bits signed in 1/256 pixel, quality is 16 bits unsigned (C
is at most 16,383 here). The RS word is {dx, dy, quality} with dx in bits
47:32, at address (row mod 8)·32 + col.

Tile pairing
------------

The engine starts a tile only when it holds a full scan buffer and a full
correlation-window buffer, the oldest of each pair, whose (row, col) tags
match. When they differ, the buffer that holds the older tile is released
unused and counted as a pairing drop. Tags are ordered by row first, with the
row distance taken modulo 1,024 as a signed 10-bit value (a is later than b
when (a − b) mod 1,024 lies in 1 to 511), then by column. A distance of
exactly 512 counts as earlier, so the scan tile is released. The port-level
rule, with its error bit, is in *Copper-DME interface*, section *Tile pairing
and drops*.

RS keeps a 32-bit written mask for each of its eight row slots. An entry whose
bit is 0 reads as (0, 0, quality 0), so a skipped tile enters the fit as a
rejected node. The first raw shift of a new row clears the slot's mask and
complete bit and sets its row number. A row becomes complete once the engine
has started a tile of a later row and the peak fitter has written the last raw
shift of the row, so a row of a single tile (L = 1) completes too.

Mesh fit
--------

A fit is triggered at the start of frame R. The engine's row start for row R
makes the fit pending, in the same cycle in which the latest row-start row
changes, and the fit starts in the first cycle in which the fitter is idle and
the peak fitter has written the last raw shift of the previous row. A second
row start before the fit starts replaces R, and the older fit never runs. The
configuration is sampled in the start cycle.

The fit is deferred while five committed rows wait for ``mn_`` (a row waits
from its commit until its last beat transfers). It is also deferred while
rows wait and the oldest waiting row Q is not one to four rows before the
commit row R−2, which keeps a waiting FM slot from being overwritten after
skipped fits. With consecutive commits the two rules are the same as five
rows behind.

The window rows are r = 0 (row R−3, oldest),
1 (R−2) and 2 (R−1), and the columns c = 0 to L−1 with L = LANE_TILES. The
fit runs only if all three RS slots hold those rows and are complete.
Otherwise it is skipped, commits nothing, and still counts as an ended fit for
the warp.

#. Raw values d[r][c] = (dx, dy, q), with unwritten entries as zeros.
#. Quality: qa[r][c] = (q >= QUALITY_MIN).
#. Median: for each component, the lower median (element floor((n−1)/2) of the
   ascending sort) of the n nodes with qa = 1 in the existing 3x3
   neighbourhood, the node itself included. A node with n = 0 is rejected.
#. Acceptance: a[r][c] = qa and ``|dx - med_x| <= OUTLIER_MAX`` and
   ``|dy - med_y| <= OUTLIER_MAX``.
#. Start value m0[r][c] (the pair dx, dy together). An accepted node starts
   at d. Any other node starts at the d of the nearest accepted node in its
   row (smallest ``|c' - c|``, the west one on a tie). In a row without an accepted
   node every node starts at the final value of the same column in the
   previous fit's row r+1 (for r = 0 and 1) or row 2 (for r = 2), provided the
   previous fit ran and was for frame R−1. Otherwise the start value is 0.
   Columns at or beyond L keep their values from older fits (0 after a
   reset).
#. Weights: λn = LAMBDA for an accepted node, else 0. nn is the number of
   existing 4-neighbours within rows 0 to 2 and columns 0 to L−1 (2, 3 or 4,
   and 1 or 2 when L = 1).
   w = ((4096 − λn)·M[nn] + 32768) >> 16 with M[1] = 65536, M[2] = 32768,
   M[3] = 21845 and M[4] = 16384, which makes w about (1 − λ)/nn in Q12.
#. Sweeps s = 1 to K. For each row and component, c runs from 0 to L−1:

   ::

       P = w * (sum of the existing E, N, S neighbours from sweep s-1) + λn * d
       m_s[r][c] = (w * m_s[r][c-1] + P + 2048) >>> 12      west neighbour exists
       m_s[r][c] = (P + 2048) >>> 12                         c == 0

   The west neighbour is the current sweep's value (Gauss-Seidel along the
   row) and the others are the previous sweep's (Jacobi). The result
   saturates to 16 bits signed. With K = 0 the start values are committed.
#. Commit: row 1 goes to FM at (row mod 8)·32 + c as {dx, dy} with dx in bits
   31:16, and the slot is then marked valid with its row number. The final
   three-row state is kept for step 5 of the next fit.

The weights of the existing neighbours add up to 1 − λ. In Q12 the sum
w·nn + λ is exactly 4096 at the default λ. It is 4,098 at a node with nn = 4
when λ ≡ 2 (mod 4), which holds for 1,024 of the 4,096 values, and within 1
of 4096 in every other case.

For the other 3,072 values of λ a uniform shift below 8 pixels (2,048) stays
exactly uniform at every node, the lane's edges included, and a larger one can
drift over the sweeps, by a few LSB at large λ (λ = 2048 and d = 4000 give
4001 after 32 sweeps) and by more at small λ (λ = 5 and d = 4000 give 4032).
For λ ≡ 2 (mod 4) a uniform shift stays exact only from −1,024 to 1,023.
Outside that range it moves away from zero at the interior nodes, and the
drift spreads to the rest of the mesh over the sweeps. At λ = 2, d = 1,024
gives 1,025 at the interior nodes after one sweep and 1,039 to 1,040 at every
node after 32 sweeps. These drifts occur only at shifts of 4 pixels or more,
so the warp's clamp keeps them out of the warped tile, but the nodes on
``mn_`` carry them.

Only the 16x12
multiply by the west value, the add of P and the rounding lie on the loop from
one node to its east neighbour, which closes in two cycles.

The fit has three phases:

- Prepare. A first pass reads the three rows column by column and forms the
  six lower medians of a column in one rank-select unit, 8 cycles a column
  for L + 1 columns. A second pass reads the nearest accepted raw shift for
  each node and loads the start values, 3 cycles a column. Together this takes
  about 375 cycles at L = 32, plus about one for each RS write that meets a
  fit read.
- Sweep. The six lines (three rows, two components) are spread over the
  ``N_MESH_UNITS`` units, each holding its lines' 32 mesh values and
  {accepted, d} in register rings. The rings rotate one column every STEP
  cycles, and a sweep takes 32 steps whatever L is.
- Finish. One more revolution writes row 1 to FM, one column a rotation.

.. list-table::
   :header-rows: 1
   :widths: 20 16 24 16 24

   * - ``N_MESH_UNITS``
     - STEP
     - sweep cycles
     - finish
     - fit at L = 32, K = 32
   * - 1 (chosen)
     - 6
     - 192·K
     - 37
     - 6,558 to 6,560
   * - 2
     - 3
     - 96·K
     - 36
     - 3,485 to 3,487
   * - 3
     - 2
     - 64·K
     - 35
     - 2,460 to 2,462
   * - 4
     - 3
     - 96·ceil(K/2)
     - 44
     - 1,956 to 1,958

The fit cycles are measured in the fitter's unit testbench from the cycle
after the fit start to the fall of ``fit_busy``, and vary by a few cycles with
RS collisions. K = 0 gives about 412 at one unit. With four units two sweeps are in
flight, the second trailing by four columns. The FM slot of the commit row is
marked invalid at the end of Prepare and valid, with its row number, in the
last Finish rotation, together with ROW_STATUS and the ``mn_`` reader's
queue.

Warp
----

The warp handles W(R', c) once the engine's latest row-start row is later than
R'+2 (modulo 1,024, signed) and no fit is pending or running. With no fit
pending or running it also handles the window when the loader reports that
``rw_`` waits on a warp buffer while both RW buffers are empty, because no row
can then start before a WW buffer is freed. It warps the window if FM rows
R'−1, R' and R'+1 are all valid (the slot holds that row number and its valid
bit). Otherwise it consumes the window, sends nothing and counts a drop. The mesh node of tile (r, c) sits at tile-local pixel
(16, 16). For output pixel (y, x) of the tile, with y and x in 0 to 31:

::

    y < 16:  rA, rB, fy = R'-1, R',   y + 48      y >= 16:  rA, rB, fy = R', R'+1, y - 16
    x < 16:  cA, cB, fx = c-1,  c,    x + 16      x >= 16:  cA, cB, fx = c,  c+1,  x - 16
    (a column outside 0..L-1 is replaced by c)

    D = ((32-fx)(64-fy) M[rA][cA] + fx(64-fy) M[rA][cB]
         + (32-fx) fy M[rB][cA] + fx fy M[rB][cB] + 1024) >>> 11     per component

    E  = clamp(-D, -1024, 1023)                  counted in CLAMP_COUNT if either clamps
    wy = (y + 4)*256 + Ey                        wx = (x + 4)*256 + Ex
    y0, ay = wy >> 8, wy & 255                   x0, ax = wx >> 8, wx & 255

    out = ((256-ax)(256-ay) p[y0][x0] + ax(256-ay) p[y0][x0+1]
           + (256-ax) ay p[y0+1][x0] + ax ay p[y0+1][x0+1] + 32768) >> 16

M is the committed FM value and p the 40x40 warp window. Mesh columns are 32
pixels apart, so fx counts in 1/32. Mesh rows are 64 camera lines apart
(tile rows start every 64 lines), so fy counts in 1/64 and a tile's 32 lines
cover half the distance between two mesh rows. The clamp to
−1,024..1,023 keeps every sample inside the window, because the centre is 4
pixels from each edge. The warp takes at most 6,000 cycles a tile and releases
its WW buffer after the last read.

Loader framing
--------------

The loader frames each stream by tag. A beat whose tag differs from the
previous beat's starts a new tile or window, which is complete when its full
count (128 beats on ``st_``, 200 on ``rw_``) has arrived under one tag. The
first tag after a reset is discarded, because its start may have been lost.
Wrong-length tiles are dropped and tags out of sequence are flagged but used.
The full rule is in *Copper-DME interface*, section *Stream framing*.

Mesh-node reader
----------------

The reader sends each committed FM row in commit order as L beats, columns 0
to L−1. It stalls the fit only through the five-row rule, and ``wr_`` and
``mn_`` never hold each other.

Memories
========

.. list-table::
   :header-rows: 1
   :widths: 12 18 20 26 12 12

   * - bank
     - instance
     - macro
     - content
     - writer
     - reader
   * - ST0, ST1
     - ``u_loader/u_st0``, ``u_st1``
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - scan tile, 4 pixels a word, 256 words
     - loader
     - engine
   * - RW0, RW1
     - ``u_loader/u_rw0``, ``u_rw1``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - correlation window, 8 pixels a word, 200 words
     - loader
     - engine
   * - WW0, WW1
     - ``u_loader/u_ww0``, ``u_ww1``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - warp window, 200 words
     - loader
     - warp
   * - S0, S1
     - ``u_engine/u_s0``, ``u_s1``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - scan spectrum rows 0 to 15 and 16 to 31, 2 samples a word
     - engine
     - engine, normalizer
   * - S2, S3
     - ``u_engine/u_s2``, ``u_s3``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - reference spectrum rows 0 to 15 and 16 to 31
     - engine
     - engine, normalizer
   * - RS
     - ``u_mesh/u_rs``
     - RM_IHPSG13_1P_256x48_c2_bm_bist
     - raw shifts, ring of 8 rows x 32
     - peak fitter
     - mesh fitter
   * - FM
     - ``u_mesh/u_fm``
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - fitted mesh {dx, dy}, ring of 8 rows x 32
     - mesh fitter
     - warp, ``mn_`` reader

Word layouts:

- ST word a holds row a/8, pixels 4·(a mod 8) to 4·(a mod 8)+3, pixel x in
  bits 8·(x mod 4)+7 to 8·(x mod 4).
- RW and WW word a (a < 200) holds window row a/5, pixels 8·(a mod 5) to
  8·(a mod 5)+7, the first in bits 7:0.
- RS and FM word (row mod 8)·32 + col holds the tile's raw shift or mesh node.

Where two requests meet on one bank (the loader and a reader on a buffer
being swapped, reads and queued writes on a spectrum bank, the peak fitter and
the mesh fitter on RS, the commit, the warp and the ``mn_`` reader on FM), the
winner and the outcome are given in *Copper-DME interface*, section *Meeting
points*.

Wrappers
--------

Every macro sits behind a wrapper (``dme_sram_256x32``, ``dme_sram_256x48``,
``dme_sram_256x64``) with the ports ``req_en``, ``req_we``, ``req_addr``,
``req_wdata``, a mask ``req_wmask[1:0]`` on the 256x64 wrapper (one bit a
32-bit half, bit 0 for bits 31:0) and ``rdata``. The wrapper registers every
request input and registers ``A_DOUT`` with no logic in between. It ties
``A_DLY`` high and the BIST inputs low, and drives ``A_BM`` from the mask on
the 256x64 banks and all ones on the others. The per-half mask lets a column
pass write one sample of a spectrum word without a read-modify-write.

The read latency is three cycles. A request presented in cycle t is
registered at edge t+1, reaches the macro at edge t+2, and ``rdata`` holds
the word from edge t+3 on, so it is used in cycle t+3. ``rdata`` holds until
the next read.

Macro clock
-----------

The macro's clock-to-output is 5.2 to 5.3 ns at the slow corner, 70% of
7.52 ns, so no logic can follow it in the same cycle. Its inputs need about
1.05 ns of hold at the slow corner (0.4 ns fast) and have a negative setup
time. Every macro's ``A_CLK`` is therefore taken from an early tap of the
tree, about 0.8 ns ahead of the registers. The request registers then meet
hold with their own clock-to-output (about 0.38 ns) plus the 0.8 ns, and the
read path gains the same 0.8 ns. This saves about 1,500 hold buffers.

Floorplan
=========

The outline follows from the synthesized area. The figures below come from
the floorplan of the full RTL at one mesh node unit, before the scan flops are
swapped in.

.. list-table::
   :header-rows: 1
   :widths: 36 22 42

   * - size
     - value
     - derivation
   * - macro area
     - 0.965 mm²
     - 8 x 784.48 x 118.78 + 596.48 x 118.78 + 3 x 416.64 x 118.78 µm²
   * - cell area
     - 1.476 mm²
     - synthesis, against a first estimate of 0.8 mm²
   * - core area
     - 4.70 mm²
     - (1.476 + 0.965) mm² at 52% starting utilization (51.9% after
       snapping to sites and rows)
   * - core outline
     - 2,374.08 x 1,980.72 µm
     - 1.2:1 wide, width in pairs of 0.48 µm sites, height in 3.78 µm rows
   * - die outline
     - 2,394.24 x 2,003.40 µm
     - a margin of 21 sites (10.08 µm) at the sides and 3 rows (11.34 µm)
       at the ends
   * - widest macro row
     - 1,969 µm
     - 2 x 784.48 µm, the 360 µm gap and two halos, 405 µm inside the core
       width
   * - height left to the bands
     - 1,248.04 µm
     - 1,980.72 − 6 x 118.78 − 2 x 10 µm spacers

Macro rows
----------

The SRAMs keep orientation R0 or MX, because their supplies run upright on
Metal4 and need Metal5 straps across them. All their pins lie on one long
edge, so each macro faces the band that uses it (MX turns the pin edge north,
R0 keeps it south). Metal1 to Metal4 are blocked over a macro, so signals
cross a macro row only through its gap and its free ends. Six macro rows
bound three logic bands:

.. list-table::
   :header-rows: 1
   :widths: 34 16 14 36

   * - row, south to north
     - orientation
     - faces
     - y (µm)
   * - RW0, RW1 at the south edge
     - MX
     - band A
     - 11.34 to 130.12
   * - ST0, ST1, back to back with S0, S1
     - R0
     - band A
     - 281.32 to 400.10
   * - S0, S1
     - MX
     - band B
     - 410.10 to 528.88
   * - S2, S3, back to back with RS, FM
     - R0
     - band B
     - 1,020.28 to 1,139.06
   * - RS, FM
     - MX
     - band C
     - 1,149.06 to 1,267.84
   * - WW0, WW1 at the north edge
     - R0
     - band C
     - 1,873.28 to 1,992.06

The first macro of each row lies west of a central gap of 360 µm (x 1,016.8
to 1,377.1), the second east of it, so the gap is aligned through all six
rows and carries the north-south wiring and the clock trunks. Back-to-back
macros keep a 10 µm blocked spacer, and every macro has a 20 µm halo, inside
which the cell rows stop.

Bands
-----

The band heights share out the 1,248 µm left by the macro rows so that every
band is filled to one density. A band also owns the free ends and the gap of
the macro rows that face it. At 1.476 mm² of cells the density is 42.7% in
every band.

.. list-table::
   :header-rows: 1
   :widths: 10 14 16 60

   * - band
     - height
     - cells
     - contents
   * - A
     - 151.20 µm
     - 0.106 mm²
     - loader, the read registers of ST and RW
   * - B
     - 491.40 µm
     - 0.542 mm²
     - transform engine, normalizer, peak fitter, between the four spectrum
       banks
   * - C
     - 605.44 µm
     - 0.828 mm²
     - mesh fitter and mesh node unit, warp, ``mn_`` reader, register file

Band A is set by its pins, not by its area. Its 164 West pins sit on every
second Metal3 track (0.84 µm), which needs 164 x 0.84 + 10 = 148 µm, rounded
up to 40 rows. Band C takes the rest. The loader's writes to WW cross two
double rows through the gap and have a register stage of their own.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 16 50 12 22

   * - side
     - ports
     - count
     - where
   * - West
     - ``st_``, ``rw_``
     - 164
     - beside band A, Metal3
   * - East
     - ``wr_``, ``mn_``
     - 132
     - beside band C, Metal3
   * - North
     - ``axil_``, ``irq``
     - 113
     - in the gap of the WW row less its halos (320 µm), Metal2
   * - South
     - ``scan_in``, ``test_mode``, ``scan_en``, ``rst_n``, ``clk``,
       ``cfg_clk``, ``cfg_rst_n``, ``scan_out``
     - 22
     - at the centre, in that order, 2.88 µm apart on Metal2

``clk`` and ``cfg_clk`` sit next to each other at the centre of the south
edge, where both trees start. The top delivers them at most 50 ps apart, and
the crossing paths are timed with that skew added to the clock uncertainty.

Clocking
========

- One tree for each clock starts at its south-edge pin and climbs the
  aligned gap. Leaf clusters take at most 8 sinks, because the Liberty fanout
  limit of 8 holds on the tree as well, and buffers are about 550 µm apart,
  so the far corners of the die are 13 to 16 levels from the pins. With
  buffers 250 µm apart the tree took 23 to 27 levels and reached the
  ``clk`` registers in up to 2.815 ns; each level adds its delay, and its
  share of the 5% derates to the skew.
- Insertion delay is at most 3.0 ns at the slow corner on both clocks, to
  match the neighbours' trees. We build to 2.7 ns and keep 0.3 ns for ECO
  clock-buffer sizing. The first estimate of 2.4 to 2.9 ns made the target
  tight; the tree with fewer levels leaves 0.8 ns under it.
- The ``cfg_clk`` tree has few sinks and comes out far shorter than the
  ``clk`` tree. Buffers (``sg13g2_buf_4``) at the ``cfg_clk`` root bring its
  mean register latency to that of ``clk`` at the slow corner, because paths
  cross between the two every cycle.
- Every SRAM ``A_CLK`` is taken from a tap of its clock's tree 0.8 ns ahead
  of the mean register latency (section *Macro clock*), through an
  ``sg13g2_buf_8`` beside the tap's driver and a repeater every 250 µm on the
  way to the macro pin, since one buffer on a wire of over 1 mm broke the pin's
  slew limit. A macro behind a unit clock gate
  gets a copy of that gate at the tap, with the same enables, because the
  unit's own gate lies as late in the tree as the registers it serves.
- The clock gates sit at the base of their unit's subtree.

The routed base (built at commit ``96187a7``, run ``base-11``), on the slow corner's max-RC extraction
with sign-off's rules, gives these latencies in functional mode (early and late
latencies with the 5% derates, from the clock check):

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - sinks
     - latency
     - against the target
   * - ``clk`` registers (18,500)
     - 1.608 to 1.981 ns
     - 0.719 ns under the 2.7 ns build target, 1.019 ns under the cap
   * - ``cfg_clk`` registers (262)
     - 1.612 to 1.796 ns
     - mean 0.059 ns under the ``clk`` mean, after the balance buffers

The SRAM clock taps land 0.48 to 0.93 ns ahead of the mean register latency
at the tree stage. Eight of the twelve are within 0.07 ns of the 0.8 ns aim.
The two ``ww`` macros lead by 0.62 ns, ``rw0`` by 0.48 ns and ``fm`` by
0.93 ns, since the shorter tree offers fewer tap points. Hold repair covers
the short leads, and sign-off's setup and hold checks pass at every SRAM pin
(run ``base-11``). The latencies are read on max RC
and the platform's Liberty, as sign-off reads them. The build target is met
with 0.719 ns to spare, so the full 0.3 ns is left for clock-buffer sizing in
the ECO rounds. Sign-off's clock check passes on this tree.

Power grid and IR drop
======================

- Signals use Metal1 to Metal5.
- Metal1 rails (0.44 µm) run under the cell rows.
- Metal5 carries horizontal straps over the whole core, 1.6 µm wide at a
  pitch of 37.8 µm for each net, VDD and VSS alternating. Over a macro they
  join the SRAM supply pins, which stand upright on Metal4.
- TopMetal1 carries vertical straps, 2.2 µm wide at a pitch of 75.6 µm for
  each net, VDD and VSS 37.8 µm apart. They are the block's supply pins.
- The Metal1 rails and the Metal5 straps join TopMetal1 wherever they cross
  a strap of their own net.
- TopMetal2 stays with the top. It carries no signal and no grid of ours.

The top feeds the block from horizontal TopMetal2 rails. The rails of one net
are 151.2 µm apart, twice our TopMetal1 pitch, and VDD and VSS rails
alternate every 75.6 µm, with a via at each crossing over a TopMetal1 strap
of the same net. We compute the static IR drop with a source at every such
crossing, which is a source every 151.2 µm along each TopMetal1 strap. Over
the present outline that gives 416 VDD and 403 VSS sources.

The drops of the two levels add, so the limit of 3% of the supply per rail is
shared out. This level takes 2% (24 mV of 1.2 V) from the crossings to the
cell rails, and the top keeps 1% for its TopMetal2 rails and everything above
them.

Timing plan
===========

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - path
     - plan
   * - SRAM clock-to-output, 5.3 ns
     - early macro clock, register at the macro pins, a full cycle to the
       consumer
   * - SRAM input hold, 1.05 ns slow
     - early macro clock (0.8 ns), then hold repair
   * - 128-bit spectrum read bus
     - from the pin registers to the engine in a cycle of its own
   * - FFT feedback butterfly
     - one cycle, add or subtract and select, nothing else in the loop
   * - twiddle and normalizer multiplies
     - pipelined to about 4 ns of logic a stage, a 16x16 multiply in two or
       three stages
   * - mesh update, two-cycle loop
     - only the multiply by the west value, the add of P and the rounding,
       with a register inside the multiplier
   * - ``cfg_clk`` to ``clk`` and back
     - synchronous, one main period, timed and never false
   * - port budgets
     - every output straight from a flop, every input into a flop

The RTL targets 7.52 ns at the slow corner (1.08 V, 125 C) with scan flops
(about 0.18 ns more than plain flops), 5% OCV and 0.22 ns setup uncertainty.
Each revision is built for its own period. The base revision's physical repair
(placement, clock tree, global route) works to 7.8125 ns, and
the ECO rounds raise the routed base to 7.52 ns. Synthesis stays at 7.52 ns on
the kit's Liberty, because every netlist synthesized for 7.8125 ns left
multiplier cones undecided in the equivalence proof, while this one is proved.
A base built this way meets 7.52 ns with about 0.29 ns to spare (run
``scratch-B``). Nothing is slowed or left unrepaired to give the rounds work.

The flow times and repairs in sign-off's two modes, ``func`` at the functional
period with ``scan_en`` and ``test_mode`` at 0 and ``shift`` at 40 ns, at the
slow corner with max RC and the fast corner with min RC. It reads the flow
platform's cell Liberty and extracts with sign-off's rules, so its slack lies
within 4 ps of sign-off's on internal endpoints and 0.08 to 0.18 ns below it on
output ports (run ``corr-1``). The margins follow from that:

- Setup repair aims at 0 ns. The repair adds its own 1 to 1.5% of the period
  for the wires still to come, and the flow is never optimistic against
  sign-off.
- Hold repair keeps 0.1 ns at both corners, because the SRAM inputs' hold
  times are the largest in the design and their early clock tap lands within
  0.1 ns of its aim.

The port budgets count from the mean clock arrival at the registers:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - ports
     - input delay
     - output delay
   * - ``st_``, ``rw_``
     - 45%
     - 50%
   * - ``wr_``
     - 45%
     - 50%
   * - ``mn_``
     - 45%
     - 40%
   * - ``axil_`` and the other ports
     - 50%
     - 50%

Where the base stands
---------------------

The released base is built at commit ``96187a7``, with synthesis at
7.52 ns, repair at 7.8125 ns, the SRAM clock taps repeated and the clock
tree's buffers 550 µm apart. Its figures (run ``base-11``, and the first ECO
round's start on sign-off's extraction):

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - figure
     - at 7.8125 ns
     - at 7.52 ns
   * - setup WNS, slow corner
     - +0.584 ns
     - +0.439 ns
   * - setup TNS
     - 0
     - 0
   * - failing endpoints, slow and fast
     - 0 and 0
     - 0 and 0
   * - hold WNS, fast corner
     - +0.065 ns
     - +0.065 ns
   * - placed cells
     - 85,718
     -
   * - standard-cell area
     - 1.910 mm² (61% with the macros)
     -

No endpoint fails at 7.52 ns on the routed base, so the ECO rounds have
nothing to repair, and the ECO revision's layout is the base's. Every pin
meets its Liberty slew, capacitance and fanout limits.

ECO plan
========

The base revision freezes RTL, floorplan, macros, pins and clock-tree
topology. Each ECO round is a script on the routed base database. It
resizes, buffers or moves at most 3% of the base's instances (2,571 of the
85,730 routed instances of the base built at ``96187a7``, fill left out),
counted against its own start, and may resize clock buffers within the
3.0 ns cap. Its start is extracted at both
corners as a step of its own, it is timed in both modes, and its netlist is
proved equivalent to the synthesized one. The revision signs off at 7.52 ns
(``cfg_clk`` at 15.04 ns) with every other limit unchanged. There are at most
three rounds. The ECO has its own sign-off configuration with the same limits
and a table of what is frozen, whose exceptions list each clock buffer that a
round resizes.

Sizes and margins
=================

.. list-table::
   :header-rows: 1
   :widths: 40 22 38

   * - margin
     - value
     - derivation
   * - tile schedule against the tile budget
     - 154 cycles
     - 6,400 − 6,246
   * - 32 tiles against the row budget
     - 2,700 cycles
     - 207,500 − 204,800
   * - warp of a row against the row budget
     - about 8,900 cycles
     - 207,500 − 6,560 − 32 x 6,000, at the warp's limit
   * - period step of the ECO
     - 0.29 ns
     - 7.8125 − 7.52 ns
   * - setup repair margin
     - 0 ns
     - flow within 4 ps of sign-off inside, pessimistic at the ports
   * - hold repair margin
     - 0.1 ns
     - SRAM input hold, early tap within 0.1 ns of its aim
   * - SRAM read path at 7.52 ns
     - about 3.0 ns
     - 7.52 + 0.8 − 5.3 ns, before setup, uncertainty and the wire to the
       register (estimate before routing)
   * - SRAM input hold, slow corner
     - about +0.07 ns
     - −0.73 ns without the early clock, plus 0.8 ns (estimate before
       routing)
   * - insertion delay kept for the ECO
     - 0.3 ns
     - 3.0 − 2.7 ns
   * - instances an ECO round may touch
     - 2,571
     - 3% of 85,730 routed instances, fill left out
   * - IR drop of this level
     - 24 mV
     - 2% of 1.2 V, of the 3% limit
