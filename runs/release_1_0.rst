Release 1.0 sign-off runs
=========================

The released layouts are built from a clean worktree at commit ``d81d10d``: the base with ``make finish handoff``
and the project's own checks, the ECO revision with ``make eco eco-handoff`` (three empty rounds). Later
commits change no layout input. Each revision had a whole sign-off with ``--record``, then one under the
release bars with ``--release``.

Whole runs
----------

Base, run ``base-7`` (commit ``d81d10d``)::

  PASS  electrical   19 of 19 items passed, 571 s
  PASS  slack        42 of 42 items passed, 595 s
  OPEN  mutants      1 of 2 items passed, 802 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
  PASS  ir           2 of 2 items passed, 2409 s
  PASS  lvs          12 of 12 items passed, 2770 s
  PASS  drc          3 of 3 items passed, 2771 s
  SIGNOFF OPEN copper_dme (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record

ECO revision, run ``eco-7`` (commit ``d81d10d``)::

  OPEN  frozen       0 of 1 items passed, 39 s
          error run: frozen.start is the final layout itself
  PASS  electrical   19 of 19 items passed, 618 s
  PASS  slack        42 of 42 items passed, 636 s
  OPEN  mutants      1 of 2 items passed, 799 s
  PASS  ir           2 of 2 items passed, 2184 s
  PASS  lvs          12 of 12 items passed, 2526 s
  PASS  drc          3 of 3 items passed, 2538 s
  SIGNOFF OPEN copper_dme_eco (not signed off): 28 passed; open: mutants, frozen; not applicable: rebuilt, levels, faults, record

Every other check passed in both runs. The figures that differ between the revisions are the period (7.8125 ns
against 7.52 ns, setup slack +0.631 ns against +0.485 ns at the slow corner), the power on the workload
(102.6 mW against 106.6 mW) and the IR drop (0.099% against 0.103%); hold is +0.063 ns at the fast corner in
both.

Release runs
------------

Under the release bars nothing may be open, so an item that the whole runs leave open fails there.

Base, run ``rel-b3`` (``signoff run signoff/copper_dme.toml --release``, commit ``f14014a``)::

  PASS  electrical   19 of 19 items passed, 614 s
  PASS  slack        42 of 42 items passed, 638 s
  FAIL  mutants      1 of 2 items passed, 715 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
  PASS  ir           2 of 2 items passed, 2570 s
  PASS  drc          3 of 3 items passed, 2783 s
  PASS  lvs          12 of 12 items passed, 2799 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF FAIL copper_dme (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

ECO revision, run ``rel-e3`` (``signoff run signoff/copper_dme_eco.toml --release``, commit ``f14014a``)::

  ERROR frozen       0 of 1 items passed, 47 s
          error run: frozen.start is the final layout itself
  PASS  electrical   19 of 19 items passed, 488 s
  PASS  slack        42 of 42 items passed, 519 s
  FAIL  mutants      1 of 2 items passed, 831 s
  PASS  ir           2 of 2 items passed, 2576 s
  PASS  lvs          12 of 12 items passed, 2621 s
  PASS  drc          3 of 3 items passed, 2627 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF FAIL copper_dme_eco (not signed off): 29 passed; failed: mutants, frozen; not applicable: rebuilt, levels, faults

Both revisions fail only on the items that their whole runs leave open: the mutant score, and for the ECO
revision the frozen check, whose start is its own layout because the rounds changed nothing. Every other check
passed, the record check included, so the figures of the whole runs stand. Release 1.0 is therefore not signed
off.

The continuous-integration command (``bash .ci/run`` with an empty ``HOME``, in a fresh clone at ``59af01f``)
passed in 1,111 s, while ``rel-b3`` ran beside it.

Whole sign-off at the final commit (run ``base-8``)
---------------------------------------------------

``signoff run signoff/copper_dme.toml`` (without ``--record``) ran again at ``f3cdd94``, after the commits that
add the density map, the kit-deck targets and the new pending text, on the same base layout (built at
``d81d10d``). It took 43 minutes and gave the figures of run ``base-7``: setup +0.631 ns at 7.8125 ns, hold
+0.063 ns, 85,097 placed cells, 102.6 mW, IR drop 0.099%. Its last lines::

  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF OPEN copper_dme (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults

The mutant score, a pending tool item, is again the only open item. The ECO revision was not run again.

Both revisions by ``make signoff`` at ``b7d9568`` (runs ``base-9``, ``eco-8``)
--------------------------------------------------------------------------------

``make signoff`` ran in a clean worktree at ``b7d9568``, the commit that adds the reset-arc check to the
sign-off targets, on the layouts built at ``d81d10d`` (no stage was rebuilt: no layout input had changed). It
ran the project's own checks (floorplan, clocks, reset arcs, scan shift, four-state reset, the survivor monitor
and its self-test), the whole sign-off of the base, then the ECO revision's round budgets, equivalence, clock
and reset-arc checks, scan shift and its whole sign-off, and ended with exit status 0 after 5,862 s. The own
checks' last lines::

  floorplan check: pass
  clock check func: pass
  clock check shift: pass
  reset arc check: PASS
  scan: 8 chains, 5288 shifts, 0 errors
  xcheck: 4 reset cycles, 0 unknown samples
  SURVIVORS PASS
  SELF-TEST PASS: the inverted survivor 5 condition failed the check

Base, run ``base-9``::

  PASS  electrical   19 of 19 items passed, 382 s
  PASS  slack        42 of 42 items passed, 408 s
  OPEN  mutants      1 of 2 items passed, 787 s
  PASS  ir           2 of 2 items passed, 2192 s
  PASS  lvs          12 of 12 items passed, 2521 s
  PASS  drc          3 of 3 items passed, 2534 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF OPEN copper_dme (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults

ECO revision, run ``eco-8`` (the rounds again empty: 0 of 2,553 instances touched in each)::

  OPEN  frozen       0 of 1 items passed, 35 s
          error run: frozen.start is the final layout itself
  PASS  electrical   19 of 19 items passed, 419 s
  PASS  slack        42 of 42 items passed, 436 s
  OPEN  mutants      1 of 2 items passed, 1000 s
  PASS  ir           2 of 2 items passed, 2233 s
  PASS  lvs          12 of 12 items passed, 2554 s
  PASS  drc          3 of 3 items passed, 2596 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF OPEN copper_dme_eco (not signed off): 29 passed; open: mutants, frozen; not applicable: rebuilt, levels, faults

The figures are those of ``base-7`` and ``eco-7``: setup +0.631 ns at 7.8125 ns and +0.485 ns at 7.52 ns (slow
corner), hold +0.063 ns, 102.6 mW and 106.6 mW, 83,299 timed endpoints. Only the pending items are open.

Release runs at ``06e3069`` (runs ``rel-b4``, ``rel-e4``)
----------------------------------------------------------

Both revisions under the release bars again, one after the other in a clean worktree at ``06e3069`` (after
``make signoff`` of ``b7d9568``), on the same layouts. Base, ``signoff run signoff/copper_dme.toml --release``
(2,789 s)::

  PASS  electrical   19 of 19 items passed, 756 s
  PASS  slack        42 of 42 items passed, 808 s
  FAIL  mutants      1 of 2 items passed, 1278 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
  PASS  ir           2 of 2 items passed, 2472 s
  PASS  lvs          12 of 12 items passed, 2742 s
  PASS  drc          3 of 3 items passed, 2753 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF FAIL copper_dme (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

ECO revision, ``signoff run signoff/copper_dme_eco.toml --release`` (2,597 s)::

  ERROR frozen       0 of 1 items passed, 35 s
          error run: frozen.start is the final layout itself
  PASS  electrical   19 of 19 items passed, 544 s
  PASS  slack        42 of 42 items passed, 561 s
  FAIL  mutants      1 of 2 items passed, 759 s
  PASS  ir           2 of 2 items passed, 2253 s
  PASS  lvs          12 of 12 items passed, 2544 s
  PASS  drc          3 of 3 items passed, 2560 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF FAIL copper_dme_eco (not signed off): 29 passed; failed: mutants, frozen; not applicable: rebuilt, levels, faults

As in ``rel-b3`` and ``rel-e3``, each fails only on what its whole run leaves open. The continuous-integration
command passed in a fresh clone at ``06e3069`` in 1,274 s (run ``ci-11``), while ``rel-b4`` ran beside it.

Earlier release runs
--------------------

Runs ``rel-b2`` (commit ``cf62921``) and ``rel-e2`` (commit ``4e55397``) put the base-5 layout, built at
``dc65f39`` with the clock tree's buffers 250 um apart, under the release bars. ``rel-b2`` ended SIGNOFF FAIL on
the mutant score alone and ``rel-e2`` on the mutant score and the frozen check; every other check passed in
both, the record check included.

Runs ``rel-b`` and ``rel-e`` put the base-3 layout (commits ``d3bef6f`` and ``7b61395``) under the release bars.
Both ended SIGNOFF FAIL on the items that the whole runs left open: the mutant score, and the frozen check for
the ECO revision. Every other check passed there, the record check included. The base-4 layout had no release
run.
