Sign-off of the base with repeated SRAM clock taps, run 5
========================================================

Run ``base-4`` failed the electrical check on one pin: ``u_loader.u_rw1.u_macro/A_CLK`` reached 0.606 ns of
slew against Liberty's 0.595 ns at the slow corner. The clock tree stage took each SRAM clock from an early tap
of the ``clk`` tree and drove it through one ``sg13g2_buf_8`` placed beside the tap's driver. The tap chosen
for the latency aim can lie far from the macro (1,690 um for ``u_rw1``, over 1,000 um for four others), so
that one buffer drove the whole wire.

Fix
---

``flow/cts.tcl`` now cuts the wire from tap to macro pin into pieces of at most 250 um, the spacing of the
tree's own buffers, with an ``sg13g2_buf_8`` at each cut on the straight line from tap to pin. A repeater that
would fall inside a macro or its 20 um halo is moved 2 um beyond the halo's nearest edge. The chain is built
again for each try of the tap search, so the latency that the search measures includes the repeaters. Nothing
else in the flow changed; the placement is the same as ``base-4``'s.

Tap report of the tree stage (slow corner, distance from tap driver to macro pin)::

  u_engine.u_s2.u_macro        tap clknet_12_0_0_clk        at 1.072 ns, 940 um away, 4 cells, +0.007 ns off the aim
  u_loader.u_rw0.u_macro       tap clknet_12_1_0_clk        at 1.084 ns, 930 um away, 4 cells, +0.062 ns off the aim
  u_loader.u_rw1.u_macro       tap clknet_14_10_0_clk       at 1.347 ns, 275 um away, 2 cells, -0.078 ns off the aim
  u_mesh.u_rs.u_macro          tap clknet_15_4_0_clk        at 1.459 ns, 179 um away, 1 cells, -0.097 ns off the aim

With repeated wires the search picks nearer taps (the longest is now 940 um). Repeaters scale with the corner as
the tree's buffers do, so the macros' lead on the registers is more even at the fast corner: 0.29 to 0.40 ns at
the tree stage, against 0.14 to 0.41 ns in ``base-4``.

Run
---

The base was rebuilt from a clean worktree at commit ``dc65f39`` (``make handoff check-floorplan check-clocks
scan-sim xcheck``, 15 minutes) and signed off with ``signoff run signoff/copper_dme.toml --record`` (run
``base-5``, 33 minutes). Verdict lines::

  PASS  antenna      1 of 1 items passed, 179 s
  PASS  placement    3 of 3 items passed, 283 s
  PASS  equiv        6 of 6 items passed, 302 s
  FAIL  electrical   19 of 20 items passed, 450 s
          fail pending/slew/*: nothing fails under the pending row copper_dme*:electrical:slew/*: remove the row
  PASS  slack        42 of 42 items passed, 487 s
  PASS  gatesim      24 of 24 items passed, 664 s
  OPEN  mutants      1 of 2 items passed, 761 s
  PASS  ir           2 of 2 items passed, 1670 s
  PASS  lvs          12 of 12 items passed, 1909 s
  PASS  drc          3 of 3 items passed, 1939 s
  SIGNOFF FAIL copper_dme (not signed off): 27 passed; failed: electrical; open: mutants; not applicable: frozen, rebuilt, levels, faults, record

Every slew, capacitance and fanout item passed. The one failing item is the pending row for the slew, which
had nothing left to excuse; the row was removed (commit ``5978578``). The worst slew on a macro input is now
0.293 ns at the slow corner (``u_loader.u_st1.u_macro/A_DIN[11]``, limit 0.595 ns), and the project's clock
check finds no clock pin over 0.170 ns (slow), SRAM clock pins included. The run was repeated with the row
removed (run ``base-6``, record *Release 1.0 sign-off runs*).

=======================================  ==============  ==============
figure                                   base-4          base-5
=======================================  ==============  ==============
setup slack at 7.8125 ns (slow)          +0.221 ns       +0.393 ns
hold slack (fast)                        +0.048 ns       +0.058 ns
setup at 7.52 ns, flow on extraction     +0.076 ns       +0.248 ns
``clk`` registers' insertion, slow       2.294-2.870 ns  2.282-2.815 ns
SRAM clock pins, slow                    --              1.496-1.831 ns
worst clock pin slew, slow               0.610 ns        0.170 ns
placed cells (sign-off's count)          --              85,584
power on the workload                    105.3 mW        105.1 mW
static IR drop                           0.112%          0.145%
die area                                 4,796,620 um2   4,796,620 um2
=======================================  ==============  ==============

The project's own checks passed on this layout: the clock check (``clk`` registers 2.282 to 2.815 ns at the slow
corner on max RC, within the 3.0 ns cap and 0.115 ns over the 2.7 ns build target), the floorplan and scan
check, the scan shift simulation (8 chains, 5,288 shifts, 0 errors) and the four-state reset check.

Antennas with the stricter deck
-------------------------------

Sign-off's antenna check runs the kit's deck, which looks for a diode on the whole net once every layer is
joined, so a diode that only a higher metal reaches also excuses the lower layers. A copy of the deck that
counts a diode only on the layers at which it is already joined, and holds every other net to the limit without
a diode, was run on this GDS with KLayout, outside sign-off (run ``ant-1``, 45 minutes on one core). It reported
no violation. The copy was not tried on a layout with a known violation.

Not checked: the kit's extra DRC rules, metal density, and the inside of the SRAM macros, as before.
