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
