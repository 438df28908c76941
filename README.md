# Copper-DME

Copper-DME is the distortion mesh estimator of a web-press inspection SoC, for one 1,024-pixel lane of the
line-scan camera. Every 64 lines it takes a row of 32 scan tiles (32x32, 8-bit) and their 40x40 reference
windows, measures each tile's shift against the reference by phase correlation (a pipelined 32-point FFT,
a unit-magnitude cross-power normaliser and a parabolic peak fit), rejects outliers and relaxes a smooth mesh
over three tile rows, and resamples a second pass of the reference windows through that mesh. The warped
reference and the mesh nodes go east to the defect comparator. It is one flat block, `copper_dme`, in IHP
SG13G2, with twelve SRAM macros. The base revision is built for 128 MHz (7.8125 ns); the 133 MHz revision
(7.52 ns) is made by timing ECO rounds on the routed base.

![Routed base at release 1.1: macros in light grey; cells coloured by the unit whose registers they are wired to (orange loader, blue transform engine, purple peak fitter, green mesh fitter, red warp, yellow register file and bridge, cyan clock tree)](runs/copper_dme_routed.png)

The picture is drawn by `scripts/layout_picture.py` from the routed base's DEF (run base-11, built at `96187a7`).

## Release 1.1

Release 1.1 is the commit that carries this README.

- RTL: frozen at `b69cda5` (see *RTL freeze*).
- Layout: the base was laid out at `96187a7` by a run from a clean worktree (run rt-2), and the ECO revision
  was made on it by `make eco` at the same commit (run eco-r5). No later commit changes a layout input.
- Sign-off: neither revision is signed off. The base reads SIGNOFF OPEN on the mutant score alone (run
  base-11, at `a499373`); run base-10, at `796aa46` on the same layout and RTL, read SIGNOFF PASS, because
  sign-off set one survivor aside there by its own rule and not in the later runs (see *What is open*). The
  ECO revision reads SIGNOFF OPEN on the mutant score and on the frozen check (run eco-9, at `a499373`).
  Under the release bars both fail (runs rel-b5 and rel-e5). Each verdict line stands below its table.
- Record: *Warp decision and lane width mended, and the base laid out again* gives the change, its bench
  runs and the layout run.

Figures below name the run (see the run table, *Runs*) and the commit it ran on. The continuous-integration
command passed in a fresh clone at `cf0057d` in 17 minutes (run ci-20); the commits after it change only
run records, the pending list and this README.

## Targets and results: base revision, 128 MHz

Sign-off corners: slow 1.08 V 125 C with max RC, typical, fast 1.32 V -40 C with min RC, 5% OCV, parasitics
extracted from the layout.

| target | limit | measured | run, commit | state |
|---|---|---|---|---|
| main clock | 7.8125 ns (128 MHz) | setup slack +0.584 ns, hold +0.065 ns, both modes, every corner | base-11, a499373 | met |
| same layout at 7.52 ns | 7.52 ns, cfg_clk 15.04 ns | setup +0.438 ns slow, hold +0.065 ns fast, 0 failing endpoints | eco-9 (sign-off of the ECO revision, whose layout is this one), a499373 | met |
| electrical | Liberty's slew, capacitance and fanout limits | every pin within them; worst macro input slew 0.291 ns against 0.595 ns (slow) | base-11, a499373 | met |
| tile interval | at most 6,400 cycles | 6,246 | base-11 (bench `workload`), a499373 | met |
| row interval | at most 207,500 cycles | 199,872 | base-11 (bench `workload`), a499373 | met |
| insertion delay | at most 3.0 ns (build target 2.7 ns) | clk registers 1.608 to 1.981 ns, slow corner, max RC | own clock check (chk-1), 96187a7 | met, 0.719 ns under the build target |
| SRAM clock tap | about 0.8 ns ahead | 0.48 to 0.93 ns ahead at the slow corner, tree stage; 8 of 12 within 0.07 ns of the aim | flow/cts.tcl report (rt-2), 96187a7 | met loosely; SRAM hold and setup pass at sign-off |
| static IR drop | 2% per rail, this level's share of 3% | 0.104% | base-11, a499373 | met |
| outline | at most 4,800,000 um2 die; rectangle 1.2:1, 52% start | 4,787,570 um2 die | base-11 goal, `make check-floorplan` (chk-1), 96187a7 | met |
| layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | as required | base-11 routing, `make check-floorplan` (chk-1), 96187a7 | met |
| cells | first estimate about 35,000; corrected plan 71,000 at RTL freeze (sign-off allows 1.5 times) | 70,371 synthesized, 85,718 placed | base-11, a499373 | met against the corrected plan; the estimate left out the mesh state in registers, the CORDIC pipeline and the warp's interpolation |
| equivalence | synthesized and placed netlists proved equal to the RTL | proved (EQUIVALENT, both steps) | CI (ci-20), cf0057d | met |
| power | none set | 102.9 mW on the workload | base-11, a499373 | recorded |
| coverage | 90% of lines and branches | 99.6% lines, 98.9% branches | base-11, a499373 | met |
| mutants | 85% of 30, 70% of 20 in control | 83.3% (25 of 30), 85% (17 of 20); 86.7% (26 of 30) in base-10 | base-11, a499373; base-10, 796aa46; rel-b5, a499373 | open, a tool item in `signoff/pending`; the own survivor check stands in (make survivors in ci-20) |
| flow against sign-off | within about 50 ps on the 20 worst paths | within 1.0 ps on the 20 worst register and macro endpoints of all eight scenes; one output port among them (`scan_out[1]`, func fast setup) 0.066 ns pessimistic, so the script exits 1 | corr-3 (on the ECO revision's layout, equal to this one), 96187a7 | met on register and macro paths; open at the ports |
| reset arcs (review finding S3) | through the asynchronous clear arcs: hold at ports and crossings and setup on crossings at least 0 ns; a port path that misses only through a register proved cleared through D | hold +0.700 ns, crossing setup +0.946 ns; port paths up to 3.043 ns late at the slow corner, all 129 registers behind them proved | rarc-5, own check of 96187a7 on its layout | met in the functional mode; scan shift not judged |

Whole sign-off of the base on the release's layout and benches (run base-11) reads `SIGNOFF OPEN copper_dme
(not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record`. Run
base-10 at `796aa46`, on the same layout and RTL with the held-`rw_` part of the benches in an extra run,
read `SIGNOFF PASS copper_dme: 29 passed; not applicable: frozen, rebuilt, levels, faults, record`. The
project's own checks on the layout of `96187a7` pass: floorplan, both clock checks, the scan shift
simulation (8 chains, 5,288 shifts, 0 errors) and the four-state reset check (run chk-1), and the reset-arc
check (run rarc-5). DRC ran the kit's main, back-end and well decks; the kit's extra rules are left out, as
sign-off leaves them out over 10,000 cells. The kit's density deck, run apart on the same GDS (run dens-3),
finds every layer but GatPoly under its minimum density, since the block carries no fill. Sign-off's RTL
check passed with a note that 540 of its 59,396 compare points rest on 20,000 random cycles rather than a
proof; the project's own equivalence step proves the synthesized netlist equal to the RTL. Cell density is
53.5 to 54.0% in each of the three logic bands after placement (run dens-4, record *Cell density and
congestion by band*). A stricter copy of the kit's antenna deck finds no violation on this GDS (run ant-4),
and flagged an unprotected gate added to a copy of the earlier base's GDS and nothing else (run ant-3). The
kit's extra rules by name ran on the earlier base's GDS (built at `d81d10d`, runs xdrc-6 and lu-1 to lu-6)
and were not run again on this layout.

## Targets and results: ECO revision, 133 MHz

Sign-off of the revision (run eco-9 at `a499373`, `signoff run signoff/copper_dme_eco.toml --record`, on the
layout of `make eco` at `96187a7`) uses the same locked limits, a period goal of 7.52 ns and a frozen table
whose start is the base.

| target | limit | measured | run, commit | state |
|---|---|---|---|---|
| main clock | 7.52 ns (133 MHz), cfg_clk 15.04 ns | setup slack +0.438 ns (slow), +2.279 ns (fast), hold +0.065 ns, both modes, every corner, 0 failing endpoints | eco-9, a499373 | met |
| ECO rounds | at most 3, each at most 3% of the base's instances (2,571) | 3 rounds, each empty: 0 added, resized or moved | `make eco` (eco-r5), 96187a7 | met; nothing was left to repair |
| frozen RTL, floorplan, pins, clock tree | unchanged from the base | layout byte-equal to the base's (DEF) | eco-9 frozen check, round budgets | open: sign-off judges a frozen table only against a changed layout |
| equivalence | each round proved equal to the synthesized netlist | 3 of 3 proved | eco-r5, 96187a7 | met |
| insertion delay | at most 3.0 ns on max RC after each round | 1.981 ns | round reports (eco-r5), 96187a7 | met |
| reset arcs (review finding S3) | as for the base, at 7.52 ns | hold +0.700 ns, crossing setup +0.654 ns; 129 port registers proved | rarc-6, own check of 96187a7 on its layout | met in the functional mode |
| electrical | Liberty's limits | every pin within them | eco-9, a499373 | met |
| static IR drop | 2% per rail | 0.108% | eco-9, a499373 | met |
| power | none set | 106.9 mW on the workload at 7.52 ns | eco-9, a499373 | recorded |
| mutants | 85% of 30 | 83.3% (same RTL and benches) | eco-9, a499373 | open, as for the base |

The 133 MHz revision is not signed off. Its verdict line (run eco-9) reads `SIGNOFF OPEN copper_dme_eco (not
signed off): 28 passed; open: mutants, frozen; not applicable: rebuilt, levels, faults, record`. The base
already meets 7.52 ns, so no round had work and the revision equals the base; nothing was slowed or left
unrepaired to give the rounds work.

Under the release bars (`--release`) an open item fails, and only the design's own twelve bench runs count
for the mutants. Run rel-b5 (base, at `a499373`) ends `SIGNOFF FAIL copper_dme (not signed off): 29 passed;
failed: mutants; not applicable: frozen, rebuilt, levels, faults`. Every other check passed, the record check
included (record *Release 1.1 sign-off runs*). Run rel-e5 (ECO revision, at `886e449`, which changes no
layout input or bench) ends `SIGNOFF FAIL copper_dme_eco (not signed off): 29 passed; failed: mutants,
frozen; not applicable: rebuilt, levels, faults`.

## RTL freeze

The RTL is frozen at commit `b69cda5`, which every layout and sign-off run of release 1.1 used. Run new-1 ran
the new benches on the RTL before it, to see them fail. Release 1.0's runs used the RTL of `570b775`, and
their records stay in `runs/`. The ECO revision changes no RTL.

## What is open

- The mutant score over all modules: 25 of 30 in runs base-11 and eco-9 against 26. Four survivors (4, 5, 12
  and 27) are each left undecided by sign-off's proof, which stops at 20 CPU seconds whatever the patience
  setting, so the item is listed as a tool item. The fifth (15) is set aside by sign-off's own rule in some
  runs and not in others on the same RTL: in run base-10 it was set aside and the check passed with 26 of 30,
  while the mutant check alone at the same commit (run mut-16), CI (ci-18 to ci-20), base-11, eco-9, rel-b5 and
  rel-e5 kept it as a survivor. Run again with sign-off 1.6d (runs mut-7, mut-9 to mut-17), the draw held the same
  five survivors, and with the bench's `seconds` entry raised the limit stayed (probe mut-8). The draw on the
  RTL of `b69cda5` adds two mutants in the new logic, which the runs added with it catch. Standing in,
  `make survivors` runs the fifteen bench runs with a monitor that finds none of the five differences stored
  or read (record *Surviving mutants: monitor over the bench runs*; run ci-20). That check covers the bench's
  inputs only, and is not a proof. At a release only the design's own twelve runs count, and they catch 25
  of 30.
- The ECO revision's frozen check: the rounds changed nothing, so there is no changed layout for sign-off to
  judge, and the 133 MHz revision is not signed off.
- Synthesis stays at 7.52 ns, because every netlist synthesized for 7.8125 ns left multiplier cones undecided
  in the equivalence proof (record *Base built to its own period*).
- The flow's timer reads output ports worse than sign-off, by 0.06 to 0.14 ns on release 1.0's layout (run
  corr-2) and by 0.066 ns at `scan_out[1]` on this one (run corr-3), where the port is among a scene's 20
  worst endpoints and the correlation script therefore exits 1. It is pessimistic only.
- Four of the twelve SRAM clock taps land off their 0.8 ns aim (0.48 to 0.93 ns ahead), since the shallower
  tree offers fewer tap points; hold repair covers the short leads and sign-off's checks pass.
- Review finding S3's reset arcs in scan shift are not judged by the reset-arc check: a reset pin's change
  would reach the outputs 8.218 ns after a shift cycle's output budget (run rarc-5), so the test program must
  hold both resets still while it shifts (*Copper-DME integration notes*, *Resets*). In the functional mode
  the arcs are covered (run rarc-5).
- Sign-off's RTL check rests 540 of 59,396 compare points on random cycles (its own note); the project's
  equivalence step is a full proof of the synthesized netlist against the RTL.
- Density: the block carries no fill, and the kit's density deck (run dens-3) finds Activ, Metal1 to Metal5
  and both top metals under their minimum densities (Metal2 to Metal5 also in 20 of the 800 um windows each).
  The top fills the block's area (*Copper-DME integration notes*, *Fill and density*); the block's timing
  figures carry no fill.
- The kit's extra DRC rules ran on release 1.0's layout and were not run again on this one (see below).
- The SRAM macros' insides, which sign-off takes as the kit's black boxes: the kit's extra rules cover them
  inside release 1.0's GDS (run xdrc-6), and `make kit-macros` runs the kit's main DRC rules and its LVS on each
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
| `make survivors` | the fifteen bench runs (the design's twelve and the three of sign-off's extra bench) with the surviving-mutant monitor, then its self-test |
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

The alternative floorplan's script (`runs/floorplan_alt.tcl`, run fp-alt) stays outside the build and CI and
runs at `9084fec`.
