Release 1.0 sign-off runs
=========================

Both revisions were run under the release bars, ``signoff run signoff/copper_dme.toml --release`` (run
``rel-b``) and ``signoff run signoff/copper_dme_eco.toml --release`` (run ``rel-e``), on the base-3 layout
(commits ``d3bef6f`` and ``7b61395``). Under those bars an open item fails, so both end SIGNOFF FAIL on the items
that the whole runs leave open: the mutant score for both, and the frozen check for the ECO revision, whose
layout equals the base's. Every other check passed, the record check included.

Base, run rel-b::

  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 3 s
  PASS  size         2 of 2 items passed, 30 s
  PASS  bench        16 of 16 items passed, 37 s
  PASS  coverage     3 of 3 items passed, 51 s
  PASS  structure    7 of 7 items passed, 129 s
  PASS  placement    3 of 3 items passed, 178 s
  PASS  antenna      1 of 1 items passed, 264 s
  PASS  crossings    4 of 4 items passed, 309 s
  PASS  equiv        6 of 6 items passed, 427 s
  PASS  grid         7 of 7 items passed, 489 s
  PASS  macros       15 of 15 items passed, 557 s
  PASS  parasitics   3 of 3 items passed, 662 s
  FAIL  mutants      1 of 2 items passed, 662 s
  PASS  electrical   19 of 19 items passed, 663 s
  PASS  slack        42 of 42 items passed, 716 s
  PASS  corners      12 of 12 items passed, 719 s
  PASS  gatesim      24 of 24 items passed, 856 s
  PASS  exceptions   3 of 3 items passed, 1297 s
  PASS  constrained  19 of 19 items passed, 1318 s
  PASS  clocks       16 of 16 items passed, 1322 s
  PASS  sdc          21 of 21 items passed, 1334 s
  PASS  routing      6 of 6 items passed, 1381 s
  PASS  power        4 of 4 items passed, 1490 s
  PASS  rtl          7 of 7 items passed, 1945 s
  PASS  ir           2 of 2 items passed, 2248 s
  PASS  lvs          12 of 12 items passed, 2584 s
  PASS  drc          3 of 3 items passed, 2592 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        3 of 3 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF FAIL copper_dme (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

ECO revision, run rel-e::

  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         1 of 1 items passed, 0 s
  PASS  design       14 of 14 items passed, 3 s
  PASS  size         2 of 2 items passed, 37 s
  PASS  bench        16 of 16 items passed, 40 s
  PASS  coverage     3 of 3 items passed, 53 s
  PASS  structure    7 of 7 items passed, 139 s
  PASS  placement    3 of 3 items passed, 174 s
  PASS  antenna      1 of 1 items passed, 351 s
  PASS  crossings    4 of 4 items passed, 453 s
  PASS  grid         7 of 7 items passed, 541 s
  PASS  equiv        6 of 6 items passed, 571 s
  PASS  parasitics   3 of 3 items passed, 836 s
  PASS  electrical   19 of 19 items passed, 838 s
  PASS  slack        42 of 42 items passed, 862 s
  PASS  corners      12 of 12 items passed, 868 s
  PASS  macros       15 of 15 items passed, 873 s
  PASS  gatesim      24 of 24 items passed, 1098 s
  FAIL  mutants      1 of 2 items passed, 1382 s
  PASS  exceptions   3 of 3 items passed, 1473 s
  PASS  routing      6 of 6 items passed, 1473 s
  PASS  constrained  19 of 19 items passed, 1479 s
  PASS  clocks       16 of 16 items passed, 1479 s
  PASS  sdc          21 of 21 items passed, 1493 s
  PASS  power        4 of 4 items passed, 1698 s
  PASS  rtl          7 of 7 items passed, 2026 s
  PASS  ir           2 of 2 items passed, 2482 s
  PASS  drc          3 of 3 items passed, 2733 s
  PASS  lvs          12 of 12 items passed, 2776 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        4 of 4 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF FAIL copper_dme_eco (not signed off): 29 passed; failed: mutants, frozen; not applicable: rebuilt, levels, faults

These runs were not repeated on the released base of run ``base-4``, which was rebuilt afterwards because the
netlist synthesized for 7.8125 ns could not be proved equal to the RTL. Run ``base-4`` adds one failing item,
the slew of one SRAM clock pin, so a release run on it would fail on electrical as well.
