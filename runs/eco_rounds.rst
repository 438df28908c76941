ECO rounds to 7.52 ns on the rebuilt base
=========================================

The ECO revision raises the routed base to 7.52 ns, with ``cfg_clk`` at 15.04 ns, by up to three rounds on its
database (``make eco``, eight threads). The rounds ran twice: on the base of run ``base-3`` (commit ``d3bef6f``,
the figures below), on the base of run ``base-4`` (commit ``0af4804``) and on the released base of run ``base-5``
(commit ``dc65f39``), with the same outcome. Each round
starts from the previous one's database, extracts its start with sign-off's rules at both corners as a step of
its own, times it in ``func`` and ``shift`` at the slow corner (max RC) and the fast corner (min RC), and
repairs only what fails there, within 3% of the base's instances.

Result
------

The start already meets 7.52 ns in both modes at both corners, so each round is empty. Sign-off agrees on the
same layout (run ``b-752``: setup +0.014 ns at the slow corner and +2.164 ns at the fast one, hold +0.072 ns,
no failing endpoint, TNS 0). From round 1's report::

  The start meets the period in both modes at both corners, so the round is empty: 0 instances touched.

  mode   corner check         WNS       TNS   fail         WNS       TNS   fail
                          before                        after
  func   slow  setup       0.015     0.000      0       0.015     0.000      0
  func   slow  hold        0.171     0.000      0       0.171     0.000      0
  func   fast  setup       2.164     0.000      0       2.164     0.000      0
  func   fast  hold        0.072     0.000      0       0.072     0.000      0
  shift  slow  setup      12.241     0.000      0      12.241     0.000      0
  shift  fast  hold        0.072     0.000      0       0.072     0.000      0

==============================  ==========  ==========  ==========
figure                          round 1     round 2     round 3
==============================  ==========  ==========  ==========
setup WNS, slow, before/after   +0.015      +0.015      +0.015
setup TNS                       0           0           0
failing endpoints, 2 corners    0           0           0
hold WNS, fast                  +0.072      +0.072      +0.072
instances added                 0           0           0
instances resized               0           0           0
instances moved                 0           0           0
share of the round's budget     0.000       0.000       0.000
clk insertion, slow, max RC     2.804 ns    2.804 ns    2.804 ns
clock buffers resized           none        none        none
equivalence to synthesis        proved      proved      proved
==============================  ==========  ==========  ==========

The budget script (``make eco-budget``) counts each round against its own start in units of 3% of the base's
86,190 instances (2,585 a round) and reports a running total of 0.000 of 3 rounds. It checks that no macro,
pin or the outline moved, and it was seen to fail on a round DEF with 3,000 resized cells, a moved macro and a
changed pin::

  touched    3001 of 2643, 1.135 of its budget, running total 1.135 of 3 rounds
  FAIL round 1 touches more instances than its budget
  FAIL round 1: fixed cell u_engine.u_s0.u_macro (... '232320', '410100', 'FS') is now (... '232800', '410100', 'FS')
  FAIL round 1: pin axil_araddr[0] differs

That bad DEF was made from an earlier build of the base (88,102 instances), so its budget is 2,643.

A trial of the same scripts at 6.6 ns on a scratch copy showed a round that works: 218 failing endpoints
(WNS -0.623 ns, TNS -42.8 ns) fell to 195 (-0.444 ns, -29.1 ns) with 50 cells resized and 4 moved, 145 nets
rerouted with no routing or antenna violation, and the netlist proved equal. That trial is not a revision of
the block, and its rounds 2 and 3 found no move that paid, which stays untested at 7.52 ns.

On the released base (``base-4``) the three rounds are empty as well. Their start reads setup +0.076 ns at
the slow corner and hold +0.048 ns at the fast one at 7.52 ns, with no failing endpoint; the budget is 2,622
instances a round (3% of 87,412), 0 are touched, the three netlists are proved equal to the synthesized one,
and the ``clk`` registers' insertion is 2.870 ns on max RC, within the 3.0 ns cap.

On the base rebuilt with repeated SRAM clock taps (``base-5``, commit ``dc65f39``, run ``eco-r3``) the three
rounds are empty again. Their start reads setup +0.248 ns at the slow corner and hold +0.058 ns at the fast one
at 7.52 ns, with no failing endpoint in either mode; the budget is 2,567 instances a round (3% of 85,596, fill
left out), 0 are touched, the three netlists are proved equal, and the ``clk`` registers' insertion is 2.815 ns
on max RC.

On the base rebuilt with the 550 um clock tree (``base-7``, commit ``d81d10d``, run ``eco-r4``, ``make eco
eco-handoff eco-budget eco-equiv eco-check-clocks eco-scan-sim``) the three rounds are empty again. Their start
reads setup +0.485 ns (slow) and +2.295 ns (fast), hold +0.128 ns (slow) and +0.063 ns (fast) at 7.52 ns, with
no failing endpoint in either mode; the budget is 2,553 instances a round (3% of 85,109, fill left out), 0 are
touched, the three netlists are proved equal to the synthesized one, and the ``clk`` registers' insertion is
1.896 ns on max RC after each round, against the 3.0 ns cap.

Consequence for sign-off
------------------------

Because no round changes anything, the revision's layout is the base's. Sign-off judges a ``[frozen]`` table
only against a changed layout, so the frozen check of ``signoff/copper_dme_eco.toml`` cannot pass. That item
stands in ``signoff/pending``, and the 133 MHz revision is not signed off. Nothing is slowed or removed to give a
round work.

Not checked
-----------

Hold repair, clock-buffer resizing with its listing under the frozen table's exceptions, and the path that keeps
added buffers were not exercised, because no round at 7.52 ns or in the trial needed them.
