Floorplan against an alternative at global route
================================================

The committed floorplan stands six SRAM rows across the core, two macros a row on either side of an aligned
360 µm gap, with the logic in three bands between them. The architecture plan (section Floorplan) asks that it
be tested against at least one alternative at global route before it is kept. We compared it with the layout
of the routed base at commit ``62de117``. Its layout scripts are unchanged since ``8c74b4b`` apart from one
constraint check.

The alternative keeps the same die, core (2,374.08 x 1,980.72 µm, 1.2:1, 51.9% starting utilization), tracks
and pins, and moves only the twelve macros into two columns, one along each side of the core. The SRAM
supplies stand upright on Metal4, so every macro stays R0 or MX and its pin edge faces north or south. Each
column is stacked from south to north as one macro facing up, two back-to-back pairs and one macro facing down,
which leaves three 415.8 µm logic channels a side. These channels open onto one central region about 765 µm
wide. The loader's six macros form the west column and the engine's four with the mesh's two form the east
column. Each column stands one halo (20 µm) inside its core edge, so that the wires of the edge pins have a
corridor. ``runs/floorplan_alt.tcl`` reads the committed floorplan database, places the macros, lays and cuts
the rows again, and writes a new floorplan database. It runs in the layout tool with ``BASE_FLOORPLAN`` set
to the committed ``1_floorplan.odb`` and ``RESULTS`` to a build folder of its own. Scan swap, power grid, global placement, stitching,
placement, clock trees and the route stage up to its detailed route then ran on it unchanged, with 4 threads
(the base ran with 8).

Results
-------

==================================================  ======================  ======================
Figure                                              Committed (6 rows)      Alternative (columns)
==================================================  ======================  ======================
HPWL after global placement (µm)                    4,439,384               4,201,981
Setup WNS / TNS after the clock trees (ns)          -0.324 / -0.410         -0.223 / -0.223
Hold WNS after the clock trees (ns)                 +0.100                  +0.099
Mean register latency of ``clk``, slow (ns)         2.177                   2.385
Design area after the clock trees (µm²)             2,901,425               2,931,981
Global route overflow, first routes (tracks/edges)  19,980 / 13,702         18,831 / 15,028
Global route overflow, final (tracks/edges)         8 / 8                   417 / 199
Overflow on Metal2 (vertical)                       5                       398
Tightest area, share of what detail routing fills   87%                     95%
Global route wirelength (µm)                        7,446,823               7,357,538
Setup WNS / TNS at global route, 7.52 ns (ns)       -0.144 / -0.144         -0.088 / -0.088
Hold WNS / TNS at global route (ns)                 -0.088 / -0.566         -0.038 / -0.045
Setup WNS after repair at global route (ns)         +0.165                  +0.041
Overflow after repair at global route (tracks)      6 on 6 edges            319 on 176 edges
==================================================  ======================  ======================

In both layouts every overflowing edge still has free tracks below the layer adjustments, so neither has an
edge short of real tracks. The difference lies in where the wiring goes.

The committed floorplan's eight overflowing edges lie together in one spot, at x 1,332 to 1,390 µm and y 518 to
569 µm. This is where the east side of the central gap meets the top of the ``s01`` row. The nets there are
read data of ``u_engine.u_s0`` and ``u_loader.u_rw1`` and ``u_engine.read_info``.

The alternative's 183 congestion markers are almost all vertical (Metal2), in three places:

- the west corridor (x 0 to 29 µm, y 540 to 684 µm, usage 19 on capacity 15), with ``u_loader.ww_stage_data``,
  ``u_loader.u_st0.rdata``, ``u_loader.u_st1.rdata`` and ``u_loader.u_rw_framer.entry0``
- the east corridor (x 2,362 to 2,383 µm, y 540 to 1,447 µm, usage 32 on capacity 27), with
  ``u_engine.u_s1.rdata``, ``u_engine.u_s2.rdata``, ``mn_data[16]`` to ``mn_data[20]`` and a leaf clock net
- the inner end of ``u_loader.u_rw1`` (x 806 to 893 µm, y 533 to 562 µm), with its read data and that of
  ``u_loader.u_st1``

The macro obstructions cover Metal1 to Metal4 over the whole width of a column, and Metal5 runs east-west.
Every north-south wire between two channels of one side must therefore squeeze through the 20 µm corridor at
the core edge or go round through the central region. Part of the loader's write-window stage data
(``u_loader.ww_stage_data``) is registered in the south-west channel and read in the north-west one, and it
takes the west corridor. The east pins
(``wr_*`` and ``mn_*``, y 1,268 to 1,873 µm) now lie partly beside ``u_engine.u_s3`` and ``u_mesh.u_rs``,
so their wires join the east corridor.

The placements are shown in ``runs/copper_dme_routed.png`` (committed) and ``runs/floorplan_alt_placed.png``
(alternative, after the clock trees). In the alternative, the engine fills the south half and both lower east
channels, and the mesh and warp fill the centre and north. The loader's cells are drawn out in thin strips
along the pin edges of its macros, spread over the full height of the west side.

Decision
--------

We keep the committed floorplan. The columns save 1.2% of routed wire and read 0.056 ns better at global route
before repair. However, they leave 52 times the overflow (417 against 8 tracks), packed into the corridors at the
core edges, and the tightest area is at 95% against 87%. After the same repair, the committed
layout ends 0.124 ns better in setup (+0.165 against +0.041 ns). Its mean register latency is also 0.21 ns
shorter, which matters against the 2.7 ns insertion target. The gain in wire comes from the shorter reach of the
central region, and it does not make up for vertical wiring that the columns shut off on both sides.

Not checked
-----------

- Detailed route, router violations, extraction and sign-off were not run on the alternative, so its overflow
  was not followed into real violations.
- Only this one arrangement of the columns was tried. A wider corridor, different macros in each column, or
  pins moved to the channels were not tried.
- Static IR drop and the power grid over macros at the core edges were not analysed. The grid was built and
  its connectivity checked, as in every stage.
- The alternative ran with 4 threads and the base with 8, which can move the repair results by a few
  picoseconds.
