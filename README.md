# Copper-DME

Copper-DME is the distortion mesh estimator of a web-press inspection SoC, for one 1,024-pixel lane of the
line-scan camera. Every 64 lines it takes a row of 32 scan tiles (32x32, 8-bit) and their 40x40 reference
windows, measures each tile's shift against the reference by phase correlation (a pipelined 32-point FFT,
a unit-magnitude cross-power normaliser and a parabolic peak fit), rejects outliers and relaxes a smooth mesh
over three tile rows, and resamples a second pass of the reference windows through that mesh. The warped
reference and the mesh nodes go east to the defect comparator. It is one flat block, `copper_dme`, in IHP
SG13G2, with twelve SRAM macros. The base revision is built for 128 MHz (7.8125 ns); the 133 MHz revision
(7.52 ns) is made by timing ECO rounds on the routed base. Neither revision is signed off. The base's sign-off
verdict is SIGNOFF OPEN on the mutant score alone (run base-7), and the ECO revision's is SIGNOFF OPEN on the
mutant score and on the frozen check, which sign-off cannot judge because the rounds had nothing to change
(run eco-7).

![Routed base at release 1.0: macros in light grey; cells coloured by the unit whose registers they are wired to (orange loader, blue transform engine, purple peak fitter, green mesh fitter, red warp, yellow register file and bridge, cyan clock tree)](runs/copper_dme_routed.png)

The picture is drawn by `scripts/layout_picture.py` from the routed base's DEF (run base-7, built at `d81d10d`).

## Release 1.0

Release 1.0 is the commit that carries this README. Its base layout is built from a clean worktree at `d81d10d`
(synthesis at 7.52 ns, physical repair at 7.8125 ns, SRAM clock taps repeated, clock-tree buffers 550 um apart);
the later commits change the documents, the sign-off records and the pending list, and add scripts and make
targets that measure the built layout (the band density map, the kit decks, the extra rules by name, the kit's
SRAM macros alone and the reset-arc check); none changes a layout input.
Figures below name the run (see `runs/runs.rst`) and the commit it ran on. The continuous-integration command
passed in a fresh clone at `1fbc1ed` in 13 minutes (run ci-17); the commits after it change only documents and
run records.

## Targets and results: base revision, 128 MHz

Sign-off corners: slow 1.08 V 125 C with max RC, typical, fast 1.32 V -40 C with min RC, 5% OCV, parasitics
extracted from the layout.

| target | limit | measured | run, commit | state |
|---|---|---|---|---|
| main clock | 7.8125 ns (128 MHz) | setup slack +0.631 ns, hold +0.063 ns, both modes, every corner | base-7, d81d10d | met |
| same layout at 7.52 ns | 7.52 ns, cfg_clk 15.04 ns | setup +0.485 ns slow, hold +0.063 ns fast, 0 failing endpoints | eco-7 (sign-off of the ECO revision, whose layout is this one), d81d10d | met |
| electrical | Liberty's slew, capacitance and fanout limits | every pin within them; worst macro input slew 0.272 ns against 0.595 ns (slow) | base-7, d81d10d | met |
| tile interval | at most 6,400 cycles | 6,246 | base-7 (bench `workload`), d81d10d | met |
| row interval | at most 207,500 cycles | 199,872 | base-7 (bench `workload`), d81d10d | met |
| insertion delay | at most 3.0 ns (build target 2.7 ns) | clk registers 1.543 to 1.896 ns, slow corner, max RC | own clock check, d81d10d | met, 0.804 ns under the build target |
| SRAM clock tap | about 0.8 ns ahead | 0.61 to 1.07 ns ahead at the slow corner, tree stage; 8 of 12 within 0.07 ns of the aim, 4 about 0.2 ns off | flow/cts.tcl report, d81d10d | met loosely; SRAM hold and setup pass at sign-off |
| static IR drop | 2% per rail, this level's share of 3% | 0.099% | base-7, d81d10d | met |
| outline | at most 4,800,000 um2 die; rectangle 1.2:1, 52% start | 4,796,620 um2 die | base-7 goal, `make check-floorplan`, d81d10d | met |
| layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | as required | base-7 routing, `make check-floorplan`, d81d10d | met |
| cells | first estimate about 35,000; corrected plan 71,000 at RTL freeze (sign-off allows 1.5 times) | 70,499 synthesized, 85,097 placed | base-7, d81d10d | met against the corrected plan; the estimate left out the mesh state in registers, the CORDIC pipeline and the warp's interpolation |
| equivalence | synthesized and placed netlists proved equal to the RTL | proved (EQUIVALENT, both steps) | CI (ci-8), cffde06 | met |
| power | none set | 102.6 mW on the workload | base-7, d81d10d | recorded |
| coverage | 90% of lines and branches | 99.6% lines, 98.9% branches | base-7, d81d10d | met |
| mutants | 85% of 30, 70% of 20 in control | 83.3% (25 of 30), 85% (17 of 20) | base-7, d81d10d; retried alone as mut-7, aad7efa, mut-9, d269791, mut-10, 662adb5, mut-11, 901ef99, mut-12, ab8cf3c, mut-13, 5c7a1d6, mut-14, e9dfdad, and mut-15, 4e4dc1c | open, a tool item in `signoff/pending`; the own survivor check stands in (surv-1, 5978578) |
| flow against sign-off | within about 50 ps on the 20 worst paths | within 4.1 ps on the 20 worst endpoints of all eight scenes; output ports, timed apart, 0.06 to 0.14 ns pessimistic | corr-2, d81d10d | met on the worst paths; pessimistic at the ports |
| reset arcs (review finding S3) | through the asynchronous clear arcs: hold at ports and crossings and setup on crossings at least 0 ns; a port path that misses only through a register proved cleared through D | hold +0.547 ns, crossing setup +1.680 ns; 131 port paths up to 2.631 ns late at the slow corner, all 131 registers proved | rarc-1, own check of 835547b on the layout of d81d10d | met in the functional mode; scan shift not judged |

The base was rebuilt at `d81d10d` with the clock tree's buffers 550 um apart in place of 250 um, which took the
tree from 23 to 27 levels to 13 to 16 and the `clk` registers' insertion from 2.815 ns to 1.896 ns at most
(record *Sign-off of the base with a shallower clock tree, run 7*). Its whole sign-off (run base-7) reads
`SIGNOFF OPEN copper_dme (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels,
faults, record`. Run again at `f3cdd94` (run base-8), and by `make signoff` at `b7d9568` after the project's own checks, the
reset-arc check included (run base-9), it gave the same figures and the same verdict. DRC ran the kit's main, back-end and well decks; the kit's extra rules are left out, as
sign-off's release leaves them out over 10,000 cells. The kit's density deck, run apart on the same GDS (run
dens-2), finds every layer but GatPoly under its minimum density, since the block carries no fill (record *Kit
decks that sign-off leaves out*). The kit's extra rules, run apart by name on the same GDS, gave no item on
all 272 rules: 267 in the kit's deep mode (run xdrc-6, `make kit-extra-rules` at `dd1573b`) and the five
latch-up rules in deep mode as well (LU.a, LU.c and LU.d1 in run lu-3, LU.d in run lu-5, LU.c1 in run lu-6),
and in 500 um tiles (run lu-1). Sign-off's RTL check passed with a note that 558 of its 59,393 compare points rest on 20,000 random cycles rather than a proof; the
project's own equivalence step proves the synthesized netlist equal to the RTL. A stricter copy of the kit's
antenna deck found no violation on the base's GDS (run ant-2), and flags an unprotected gate added to a copy of
that GDS, and nothing else (run ant-3). Cell density is 53.7 to 53.8% in each of the three logic bands after
placement (run dens-1, record *Cell density and congestion by band*).

## Targets and results: ECO revision, 133 MHz

Sign-off of the revision (run eco-7 at `d81d10d`, `signoff run signoff/copper_dme_eco.toml --record`, on the
layout of `make eco` at `d81d10d`) uses the same locked limits, a period goal of 7.52 ns and a frozen table whose start is
the base.

| target | limit | measured | run, commit | state |
|---|---|---|---|---|
| main clock | 7.52 ns (133 MHz), cfg_clk 15.04 ns | setup slack +0.485 ns (slow), +2.294 ns (fast), hold +0.063 ns, both modes, every corner, 0 failing endpoints | eco-7, d81d10d | met |
| ECO rounds | at most 3, each at most 3% of the base's instances (2,553) | 3 rounds, each empty: 0 added, resized or moved | `make eco` (eco-r4), d81d10d | met; nothing was left to repair |
| frozen RTL, floorplan, pins, clock tree | unchanged from the base | layout byte-equal to the base's | eco-7 frozen check, round budgets | open: sign-off judges a frozen table only against a changed layout |
| equivalence | each round proved equal to the synthesized netlist | 3 of 3 proved | eco-r4, d81d10d | met |
| insertion delay | at most 3.0 ns on max RC after each round | 1.896 ns | round reports, d81d10d | met |
| reset arcs (review finding S3) | as for the base, at 7.52 ns | hold +0.547 ns, crossing setup +1.388 ns; 132 port registers proved | rarc-4, own check of 835547b on the layout of d81d10d | met in the functional mode |
| electrical | Liberty's limits | every pin within them | eco-7, d81d10d | met |
| static IR drop | 2% per rail | 0.103% | eco-7, d81d10d | met |
| power | none set | 106.6 mW on the workload at 7.52 ns | eco-7, d81d10d | recorded |
| mutants | 85% of 30 | 83.3% (same RTL and benches) | eco-7, d81d10d | open, as for the base |

The 133 MHz revision is not signed off. Its verdict line (run eco-7, and again run eco-8 by `make signoff` at
`b7d9568`) reads `SIGNOFF OPEN copper_dme_eco (not signed off): 28
passed; open: mutants, frozen; not applicable: rebuilt, levels, faults, record`. The base already meets 7.52 ns,
so no round had work and the revision equals the base; nothing was slowed or left unrepaired to give the rounds
work.

Under the release bars (`--release`) an open item fails. Run rel-b4 (base, at `06e3069`) ends `SIGNOFF FAIL
copper_dme (not signed off): 29 passed; failed: mutants`, and run rel-e4 (ECO revision, at `06e3069`) ends
`SIGNOFF FAIL copper_dme_eco (not signed off): 29 passed; failed: mutants, frozen`, as runs rel-b3 and rel-e3
did at `f14014a`. Every other check passed in both, the record check included.

## RTL freeze

The RTL is frozen at commit `570b775`, which every run above used. The ECO revision changes no RTL.

## What is open

- The mutant score over all modules: 25 of 30 against 26. The five survivors are each left undecided by
  sign-off's proof, which stops at 20 CPU seconds whatever the patience setting, so the item is listed as a
  tool item. Run again alone with sign-off 1.6d (runs mut-7, mut-9, mut-10, mut-11, mut-12, mut-13,
  mut-14 and mut-15), it gave the same draw and the same five undecided proofs, and with the bench's `seconds` entry raised
  the limit stayed (probe mut-8). Holding `wr_ready` before a warped window's last beat (probe surv-2) did not reach survivor 4
  either: the warp is never idle with both windows available.
  Standing in, `make survivors` runs the twelve bench runs with a monitor that finds none of the five
  differences stored or read (record *Surviving mutants: monitor over the bench runs*). That check covers the
  bench's inputs only, and is not a proof.
- The ECO revision's frozen check: the rounds changed nothing, so there is no changed layout for sign-off to
  judge, and the 133 MHz revision is not signed off.
- Synthesis stays at 7.52 ns, because every netlist synthesized for 7.8125 ns left multiplier cones undecided
  in the equivalence proof (record *Base built to its own period*).
- The flow's timer reads output ports 0.06 to 0.14 ns worse than sign-off (run corr-2). It is pessimistic only.
- Four of the twelve SRAM clock taps land about 0.2 ns off their 0.8 ns aim (0.61 to 1.07 ns ahead), since the
  shallower tree offers fewer tap points; hold repair covers the short leads and sign-off's checks pass.
- Review finding S3's reset arcs in scan shift are not judged by the reset-arc check: a reset pin's change
  would reach the outputs 7.414 ns after a shift cycle's output budget (run rarc-1), so the test program must
  hold both resets still while it shifts (*Copper-DME integration notes*, *Resets*). In the functional mode
  the arcs are covered (run rarc-1).
- Sign-off's RTL check rests 558 of 59,393 compare points on random cycles (its own note); the project's
  equivalence step is a full proof of the synthesized netlist against the RTL.
- Density: the block carries no fill, and the kit's density deck (run dens-2) finds Activ, Metal1 to Metal5
  and both top metals under their minimum densities (Metal2 to Metal5 also in every 800 um window). The top
  fills the block's area (*Copper-DME integration notes*, *Fill and density*); the block's timing figures
  carry no fill.
- The SRAM macros' insides, which sign-off takes as the kit's black boxes: the kit's extra rules cover them
  inside the block's GDS (run xdrc-6), and `make kit-macros` runs the kit's main DRC rules and its LVS on each
  macro's own GDS (runs mac-1, mac-2, at `a2c5640`). DRC gives 8 items in each macro, all the corners of one
  Metal1 label box 1 nm off the 5 nm grid in the kit's bit-line driver cell (rule metal1_pin_Offgrid; a label
  layer, no mask); the macro is used as the kit ships it. LVS gives no verdict in four attempts: the kit's
  runner as it stands (mac-2), then against a netlist copy that takes the GDS's cell names (`scripts/kit_macro_cdl.py`,
  runs mac-3 and mac-4 at `50e8577`), in deep mode with the unmatched cells flattened (mac-5) and in the
  kit's flat mode (mac-6). Below the macros' tops every cell then matches or is flattened, but the bit-cell
  array's transistors are formed above the array's cells, so the array is compared flat in the top, and
  those comparisons were killed by their limit at 4.5 hours (record *Kit decks that sign-off leaves out*).
- The kit's extra DRC rules run apart from sign-off and from `make signoff` (hours), by name with
  `make kit-extra-rules`, since the whole deck in the kit's own modes did not get past its derived layers in
  up to 4 hours (runs xdrc-1 to xdrc-4). All 272 rules gave no item in the kit's deep mode: 267 in run
  xdrc-6 (103 minutes), LU.a, LU.c and LU.d1 in run lu-3, LU.d in run lu-5 and LU.c1 in run lu-6 (186
  minutes, three hours of it in one derived layer); lu-5 and lu-6 ran at `8dae3c3`. The five latch-up rules
  also gave no item in 500 um and 400 um tiles (runs lu-1, lu-2). Nothing of this runs in `make signoff`.
  The 337 pSD.d items of the earlier tiled run (xdrc-5) all lie within 0.16 um of a tile boundary, and the
  rule alone in deep mode gives none (runs psd-1, psd-2; record *Kit decks that sign-off leaves out*).

## Building

The flow needs the installed tools named in `tools/README.rst` (synthesis, place and route, simulation and
equivalence) and the sign-off command `signoff`, with the IHP SG13G2 kit in `$PDK_ROOT`.

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: lock, design, bench, coverage and mutants under sign-off, the surviving-mutant monitor and its self-test, the flow through placement, equivalence, early sign-off and the floorplan check |
| `make place` | synthesis, floorplan, scan swap, power grid, global placement, scan stitching, placement |
| `make finish` | clock trees, routing, fill, final database, netlists, extraction per corner, timing, Liberty per corner and GDS |
| `make handoff`, `make eco-handoff` | each revision's hand-off views (GDS, LEF, Liberty and SPEF per corner, netlist, SDC per mode); plain `make` builds both |
| `make eco` | up to three ECO rounds on a copy of the routed base (`eco/`), each extracted, timed, budgeted and proved equivalent |
| `make survivors` | the twelve bench runs with the surviving-mutant monitor, then its self-test |
| `make kit-density`, `make kit-extra`, `make kit-antenna` | the kit's density deck, its extra rules and a stricter antenna deck on the base's GDS, each counted by `scripts/drc_summary.py` (hours; not in `make signoff`) |
| `make kit-extra-rules KIT_RULES="..."` | the named rules of the kit's extra deck alone, from a copy that derives only the layers they read (`scripts/kit_rule_slice.py`); `KIT_TILE` runs it in tiles, `KIT_MODE=flat` flat on the whole layout |
| `make kit-macros` | the kit's main DRC rules and its LVS on each SRAM macro's own GDS, against a copy of the kit's netlist that takes the GDS's cell names (`scripts/kit_macro_cdl.py`; `scripts/lvs_summary.py` reads the LVS databases); `kit-macros-drc` and `kit-macros-lvs` run either part, `KIT_MACRO_MODE` sets the LVS's mode (deep or flat) and `KIT_MACRO_FLATTEN` names cells to compare flattened into their parents |
| `make check-reset-arcs`, `make eco-check-reset-arcs` | each revision's paths through the registers' asynchronous clear arcs into the ports and crossings, with the proof that the slow port registers are cleared through D (`scripts/check_reset_arcs.tcl`) |
| `make signoff` | both revisions to GDS, the project's own checks (floorplan, clocks, reset arcs, scan shift, four-state reset, survivors, and each ECO round's budget and proof), then `signoff run` on `signoff/copper_dme.toml` and `signoff/copper_dme_eco.toml` |

`build/` is scratch and is never committed. Each stage reruns only when the content of its inputs changes.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; SRAMs, clock gates and reset synchronisers behind wrappers |
| `tb/`, `tests/cases/` | the top-level testbench and its generated cases (`tests/cases/gen_cases.py`) |
| `tests/unit/`, `tests/scan/`, `tests/xcheck/`, `tests/survivors/` | unit benches, the scan shift simulation, the four-state reset check, the surviving-mutant monitor |
| `model/` | the bit-exact reference model and scene generator |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/`, `eco/`, `scripts/` | layout stages, the ECO rounds, the project's own checks, the timing correlation and the layout picture |
| `signoff/`, `design.json`, `designs/` | sign-off configurations, locked limits, pending items |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table, run records, the layout picture |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |

The level is flat, so flat timing across a hierarchy does not apply.
