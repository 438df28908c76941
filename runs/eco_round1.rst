ECO round 1 at 133 MHz
======================

The ECO revision runs the routed base at 7.52 ns. Round 1 (``eco/round1.tcl``, driven by ``make eco``) reads a
copy of the base's final database in ``build/copper_dme_eco``, times it at 7.52 ns at the slow and fast corners on
the parasitics that sign-off extracted from the base (max RC at the slow corner, min RC at the fast one), and
repairs only if an endpoint fails. The scripts are at commit ``1a18179``.

Before the round
----------------

No endpoint fails at 7.52 ns, so the round touches no instance. The base's placement and repair already worked
to 7.52 ns, while its sign-off reads 7.8125 ns. The round's own report, with the flow's view (``scan_en`` left
free, so shift paths are held to the functional period too) and the functional mode::

  before  flow       setup wns   0.164 (slow   0.164 fast   1.987) tns     0.000 failing     0
  before  flow       hold  wns   0.010 (slow   0.071 fast   0.010) tns     0.000 failing     0
  before  functional setup wns   0.443 (slow   0.443 fast   2.390) tns     0.000 failing     0
  before  functional hold  wns   0.010 (slow   0.071 fast   0.010) tns     0.000 failing     0

The narrowest hold end in the round's session is ``scan_in[5]`` into the ``SCD`` pin of
``u_loader.u_rw0.rdata[33]`` (+0.010 ns). Sign-off, which times one corner a session, reads +0.097 ns at the
fast corner in both modes for the same layout.

Results
-------

==========================  ===========  ===========
Figure                      Base         Round 1
==========================  ===========  ===========
Clock period (ns)           7.8125       7.52
Setup WNS, slow (ns)        +0.840       +0.679
Setup TNS (ns)              0            0
Hold WNS, fast (ns)         +0.097       +0.097
Failing endpoints           0            0
Instances touched           n/a          0 of 2,642
Clock insertion, slow (ns)  2.487        2.487
==========================  ===========  ===========

Setup and hold are sign-off's figures for the functional mode. The budget is 3% of the base's 88,093 instances,
fill left out. ``scripts/eco_budget.py`` compares the base's and the revision's DEF and counts 0 added, removed,
resized or moved. The revision's DEF is the base's byte for byte, and its netlist is proved equal to the
synthesized netlist of the frozen RTL (``make eco-equiv``, scan held off). The scan shift simulation passes
through all eight chains, and the clock tree's insertion delay stays at 2.487 ns against the cap of 3.0 ns.

The repair path of the script was tried once at 6.9 ns in a scratch folder, where the base misses by 0.177 ns on
100 ends (flow's view). It resized 53 cells (12 of them moved), rerouted 110 nets with no router or antenna
violation, and ended at +0.076 ns setup and +0.013 ns hold. The budget check counted the same 53.

Open items
----------

- Sign-off's frozen check stops with ``frozen.start is the final layout itself``, because a round that touches
  nothing leaves the base's layout unchanged. The budget check and the byte comparison of the DEF stand in.
- ``make check-clocks`` fails on the base and the revision alike (ODB-0421), because
  ``scripts/check_clocks.tcl`` reads the kit's technology LEF, which lacks the via rules of the platform's LEF
  that the layout now uses. The insertion figures above come from a copy of the script that reads the
  platform's LEF.
- The whole sign-off run of the revision has not been made yet. A run of every check but coverage, mutants, DRC,
  LVS and record passes on the revision at 7.52 ns, frozen aside (25 checks, among them equiv, rtl, slack, clocks,
  gatesim, power and ir). Coverage, mutants, DRC and LVS were not judged on the revision, and record has no row
  for it in ``runs/signoff.csv``.

Whole sign-off of the revision
------------------------------

``signoff run signoff/copper_dme_eco.toml --record`` (run ``eco-2``) at commit ``efada5a``, 7.52 ns, main DRC
decks, 39 minutes::

  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         1 of 1 items passed, 0 s
  PASS  design       14 of 14 items passed, 4 s
  PASS  size         2 of 2 items passed, 28 s
  PASS  bench        14 of 14 items passed, 33 s
  PASS  coverage     3 of 3 items passed, 41 s
  PASS  structure    7 of 7 items passed, 105 s
  PASS  crossings    4 of 4 items passed, 238 s
  PASS  placement    3 of 3 items passed, 339 s
  PASS  equiv        6 of 6 items passed, 376 s
  PASS  grid         7 of 7 items passed, 452 s
  PASS  antenna      1 of 1 items passed, 467 s
  PASS  macros       15 of 15 items passed, 584 s
  PASS  parasitics   3 of 3 items passed, 591 s
  PASS  electrical   19 of 19 items passed, 591 s
  PASS  slack        42 of 42 items passed, 623 s
  PASS  corners      12 of 12 items passed, 628 s
  PASS  gatesim      20 of 20 items passed, 701 s
  PASS  exceptions   3 of 3 items passed, 1024 s
  PASS  constrained  19 of 19 items passed, 1030 s
  PASS  clocks       16 of 16 items passed, 1031 s
  PASS  sdc          21 of 21 items passed, 1042 s
  PASS  routing      6 of 6 items passed, 1120 s
  PASS  power        4 of 4 items passed, 1217 s
  PASS  rtl          7 of 7 items passed, 1566 s
  PASS  ir           2 of 2 items passed, 1835 s
  PASS  lvs          12 of 12 items passed, 2124 s
  PASS  drc          3 of 3 items passed, 2142 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        3 of 3 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF OPEN copper_dme_eco (not signed off): 28 passed; open: mutants, frozen; not applicable: rebuilt, levels, faults, record

SIGNOFF OPEN: 28 checks pass, with setup slack +0.679 ns and hold slack +0.097 ns at 7.52 ns over both modes
and all corners, and 106.7 mW on the workload. Open are the mutant score (the same RTL and bench as the base)
and the frozen check, which sign-off cannot judge on a revision equal to its start (a ``tool:`` row in
``signoff/pending``; the budget script stands in).
