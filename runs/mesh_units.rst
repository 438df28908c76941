Mesh node unit count from trial synthesis
=========================================

We synthesized the whole block for area, without timing constraints, once for each legal value of
``N_MESH_UNITS``, to set the sizing parameter. The sweep is ``tools/size_sweep.sh`` at commit
``570b775`` (RTL complete, all twelve macros in).

=============  ======  =========  ===========
N_MESH_UNITS   cells   registers  area (um2)
=============  ======  =========  ===========
1              70,963  18,478     2,365,034
2              74,918  18,845     2,416,473
3              78,019  19,170     2,460,863
4              83,075  19,682     2,527,980
=============  ======  =========  ===========

Area includes the twelve macros (965,000 um2 together).

Each extra unit adds about 4,000 cells, but most of the mesh fitter's area is the three-row mesh state
(3 rows x 32 nodes x 2 components of value and raw shift, in registers), which the units share out and
which does not depend on the unit count. One unit comes nearest to the planned 35,000 cells, so we set
``N_MESH_UNITS = 1``. Its fit takes about 6,560 cycles at K = 32 and a 32-tile lane (mesh fitter unit
bench), which the tile schedule absorbs, because the fit runs beside the next row's tiles.

The block is about twice the planned 35,000 cells at every unit count. The plan's estimate did not
count the mesh state, the normalizer's CORDIC pipeline (about 10,000 cells) and the warp's
interpolation (about 10,900 cells). At RTL freeze the planned size was corrected from the first estimate
to 71,000 cells, the count of one unit here, and the specification's limits were set to it.
