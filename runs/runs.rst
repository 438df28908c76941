Runs
====

One row a run that decided something. Slack is in ns at the slow corner unless noted; "ideal" means before
the clock trees. Area is standard-cell area without the macros' 964,760 um2; the percentage is the core's
utilization with the macros included.

=======  ============  ==================  =============  ===============  ======  ==========  =====  ===================
run      commit        stage reached       WNS 7.8125     WNS 7.52 (TNS)   hold    overflow    DRC    area
=======  ============  ==================  =============  ===============  ======  ==========  =====  ===================
syn-1    570b775       trial synthesis     --             --               --      --          --     70,963 cells (N=1)
pl-1     e29418b       placement           --             0.00 (0) ideal   --      --          --     1.88 mm2, 60%
rt-1     8c74b4b       routed, extracted   +0.401         +0.257 (0)       +0.011  6 edges     0      1.93 mm2, 62%
fp-alt   9084fec       global route        --             +0.041 (0) [1]   --      319 tracks  --     two macro columns
eco-1    9e74df6       ECO round 1         --             +0.679 (0)       +0.097  --          --     unchanged
eco-2    efada5a       ECO sign-off        --             +0.679 (0)       +0.097  --          0 [3]  1.93 mm2, 62%
base-1   1c0b11d       whole sign-off      +0.840 (0)     --               +0.097  --          0 [2]  1.93 mm2, 62%    
base-2   15787fb       whole sign-off      +0.840 (0)     --               +0.097  --          0 [3]  1.93 mm2, 62%    
corr-1   bf1613d       timing correlation  +0.841         +0.681 (0)       +0.071  --          --     as eco-2
mut-3    450986d       mutants only        --             --               --      --          --     25 of 30 caught
mut-4    450986d       mutants, patience   --             --               --      --          --     25 of 30 caught
scr-A    bf1613d [4]   routed, extracted   +0.161         +0.015 (0)       +0.072  --          --     1.91 mm2, 61%
scr-B    bf1613d [4]   routed, extracted   +0.535         +0.288 (0)       +0.039  --          --     1.91 mm2, 61%
base-3   29ddbd7       whole sign-off      +0.161 (0)     --               +0.072  --          0 [3]  1.91 mm2, 61%
b-752    29ddbd7       slack at 7.52 ns    --             +0.014 (0)       +0.072  --          --     as base-3
eco-r    d3bef6f       ECO rounds 1 to 3   --             +0.015 (0)       +0.072  --          0      unchanged
rel-b    d3bef6f       base release        +0.161 (0)     --               +0.072  --          0 [3]  as base-3
eco-3    d3bef6f       ECO sign-off        --             +0.014 (0)       +0.072  --          0 [3]  as base-3
rel-e    7b61395       ECO release         --             +0.014 (0)       +0.072  --          0 [3]  as base-3
eq-1     0af4804       equivalence trials  --             --               --      --          --     see record
base-4   0af4804       whole sign-off      +0.221 (0)     --               +0.048  --          0 [3]  1.93 mm2, 61%
eco-r2   0af4804       ECO rounds 1 to 3   --             +0.076 (0)       +0.048  --          0      unchanged
eco-4    0af4804       ECO sign-off        --             +0.075 (0)       +0.048  --          0 [3]  as base-4
base-5   dc65f39       whole sign-off      +0.393 (0)     --               +0.058  --          0 [3]  1.91 mm2, 61%
ant-1    dc65f39       antenna, strict     --             --               --      --          0 [5]  as base-5
eco-r3   dc65f39       ECO rounds 1 to 3   --             +0.248 (0)       +0.058  --          0      unchanged
surv-1   5978578       survivor monitor    --             --               --      --          --     0 of 5 reached
eco-5    dc65f39       ECO sign-off        --             +0.247 (0)       +0.058  --          0 [3]  as base-5
base-6   3fb9749 [6]   whole sign-off      +0.393 (0)     --               +0.058  --          0 [3]  as base-5
rel-b2   cf62921 [6]   base release        +0.393 (0)     --               +0.058  --          0 [3]  as base-5
rel-e2   4e55397 [6]   ECO release         --             +0.247 (0)       +0.058  --          0 [3]  as base-5
mut-7    aad7efa       mutants only        --             --               --      --          --     25 of 30 caught
tree-1   aad7efa [7]   routed, extracted   +0.395         +0.248 (0)       +0.058  --          0      400 um, 1.79-2.21 ns
tree-2   aad7efa [7]   tree stage          --             --               --      --          --     skew limit, stopped
tree-3   aad7efa [7]   routed, extracted   +0.631         +0.485 (0)       +0.063  --          0      550 um, 1.54-1.90 ns
tree-4   aad7efa [7]   routed, extracted   -0.167         -0.313 (-0.313)  +0.049  --          0      700 um, 1.84-2.29 ns
base-7   d81d10d       whole sign-off      +0.631 (0)     --               +0.063  --          0 [3]  1.90 mm2, 61%
eco-r4   d81d10d       ECO rounds 1 to 3   --             +0.485 (0)       +0.063  --          0      unchanged
ant-2    d81d10d       antenna, strict     --             --               --      --          0 [5]  as base-7
eco-7    d81d10d       ECO sign-off        --             +0.485 (0)       +0.063  --          0 [3]  as base-7
corr-2   d81d10d       timing correlation  --             +0.485 (0)       +0.063  --          --     as base-7
rel-b3   f14014a [8]   base release        +0.631 (0)     --               +0.063  --          0 [3]  as base-7
rel-e3   f14014a [8]   ECO release         --             +0.485 (0)       +0.063  --          0 [3]  as base-7
ci-7     59af01f       CI command          --             --               --      --          --     passed, 1,111 s
dens-1   d81d10d       density by band     --             --               --      4 edges     --     53.7-53.8% placed
mut-8    21b7d15       mutants, probe      --             --               --      --          --     stopped, limit read
dens-2   d81d10d       density, kit deck   --             --               --      --          108    no fill [9]
ant-3    d81d10d       antenna, strict     --             --               --      --          7 [5]  one bad gate added
ci-8     cffde06       CI command          --             --               --      --          --     passed, 913 s
xdrc-1   d81d10d       kit extra rules     --             --               --      --          --     stopped unfinished
base-8   f3cdd94 [8]   whole sign-off      +0.631 (0)     --               +0.063  --          0 [3]  as base-7
ci-9     aa098dd       CI command          --             --               --      --          --     passed, 985 s
mut-9    d269791       mutants only        --             --               --      --          --     25 of 30 caught
ci-10    f05e8e3       CI command          --             --               --      --          --     passed, 837 s
mut-10   662adb5       mutants only        --             --               --      --          --     25 of 30 caught
rarc-1   835547b [8]   reset-arc check     --             --               +0.547  --          --     PASS, 131 proved
rarc-2   835547b [8]   reset arcs, bad     --             --               --      --          --     FAIL as it should
rarc-3   835547b [8]   reset arcs, bad     --             --               --      --          --     FAIL as it should
rarc-4   835547b [8]   reset arcs, ECO     --             --               +0.547  --          --     PASS, 132 proved
base-9   b7d9568 [8]   make signoff        +0.631 (0)     --               +0.063  --          0 [3]  as base-7
eco-8    b7d9568 [8]   make signoff, ECO   --             +0.485 (0)       +0.063  --          0 [3]  as base-7
ci-11    06e3069       CI command          --             --               --      --          --     passed, 1,274 s
rel-b4   06e3069 [8]   base release        +0.631 (0)     --               +0.063  --          0 [3]  FAIL: mutants
rel-e4   06e3069 [8]   ECO release         --             +0.485 (0)       +0.063  --          0 [3]  FAIL: mutants, frozen
mut-11   901ef99       mutants only        --             --               --      --          --     25 of 30 caught
surv-2   901ef99       survivor 4 probe    --             --               --      --          --     not reached
ci-12    7a93bdb       CI command          --             --               --      --          --     passed, 864 s
mut-12   ab8cf3c       mutants only        --             --               --      --          --     25 of 30 caught
ci-13    e963cc2       CI command          --             --               --      --          --     passed, 772 s
xdrc-2   d81d10d       kit extra rules     --             --               --      --          --     stopped unfinished
xdrc-3   d81d10d       kit extra, flat     --             --               --      --          --     stopped unfinished
xdrc-4   d81d10d       kit extra, no LU    --             --               --      --          --     stopped unfinished
xdrc-5   d81d10d       kit extra, tiled    --             --               --      --          --     231 rules; pSD.d: 337
mut-13   5c7a1d6       mutants only        --             --               --      --          --     25 of 30 caught
mut-14   e9dfdad       mutants only        --             --               --      --          --     25 of 30 caught
psd-1    d81d10d       pSD.d alone, deep   --             --               --      --          --     0 items
psd-2    d81d10d       pSD.d alone, tiled  --             --               --      --          --     337, at tile edges
xdrc-6   dd1573b       kit extra, by name  --             --               --      --          --     267 rules, 0 items
lu-1     dd1573b       latch-up, tiles     --             --               --      --          --     5 rules, 0 items
lu-2     dd1573b       latch-up, tiles     --             --               --      --          --     5 rules, 0 items
lu-3     dd1573b       latch-up, deep      --             --               --      --          --     3 rules, 0 items
lu-4     dd1573b       latch-up, deep      --             --               --      --          --     stopped unfinished
ci-14    dd1573b       CI command          --             --               --      --          --     passed, 896 s
ci-15    332d137       CI command          --             --               --      --          --     passed, 1017 s
lu-5     8dae3c3       latch-up, deep      --             --               --      --          --     LU.d, 0 items
lu-6     8dae3c3       latch-up, deep      --             --               --      --          --     LU.c1, 0 items
lu-7     8dae3c3       latch-up, flat      --             --               --      --          --     stopped unfinished
mac-1    a2c5640       SRAM macros, DRC    --             --               --      --          --     8 items each
mac-2    a2c5640       SRAM macros, LVS    --             --               --      --          --     no verdict
ci-16    a2c5640       CI command          --             --               --      --          --     passed, 1415 s
mut-15   4e4dc1c       mutants only        --             --               --      --          --     25 of 30 caught
mac-3    50e8577       SRAM LVS, names     --             --               --      --          --     11 to 12 unmatched
mac-4    50e8577       SRAM LVS, flatten   --             --               --      --          --     top left
ci-17    1fbc1ed       CI command          --             --               --      --          --     passed, 773 s
mac-5    50e8577       SRAM LVS, deep      --             --               --      --          --     stopped unfinished
mac-6    50e8577       SRAM LVS, flat      --             --               --      --          --     stopped unfinished
new-1    1fcaf5e [10]  three new runs      --             --               --      --          --     FAIL as they should
mutpre   b69cda5       mutants, 12 runs    --             --               --      --          --     24 of 30 caught
rt-2     96187a7       routed, extracted   +0.585         +0.439 (0)       +0.065  19 edges    0      1.91 mm2, 61%
chk-1    96187a7       own checks          --             --               --      --          --     all pass
rarc-5   96187a7       reset-arc check     --             --               +0.700  --          --     PASS, 129 proved
rarc-6   96187a7       reset arcs, ECO     --             --               +0.700  --          --     PASS, 129 proved
eco-r5   96187a7       ECO rounds 1 to 3   --             +0.439 (0)       +0.065  --          0      unchanged
dry-1    c255472 [11]  sign-off, no bench  +0.584 (0)     --               +0.065  --          0 [3]  25 passed
new-2    796aa46       fifteen runs        --             --               --      --          --     all pass
mut-16   796aa46       bench, mutants      --             --               --      --          --     25 of 30 caught
base-10  796aa46 [11]  whole sign-off      +0.584 (0)     --               +0.065  --          0 [3]  SIGNOFF PASS
ci-18    796aa46       CI command          --             --               --      --          --     passed, 1086 s
base-11  a499373 [11]  whole sign-off      +0.584 (0)     --               +0.065  --          0 [3]  1.91 mm2, 61%
ci-19    a499373       CI command          --             --               --      --          --     passed, 1103 s
eco-9    a499373 [11]  ECO sign-off        --             +0.438 (0)       +0.065  --          0 [3]  as base-11
dens-3   96187a7       density, kit deck   --             --               --      --          88     no fill
corr-3   96187a7       timing correlation  --             +0.438 (0)       +0.065  --          --     one port over
rel-b5   a499373 [11]  base release        +0.584 (0)     --               +0.065  --          0 [3]  mutants fail
rel-e5   886e449 [11]  ECO release         --             +0.438 (0)       +0.065  --          0 [3]  2 checks fail
dens-4   96187a7       density by band     --             --               --      19 edges    --     53.5-54.0% placed
ant-4    96187a7       antenna, strict     --             --               --      --          0 [5]  as base-11
mut-17   7b84a03       mutants, retry      --             --               --      --          --     25 of 30 caught
ci-20    cf0057d       CI command          --             --               --      --          --     passed, 1021 s
=======  ============  ==================  =============  ===============  ======  ==========  =====  ===================

- syn-1: ``tools/size_sweep.sh``, the four unit counts; record in *Mesh node unit count from trial
  synthesis*.
- pl-1: ``make place``. Repair works to 7.52 ns with ideal clocks and reaches zero slack; 83,294 instances.
- rt-1: ``make finish``. The layout tool's own extraction, both corners loaded; hold margin 0.1 ns in repair,
  2,124 hold buffers. Global routing left 6 edges over their adjusted capacity, each with free tracks, and
  detailed routing finished with no violation. Clock insertion 1.77 to 2.49 ns on the clk registers, SRAM
  clocks 0.73 to 0.90 ns ahead of them.
- eco-1: ``make eco`` on a copy of the routed base, timed on sign-off's parasitics at 7.52 ns: no endpoint
  fails at either corner before the round (this is the count of endpoints failing at 7.52 ns on the routed
  base, 0), so the round touches no instance. Record in *ECO round 1*.
- eco-1: the round at ``1a18179``, then ``signoff run signoff/copper_dme_eco.toml`` with every check but DRC,
  LVS, coverage and mutants; slack and hold are sign-off's at 7.52 ns, worst over both modes and all corners.
- fp-alt: the two-column macro floorplan at global route, against the committed six rows (6 tracks of
  overflow, +0.165 ns after the same repair); the committed floorplan stays. Record in *Floorplan against an
  alternative at global route*.
- eco-2: ``signoff run signoff/copper_dme_eco.toml --record``, whole; SIGNOFF OPEN on mutants and the
  frozen check that sign-off cannot judge. Record in *ECO round 1*.
- base-1: ``signoff run signoff/copper_dme.toml``; slack and hold are sign-off's, worst over both modes and all
  corners. Record in *Sign-off of the base revision, run 1*.
- base-2: the same with ``--record``, main decks only; SIGNOFF OPEN on the mutant score alone. Record in
  *Sign-off of the base revision, run 2*.

- corr-1: ``scripts/timing_correlation.tcl`` on eco-2's layout and sign-off's parasitics, flow against
  sign-off on the 20 worst endpoints of each mode and corner. Record in *Timing correlation with sign-off at
  7.52 ns*.
- mut-3: ``signoff run signoff/copper_dme.toml --only mutants`` after the runs ``normalizer`` and ``buffers``
  were added: the CORDIC mutant is caught. mut-4: the same with four times sign-off's patience, with no
  change. The survivors' reasons are in ``signoff/pending``.
- scr-A, scr-B: scratch bases at four threads, synthesis at 7.8125 ns (A) or 7.52 ns (B), repair at
  7.8125 ns, timed by the flow's final timing stage on sign-off's extraction. Record in *Base built to its
  own period*.
- base-3: ``signoff run signoff/copper_dme.toml --record`` on the base rebuilt for 7.8125 ns (byte-equal to
  scr-A); SIGNOFF OPEN on the mutant score alone. b-752: sign-off's slack check alone on that layout at
  7.52 ns, own output folder. Record in *Sign-off of the rebuilt base, run 3*.

- eco-r: ``make eco eco-budget eco-equiv eco-check-clocks eco-scan-sim``; three empty rounds, each extracted,
  timed in both modes at both corners, budgeted, proved equal and clock-checked. Record in *ECO rounds to
  7.52 ns on the rebuilt base*.
- rel-b: ``signoff run signoff/copper_dme.toml --release`` on the base-3 layout; SIGNOFF FAIL on the mutant
  score under the release bars. eco-3: ``signoff run signoff/copper_dme_eco.toml --record``; SIGNOFF OPEN on
  mutants and the frozen check. rel-e: the ECO revision with ``--release``. Record in *Release 1.0 sign-off
  runs*.

- eq-1: the synthesis-to-RTL equivalence of netlists synthesized at 7.8125 ns and 7.52 ns with either Liberty,
  at 1,200 and 3,600 s; only 7.52 ns with the kit's Liberty is proved. Record in *Base built to its own period*.
- base-4: ``signoff run signoff/copper_dme.toml --record`` on the released base (synthesis 7.52 ns, repair
  7.8125 ns); SIGNOFF FAIL on one SRAM clock pin's slew, mutants open. eco-r2: the ECO rounds on it, all empty.
  eco-4: ``signoff run signoff/copper_dme_eco.toml --record`` on that revision. Records in *Sign-off of the
  released base, run 4* and *ECO rounds to 7.52 ns on the rebuilt base*.

- base-5: ``signoff run signoff/copper_dme.toml --record`` on the base rebuilt with the SRAM clock taps
  repeated every 250 um; every electrical limit met, SIGNOFF FAIL only on the stale pending row for the old
  slew miss, mutants open. ant-1: the kit's antenna deck with diodes counted only where already joined, KLayout
  on base-5's GDS. eco-r3: ``make eco eco-handoff`` on it, three empty rounds. Records in *Sign-off of the base
  with repeated SRAM clock taps, run 5* and *ECO rounds to 7.52 ns on the rebuilt base*.
- surv-1: ``make survivors``, the bench runs with the surviving-mutant monitor, and its self-test. Record in
  *Surviving mutants: monitor over the bench runs*.
- eco-5: ``signoff run signoff/copper_dme_eco.toml --record`` on eco-r3's layout; SIGNOFF OPEN on mutants and the
  frozen check. base-6: the base's whole sign-off again with ``--record`` after the stale row was removed;
  SIGNOFF OPEN on the mutant score alone. rel-b2: the base with ``--release``; SIGNOFF FAIL on the mutant score. rel-e2: the ECO
  revision with ``--release``; SIGNOFF FAIL on the mutant score and the frozen check.
  Record in *Release 1.0 sign-off runs*.
- mut-7: ``signoff run signoff/copper_dme.toml --only mutants`` again, to retry the tool item, with sign-off
  1.6d as installed: the same draw, the same five survivors, each proof stopped at 20 CPU seconds. Record in
  *Surviving mutants: monitor over the bench runs*.
- tree-1 to tree-4: the tree stage with buffers 400, 250 (with a skew limit of 0.12 ns), 550 and 700 um apart,
  then routing, extraction, final timing and the clock check, from base-5's placement in a scratch worktree;
  the last column gives the ``clk`` registers' insertion at the slow corner on max RC. base-7: ``signoff run
  signoff/copper_dme.toml --record`` on the base rebuilt with 550 um; SIGNOFF OPEN on the mutant score alone.
  Record in *Sign-off of the base with a shallower clock tree, run 7*.
- eco-r4: ``make eco eco-handoff eco-budget eco-equiv eco-check-clocks eco-scan-sim`` on base-7, beside its
  sign-off; three empty rounds. Record in *ECO rounds to 7.52 ns on the rebuilt base*.
- ant-2: the stricter antenna deck on base-7's GDS, and once on a one-gate layout with an unprotected wire (7
  items). Record in *Sign-off of the base with a shallower clock tree, run 7*.
- eco-7: ``signoff run signoff/copper_dme_eco.toml --record`` on eco-r4's layout; SIGNOFF OPEN on mutants and the
  frozen check. corr-2: ``scripts/timing_correlation.tcl`` and ``.py`` on that layout against eco-7: largest
  difference 0.0041 ns on the 20 worst endpoints of every scene; output ports timed apart, 0.06 to 0.14 ns
  pessimistic. Records in *Release 1.0 sign-off runs* and *Timing correlation with sign-off at 7.52 ns*.
- rel-b3: the base with ``--release``; SIGNOFF FAIL on the mutant score. rel-e3: the ECO revision with
  ``--release``; SIGNOFF FAIL on the mutant score and the frozen check. ci-7: ``bash .ci/run`` with an empty
  ``HOME`` in a fresh clone, beside rel-b3. Record in *Release 1.0 sign-off runs*.
- dens-1: ``scripts/density_map.py`` on base-7's placed and routed DEF: cell density by band and a 30 um tile
  map, with the global route's last overflowing edges placed by band. Record in *Cell density and congestion by
  band (run dens-1)*.
- mut-8: the mutant check in a scratch worktree with the bench's ``seconds`` entry at 30 in place of 20; its
  proofs were still written with a limit of 20 CPU seconds, and it was stopped before a verdict. Record in
  *Surviving mutants: monitor over the bench runs*.
- dens-2: the kit's density deck on base-7's GDS, by the kit's runner and again by ``make kit-density`` at
  ``cffde06``: every minimum density but GatPoly's missed, no maximum passed. ant-3: the stricter antenna deck
  on a copy of base-7's GDS with the one-gate bad cell added (7 items, all in that cell), and ``make
  kit-antenna`` at ``cffde06`` on the base alone (0 items). Record in *Kit decks that sign-off leaves out*.
- ci-8: ``bash .ci/run`` with an empty ``HOME`` in a fresh clone at ``cffde06``.
- xdrc-1: the kit's extra rules (``sg13g2_maximal.drc``) in KLayout on base-7's GDS, with the switches that
  ``make kit-extra`` uses; no rule had ended after 3 hours 49 minutes, and it was stopped. Record in *Kit decks
  that sign-off leaves out*. base-8: ``signoff run signoff/copper_dme.toml`` at the final commit; SIGNOFF OPEN
  on the mutant score alone, figures as base-7. Record in *Release 1.0 sign-off runs*.
- ci-9: ``bash .ci/run`` with an empty ``HOME`` in a fresh clone at ``aa098dd``, the last commit with a record.
- mut-9: ``signoff run signoff/copper_dme.toml --only mutants -j 8`` alone, a second retry of the tool item
  with sign-off 1.6d: the same draw, the same five survivors, each proof under a limit of 20 CPU seconds.
  Record in *Surviving mutants: monitor over the bench runs*.
- ci-10: ``bash .ci/run`` with an empty ``HOME`` in a fresh clone at ``f05e8e3``, the last commit with a record.
- mut-10: the mutant check alone once more, a third retry of the tool item with sign-off 1.6d: the same draw,
  survivors and proof limits. Record in *Surviving mutants: monitor over the bench runs*.
- rarc-1 to rarc-4: the reset-arc check (``make check-reset-arcs``, ``make eco-check-reset-arcs``); hold is the
  worst through the arcs at ports and crossings. rarc-2 holds the early reset at 1 and rarc-3 sets a 2 ns bar,
  each a bad input. Record in *Reset-arc timing (review finding S3)*.
- base-9, eco-8: ``make signoff`` at ``b7d9568``: the own checks, the reset-arc check included, then the whole
  sign-off of each revision; SIGNOFF OPEN on the pending items alone (the mutant score; for the ECO revision
  also the frozen check). Record in *Release 1.0 sign-off runs*.
- ci-11: ``bash .ci/run`` with an empty ``HOME`` in a fresh clone at ``06e3069``, beside rel-b4.
- rel-b4, rel-e4: ``signoff run ... --release`` for each revision at ``06e3069``; each fails only on its
  pending items. Record in *Release 1.0 sign-off runs*.
- mut-11: the mutant check alone, a fourth retry of the tool item with sign-off 1.6d: the same draw, survivors
  and proof limits. Record in *Surviving mutants: monitor over the bench runs*.
- surv-2: the buffers run with two more holds of ``wr_ready``, each before a window's last beat, and a trace
  of the warp's window buffers, in a scratch copy; the warp was never idle with both windows available, so
  survivor 4 stays unreached. Record in *Surviving mutants: monitor over the bench runs*.
- ci-12: ``bash .ci/run`` with an empty ``HOME`` in a fresh clone at ``7a93bdb``.
- mut-12: the mutant check alone, a fifth retry of the tool item with sign-off 1.6d: the same draw, survivors
  and proof limits. Record in *Surviving mutants: monitor over the bench runs*.
- ci-13: ``bash .ci/run`` with an empty ``HOME`` in a fresh clone at ``e963cc2``.
- xdrc-2 to xdrc-5: the kit's extra rules on base-7's GDS again, with every layer operation logged: deep mode
  (xdrc-2), flat (xdrc-3), deep without the latch-up rules (xdrc-4) and flat in 500 um tiles on eight threads
  (xdrc-5); xdrc-2 to xdrc-4 stopped inside the derived layers, and xdrc-5 ended 231 of the 272 rules before it was stopped, with 337 items of rule pSD.d and none of the others. Record in *Kit decks that sign-off leaves out*.
- mut-13: the mutant check alone, a sixth retry of the tool item with sign-off 1.6d: the same draw, survivors
  and proof limits. Record in *Surviving mutants: monitor over the bench runs*.
- mut-14: the mutant check alone, a seventh retry of the tool item with sign-off 1.6d: the same draw,
  survivors and proof limits. Record in *Surviving mutants: monitor over the bench runs*.
- mut-15: the mutant check alone, an eighth retry of the tool item with sign-off 1.6d: the same draw,
  survivors and proof limits. Record in *Surviving mutants: monitor over the bench runs*.
- mac-3 to mac-6: the kit's LVS on each SRAM macro against a netlist copy that takes the GDS's cell names
  (``scripts/kit_macro_cdl.py``, in ``make kit-macros-lvs`` from ``1fbc1ed``): deep mode gives 11 to 12
  unmatched cells a macro and skips the top (mac-3); flattening the unmatched cells on both sides leaves only
  the top, with the bit-cell array flat in it (mac-4); deep mode with those cells flattened (mac-5) and the
  kit's flat mode (mac-6) were killed by their 4.5-hour limit in the comparison, with no database. Record in
  *Kit decks that sign-off leaves out*.
- ci-17: ``bash .ci/run`` with an empty ``HOME`` in a fresh clone at ``1fbc1ed``, pinned to cores 0 to 5 and
  12 to 14.
- psd-1, psd-2: rule pSD.d of the kit's extra deck alone on base-7's GDS, from a copy that keeps only the six
  derived layers it reads, in deep mode (0 items) and in 500 um tiles (337 items, every one within 0.16 um of a
  vertical tile boundary). Record in *Kit decks that sign-off leaves out*.
- xdrc-6: ``make kit-extra-rules`` with the 267 rules other than the latch-up rules, deep mode, eight threads,
  103 minutes; exit 0, no item. Record in *Kit decks that sign-off leaves out*.
- lu-1: the five latch-up rules in 500 um tiles from a copy byte-equal to what ``make kit-extra-rules
  KIT_TILE=500`` writes at ``dd1573b``, seven threads, 101 minutes; no item.
- lu-2: the five latch-up rules through ``make kit-extra-rules KIT_TILE=400``, seven threads, 115 minutes; no
  item.
- lu-3: LU.a, LU.c and LU.d1 through ``make kit-extra-rules`` in deep mode, four threads, 159 minutes; no item.
- lu-4: LU.c1 and LU.d in deep mode; held in the derived layer ``Abut_PWell_Tie_NAct`` and stopped at 2 hours
  45 minutes.
- ci-14: ``bash .ci/run`` with an empty ``HOME`` in a fresh clone at ``dd1573b``, pinned to cores 0 to 6.
- ci-15: ``bash .ci/run`` with an empty ``HOME`` in a fresh clone at ``332d137``, pinned to cores 0 to 6.
- lu-5 to lu-7: LU.d alone in deep mode (58 minutes, no item), LU.c1 alone in deep mode (186 minutes, about
  three hours of them in the derived layer ``Abut_PWell_Tie_NAct``, no item), and both through ``make
  kit-extra-rules KIT_MODE=flat`` on the whole layout (stopped after 4 hours 35 minutes, 3 hours 10 of them in that derived layer). Record in *Kit decks that sign-off leaves
  out*.
- mac-1, mac-2: ``make kit-macros-drc`` and ``make kit-macros-lvs``: the kit's main DRC rules and its LVS on
  each SRAM macro's own GDS. DRC: 8 off-grid items on a Metal1 label box of one kit cell in each macro. LVS:
  the 256x64 macro's top skipped after its word-line driver cell did not match; the other two top compares
  had not ended when stopped at 3 hours 13 minutes. Record in *Kit decks that sign-off leaves out*.
- ci-16: ``bash .ci/run`` with an empty ``HOME`` in a fresh clone at ``a2c5640``, pinned to cores 0 and 7 to 9.

- new-1: the runs ``warp_reset``, ``warp_lost_row`` and ``lane_cfg_reset`` on the RTL before the mend, in the
  simulator and in sign-off's bench: the first two stop the block (watchdog), and ``lane_cfg_reset`` gives
  wrong warped beats. new-2: all fifteen runs on the mended RTL, in the simulator and in sign-off's bench.
  Record in *Warp decision and lane width mended, and the base laid out again*.
- mutpre: the mutant check alone on the mended RTL with the twelve runs (``--only mutants``, three threads).
  mut-16: ``--only lock,design,bench,coverage,mutants`` with the three runs as sign-off's extra bench; the
  same five survivors as before. Record in *Surviving mutants: monitor over the bench runs*.
- rt-2: ``make finish`` and ``make eco`` from a clean worktree at ``96187a7`` (synthesis 70,383 cells by the
  synthesis tool's count, 18 minutes through GDS), the flow's own timing on its extraction. eco-r5: three
  empty rounds on that base. chk-1: ``make check-floorplan check-clocks scan-sim xcheck``; rarc-5 and rarc-6:
  ``make check-reset-arcs eco-check-reset-arcs`` on the same layouts (hold is the worst through the arcs at
  ports and crossings; 129 registers proved cleared through D in each).
- dry-1: ``signoff run signoff/copper_dme.toml`` with every check but bench, coverage and mutants, to find a
  failure before the benches were final; goals and record failed only for want of the bench's figures and of
  a new record.
- base-10, base-11: ``signoff run signoff/copper_dme.toml --record``, whole. base-10 passed with survivor 15
  set aside by sign-off's rule; base-11, after the held-``rw_`` part moved into ``stream_errors``, kept it as a
  survivor and reads SIGNOFF OPEN on the mutants alone. eco-9: ``signoff run signoff/copper_dme_eco.toml
  --record``, whole; SIGNOFF OPEN on mutants and the frozen check. ci-18, ci-19: ``bash .ci/run`` with an
  empty ``HOME`` in fresh clones, pinned to cores 0 to 3.
- dens-4: ``scripts/density_map.py`` on the placed and routed DEF of ``96187a7``: 53.5 to 54.0% by band after
  placement, 55.3 to 55.6% after routing. Record in *Cell density and congestion by band*.
- mut-17: ``signoff run signoff/copper_dme.toml --only mutants -j 8`` with sign-off 1.6d, the tool item tried
  again: the same five survivors, each proof still run under ``prlimit --cpu=20``. Record in *Surviving
  mutants: monitor over the bench runs*.
- ci-20: ``bash .ci/run`` with an empty ``HOME`` in a fresh clone at ``cf0057d``, pinned to cores 0 to 3; the
  same 25 of 30 mutants, the survivor monitor and its self-test as in ci-19.
- ant-4: ``make kit-antenna`` on the GDS of ``96187a7``, eight threads, 32 minutes; 0 items. Record in *Kit
  decks that sign-off leaves out*.
- rel-b5: ``signoff run signoff/copper_dme.toml --release``, whole: SIGNOFF FAIL on the mutants alone, the
  record check passing against base-11's figures. Record in *Release 1.1 sign-off runs*.
- rel-e5: ``signoff run signoff/copper_dme_eco.toml --release``, whole: SIGNOFF FAIL on the mutants and the
  frozen check. Record in *Release 1.1 sign-off runs*.
- dens-3: ``make kit-density`` on the GDS of ``96187a7``: Activ 31.4%, GatPoly 17.7%, Metal1 28.4%, Metal2
  13.8%, Metal3 16.6%, Metal4 14.7%, Metal5 13.9%, TopMetal1 5.7%; 8 global minima and 80 windows of 800 um.
- corr-3: ``scripts/timing_correlation.tcl`` (four threads) and ``.py`` on the ECO revision's layout against
  eco-9. Every register and macro endpoint among the 20 worst of each scene is within 1.0 ps of sign-off;
  the output port ``scan_out[1]`` is among the func fast setup worst and reads 0.066 ns worse in the flow, so
  the script exits 1.

[1] Setup after repair at global route, before detailed routing.
[2] Main, back-end and well decks; the kit's extra rules were stopped unfinished.
[3] Main, back-end and well decks; the extra rules left out.
[4] With the flow changes of ``feb8965`` in the worktree.
[5] Antenna rules only.
[6] Layout built at ``dc65f39``; the later commits change no layout input.
[7] With the tree stage's setting changed in a scratch worktree.
[8] Layout built at ``d81d10d``; the later commits change no layout input.
[9] Density rules only: 8 global minima and 100 windows of 800 um.
[10] Bench and cases of ``1e8ab25`` on the RTL of ``1fcaf5e``.
[11] Layout built at ``96187a7``; the later commits change no layout input.
