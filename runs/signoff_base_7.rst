Sign-off of the base with a shallower clock tree, run 7
=======================================================

The clock check of run ``base-5`` read the ``clk`` registers' insertion at 2.282 to 2.815 ns at the slow corner
on max RC (early and late latencies with the 5% derates), 0.115 ns over the 2.7 ns build target. The tree had
23 to 27 levels: with buffers 250 um apart the far corners of the 2.4 x 2.0 mm die lie about 13 buffers from the
south-edge pins before the clustering levels are counted. Each level adds its delay, and the 5% derates act
on the whole path, so the levels that two registers do not share add to the skew as well. The latest sinks
were not in one region (``u_peak.rs_data`` at 2.815 ns, ``u_engine.u_s0.wdata_q`` at 2.797 ns); the whole
distribution sat high: 14,625 of the 18,769 register clock pins of both clocks lay between 2.55 and 2.65 ns
late.

Trials
------

Each trial changed only the tree stage's settings in a scratch worktree with its own build folder, and ran the
tree, routing, extraction, final timing and the clock check from the base-5 placement (``make check-clocks
build/copper_dme/6_final.slack.txt``, eight threads, about ten minutes a trial). Figures at the slow corner on
max RC; setup at 7.52 ns is the flow's, on OpenROAD's extraction:

=============================  ==========  ==============  ===========  ============  ======  ==========
tree setting                   levels      clk registers   skew         setup 7.52    hold    hold bufs
=============================  ==========  ==============  ===========  ============  ======  ==========
250 um (base-5)                23-27       2.282-2.815     0.533        +0.248        +0.058  873
250 um, ``-max_skew 0.12``     22-26       tree 2.91-2.97  --           stopped       --      --
400 um                         14-17       1.794-2.212     0.418        +0.248        +0.058  684
550 um                         13-16       1.543-1.896     0.353        +0.485        +0.063  481
700 um                         10-13       1.844-2.290     0.446        -0.313        +0.049  895
=============================  ==========  ==============  ===========  ============  ======  ==========

A skew limit made the tree builder delay the whole tree (2.91 to 2.97 ns estimated at the tree stage), and that
trial was stopped before routing. At 700 um the long wires between buffers made each level slower, the SRAM
taps came up to 0.38 ns off their aim, and setup failed. 550 um was taken (commit ``d81d10d``); nothing else in
the flow changed, and the placement is base-5's.

The SRAM clock taps at the tree stage, slow corner::

  u_engine.u_s3.u_macro        tap clknet_1_0_0_clk         at 0.231 ns, 1126 um away, 5 cells, +0.058 ns off the aim
  u_loader.u_st0.u_macro       tap clknet_1_0_0_clk         at 0.240 ns, 574 um away, 3 cells, -0.205 ns off the aim
  u_loader.u_st1.u_macro       tap clknet_1_0_0_clk         at 0.243 ns, 642 um away, 3 cells, -0.198 ns off the aim
  u_loader.u_ww0.u_macro       tap clknet_6_2_0_clk         at 0.819 ns, 419 um away, 2 cells, +0.189 ns off the aim
  u_loader.u_ww1.u_macro       tap clknet_5_2_0_clk         at 0.634 ns, 735 um away, 3 cells, +0.208 ns off the aim

Eight taps are within 0.07 ns of the 0.8 ns aim; the two ``st`` and two ``ww`` macros are about 0.2 ns off it,
because the shallower tree offers fewer tap points between levels. The leads are 0.61 to 1.07 ns (base-5: 0.74
to 0.90 ns). Hold repair covers the short leads: sign-off's hold checks pass at every SRAM input.

Run
---

The base was rebuilt from a clean worktree at ``d81d10d`` (``make finish handoff check-floorplan check-clocks
scan-sim xcheck``, 19 minutes with the views and GDS) and signed off with ``signoff run
signoff/copper_dme.toml --record`` (run ``base-7``, 47 minutes, with the ECO rounds running beside it).
Verdict lines::

  PASS  antenna      1 of 1 items passed, 282 s
  PASS  equiv        6 of 6 items passed, 492 s
  PASS  electrical   19 of 19 items passed, 571 s
  PASS  slack        42 of 42 items passed, 595 s
  OPEN  mutants      1 of 2 items passed, 802 s
  PASS  gatesim      24 of 24 items passed, 890 s
  PASS  clocks       16 of 16 items passed, 1054 s
  PASS  rtl          7 of 7 items passed, 2065 s
          note: not a full proof: 558 of 59393 compare points rest on 20000 random cycles
  PASS  ir           2 of 2 items passed, 2409 s
  PASS  lvs          12 of 12 items passed, 2770 s
  PASS  drc          3 of 3 items passed, 2771 s
          note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
          note: density was not checked
  SIGNOFF OPEN copper_dme (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record

=======================================  ==============  ==============
figure                                   base-5          base-7
=======================================  ==============  ==============
setup slack at 7.8125 ns (slow)          +0.393 ns       +0.631 ns
hold slack (fast)                        +0.058 ns       +0.063 ns
setup at 7.52 ns, flow on extraction     +0.248 ns       +0.485 ns
``clk`` registers' insertion, slow       2.282-2.815 ns  1.543-1.896 ns
``cfg_clk`` registers' insertion, slow   2.351-2.620 ns  1.542-1.717 ns
mean ``clk`` against ``cfg_clk``, slow   0.015 ns        0.061 ns
SRAM clock pins, slow                    1.496-1.831 ns  0.580-1.072 ns
worst clock pin slew, slow (own check)   0.170 ns        0.180 ns
sign-off's clock skew figure             0.279 ns        0.181 ns
hold buffers at the tree stage           873             481
placed cells (sign-off's count)          85,584          85,097
standard-cell area                       1.909 mm2       1.900 mm2
power on the workload                    105.1 mW        102.6 mW
static IR drop                           0.145%          0.099%
worst macro input slew, slow             0.293 ns        0.272 ns
die area                                 4,796,620 um2   4,796,620 um2
=======================================  ==============  ==============

The project's own checks passed on this layout: the clock check (``clk`` registers 1.543 to 1.896 ns at the slow
corner on max RC, 0.804 ns under the 2.7 ns build target and within the 3.0 ns cap; clock slew at most 0.180 ns),
the floorplan and scan check, the scan shift simulation (8 chains, 5,288 shifts, 0 errors) and the four-state
reset check.

Sign-off's RTL check passed with a note that 558 of its 59,393 compare points rest on 20,000 random cycles rather
than a proof; the synthesized netlist is also proved equal to the RTL by the project's own equivalence step
(``make equiv``), and the placed netlist to the synthesized one. The mutant score stays open as a tool item
(record *Surviving mutants: monitor over the bench runs*).

Antennas with the stricter deck
-------------------------------

The stricter copy of the kit's antenna deck (a diode counts only on the layers at which it is already joined;
record *Sign-off of the base with repeated SRAM clock taps, run 5*) was run with KLayout on this layout's GDS
(run ``ant-2``, 63 minutes on one core) and reported no violation. It was also run once on a bad input, a
one-transistor layout whose 0.5 um2 gate is joined through a contact to a Metal1 wire of 120 um2 with no diode:
it reported 7 items, ``Ant.b`` at Metal1 and at each cumulative layer above it, so the copy does find an
unprotected gate.

Not checked: the kit's extra DRC rules, metal density, and the inside of the SRAM macros.
