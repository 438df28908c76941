# Copper-DME

Copper-DME is the distortion mesh estimator of a web-press inspection SoC, for one 1,024-pixel lane of the
line-scan camera. Every 64 lines it takes a row of 32 scan tiles (32x32, 8-bit) and their 40x40 reference
windows, measures each tile's shift against the reference by phase correlation (a pipelined 32-point FFT,
a unit-magnitude cross-power normaliser and a parabolic peak fit), rejects outliers and relaxes a smooth mesh
over three tile rows, and resamples a second pass of the reference windows through that mesh. The warped
reference and the mesh nodes go east to the defect comparator. It is one flat block, `copper_dme`, in IHP
SG13G2, with twelve SRAM macros. The base revision is built for 128 MHz, and the 133 MHz revision is to be
reached by timing ECO rounds on the routed base. Neither revision is signed off yet (see the table below).

![Routed base: macros in light grey; cells coloured by unit (orange loader, blue transform engine, purple peak fitter, green mesh fitter, red warp, yellow register file, grey unnamed logic)](runs/copper_dme_routed.png)

## Targets and results

Figures come from the base revision's whole sign-off run `base-2` (runs/signoff_base_2.rst) at commit
`15787fb`, unless the row says otherwise. Sign-off corners: slow 1.08 V 125 C, typical, fast 1.32 V -40 C,
5% OCV, extracted parasitics.

| target | limit | measured | source | state |
|---|---|---|---|---|
| main clock, base | 7.8125 ns (128 MHz) | setup slack +0.840 ns, hold +0.097 ns, every mode and corner | base-2 | met |
| main clock, ECO | 7.52 ns (133 MHz) | setup slack +0.679 ns, hold +0.097 ns, every mode and corner; round 1 touched 0 of 88,093 instances (budget 3%) | whole ECO sign-off `eco-2` (runs/eco_round1.rst) | met; SIGNOFF OPEN on mutants and the frozen check |
| tile interval | at most 6,400 cycles | 6,246 | bench `workload` (`FIGURE tile_cycles`) | met |
| row interval | at most 207,500 cycles | 199,872 | bench `workload` (`FIGURE row_cycles`) | met |
| insertion delay | at most 3.0 ns (plan 2.7 ns) | clk registers 1.77 to 2.49 ns, slow corner | `make check-clocks`, routed base | met |
| SRAM clock tap | about 0.8 ns ahead | 0.73 to 0.90 ns ahead | flow/cts.tcl report, routed base | met |
| static IR drop | 2% per rail, this level's share of 3% | VDD 0.10%, VSS 0.11% | base-2 | met |
| outline | rectangle 1.2:1, 52% start | core 2,374 x 1,981 um (1.199:1), 51.9% at the floorplan | `make check-floorplan` | met |
| layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | as required | base-2 routing, `make check-floorplan` | met |
| cells | first estimate about 35,000; plan corrected at RTL freeze to 71,000 (sign-off allows 1.5 times) | 70,511 synthesized, 83,294 placed instances | synthesis log, placement | met against the corrected plan; the estimate left out the mesh state in registers, the CORDIC pipeline and the warp's interpolation (runs/mesh_units.rst) |
| mutants | 85% of 30, 70% of 20 in control | 80% (24 of 30), 85% (17 of 20) | base-2 | open, see signoff/pending |
| coverage | 90% lines and branches | passed | base-2 | met |

The base's verdict is SIGNOFF OPEN: every check passes except the mutant score over all modules, which stands
in `signoff/pending` with its cause. The design is therefore not signed off. The kit's extra DRC rules were left
out, as sign-off's release leaves them out over 10,000 cells; the first whole run (`base-1`) stopped them
after 90 minutes without an end.

## RTL freeze

The RTL is frozen at commit `570b775`, the one that every run above used. From there on an RTL change needs a
reason from a report, a review or a failing test, and the ECO revision changes none.

## What is open

- The mutant score over all modules (24 of 30). Each survivor was traced through the RTL: five change no
  output for any input within the specification, and the sixth changes one normaliser output by 1 LSB on a
  few thousand of 1.6e9 inputs, which no tile reaches so far. The reasoning is in `signoff/pending`.
- The ECO revision's whole sign-off (`eco-2`) is SIGNOFF OPEN on the same mutant score and on the frozen
  check, which sign-off cannot judge because round 1 changed nothing (a `tool:` row in `signoff/pending`;
  `scripts/eco_budget.py` stands in). Its GDS is byte-identical to the base's.
- The kit's extra DRC rules are left out (`[decks] extra_rules = false`), as sign-off's release does over 10,000
  cells.

## Building

The flow needs the installed tools named in `tools/README.rst` (synthesis, place and route, simulation and
equivalence) and the sign-off command `signoff`, with the IHP SG13G2 kit in `$PDK_ROOT`.

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: lock, design, bench, coverage and mutants under sign-off, the flow through placement, equivalence, early sign-off and the floorplan check |
| `make place` | synthesis, floorplan, scan swap, power grid, global placement, scan stitching, placement |
| `make finish` | clock trees, routing, fill, final database, netlists, SPEF, LEF, Liberty per corner and GDS |
| `make signoff` | the routed base, the project's own checks, then `signoff run signoff/copper_dme.toml` |
| `make eco` | ECO round 1 on a copy of the routed base (`eco/`), with its own sign-off in `signoff/copper_dme_eco.toml` |

`build/` is scratch and is never committed. Each stage reruns only when the content of its inputs changes.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; SRAMs, clock gates and reset synchronisers behind wrappers |
| `tb/`, `tests/cases/` | the top-level testbench and its generated cases (`tests/cases/gen_cases.py`) |
| `tests/unit/`, `tests/scan/`, `tests/xcheck/` | unit benches, the scan shift simulation, the four-state reset check |
| `model/` | the bit-exact reference model and scene generator |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/`, `eco/`, `scripts/` | layout stages, the ECO round, the project's own checks and the layout picture |
| `signoff/`, `design.json`, `designs/` | sign-off configurations, locked limits, pending items |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table, run records, the layout picture |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |

The level is flat, so flat timing across a hierarchy does not apply.
