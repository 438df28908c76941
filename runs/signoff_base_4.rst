Sign-off of the released base, run 4
====================================

Once the netlist synthesized for 7.8125 ns proved unprovable (record *Base built to its own period*), the
base was rebuilt from a clean worktree at commit ``0af4804`` with synthesis at 7.52 ns on the kit's Liberty and
physical repair at 7.8125 ns, and signed off with ``signoff run signoff/copper_dme.toml --record`` (run
``base-4``). This is the base of release 1.0.

Verdict lines::

  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 4 s
  PASS  size         2 of 2 items passed, 32 s
  PASS  bench        16 of 16 items passed, 33 s
  PASS  coverage     3 of 3 items passed, 48 s
  PASS  structure    7 of 7 items passed, 124 s
  PASS  antenna      1 of 1 items passed, 267 s
  PASS  placement    3 of 3 items passed, 290 s
  PASS  crossings    4 of 4 items passed, 330 s
  PASS  equiv        6 of 6 items passed, 474 s
  PASS  grid         7 of 7 items passed, 593 s
  FAIL  electrical   13 of 19 items passed, 596 s
  PASS  parasitics   3 of 3 items passed, 598 s
  PASS  slack        42 of 42 items passed, 628 s
  PASS  corners      12 of 12 items passed, 635 s
  PASS  macros       15 of 15 items passed, 855 s
  PASS  gatesim      24 of 24 items passed, 856 s
  OPEN  mutants      1 of 2 items passed, 916 s
  PASS  exceptions   3 of 3 items passed, 1085 s
  PASS  constrained  19 of 19 items passed, 1086 s
  PASS  clocks       16 of 16 items passed, 1087 s
  PASS  sdc          21 of 21 items passed, 1163 s
  PASS  power        4 of 4 items passed, 1348 s
  PASS  routing      6 of 6 items passed, 1574 s
  PASS  rtl          7 of 7 items passed, 1834 s
  PASS  ir           2 of 2 items passed, 1980 s
  PASS  lvs          12 of 12 items passed, 2310 s
  PASS  drc          3 of 3 items passed, 2378 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        3 of 3 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF FAIL copper_dme (not signed off): 27 passed; failed: electrical; open: mutants; not applicable: frozen, rebuilt, levels, faults, record

The electrical check fails on one pin, at every corner and in both modes::

  fail slew/func/slow_1p08V_125C: 1 pins over; worst u_loader.u_rw1.u_macro/A_CLK 0.6063 ns (at most 0.5952)
  fail slew/func/typ_1p20V_25C: 1 pins over; worst u_loader.u_rw1.u_macro/A_CLK 0.4797 ns (at most 0.476)
  fail slew/func/fast_1p32V_m40C: 1 pins over; worst u_loader.u_rw1.u_macro/A_CLK 0.3886 ns (at most 0.38)

The pin is the clock of one SRAM, fed from its early tap of the ``clk`` tree through an ``sg13g2_buf_8`` that
the clock tree stage places beside the tap's driver. That buffer alone drives the wire to the macro pin, and in
this build the wire is long enough to pass the pin's limit by 2%. The project's clock check shows the same pin
as its worst clock slew (0.610 ns slow). The fix is in the tree stage (the tap buffer at the macro pin, or a
larger one), which changes the tree and needs a new base and sign-off; it was not made in this release, and the
item stands in ``signoff/pending`` with its figure. The mutant score stays open as before.

========================================  ==============  ==============
figure                                    base-3          base-4
========================================  ==============  ==============
synthesis                                 7.8125 ns       7.52 ns
synthesized cells                         69,614          70,499
placed instances                          86,178          87,400
setup slack at 7.8125 ns                  +0.161 ns       +0.221 ns
hold slack                                +0.072 ns       +0.048 ns
clock latency, clk mean at slow           2.463 ns        2.506 ns
power on the workload                     104.3 mW        105.3 mW
static IR drop                            0.113%          0.112%
die area                                  4.780 mm²       4.797 mm²
SRAM clock pin slew, worst, slow          0.250 ns        0.606 ns
========================================  ==============  ==============

The project's own checks passed on this layout: the clock check (``clk`` registers 2.294 to 2.870 ns at the slow
corner on max RC, within the 3.0 ns cap, 0.17 ns over the 2.7 ns build target), the floorplan and scan check,
the scan shift simulation (8 chains, 5,288 shifts, 0 errors) and the four-state reset check. The flow's final
timing on sign-off's extraction reads +0.076 ns of setup at 7.52 ns, so the ECO rounds are empty again (record
*ECO rounds to 7.52 ns on the rebuilt base*).

Not checked: the kit's extra DRC rules, metal density, the inside of the SRAM macros, and the release bars on
this layout (the release runs were made on the base-3 layout).
