Sign-off of the base revision, run 2
====================================

The second whole run (``base-2``), ``signoff run signoff/copper_dme.toml --record``, at commit ``15787fb``, on
the same routed base as run 1. Since run 1 the configuration lists the AXI4-Lite bits that the interface
leaves unread or constant, and leaves the kit's extra DRC rules out as a release does over 10,000 cells. The
run took 38 minutes and wrote ``runs/signoff.csv``.

Verdict lines::

  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 4 s
  PASS  size         2 of 2 items passed, 29 s
  PASS  bench        14 of 14 items passed, 30 s
  PASS  coverage     3 of 3 items passed, 41 s
  PASS  structure    7 of 7 items passed, 117 s
  PASS  antenna      1 of 1 items passed, 237 s
  PASS  placement    3 of 3 items passed, 260 s
  PASS  crossings    4 of 4 items passed, 275 s
  PASS  grid         7 of 7 items passed, 393 s
  PASS  equiv        6 of 6 items passed, 456 s
  PASS  macros       15 of 15 items passed, 554 s
  PASS  parasitics   3 of 3 items passed, 670 s
  PASS  electrical   19 of 19 items passed, 670 s
  PASS  slack        42 of 42 items passed, 698 s
  PASS  corners      12 of 12 items passed, 738 s
  PASS  gatesim      20 of 20 items passed, 822 s
  PASS  exceptions   3 of 3 items passed, 1182 s
  PASS  clocks       16 of 16 items passed, 1186 s
  PASS  constrained  19 of 19 items passed, 1188 s
  PASS  sdc          21 of 21 items passed, 1202 s
  PASS  routing      6 of 6 items passed, 1319 s
  PASS  power        4 of 4 items passed, 1355 s
  PASS  rtl          7 of 7 items passed, 1715 s
  PASS  ir           2 of 2 items passed, 1971 s
  PASS  lvs          12 of 12 items passed, 2237 s
  PASS  drc          3 of 3 items passed, 2257 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        2 of 2 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF OPEN copper_dme (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record

The verdict is SIGNOFF OPEN: every check passes but the mutant score over all modules (24 of 30), which stands
in ``signoff/pending``. The figures equal run 1's: setup slack +0.840 ns and hold slack +0.097 ns at 7.8125 ns,
worst over both modes and all corners, 102.7 mW on the workload, static IR drop 0.10% on VDD and 0.11% on VSS.

Not checked: the kit's extra DRC rules, and the inside of the SRAM macros, which LVS takes as the kit's black
boxes.
