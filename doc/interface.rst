======================
Copper-DME interface
======================

Copper-DME takes two pixel streams from the frame store on its West edge and
sends two result streams to the defect comparator on its East edge. An
AXI4-Lite slave on the North edge holds the configuration, status, sticky
errors and counters. The streams run on ``clk`` and the register port on
``cfg_clk``, which is half the frequency of ``clk`` from the same source.

Every output port is driven straight from a flop, except ``axil_bresp`` and
``axil_rresp``, which are tied to OKAY, and ``scan_out``, which is tied low
in the RTL and connected when the scan chains are stitched. The values carried on
``wr_`` and ``mn_`` follow the numerics of *Copper-DME specification*,
section *Numerics*, bit for bit, and the reference model computes them.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 22 7 7 10 54

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     -
     - main clock, 128 MHz (base) or 133 MHz (ECO)
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - reset of the ``clk`` domain, active low
   * - ``cfg_clk``
     - in
     - 1
     -
     - configuration clock, half of ``clk``, rising edges aligned
   * - ``cfg_rst_n``
     - in
     - 1
     - ``cfg_clk``
     - reset of the ``cfg_clk`` domain, active low
   * - ``test_mode``
     - in
     - 1
     -
     - 1 in scan shift: bypasses the reset synchronisers, opens the clock
       gates
   * - ``scan_en``
     - in
     - 1
     -
     - scan enable
   * - ``scan_in``
     - in
     - 8
     -
     - scan chain inputs, chains 0 to 6 on ``clk``, chain 7 on ``cfg_clk``
   * - ``scan_out``
     - out
     - 8
     -
     - scan chain outputs
   * - ``st_valid``
     - in
     - 1
     - ``clk``
     - scan-tile beat valid
   * - ``st_ready``
     - out
     - 1
     - ``clk``
     - scan-tile beat accepted
   * - ``st_data``
     - in
     - 64
     - ``clk``
     - eight scan pixels
   * - ``st_tag``
     - in
     - 16
     - ``clk``
     - tile tag, bit 15 always 0
   * - ``rw_valid``
     - in
     - 1
     - ``clk``
     - reference-window beat valid
   * - ``rw_ready``
     - out
     - 1
     - ``clk``
     - reference-window beat accepted
   * - ``rw_data``
     - in
     - 64
     - ``clk``
     - eight reference pixels
   * - ``rw_tag``
     - in
     - 16
     - ``clk``
     - window tag, bit 15 the pass
   * - ``wr_valid``
     - out
     - 1
     - ``clk``
     - warped beat valid
   * - ``wr_ready``
     - in
     - 1
     - ``clk``
     - warped beat accepted
   * - ``wr_data``
     - out
     - 64
     - ``clk``
     - eight warped pixels
   * - ``wr_tag``
     - out
     - 16
     - ``clk``
     - tag of the warp window, bit 15 = 1
   * - ``mn_valid``
     - out
     - 1
     - ``clk``
     - mesh-node beat valid
   * - ``mn_ready``
     - in
     - 1
     - ``clk``
     - mesh-node beat accepted
   * - ``mn_data``
     - out
     - 48
     - ``clk``
     - {dx[15:0], dy[15:0], tile[15:0]}
   * - ``axil_awvalid``, ``axil_awready``
     - in, out
     - 1, 1
     - ``cfg_clk``
     - write address handshake
   * - ``axil_awaddr``, ``axil_awprot``
     - in
     - 12, 3
     - ``cfg_clk``
     - write byte address, protection (ignored)
   * - ``axil_wvalid``, ``axil_wready``
     - in, out
     - 1, 1
     - ``cfg_clk``
     - write data handshake
   * - ``axil_wdata``, ``axil_wstrb``
     - in
     - 32, 4
     - ``cfg_clk``
     - write data, byte strobes (ignored)
   * - ``axil_bvalid``, ``axil_bready``
     - out, in
     - 1, 1
     - ``cfg_clk``
     - write response handshake
   * - ``axil_bresp``
     - out
     - 2
     - ``cfg_clk``
     - always OKAY (0)
   * - ``axil_arvalid``, ``axil_arready``
     - in, out
     - 1, 1
     - ``cfg_clk``
     - read address handshake
   * - ``axil_araddr``, ``axil_arprot``
     - in
     - 12, 3
     - ``cfg_clk``
     - read byte address, protection (ignored)
   * - ``axil_rvalid``, ``axil_rready``
     - out, in
     - 1, 1
     - ``cfg_clk``
     - read data handshake
   * - ``axil_rdata``, ``axil_rresp``
     - out
     - 32, 2
     - ``cfg_clk``
     - read data, always OKAY (0)
   * - ``irq``
     - out
     - 1
     - ``cfg_clk``
     - level interrupt, OR of the enabled sticky errors, registered

Streams
=======

Handshake
---------

All four streams use one valid/ready handshake. A beat transfers on a rising
edge of ``clk`` at which valid and ready are both 1. Once valid is raised it
must stay high, with data and tag unchanged, until the beat transfers. Ready
may rise and fall at any time, and a sender must not wait for ready before
raising valid.

Every ready output of the block is registered. The loader holds an input
queue of two beats on each West stream, and ``st_ready`` or ``rw_ready`` is
low exactly in the cycles in which its queue holds two beats. Ready can
therefore stay high for up to two beats after the loader has stopped taking
beats from its queue, and the frame store must rely on the handshake alone,
never on the timing of ready.

Pixels and tags
---------------

A beat carries eight 8-bit pixels of one image row in raster order, pixel 0
in bits 7:0 and pixel 7 in bits 63:56.

.. list-table::
   :header-rows: 1
   :widths: 24 16 16 44

   * - unit
     - size
     - beats
     - beats a row
   * - scan tile (``st_``)
     - 32 x 32
     - 128
     - 4
   * - reference window (``rw_``, either pass)
     - 40 x 40
     - 200
     - 5
   * - warped tile (``wr_``)
     - 32 x 32
     - 128
     - 4

The 16-bit tag of ``st_``, ``rw_`` and ``wr_`` is:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - bits
     - field
   * - 15
     - pass: 0 correlation window C, 1 warp window W (always 0 on ``st_``)
   * - 14:5
     - tile row modulo 1,024
   * - 4:0
     - tile column, 0 to L−1

L is the lane width in tiles, LANE_TILES (32 at full size). A scan tile
(R, c) covers the same print area as the centre 32x32 of the correlation
window C(R, c) (window rows and columns 4 to 35). The warp window W(R, c) is
the same 40x40 area, sent again in a later frame.

Order on the West streams
-------------------------

The frame store sends one frame per tile row R:

- ``st_`` carries the scan tiles (R, 0), (R, 1) up to (R, L−1).
- ``rw_`` alternates the two passes by column: C(R, 0), W(R−3, 0), C(R, 1),
  W(R−3, 1) up to C(R, L−1), W(R−3, L−1).

The warp windows of a frame are those of row R−3, the newest row whose mesh
and both neighbouring mesh rows are final in frame R. With this order neither
pass waits on the other in steady state, as long as the fit of a frame ends in
time (up to K = 86 at one mesh unit, *Copper-DME specification*, *Rates and
cycle budgets*). Rows count modulo 1,024 throughout.
The ``st_`` port takes at most one beat every two cycles (the scan buffers
are 32 bits wide) and ``rw_`` one beat a cycle.

East streams
------------

``wr_`` sends a warped tile as 128 beats in raster order, with the tag of its
warp window (bit 15 = 1). Tiles leave in the order their warp windows
arrived, leaving out every window that was dropped.

``mn_`` sends each committed mesh row as L beats, columns 0 to L−1, in commit
order, with the L of the fit that committed the row. A positive dx means that
the scan shows the reference moved in +x, so scan(X, Y) = ref(X − dx, Y − dy)
for a uniform shift. Each beat holds:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - bits
     - field
   * - 47:32
     - dx, signed, 1/256 pixel
   * - 31:16
     - dy, signed, 1/256 pixel
   * - 15
     - 0
   * - 14:5
     - tile row modulo 1,024
   * - 4:0
     - tile column

During frame R the fit commits mesh row R−2 and the warp sends row R−3, so
``mn_`` leads ``wr_`` by one row. The two ports are independent. Back-pressure
on either never holds the other, and the block goes on taking West beats until
its buffers fill. The mesh fitter waits only while the ``mn_`` side is five or
more committed rows behind (the FM ring holds eight). With ``mn_ready`` high
and the warp quiet, ``mn_`` sends a beat about every 5 cycles, 160 cycles for
a row of 32.

Stream framing
==============

The loader frames each West stream by tag, never by counting beats. The
rules, for ``st_`` and ``rw_`` alike:

- A beat whose tag differs from the previous beat's tag starts a new tile or
  window.
- The first tag seen after a ``clk`` reset is discarded with all its beats,
  because its start may have been lost. This raises no error.
- A tile or window is complete when its full count (128 beats on ``st_``,
  200 on ``rw_``) has arrived under one tag.
- Beats beyond the full count with the same tag are discarded. The first of
  them sets the length error bit and counts one drop, however many follow.
  The complete tile itself was handed on at its last counted beat and is
  used.
- A tag change before the full count drops the partial tile, sets the length
  error bit and counts one drop. The drop takes one cycle, then the beat with
  the new tag starts the next tile in the same buffer.
- A stream that stops mid-tile leaves the partial tile waiting. It is dropped
  only when the next tag arrives, and there is no time-out.

The first beat of every framed tag (not of the discarded first tag) is
checked against the expected tag, with L as it stands at that beat:

- On ``st_``, (R, c) is followed by (R, c+1), or by (R+1, 0) after c = L−1.
- On ``rw_``, C(R, c) is followed by W(R−3, c), and W(R−3, c) by C(R, c+1), or
  by C(R+1, 0) after c = L−1.

A tile that starts with any other tag sets the sequence error bit of its
stream. Its beats are still taken and the tile is used if complete, and the
expectation restarts from that tag. The first complete tile after a reset sets
the expectation with no error. A tag of ``st_`` with bit 15 set is framed like
any other and is a sequence error.

Back-pressure follows the buffers. ``st_ready`` falls when both scan buffers
are full and the queue has filled. ``rw_ready`` falls when the buffer pair
that the waiting beat's pass bit selects has no free buffer, and this holds
the whole stream, the other pass included.

Tile pairing and drops
======================

The transform engine starts a tile only when the oldest full scan buffer and
the oldest full correlation-window buffer carry the same (row, col). When
they differ, the buffer that holds the older tile is released unused, the
pairing error bit is set and one drop is counted. Tags are compared by row
first, with the row distance taken modulo 1,024 as a signed 10-bit value (row
a is later than row b when (a − b) mod 1,024 lies in 1 to 511), then by
column. At a distance of exactly 512 the scan tile counts as the older one.
A dropped tile's raw shift is missing from RS and enters the mesh fit as a
rejected node. The next pairing decision follows two cycles after a release,
and a tile start after a release comes 2 cycles later than it would have.

The warp takes the warp windows in arrival order. It decides on W(R', c) when
no fit is pending or running and either the engine has started a tile of a
row later than R'+2, or ``rw_`` waits with the first beat of a warp window
while both warp buffers are full and neither correlation-window buffer holds
a window. In the second case no later row can start until the warp lets
``rw_`` go on. If mesh rows R'−1, R' and R'+1 are all committed and still
held in the FM ring, it warps the window. Otherwise it takes the window,
sends nothing on ``wr_``, sets the warp-drop error bit and counts one drop.
A window decided while ``rw_`` waits is dropped if its mesh rows are not yet
committed, even if the row start that then follows would commit them.

A fit runs at each row start. A frame in which no tile starts therefore runs
no fit, so its mesh row R−2 is not committed, and every fit whose three rows
include a row without a started tile is skipped. The warp windows that need
those mesh rows are dropped, and the block goes on from the next row that
starts, as after a reset.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - cause
     - ERRORS bit
     - DROP_COUNT
     - output
   * - ``st_`` tag out of sequence
     - b0
     - no change
     - tile used
   * - ``rw_`` tag out of sequence
     - b1
     - no change
     - window used
   * - ``st_`` tile cut short by a new tag
     - b2
     - +1
     - tile dropped
   * - ``st_`` tile with surplus beats
     - b2
     - +1
     - surplus dropped, tile used
   * - ``rw_`` window cut short by a new tag
     - b3
     - +1
     - window dropped
   * - ``rw_`` window with surplus beats
     - b3
     - +1
     - surplus dropped, window used
   * - scan tile and window tags differ
     - b4
     - +1
     - older buffer dropped
   * - warp window without its three mesh rows
     - b5
     - +1
     - nothing on ``wr_``
   * - first tag after a ``clk`` reset
     - none
     - no change
     - discarded

Start-up after a reset
----------------------

The rules above fix what the comparator sees after a ``clk`` reset. Suppose
the frame store starts afresh with frame R0 after the reset. The first tags,
tile (R0, 0) on ``st_`` and C(R0, 0) on ``rw_``, are discarded, so row R0
enters the fit without column 0. A frame store that first sends one
throw-away beat with another tag on each stream keeps tile (R0, 0).

- The first fit runs at the start of frame R0+3 and commits mesh row R0+1,
  the first row on ``mn_``. Row R0 is never committed.
- The warp windows of frames R0 to R0+4 (rows R0−3 to R0+1) lack a mesh row
  and are dropped, which sets ERRORS b5 and adds 5·L to DROP_COUNT.
- The first warped tile on ``wr_`` is W(R0+2, 0), during frame R0+5.

Register map
============

The AXI4-Lite slave decodes ``axil_awaddr[11:2]`` and ``axil_araddr[11:2]``.
Bits 1:0, the byte strobes and the protection bits are ignored, so every
access is a full 32-bit word. An unmapped address reads 0 and ignores a
write, with an OKAY response. A write to a read-only register is ignored.
Every response is OKAY. Fields not listed read 0.

.. list-table::
   :header-rows: 1
   :widths: 9 16 10 12 53

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ID
     - RO
     - 0x444D4531
     - "DME1"
   * - 0x004
     - CTRL
     - WO
     - 0
     - bit 0 CLEAR_COUNTERS: writing 1 clears TILE_COUNT, CLAMP_COUNT and
       DROP_COUNT, writing 0 does nothing. Reads 0.
   * - 0x008
     - LANE_TILES
     - RW
     - 32
     - [5:0] lane width L in tiles, 1 to 32. A write of 0 or above 32 (whole
       word) is stored as 32.
   * - 0x00C
     - LAMBDA
     - RW
     - 1024
     - [11:0] data weight λ in 1/4096
   * - 0x010
     - SWEEPS
     - RW
     - 32
     - [6:0] relaxation sweeps K. With 0 the start values are committed.
       At ``N_MESH_UNITS`` = 1, as built, K up to 86 keeps the 6,400-cycle
       tile budget and K up to 125 the 207,500-cycle row budget.
   * - 0x014
     - QUALITY_MIN
     - RW
     - 1024
     - [15:0] lowest raw-shift quality accepted
   * - 0x018
     - OUTLIER_MAX
     - RW
     - 512
     - [15:0] largest accepted distance from the median, 1/256 pixel
   * - 0x01C
     - MAG_FLOOR
     - RW
     - 64
     - [31:0] normalizer floor on max(``|Pr|``, ``|Pi|``)
   * - 0x020
     - STATUS
     - RO
     - 0
     - bit 0 ``clk`` alive. Bit 1 fit busy, while a fit is pending,
       deferred or running. Bit 2 engine busy, while a tile is in the
       engine's passes or its surface is still streaming into the peak
       fitter (full buffers that wait for a partner do not count). Bit 3
       warp busy, while the warp holds a window it has taken, decided or
       not, or warped beats wait to be sent. Live copy from ``clk``.
   * - 0x024
     - ERRORS
     - RW1C
     - 0
     - sticky. b0 ``st_`` sequence, b1 ``rw_`` sequence, b2 ``st_`` length,
       b3 ``rw_`` length, b4 pairing, b5 warp window without mesh
   * - 0x028
     - IRQ_ENABLE
     - RW
     - 0
     - [5:0] one enable per ERRORS bit
   * - 0x02C
     - TILE_COUNT
     - RO
     - 0
     - raw shifts written, 32 bits, wraps
   * - 0x030
     - CLAMP_COUNT
     - RO
     - 0
     - warped pixels whose displacement was clamped, 32 bits, saturates
   * - 0x034
     - DROP_COUNT
     - RO
     - 0
     - tiles and windows dropped, 32 bits, wraps
   * - 0x038
     - ROW_STATUS
     - RO
     - 0
     - [9:0] last committed mesh row, bit 16 valid

The ``clk`` side takes LANE_TILES with the rest of the configuration only
until the loader starts its first tile after a ``clk`` reset, and holds it
from then until the next ``clk`` reset. Mesh columns at or beyond the lane
width are never written by a fit, so a wider lane would read FM words that
no fit wrote. A new width is written after a ``clk`` reset and before the
first tile, or written at any time and applied by the next ``clk`` reset.
After a ``cfg_clk`` reset alone LANE_TILES reads 32 while the block keeps its
width, so software writes it again before the next ``clk`` reset.

``irq`` is registered and follows OR(ERRORS & IRQ_ENABLE) one ``cfg_clk``
cycle later. It stays high until every enabled bit is cleared or disabled.

AXI4-Lite transfers
-------------------

- A write needs AW and W together. ``axil_awready`` and ``axil_wready`` rise
  together, for one cycle, in the cycle after both valids are high and a
  write is allowed, so the handshake comes two cycles after the valids at the
  earliest. The write takes effect at that handshake edge.
- ``axil_bvalid`` rises in the cycle after the write handshake and stays high
  until ``axil_bready``.
- ``axil_arready`` rises for one cycle in the cycle after ``axil_arvalid``.
  The register is read at the AR handshake edge, and ``axil_rvalid`` with the
  data rises in the next cycle and stays until ``axil_rready``.
- One write and one read may be outstanding, and they are independent. A new
  AW and W are not taken while ``axil_bvalid`` is high, nor a new AR while
  ``axil_rvalid`` is high. The next write handshake can come two cycles after
  the B handshake at the earliest.

A write is allowed only while the ``clk`` domain is alive, as seen in
``cfg_clk``, and while no earlier configuration write is still being copied
to ``clk``. The copy takes one ``clk`` cycle and the acknowledgement is back
at the next ``cfg_clk`` edge, so in normal operation it never holds off a
following write. Reads are always served while ``cfg_clk`` is out of reset.

Configuration crossing
======================

Each write to LANE_TILES, LAMBDA, SWEEPS, QUALITY_MIN, OUTLIER_MAX or
MAG_FLOOR flips a toggle, also when the value is unchanged. The ``clk`` side
sees the change, copies the configuration into its shadow at the first
``clk`` edge after the write handshake (LANE_TILES only until the first tile
after a ``clk`` reset, see *Register map*), and returns the toggle as the
acknowledgement. The ``clk`` units read the shadow only at their own start
points, so a tile or fit never uses a mix of old and new values:

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - unit
     - samples at
     - registers
   * - loader
     - each tile start
     - LANE_TILES
   * - transform engine
     - each tile start
     - MAG_FLOOR
   * - mesh fitter
     - each fit start
     - LAMBDA, SWEEPS, QUALITY_MIN, OUTLIER_MAX, LANE_TILES
   * - warp
     - each tile start
     - LANE_TILES

Error events are raised in ``clk`` as one toggle per ERRORS bit. A toggle
flips at the ``clk`` edge after the event, or one edge later when it flipped
at the edge before, so it changes at most every other ``clk`` edge and every
value is seen in ``cfg_clk``. Events that meet a toggle that has just flipped
merge into the next flip, which a sticky bit cannot tell apart. The ERRORS bit
is set at the first ``cfg_clk`` edge after the flip and ``irq`` one
``cfg_clk`` cycle later.

The counters, STATUS and ROW_STATUS live in ``clk``. The ``cfg_clk`` side
copies them at every ``cfg_clk`` edge, and a read samples the copy at its AR
handshake.

A CTRL write with bit 0 set, with its handshake at ``cfg_clk`` edge k, flips
the clear toggle. The counters restart at the second ``clk`` edge after it
(``cfg_clk`` edge k+1), counting the events of that cycle, so none is lost. A
counter read with its AR handshake at edge k+1 or k+2 still returns the old
value, and from edge k+3 on the cleared count.

Meeting points
==============

Wherever two requests can meet on one address or resource, the winner and the
outcome are fixed as follows. None of them loses data.

.. list-table::
   :header-rows: 1
   :widths: 26 34 40

   * - meeting
     - winner
     - outcome
   * - loader and engine (or warp) on a buffer being swapped
     - the owner by the buffer's full flag
     - An empty buffer belongs to the loader and a full one to its reader.
       A release pulse frees the buffer at the end of its cycle, and the
       loader can write it from the next cycle. A read of a buffer that is not
       full, or a write to one that is, never reaches the macro. A release
       and a fill completion in the same cycle both take effect. A warp
       window counts as taken until its last write has passed the extra
       register stage in front of WW.
   * - engine reads and writes on one spectrum bank
     - the read, then a direct word write, then the queue head
     - A bank takes one request a cycle. A queued sample write waits for a
       cycle without a read. The schedule keeps at most 2 of the 8 entries
       busy, each queue asserts that it never overflows, and the inverse row
       pass never reads a bank whose queue holds a write (asserted). Column
       writes go to the half that the pass no longer reads, so no read sees a
       stale sample.
   * - peak fitter and mesh fitter on RS
     - the peak fitter's write
     - The fitter's read keeps its request and waits one cycle, which
       lengthens the fit by that cycle. The write goes to the slot of the
       row being measured, while a fit reads the three rows before it, so no
       address is shared.
   * - mesh-fitter commit, warp and mesh-node reader on FM
     - commit, then warp, then the reader
     - A waiting read keeps its request and is granted later, at most 32
       cycles on. The warp starts only when no fit is pending or running, so
       it never reads a row being committed. The last commit write still wins
       over a read issued in the cycle after ``fit_busy`` falls, and every
       later read sees the committed row. The reader reads only committed rows, and the
       five-row rule keeps a commit from overwriting a row the reader has
       not sent.
   * - AXI read and write of one register at the same edge
     - the write
     - The read returns the old value and the register takes the new one.
   * - RW1C write to ERRORS and a new event of the same bit
     - the event
     - The bit stays set, and ``irq`` stays high if it is enabled.
   * - CLEAR_COUNTERS and a counted event in the same ``clk`` cycle
     - both
     - The counter restarts from that cycle's events, so none is lost.
   * - configuration write while tiles are in flight
     - the unit's start point
     - The new value takes effect from the next tile or fit of each unit.
       A new LANE_TILES waits for the next ``clk`` reset.
   * - AXI write while ``clk`` is in reset
     - the reset
     - ``cfg_clk`` sees ``clk_alive`` fall a cycle late, so a write can
       still complete at the first two ``cfg_clk`` edges after edge 3 of the
       ``clk`` reset (section *Reset at the ports*). After that
       ``axil_awready`` and ``axil_wready`` stay low until the ``clk``
       domain is alive again, and the write then completes normally.
       Nothing is lost and no error is returned. The ``clk`` shadow is
       re-loaded from the register file at release, and the reset clears
       the counters, so a counter clear taken at those edges adds
       nothing.
   * - AXI read while ``clk`` is in reset
     - the read
     - It is served. From the second ``cfg_clk`` edge after edge 3 of the
       ``clk`` reset on, STATUS, TILE_COUNT, CLAMP_COUNT, DROP_COUNT and
       ROW_STATUS read their reset values. A read at the first ``cfg_clk``
       edge after edge 3 still returns the values from before the reset.
       The configuration registers and ERRORS read what they hold.
   * - ``cfg_rst_n`` during a configuration write
     - the reset
     - After release the register and the ``clk`` shadow both hold the reset
       value, whichever ``clk`` edge the reset met. The lane width held since
       the first tile after the last ``clk`` reset is kept.
   * - ``rst_n`` during a configuration write
     - the write
     - After release the shadow holds the written value, because it is
       re-loaded from the register file in the first ``clk`` cycle.
   * - CTRL clear and ``cfg_rst_n`` or ``rst_n``
     - the reset
     - A reset of either domain raises no clear through the toggle, whatever
       state the toggle is in. A ``clk`` reset clears the counters with the
       rest of its domain.

Reset at the ports
==================

Each reset passes a three-stage synchroniser in its own domain, which samples
the port for assertion and for release alike. The minimum length at the port
is four cycles of the domain's own clock (``rst_n`` 4 ``clk`` cycles,
``cfg_rst_n`` 4 ``cfg_clk`` cycles). The two resets may be asserted together
or alone, in either order and with any overlap. ``test_mode`` bypasses the
synchronisers.

Counting edges of the domain's clock from the first edge that samples the
port low, and from edge r, the first that samples it high again:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - edge
     - at the ports of the domain
   * - 1, 2
     - normal operation
   * - 3
     - A handshake at this edge still completes at the port, and its beat or
       transaction is then lost with the rest of the domain's state. Right
       after it every ready and valid output of the domain is low
       (``st_ready``, ``rw_ready``, ``wr_valid``, ``mn_valid`` or the AXI
       readies, ``axil_bvalid``, ``axil_rvalid`` and ``irq``).
   * - 3 to r+2
     - no port of the domain accepts or offers a transfer
   * - r+3
     - readies may rise, and the first handshake can occur at edge r+4

An AXI transaction that the ``cfg_clk`` reset cuts off gets no response. A
``clk`` reset discards every beat held in the block, and the start-up rules
(section *Start-up after a reset*) apply to what follows. The effects of a
reset of one domain alone on the registers and units are given in
*Copper-DME specification*, section *Reset of one domain alone*.
