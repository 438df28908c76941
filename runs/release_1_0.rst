Release 1.0 sign-off runs
=========================

The released layouts are built from a clean worktree at commit ``dc65f39``: the base with ``make handoff``
and the project's own checks, the ECO revision with ``make eco eco-handoff`` (three empty rounds). Later
commits change no layout input. Each revision had a whole sign-off with ``--record``, then one under the
release bars with ``--release``.

Whole runs
----------

Base, run ``base-6`` (commit ``3fb9749``, after the stale slew row of run ``base-5`` was removed)::

  PASS  electrical   19 of 19 items passed, 643 s
  PASS  slack        42 of 42 items passed, 690 s
  OPEN  mutants      1 of 2 items passed, 783 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
  PASS  ir           2 of 2 items passed, 2248 s
  PASS  lvs          12 of 12 items passed, 2428 s
  PASS  drc          3 of 3 items passed, 2477 s
  SIGNOFF OPEN copper_dme (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record

ECO revision, run ``eco-5`` (commit ``5978578``)::

  OPEN  frozen       0 of 1 items passed, 29 s
          error run: frozen.start is the final layout itself
  PASS  electrical   19 of 19 items passed, 437 s
  PASS  slack        42 of 42 items passed, 454 s
  OPEN  mutants      1 of 2 items passed, 986 s
  SIGNOFF OPEN copper_dme_eco (not signed off): 28 passed; open: mutants, frozen; not applicable: rebuilt, levels, faults, record

Every other check passed in both runs. The two figures that differ between the revisions are the period
(7.8125 ns against 7.52 ns, setup slack +0.393 ns against +0.247 ns at the slow corner) and the power on the
workload (105.1 mW against 109.2 mW); hold is +0.058 ns at the fast corner in both.

Release runs
------------

Under the release bars nothing may be open, so an item that the whole runs leave open fails there.

Base, run ``rel-b2`` (``signoff run signoff/copper_dme.toml --release``, commit ``cf62921``)::

  PASS  electrical   19 of 19 items passed, 645 s
  PASS  slack        42 of 42 items passed, 666 s
  FAIL  mutants      1 of 2 items passed, 889 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
  PASS  ir           2 of 2 items passed, 2195 s
  PASS  lvs          12 of 12 items passed, 2498 s
  PASS  drc          3 of 3 items passed, 2547 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF FAIL copper_dme (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

ECO revision, run ``rel-e2`` (``signoff run signoff/copper_dme_eco.toml --release``, commit ``4e55397``)::

  ERROR frozen       0 of 1 items passed, 43 s
          error run: frozen.start is the final layout itself
  PASS  electrical   19 of 19 items passed, 687 s
  PASS  slack        42 of 42 items passed, 706 s
  FAIL  mutants      1 of 2 items passed, 857 s
  PASS  ir           2 of 2 items passed, 2255 s
  PASS  lvs          12 of 12 items passed, 2501 s
  PASS  drc          3 of 3 items passed, 2510 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF FAIL copper_dme_eco (not signed off): 29 passed; failed: mutants, frozen; not applicable: rebuilt, levels, faults

Both revisions fail only on the items that their whole runs leave open: the mutant score, and for the ECO
revision the frozen check, whose start is its own layout because the rounds changed nothing. Every other check
passed, the record check included, so the figures of the whole runs stand. Release 1.0 is therefore not signed
off.

Earlier release runs
--------------------

Runs ``rel-b`` and ``rel-e`` put the base-3 layout (commits ``d3bef6f`` and ``7b61395``) under the release bars.
Both ended SIGNOFF FAIL on the items that the whole runs left open: the mutant score, and the frozen check for
the ECO revision. Every other check passed there, the record check included. The base-4 layout had no release
run.
