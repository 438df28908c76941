Kit decks that sign-off leaves out (runs dens-2, ant-3, xdrc-1)
================================================================

Sign-off's DRC runs the kit's main, back-end and well decks on the block's GDS; it leaves out the kit's density
rules and, as its release does over 10,000 cells, the kit's extra rules. Its antenna check counts a diode that
only a higher metal joins. These runs put those three decks to the base of run ``base-7`` (GDS built at
``d81d10d``, byte-equal to the release's). ``make kit-density``, ``make kit-extra`` and ``make kit-antenna`` in
``flow/backend.mk`` repeat them (the first and last were run through make; ``kit-extra`` was not, and its deck
never ended by hand either), and ``scripts/drc_summary.py`` counts each report's items by rule; it exits 1 on
any item and 2 on a report that is missing or that it cannot read.

Density (run ``dens-2``)
------------------------

The kit's density deck, through its own runner (``run_drc.py --density_only``, 2,318 s on one core), on the
routed base's GDS. ``make kit-density`` (at ``cffde06``, on a byte-equal copy of that GDS) gave the same 108
items in 36 minutes and exited 1. The block carries no fill, so every layer that the kit holds to a minimum density falls
short of it except GatPoly::

  Activ      Density % = 31.33%  [Min = 35.00%,  Max = 55.00%]
  GatPoly    Density % = 17.74%  [Min = 15.00%]
  Metal1     Density % = 28.35%  [Min = 35.00%,  Max = 60.00%]
  Metal2     Density % = 13.86%  [Min = 35.00%,  Max = 60.00%]
  Metal3     Density % = 16.62%  [Min = 35.00%,  Max = 60.00%]
  Metal4     Density % = 14.46%  [Min = 35.00%,  Max = 60.00%]
  Metal5     Density % = 13.79%  [Min = 35.00%,  Max = 60.00%]
  TopMetal1  Density % =  5.73%  [Min = 25.00%,  Max = 70.00%]
  TopMetal2  Density % =  0.00%  [Min = 25.00%,  Max = 70.00%]

``scripts/drc_summary.py`` on its report::

  AFil.g: 1   M1.j: 1   M2.j: 1   M3.j: 1   M4.j: 1   M5.j: 1   TM1.c: 1   TM2.c: 1
  M2Fil.h: 25   M3Fil.h: 25   M4Fil.h: 25   M5Fil.h: 25
  19 rules, 108 items
  DRC SUMMARY FAIL

The global minima (``*.j``, ``AFil.g``, ``TM*.c``) are the chip's, and the local ones (``M2Fil.h`` to
``M5Fil.h``: at least 25% in every 800 x 800 um window, 25 windows a layer over this die) fail on every window
of Metal2 to Metal5; Metal1 and Activ meet their local minima. No maximum is exceeded. The block leaves fill to
the top, and its timing figures and SPEF carry no fill; *Copper-DME integration notes*, section *Fill and
density*, says what the top must do. Density stays open.

Stricter antenna deck on a full layout with a known violation (run ``ant-3``)
------------------------------------------------------------------------------

Run ``ant-2`` found no violation with the stricter antenna deck on the base's GDS, and 7 on a one-gate layout
alone. To see the deck find a violation inside a full layout, the one-gate cell (a 0.5 um2 gate joined through a
contact to a 200 um Metal1 wire, with no diode) was added to a copy of the base's GDS, 300 um west of the die,
and the deck was run on that copy (61 minutes on one core)::

  antenna_bad_full.lyrdb: Ant.b_Metal1: 1   (and one each at Metal2 to TopMetal2)
  antenna_bad_full.lyrdb: 31 rules, 7 items
  DRC SUMMARY FAIL

All 7 items lie in the added cell, and none in the base, so the deck finds an unprotected gate inside a full
layout and finds none of the block's own. ``make kit-antenna`` (at ``cffde06``, on the base's GDS alone) gave
0 items in 64 minutes and passed, as run ``ant-2`` did by hand. The copy was made with KLayout's Python module (read the base, copy the
one-gate cell in, insert one instance at (-300, 100) um, write).

Extra rules (run ``xdrc-1``)
----------------------------

The kit's extra rules (``sg13g2_maximal.drc``), with the switches of the kit's runner, on the routed base's
GDS.

The run was given six threads; KLayout kept one core busy. The deck prints a line as each rule ends, and it
printed none: after 3 hours 49 minutes (4 hours 17 minutes of CPU, 7.3 GB) it had not finished its first rule,
and it was stopped. Sign-off's own attempt in run ``base-1`` also stopped unfinished. The kit's extra rules
stay not checked on this block.
