Release 1.1 sign-off runs
=========================

The released layouts are built from a clean worktree at commit ``96187a7``: the base with ``make finish`` and
the project's own checks, the ECO revision with ``make eco`` (three empty rounds). Later commits change no
layout input. Each revision had a whole sign-off with ``--record``, then one under the release bars with
``--release``. Lines below are the check lines of each run, with the passes of the quicker checks left
out. Record *Warp decision and lane width mended, and the base laid out again* tells why the base was laid
out again.

Whole runs
----------

Base, run ``base-10`` (commit ``796aa46``, the held-``rw_`` part of the benches in the extra run)::

  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  electrical   19 of 19 items passed, 335 s
  PASS  slack        42 of 42 items passed, 341 s
  PASS  drc          3 of 3 items passed, 1438 s
  PASS  ir           2 of 2 items passed, 1511 s
  PASS  lvs          12 of 12 items passed, 1539 s
  PASS  mutants      2 of 2 items passed, 1645 s
          note: all: set aside by rule, without proof, and redrawn: 11, 15. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
  N/A   levels       no macro is a hardened block with a gds and no netlist
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS copper_dme: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Base, run ``base-11`` (commit ``a499373``)::

  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  electrical   19 of 19 items passed, 210 s
  PASS  slack        42 of 42 items passed, 223 s
  PASS  lvs          12 of 12 items passed, 1381 s
  PASS  ir           2 of 2 items passed, 1448 s
  PASS  drc          3 of 3 items passed, 1549 s
  OPEN  mutants      1 of 2 items passed, 1673 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
          note: all: set aside by rule, without proof, and redrawn: 11. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
  N/A   levels       no macro is a hardened block with a gds and no netlist
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF OPEN copper_dme (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record

ECO revision, run ``eco-9`` (commit ``a499373``)::

  N/A   rebuilt      no [[rebuilt]] view is listed
  OPEN  frozen       0 of 1 items passed, 21 s
          error run: frozen.start is the final layout itself
  PASS  electrical   19 of 19 items passed, 180 s
  PASS  slack        42 of 42 items passed, 186 s
  PASS  drc          3 of 3 items passed, 1400 s
  PASS  ir           2 of 2 items passed, 1446 s
  PASS  lvs          12 of 12 items passed, 1514 s
  OPEN  mutants      1 of 2 items passed, 1602 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
          note: all: set aside by rule, without proof, and redrawn: 11. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
  N/A   levels       no macro is a hardened block with a gds and no netlist
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF OPEN copper_dme_eco (not signed off): 28 passed; open: mutants, frozen; not applicable: rebuilt, levels, faults, record

Release bars
------------

Base, run ``rel-b5`` (commit ``a499373``)::

  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  electrical   19 of 19 items passed, 295 s
  PASS  slack        42 of 42 items passed, 305 s
  PASS  lvs          12 of 12 items passed, 1302 s
  PASS  drc          3 of 3 items passed, 1473 s
  PASS  ir           2 of 2 items passed, 1499 s
  FAIL  mutants      1 of 2 items passed, 1524 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
          note: all: set aside by rule, without proof, and redrawn: 11. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
  N/A   levels       no macro is a hardened block with a gds and no netlist
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF FAIL copper_dme (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

ECO revision, run ``rel-e5`` (commit ``886e449``)::

  N/A   rebuilt      no [[rebuilt]] view is listed
  ERROR frozen       0 of 1 items passed, 20 s
          error run: frozen.start is the final layout itself
  PASS  electrical   19 of 19 items passed, 378 s
  PASS  slack        42 of 42 items passed, 384 s
  PASS  lvs          12 of 12 items passed, 1304 s
  PASS  ir           2 of 2 items passed, 1366 s
  PASS  drc          3 of 3 items passed, 1408 s
  FAIL  mutants      1 of 2 items passed, 1467 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
          note: all: set aside by rule, without proof, and redrawn: 11. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
  N/A   levels       no macro is a hardened block with a gds and no netlist
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF FAIL copper_dme_eco (not signed off): 29 passed; failed: mutants, frozen; not applicable: rebuilt, levels, faults

The frozen check cannot pass while the rounds are empty, and under the release bars it is an error rather
than an open item.
