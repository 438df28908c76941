Base built to its own period
============================

Until now the base was synthesized and repaired to 7.52 ns, the ECO's period, and it met 7.52 ns unchanged,
so ECO round 1 had nothing to do. Before the base was rebuilt to 7.8125 ns we measured, in scratch build
folders, how much work such a base leaves for the rounds at 7.52 ns. Both scratch bases were built with the
corrected flow timer (runs/timing_correlation.rst) at four threads, then extracted with sign-off's rules and
via resistances (max RC at the slow corner, min RC at the fast one) and timed at 7.52 ns in the functional mode,
as sign-off times it. The round script of the time was then run on each, against its 3% budget.

Runs
----

- ``scratch-A``: synthesis and physical repair (placement, clock tree, global route) both to 7.8125 ns.
- ``scratch-B``: synthesis to 7.52 ns, physical repair to 7.8125 ns.

Margins were those of the flow as it stands: setup repair aims at 0 ns (the repair adds its own 1 to 1.5% of
the period for the wires to come), and hold repair keeps 0.1 ns at both corners for the SRAM inputs. The
flow's timer reads within 4 ps of sign-off on internal endpoints, and 0.08 to 0.18 ns worse on output ports,
so no further setup margin was added.

Results
-------

Timing at 7.52 ns on the routed scratch bases, before any round:

==========================================  ==============  ==============  ==============
figure                                      scratch-A       scratch-A       scratch-B
                                            round script    final timing    final timing
==========================================  ==============  ==============  ==============
synthesized cells                           69,626          69,626          70,128
placed cell area, before the clock tree     2.822 mm²       2.822 mm²       2.820 mm²
routed instances (fill left out)            86,190          86,190          85,855
setup WNS, slow corner                      −0.050 ns       +0.015 ns       +0.288 ns
setup TNS, slow corner                      −0.050 ns       0               0
failing setup endpoints                     1               0               0
hold WNS, fast corner                       +0.072 ns       +0.072 ns       +0.039 ns
==========================================  ==============  ==============  ==============

The first reading of ``scratch-A`` came from the round script of the time, which read the port budgets ahead
of the parasitics. Its reference register for the mean clock arrival was then picked on bare wires, so every
port path lost about 0.05 ns, the third cause in the correlation record (run ``corr-1``). It showed one
endpoint 50 ps short, and the round sized 43 cells (32 instances touched of a budget of 2,585) to mend it.
The flow's final timing stage, which reads the parasitics first, finds no endpoint failing at 7.52 ns on the
same layout (+0.015 ns).

Either way, synthesis at 7.8125 ns leaves far less than the two rounds of work that would have kept it at
7.52 ns, so the base was first rebuilt for 7.8125 ns in synthesis and in repair (``SYNTH_PERIOD_NS`` and
``REPAIR_PERIOD_NS`` in the Makefile, each with its own stamp). A base synthesized for 7.52 ns and repaired for
7.8125 ns meets 7.52 ns with 0.288 ns to spare.

The base rebuilt at ``29ddbd7`` was byte for byte the layout of ``scratch-A`` and met 7.52 ns under sign-off by
0.014 ns (runs ``base-3`` and ``b-752``).

Equivalence decides the synthesis period
----------------------------------------

The continuous-integration run on that commit then failed its equivalence step. The netlist synthesized for
7.8125 ns could not be proved equal to the RTL::

  Verdict: INCONCLUSIVE (exit 2): budget-exhausted 210 compare points are not decided: _10461_[8]@1, ...

The undecided points are the data inputs of multiplier registers in the normaliser (``real_high_q``), the warp
(``u_sample.product_q``) and the mesh fitter, cones of 800 to 2,100 gates. More time did not close them:

==========================================================  ==========  ==========  =============
netlist                                                     threads     budget      undecided
==========================================================  ==========  ==========  =============
7.8125 ns, platform Liberty (``29ddbd7``)                   8           1,200 s     210
7.8125 ns, platform Liberty, the checker on its Liberty     4           1,200 s     412
7.8125 ns, platform Liberty                                 4           3,600 s     75
7.8125 ns, platform Liberty                                 8           3,600 s     74
7.8125 ns, kit Liberty                                      7           1,200 s     115
7.52 ns, platform Liberty (``scratch-B``)                   8           1,200 s     21,345
7.52 ns, kit Liberty                                        7           1,200 s     0, EQUIVALENT
==========================================================  ==========  ==========  =============

An unproved netlist cannot ship, so synthesis stays at 7.52 ns on the kit's Liberty, as at RTL freeze, and
only the physical repair moves to the base period. This is the fallback that the plan allows, taken for a
reason other than the rounds' workload: ``scratch-B`` shows that such a base meets 7.52 ns with about 0.29 ns
to spare, so the ECO rounds are expected to be empty. The released base is rebuilt this way (run ``base-4``).

Two faults of the flow came out of these builds and were fixed before the rebuild:

- In ``scratch-A`` the timing-driven global placement put a buffer (``rebuffer14606``) between the first and
  second stage of the ``clk`` reset synchroniser, and scan stitching stopped::

    Error: scan_stitch.tcl, 97 synchroniser u_rst_clk.stage\[0\]$_DFF_P_ feeds more than its second stage

  The output net of each synchroniser's first stage is now marked do-not-touch ahead of global placement, and
  stitching lifts the mark only while it joins the scan input of the second stage.
- The old round script re-extracted with the flow platform's rules and read that one file at both corners, so
  its figures after the round were not sign-off's. The rounds now extract their start and result as sign-off
  does.

Not checked
-----------

No sign-off run was made on either scratch base. The figures after the round script were read on the flow
platform's extraction, not on sign-off's. The rebuilt base's figures at 7.52 ns from sign-off are in the ECO
round record.
