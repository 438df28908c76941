Warp decision and lane width mended, and the base laid out again
=================================================================

Two faults gave wrong output or none at all from inputs that the documents allow.

- The warp decided on a warp window W(R', c) only once the engine had started a row later than R'+2. That row
  start can need a correlation window that ``rw_`` carries behind the frame's third warp window, and with two
  WW buffers the decision then waited on an event that its own windows held back. A ``clk`` reset while
  ``wr_`` held the warp buffers, a frame whose scan tiles were all cut short, a scan tile tagged rows ahead or a
  warp window tagged with a later row stopped the block until the next reset.
- While ``cfg_alive`` was 0 the ``clk`` shadow re-loaded LANE_TILES from the register file, so a ``cfg_clk``
  reset alone took a lane of 4 tiles to 32 in mid-run. The warp then interpolated the east half of each
  column-3 tile toward FM column 4, which no fit had written.

Fix
---

RTL commit ``b69cda5``. The loader reports when ``rw_`` waits with a warp-window beat for a free WW buffer
while neither RW buffer holds a window, and with no fit pending or running the warp then decides on its
oldest window by the usual mesh-row test. No later row can start in that state, so the decision costs nothing
that waiting would have gained, and in a stream without drops or tag errors the state never arises. The
``clk`` side takes LANE_TILES only until the loader's first tile start after a ``clk`` reset, and holds it
until the next ``clk`` reset. The reference model follows both rules.

Bench runs
----------

Three runs of the top-level testbench, one for each case: ``warp_reset`` (``clk`` reset with ``wr_`` held and
``rw_`` standing at a warp window), ``warp_lost_row`` (every scan tile of row 6 one beat short) and
``lane_cfg_reset`` (``cfg_clk`` reset alone at four tiles a row, a whole-pixel shift, so every warped tile
equals its scan tile). Sign-off allows twelve runs in the design's bench, so these three run as its extra
bench, which counts for coverage and mutants but not at a release. The run ``stream_errors`` gained a part
in which two correlation windows are cut short while ``st_`` waits, so that ``rw_`` stands at a warp window with
one correlation window still buffered. There the warp must wait.

Run ``new-1``, the three runs on the RTL before the mend (``1fcaf5e``), in the simulator and in sign-off's
bench::

  warp_reset      BENCH FAIL watchdog after 1200000 clk cycles: st_ 386 of 6272 sent, rw_ 1202 of 20600 sent,
                  wr_ 0 of 1024 and mn_ 0 of 24 seen (operation 22, clk cycle 1200000)
  warp_lost_row   BENCH FAIL watchdog after 700000 clk cycles: st_ 2944 of 5374 sent, rw_ 8203 of 16801 sent,
                  wr_ 384 of 1152 and mn_ 9 of 21 seen (operation 9, clk cycle 700000)
  lane_cfg_reset  BENCH FAIL wr_data: beat 386 of segment 1, expected 8043f55ad532e1bc4ee8,
                  got 8043c677c246d1be51e8   (sign-off's bench; beat 2 of W(2, 3))

In the four-state simulator ``lane_cfg_reset`` stops on unknown FM words instead, after mesh row 4 came out
32 nodes wide (``mn_data: beat 16 of segment 1``). Run ``new-2``: all fifteen runs pass on the mended RTL in
the simulator and in sign-off's bench. With the buffer-empty term of the loader's report inverted by hand, the
new part of ``stream_errors`` fails (``wr_data: beat 3072 of segment 0``).

Mutants
-------

The new RTL gives a new draw with the five known survivors at the same points. With the twelve runs alone
(run ``mutpre``) two mutants of the new logic also survived, the loader's buffer-empty term inverted (22) and
the lane hold stuck open (107, control). The three runs catch 107, and the held-``rw_`` part catches 22 (run
``mut-16``, with that part still in ``warp_lost_row``; it moved to ``stream_errors`` at ``a499373`` so that it
counts at a release). Record *Surviving mutants: monitor over the bench runs* has the retries.

Layout
------

The base was laid out again by a new run from a clean worktree at ``96187a7`` (run ``rt-2``, ``make finish``
then ``make eco``, 18 minutes to GDS and 11 more for the three empty rounds). Nothing in the flow changed.
The mend adds one register and a few gates. Synthesis of the new RTL gives 128 fewer cells, and the figures
move little:

==========================================  ============================  ============================
figure                                      release 1.0 (base-7, eco-7)   this base (base-11, eco-9)
==========================================  ============================  ============================
cells synthesized, placed                   70,499, 85,097                70,371, 85,718
die                                         4,796,620 um2                 4,787,570 um2
setup at 7.8125 ns, slow                    +0.631 ns                     +0.584 ns
setup at 7.52 ns, slow                      +0.485 ns                     +0.438 ns
hold, fast                                  +0.063 ns                     +0.065 ns
``clk`` register insertion, slow, max RC    1.543 to 1.896 ns             1.608 to 1.981 ns
SRAM clock taps ahead of the registers      0.61 to 1.07 ns               0.48 to 0.93 ns
power on the workload, 7.8125 ns            102.6 mW                      102.9 mW
static IR drop                              0.099%                        0.104%
reset arcs, hold and crossing setup         +0.547 and +1.680 ns          +0.700 and +0.946 ns
==========================================  ============================  ============================

The scan chains hold 2,642 to 2,644 ``clk`` flops each and 262 ``cfg_clk`` flops, as before, and the scan shift
simulation, the four-state reset check, both clock checks and the floorplan check pass (run ``chk-1``).
Sign-off passes every check on both revisions but the mutants (both) and the frozen check (ECO), as at release
1.0 (runs ``base-11``, ``eco-9``). Run ``base-10``, on the same layout with the held-``rw_`` part still in the
extra run, read SIGNOFF PASS.

Not checked again on this layout
--------------------------------

- The kit's extra rules by name (runs ``xdrc-6``, ``lu-1`` to ``lu-6``) ran on release 1.0's layout only. The
  stricter antenna deck (``ant-4``, 0 items) and the band density map (``dens-4``) ran again on this one.
- The flow's output-port timing against sign-off was not timed apart again; the correlation script (run
  ``corr-3``) meets ``scan_out[1]`` among the 20 worst endpoints of one scene, 0.066 ns pessimistic, and exits 1.
- The model's fits are instant, so no run reaches the new decision while a fit is deferred, and the bench's
  holds fix where the streams stand in ``warp_reset`` before its reset.
- In the four-state simulator ``lane_cfg_reset`` shows the old fault as a stall, and only sign-off's bench
  shows the wrong warped beats.
- The bench's lane-width check now asks only that LANE_TILES is settled when the first tile after a ``clk``
  reset starts (no write in flight, none and no ``cfg_clk`` reset in the 8 cycles before). The 8 cycles are a
  generous margin, not derived from the crossing's timing.
- A correlation window cut short just before a warp window that finds both WW buffers full counts as not
  buffered, in the model and in the RTL. A scratch program of that case passed on the mended RTL and stalled
  on the old one, and is not among the committed runs; nor are scratch programs of a warp window tagged with a
  later row and of L = 2 with the first columns of two rows lost, which behaved alike.
- A frame in which no tile starts runs no fit, so it costs mesh row R−2 as well as the rows whose fits need
  its tiles (*Copper-DME interface*, *Tile pairing and drops*). The mend does not change that.
