Kit decks that sign-off leaves out (runs dens-2, ant-3, xdrc-1 to xdrc-6, psd-1, psd-2, lu-1 to lu-7, mac-1 to mac-6)
=====================================================================================================================

Sign-off's DRC runs the kit's main, back-end and well decks on the block's GDS; it leaves out the kit's density
rules and, as its release does over 10,000 cells, the kit's extra rules. Its antenna check counts a diode that
only a higher metal joins. These runs put those three decks to the base of run ``base-7`` (GDS built at
``d81d10d``, byte-equal to the release's). ``make kit-density``, ``make kit-extra`` and ``make kit-antenna`` in
``flow/backend.mk`` repeat them (the first and last were run through make; ``kit-extra`` was not, and its deck
never ended by hand either), and ``scripts/drc_summary.py`` counts each report's items by rule; it exits 1 on
any item and 2 on a report that is missing or that it cannot read. The extra rules were finally run by name
(``make kit-extra-rules``, last section): all 272 rules ended with no item.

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

On the base laid out again at ``96187a7``, ``make kit-antenna LAYOUT_CPUS=0-7`` gave 0 items on its 31 rules in
32 minutes and passed (run ``ant-4``)::

  build/copper_dme/kit_decks/antenna.lyrdb: 31 rules, 0 items
  DRC SUMMARY PASS

Extra rules (run ``xdrc-1``)
----------------------------

The kit's extra rules (``sg13g2_maximal.drc``), with the switches of the kit's runner, on the routed base's
GDS.

The run was given six threads; KLayout kept one core busy. The deck prints a line as each rule ends, and it
printed none: after 3 hours 49 minutes (4 hours 17 minutes of CPU, 7.3 GB) it had not finished its first rule,
and it was stopped. Sign-off's own attempt in run ``base-1`` also stopped unfinished. The kit's extra rules
stay not checked on this block.

Where the extra rules stop (runs ``xdrc-2`` to ``xdrc-5``)
-----------------------------------------------------------

Four more attempts on the same GDS (SHA-1 ``eb12d09e``, built at ``d81d10d``), with the switches of ``make
kit-extra``. Each ran a copy of the kit's deck, written at run time and then discarded, with two lines added
after the run-mode setup: ``$stdout.sync = true`` and KLayout's ``verbose(true)``, which logs every layer
operation with its time and memory. One more change per run is named below; no rule was changed.

The deck first derives about 495 layers (its lines from ``Activ_Act_a`` to ``nw_outDev``) and only then runs
its 272 rules, so no rule can report before the last derived layer is made. That is why run ``xdrc-1``
printed no rule line. The logs show where the time goes:

- ``xdrc-2``: deep mode, six threads, on cores 0 to 5. The 29-step grow of contacts inside active
  (``size_Cont``, 6 um in steps of 0.21 um, each step a size and an AND) took about 30 minutes. The run then
  reached the derived layer ``Abut_PWell_Tie_NAct`` (N+ active that interacts with an abutted substrate tie),
  whose interaction test is a per-polygon DRC operation, after 934 logged operations and within 1 hour 47
  minutes, and was still in that one operation, on one core at about 7 GB, when it was stopped at 4 hours 0
  minutes. KLayout did not act on the time-out's TERM signal, and the run was killed.
- ``xdrc-3``: flat mode, one thread, on core 6. It logged 266 operations in 47 minutes (``xdrc-2`` had 330 by
  then) and held 13.4 GB, with the grow of contacts still ahead, so it was stopped to free the cores.
- ``xdrc-4``: deep mode, eight threads, on cores 6 to 13, with the latch-up rules switched off
  (``-rd latchUpRules=false``), which leaves out the deck's other long grow (20 um in 0.1 um steps for
  LU.a). The derived layers are made whatever the switches, so it reached the same operation as ``xdrc-2``,
  after 934 operations and between 1 hour 30 minutes and 2 hours in, and it was there when it was stopped at
  2 hours 0 minutes.
- ``xdrc-5``: flat mode in tiles of 500 um with 25 um borders (KLayout's ``tiles`` and ``tile_borders``, two more
  lines in the copy), eight threads on cores 6 to 13, latch-up rules on. Tiling is not one of the kit's run
  modes; the borders cover the latch-up rules' 20 um, and whether any rule reaches further was not looked at.
  Tiles spread each operation over the threads, and the operation that held ``xdrc-2`` and ``xdrc-4`` took
  minutes. The derived layers were done between 1 hour 40 minutes and 2 hours 4 minutes in, and by 2 hours
  36 minutes 231 rules had ended, at up to 37.5 GB. The run was then stopped to end the session, as the
  latch-up rules began (LU.a grows ties by 20 um in 200 steps; the 29-step grow took about 50 minutes in this
  mode). 230 of the 231 rules gave 0 items. Rule pSD.d (min. pSD space to unrelated N+Activ in PWell = 0.18
  um; it is in the extra rules only, not in the main deck that sign-off runs) gave 337 items. The deck writes
  its report only at its end, so the items are not located and their cause is not known: they may lie in the
  SRAM macros (which sign-off's DRC takes as black boxes but which the GDS carries), in standard-cell
  abutments, or come from the tiling. A rough hand-written form of the rule, run on the kit's three SRAM
  macros alone, gave 0 items, and on the kit's standard cells one by one gave items in 20 cells (fill and tie
  cells and scan flops among them); that form is not the deck's (it leaves out the deck's handling of
  touching edges and a cell's surroundings), so neither count decides anything, and it was not kept.
- Not run: the rules after MIM.h (the latch-up rules and the metal slit rules among them). The extra rules
  stayed open on this block: pSD.d's 337 items were a finding to locate, and the rest of the deck had not run.
  The next section runs them.

The extra rules by name (runs ``psd-1``, ``psd-2``, ``xdrc-6``, ``lu-1`` to ``lu-7``)
---------------------------------------------------------------------------------------

Every rule of the deck reads only some of its derived layers, and just two of the 272 rules need the layers
that held the kit's deep mode for hours: LU.c1 reads ``Abut_PWell_Tie_NAct`` and LU.d reads ``size_Cont``.
``scripts/kit_rule_slice.py`` writes a copy of the kit's deck, at run time into the build folder, that keeps the
deck's set-up and layer definitions, the derived layers that the named rules read (directly or through other
derived layers, in the deck's order), the rules' blocks and the closing lines. No kept line is changed, so each
rule computes what it computes in the whole deck under the same switches, and a rule inside ``if
$latchUpRules`` is kept as with the switch on (its default). The script fails on a rule name that the deck does
not have and on any deck line that it cannot place. ``make kit-extra-rules KIT_RULES="..."`` runs such a copy
with the switches of ``make kit-extra`` and every layer operation logged; ``KIT_TILE`` runs it flat in tiles
with 25 um borders. ``scripts/drc_summary.py --rules`` fails when a named rule is missing from the report (seen
to fail on the pSD.d report with LU.a named, exit 2). All runs are on the same GDS (SHA-1 ``eb12d09e``, built at
``d81d10d``).

pSD.d first, in two hand-made copies that kept the same six derived layers as the script's copy (one line in
another order) and the deck's logging:

- ``psd-1``: deep mode, four threads, 20 minutes. 0 items. The rule's separation check finds 459,822 edge
  pairs, all at distance 0 (pSD edges that coincide with N+ active in PWell, which the rule exempts), and
  none at a distance above 0.
- ``psd-2``: flat in 500 um tiles with 25 um borders, as in ``xdrc-5``, four threads, 14 minutes. 337 items,
  as in ``xdrc-5``. The tile grid is centred on the 2,394.24 x 2,003.40 um outline, so its vertical
  boundaries lie at x = 447.12, 947.12, 1,447.12 and 1,947.12 um. Every one of the 337 items lies within
  0.16 um of one of them (298 within 0.04 um), and none elsewhere. All 337 come from the deck's own
  handling of touching edges and corners (the plain separation check again finds nothing above distance 0),
  which suggests that clipping at a tile boundary makes corners meet where the whole shapes only abut.

So the 337 items of ``xdrc-5`` come from the tiles and not from the layout. Then the whole deck, by name:

- ``xdrc-6``: ``make kit-extra-rules`` at ``dd1573b`` with every rule but the five latch-up rules (267
  rules, 413 of the 475 derived layers), deep mode, eight threads on cores 7 to 14. It ended in 103 minutes at
  up to 6.2 GB and exited 0::

    build/copper_dme/kit_decks/extra_deep.lyrdb: 267 rules, 0 items
    DRC SUMMARY PASS

  pSD.d gave 0 items here too, and so did the metal slit rules, which no run had reached.
- ``lu-1``: the five latch-up rules (LU.a, LU.c, LU.c1, LU.d, LU.d1; 80 derived layers) flat in 500 um tiles,
  seven threads on cores 0 to 6. Its copy was written by the script before ``dd1573b`` and is byte-equal to
  the one that ``make kit-extra-rules KIT_TILE=500`` writes at ``dd1573b``. It ended in 101 minutes at up to
  8.0 GB with 5 rules and 0 items. The borders (25 um) cover LU.a's 20 um grow and the 6 um grows of the
  others.
- ``lu-2``: the same five rules through ``make kit-extra-rules KIT_TILE=400`` at ``dd1573b``, so that every
  tile boundary moves, seven threads on cores 0 to 6. It ended in 115 minutes at up to 7.9 GB and exited 0::

    build/copper_dme/kit_decks/extra_lu400.lyrdb: 5 rules, 0 items
    DRC SUMMARY PASS

- ``lu-3``: LU.a, LU.c and LU.d1 (76 derived layers, none of the two slow ones) through ``make
  kit-extra-rules`` in deep mode, four threads on cores 7 to 10. It ended in 159 minutes at up to 5.7 GB and exited 0::

    build/copper_dme/kit_decks/extra_lu3.lyrdb: 3 rules, 0 items
    DRC SUMMARY PASS

- ``lu-4``: LU.c1 and LU.d (17 derived layers) through ``make kit-extra-rules`` in deep mode, four threads on cores 11 to 14. The 29-step grow
  of ``size_Cont`` took 52 minutes, and the run then reached ``Abut_PWell_Tie_NAct`` at 59 minutes and
  stayed in that one operation, on one core at 5.3 GB, as ``xdrc-2`` and ``xdrc-4`` did. It was stopped
  at 2 hours 45 minutes (1 hour 46 minutes in that operation), unfinished, to end the session.

The two rules were then run apart in deep mode, so that LU.d would not wait behind LU.c1's operation, and
both together flat on the whole layout, with neither tiles nor hierarchy. ``make kit-extra-rules`` takes
``KIT_MODE`` (deep or flat) from ``8dae3c3`` on. The three runs started together at ``8dae3c3``, on the same
GDS:

- ``lu-5``: LU.d alone (8 derived layers) in deep mode, three threads on cores 7 to 9. The grow of
  ``size_Cont`` took most of the run; it ended in 58 minutes at up to 4.8 GB and exited 0::

    build/copper_dme/kit_decks/extra_lu5.lyrdb: 1 rules, 0 items
    DRC SUMMARY PASS

- ``lu-6``: LU.c1 alone (15 derived layers) in deep mode, three threads on cores 10 to 12. It reached
  ``Abut_PWell_Tie_NAct`` after 6 minutes and stayed in that one operation for about three hours, on one core
  at up to 3.5 GB; then the rule ended. The run took 186 minutes and exited 0::

    build/copper_dme/kit_decks/extra_lu6.lyrdb: 1 rules, 0 items
    DRC SUMMARY PASS

- ``lu-7``: LU.c1 and LU.d (17 derived layers) through ``make kit-extra-rules KIT_MODE=flat``, flat on the
  whole layout with no tiles, two threads on cores 13 and 14. It reached the same operation after 85 minutes
  and stayed in it, on one core at 4.7 GB, until it was stopped at 4 hours 35 minutes (3 hours 10 minutes in
  that operation), unfinished, once ``lu-5`` and ``lu-6`` had ended.

The operation is the kit's ``ext_interacting``: the N+ active that touches or overlaps one of the 491
abutted substrate ties that the deck derives. In deep mode it needs about three hours on one core, which
``lu-4`` (stopped after 1 hour 46 minutes in it) did not get.

All 272 rules of the kit's extra deck have now run on the base's GDS in the kit's deep mode with no item, the
SRAM macros' insides included, which sign-off's DRC takes as black boxes: 267 in ``xdrc-6``, LU.a, LU.c and
LU.d1 in ``lu-3``, LU.d in ``lu-5`` and LU.c1 in ``lu-6``. The five latch-up rules also gave no item in two
tile grids (``lu-1``, ``lu-2``). The extra rules run apart from sign-off and from ``make signoff``, so a change
to the layout needs them run again by hand.

The SRAM macros alone (runs ``mac-1``, ``mac-2``)
-------------------------------------------------

Sign-off takes the kit's SRAM macros as black boxes: it compares their pins and checks spacing and shorts to
their metal, but runs neither the kit's main DRC rules nor LVS inside them. ``make kit-macros`` (from
``a2c5640``) runs both on each macro's own GDS from the kit, which the block's GDS copies unchanged: the kit's
DRC runner with its main rules (no density, no extra rules, which ``xdrc-6`` ran inside the block's GDS), and
the kit's LVS runner in deep mode against the kit's netlist of the macro. The kit's netlists name their Metal1
resistor markers ``lvsres``, where the kit's LVS extracts ``res_metal1``; a copy of each netlist with that one
device name changed is written into the build folder and compared. ``scripts/lvs_summary.py`` reads each LVS
database, lists every circuit that did not match with its nets, devices and pins, and exits 1 on any; it
exits 2 on a database that is missing or holds no comparison, as a run stopped by the time-out leaves it. It
was seen to fail on the first probe's database, which compared the kit's netlist unchanged (exit 1, the
delay cell ``RSC_IHPSG13_CDLYX1_DUMMY`` not matched: its resistor is ``res_metal1`` on one side and
``lvsres`` on the other), and on a missing and a malformed database (exit 2).

- ``mac-1``: ``make -j3 kit-macros-drc`` at ``a2c5640``, cores 1 to 6, 76 seconds. Each macro gives the same
  8 items of one rule::

    ..._256x32_c2_bm_bist_main.lyrdb: metal1_pin_Offgrid: 8   (590 rules, 8 items)
    ..._256x48_c2_bm_bist_main.lyrdb: metal1_pin_Offgrid: 8   (590 rules, 8 items)
    ..._256x64_c2_bm_bist_main.lyrdb: metal1_pin_Offgrid: 8   (590 rules, 8 items)
    DRC SUMMARY FAIL

  All 8 are the corners of one Metal1 pin box, (0.001, 3.9) to (0.601, 4.5) um, labelled ``VDD!``, in the
  kit's bit-line driver cell ``RM_IHPSG13_1P_BLDRV``, placed twice (once mirrored) in each macro: the box is
  1 nm off the 5 nm grid. The pin purpose is a label layer and makes no mask, and every other rule of the
  main deck, the off-grid and angle rules on the drawn layers included, gives no item. The kit's macro is
  used as the kit ships it, so the items stay, listed.
- ``mac-2``: ``make -j3 kit-macros-lvs KIT_MACRO_TIMEOUT=13500`` at ``a2c5640``, cores 1 to 6. The 256x64
  macro ended in 97 seconds with one leaf cell not matched::

    RM_IHPSG13_1P_256x64_c2_bm_bist / RM_IHPSG13_1P_256X64_C2_BM_BIST: Skipped
    RSC_IHPSG13_WLDRVX8 / RSC_IHPSG13_WLDRVX8: NoMatch: nets 4 (-/VSS, $3/A, $4/NET6, $5/Z);
      devices 2 (-/N1, -/N0); pins 2 (-/VSS, $2/-)
    26 circuit pairs, 2 not matched
    LVS SUMMARY FAIL

  The layout's word-line driver cell holds only its two PMOS devices: its two NMOS devices (1.8 and 1.41 um
  wide) are extracted above it, in the macro's top circuit (the layout's intermediate cells, whose names
  differ from the netlist's, are flattened into it), which holds 128 NMOS devices 1.8 um wide, one for each
  of the 128 placed drivers. A device is formed in the lowest cell that holds all the shapes that recognise
  it, so one of those shapes lies outside the driver cell; which one was not traced. The cell's own compare
  fails for that, and the macro's
  top circuit is then skipped, not compared: this run gives no verdict on the macro's connections. The 256x32
  and 256x48 runs passed extraction in under a minute and stayed in the comparison, each on one core at under
  1 GB, until they were stopped at 3 hours 13 minutes, unfinished; the summary then fails on their missing
  databases::

    lvs_summary: .../RM_IHPSG13_1P_256x32_c2_bm_bist.lvsdb: missing or empty
    lvs_summary: .../RM_IHPSG13_1P_256x48_c2_bm_bist.lvsdb: missing or empty
    ...
    LVS SUMMARY UNREAD

  In the 256x64 macro's database most devices sit flat in the top circuit (among them 66,048 NMOS devices
  0.3 um wide and 32,768 PMOS devices 0.15 um wide), since the layout's array cells and the netlist's
  subcircuits carry different names and are not paired; a comparison of that size with the symmetry of an
  array is what the two stopped runs were doing. In the first probe of the 256x32 macro, with the kit's
  netlist unchanged, every leaf cell but the delay cell matched.

So the macros' insides are checked by the kit's extra rules (inside the block's GDS) and by its main rules on
each macro alone, with 8 off-grid items on a label layer of one kit cell; their LVS stays without a verdict.

The SRAM macros' LVS with the GDS's cell names (runs ``mac-3`` to ``mac-6``)
--------------------------------------------------------------------------------

The kit's netlists name the macro's own cells ``RM_IHPSG13_256x32_c2_1P_<cell>`` (and so on for each size),
where the GDS names them ``RM_IHPSG13_1P_<cell>``, so in ``mac-2`` none of them was paired and all were
flattened into the macro's top. From ``1fbc1ed``, ``make kit-macros-lvs`` compares a netlist copy written by
``scripts/kit_macro_cdl.py``, which gives those cells the GDS's names, changes ``lvsres`` to ``res_metal1``
as before, and renames the cells named in ``KIT_MACRO_FLATTEN`` so that the LVS finds no partner for them on
either side and flattens them into their parents, where their devices are still compared. No connection or
device value is changed. The script was seen to fail (exit 2, nothing written) on a cell name that is not in
the netlist, on a missing netlist and on a netlist with an ``lvsres`` device that is not a resistor line.

- ``mac-3``: deep mode, names aligned, nothing flattened (at ``50e8577`` with the same copy made by hand, and
  again through ``make kit-macro-lvs-RM_IHPSG13_1P_256x64_c2_bm_bist`` at ``1fbc1ed``, whose copy is
  byte-equal). Each macro ends in under 40 seconds::

    256x32: 47 circuit pairs, 11 not matched
    256x48: 47 circuit pairs, 11 not matched
    256x64: 45 circuit pairs, 12 not matched

  The standard cells (24 to 27 of them) and the cells ``CTRL``, ``DEC00`` to ``DEC03``, ``ROWREG6``, the
  column-driver fill cells and one word-line or column driver array now match one by one. Those not
  matched are the bit cell and the array tiles built of it, the bit-line driver, the column decoder and
  control, ``DEC04``, the delay multiplexer, and in the 256x64 macro the word-line driver cell of ``mac-2``;
  the macro's top is then skipped. The layout's bit cell ``RM_IHPSG13_1P_BITKIT_CELL`` holds only its three
  Metal2 and Metal3 resistor markers, and the 16x2 array tile no transistor at all: the extraction forms the
  array's transistors above both, since a device is formed in the lowest cell that holds all the shapes that
  make it.
- ``mac-4``: the same, flattening on both sides each cell that did not match and each child cell whose count
  differs between the two sides of a skipped cell, and running again (a probe script in a scratch folder,
  not kept; each round is ``make kit-macro-lvs-<macro>`` with that round's ``KIT_MACRO_FLATTEN``). Two rounds left no cell unmatched below the top; the third round's copies flatten::

    256x32: BITKIT_16X2_EDGE_LR BITKIT_16X2_SRAM BITKIT_CELL BLDRV COLCTRL2 COLDEC2 COLDRV13X4 DEC04
            DLY_MUX ROWDEC6
    256x48: BITKIT_16X2_EDGE_LR BITKIT_16X2_SRAM BITKIT_CELL BLDRV COLCTRL2 COLDEC2 COLDRV13X4 DEC04
            DLY_MUX RSC_IHPSG13_CINVX4
    256x64: BITKIT_16X2_EDGE_LR BITKIT_16X2_SRAM BITKIT_CELL BLDRV COLCTRL2 COLDEC2 DEC04 DLY_MUX
            ROWDEC6 RSC_IHPSG13_WLDRVX8

  (each ``RM_IHPSG13_1P_`` but the two standard cells). With the array tiles flattened, the bit cells'
  transistors are compared flat in the macro's top.
- ``mac-5``: deep mode with those lists, one macro a core, a limit of 4.5 hours (``make
  kit-macro-lvs-<macro> KIT_MACRO_FLATTEN="..." KIT_MACRO_TIMEOUT=16200`` writes the same copy but for the letter case of the renamed cells, which
  the comparison ignores).
  Stopped by the limit, unfinished (below).
- ``mac-6``: the kit's default flat mode with the names aligned (the copy of ``mac-3``), one macro a core,
  the same limit (``KIT_MACRO_MODE=flat``). Extraction took 1 to 3.5 minutes. Stopped by the limit,
  unfinished.

A sample of one comparison's stack at 2 hours found it in the comparer's resolution of ambiguous nets
(``derive_node_identities_from_ambiguity_group``), which a regular array of symmetric bit cells with no
labels on its inner nets makes long.

All six comparisons of ``mac-5`` and ``mac-6`` were killed by the limit at 4 hours 30 minutes (from 00:54 to
05:24), each on one core at under 1.7 GB, with no database written, and the summary reads them as it must::

  lvs_summary: .../RM*_bist.lvsdb: missing or empty
  LVS SUMMARY UNREAD

These are the third and fourth attempts at a verdict, after the kit's runner in deep mode (``mac-2``) and the
names aligned (``mac-3``, ``mac-4``). What stands in the way is the same in all: the bit-cell array is
compared flat, since its transistors are not formed inside the array's cells, and the comparer does not end on
it in 4.5 hours. The macros' connections stay without an LVS verdict. What the runs do show is that the
macros' periphery below the top, once paired by name or flattened, matches cell by cell: after ``mac-4``'s
second round no circuit below the top was left unmatched in any of the three macros.

