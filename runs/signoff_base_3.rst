Sign-off of the rebuilt base, run 3
===================================

The base rebuilt for 7.8125 ns in synthesis and repair, with the flow timed in sign-off's modes, was built from
a clean worktree at commit ``29ddbd7`` (the same layout as the scratch run ``scratch-A``) and signed off with
``signoff run signoff/copper_dme.toml --record`` (run ``base-3``). The run took 40 minutes and wrote
``runs/signoff.csv``.

Verdict lines::

  PASS  lock         2 of 2 items passed, 0 s
  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  design       14 of 14 items passed, 3 s
  PASS  size         2 of 2 items passed, 35 s
  PASS  bench        16 of 16 items passed, 39 s
  PASS  coverage     3 of 3 items passed, 50 s
  PASS  structure    7 of 7 items passed, 112 s
  PASS  placement    3 of 3 items passed, 167 s
  PASS  antenna      1 of 1 items passed, 310 s
  PASS  crossings    4 of 4 items passed, 352 s
  PASS  equiv        6 of 6 items passed, 451 s
  PASS  grid         7 of 7 items passed, 543 s
  PASS  parasitics   3 of 3 items passed, 663 s
  PASS  electrical   19 of 19 items passed, 665 s
  PASS  slack        42 of 42 items passed, 680 s
  PASS  corners      12 of 12 items passed, 683 s
  PASS  macros       15 of 15 items passed, 1002 s
  PASS  gatesim      24 of 24 items passed, 1054 s
  OPEN  mutants      1 of 2 items passed, 1362 s
  PASS  exceptions   3 of 3 items passed, 1379 s
  PASS  constrained  19 of 19 items passed, 1382 s
  PASS  clocks       16 of 16 items passed, 1385 s
  PASS  sdc          21 of 21 items passed, 1396 s
  PASS  routing      6 of 6 items passed, 1498 s
  PASS  power        4 of 4 items passed, 1576 s
  PASS  rtl          7 of 7 items passed, 1878 s
  PASS  ir           2 of 2 items passed, 2271 s
  PASS  drc          3 of 3 items passed, 2397 s
  PASS  lvs          12 of 12 items passed, 2409 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        3 of 3 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF OPEN copper_dme (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record

The verdict is SIGNOFF OPEN on the mutant score over all modules alone (25 of 30), which stands in
``signoff/pending`` with its three attempts. The design is therefore not signed off.

========================================  ==============  ==============
figure                                    base-2          base-3
========================================  ==============  ==============
synthesized cells                         70,499          69,614
placed instances                          88,081          86,178
setup slack at 7.8125 ns                  +0.840 ns       +0.161 ns
hold slack                                +0.097 ns       +0.072 ns
clock latency, clk mean at slow           --              2.463 ns
clock skew                                --              0.287 ns
power on the workload                     102.7 mW        104.3 mW
static IR drop                            0.11%           0.113%
die area                                  4.797 mm²       4.780 mm²
========================================  ==============  ==============

Setup slack fell from +0.840 to +0.161 ns because synthesis and repair now work to 7.8125 ns instead of
7.52 ns. The die area goal (at most 4,800,000 um²) passes with 4,779,900 um².

Sign-off's slack check alone, on the same layout at 7.52 ns and 15.04 ns (run ``base-752``, its own output
folder, the ECO revision's constraints), passes 42 of 42 items: setup +0.014 ns at the slow corner (from
``u_rst_clk.stage[2]`` to ``u_loader.u_rw_framer.count[0]``), +2.164 ns at the fast corner, hold +0.171 ns
slow and +0.072 ns fast, so no endpoint fails at 7.52 ns at either corner and the total negative slack is 0.
This is the starting point of the ECO rounds.

The project's own checks passed on the same layout: the clock check (registers of ``clk`` at 2.264 to
2.804 ns at the slow corner on max RC, within the 3.0 ns cap and 0.10 ns over the 2.7 ns build target; worst
clock-pin slew 0.250 ns slow, 0.180 ns typical, at an SRAM clock pin), the floorplan and scan check, the scan
shift simulation (8 chains, 5,288 shifts, 0 errors) and the four-state reset check. The clock check was seen to
fail with a cap of 2.0 ns (``FAIL func slow: clk register latency 2.804 ns over the cap of 2.000 ns``).

Not checked: the kit's extra DRC rules, metal density, and the inside of the SRAM macros, which DRC and LVS
take as the kit's black boxes.
