Timing correlation with sign-off at 7.52 ns
============================================

The routed base (the layout that sign-off ran as ``copper_dme_eco``, 6_final of ``build/copper_dme_eco``) is
timed in the layout tool at 7.52 ns on sign-off's own parasitics, max RC at the slow corner and min RC at the
fast one. Before this change the flow read +0.164 ns of setup slack at the slow corner (+0.443 ns with scan
enable held off), where sign-off reads +0.679 ns. After it, the flow reads +0.681 ns.

How the comparison is made
--------------------------

``scripts/timing_correlation.tcl`` reads the layout, loads sign-off's SPEF files by corner through
``read_modes``, and writes the 20 worst setup and hold endpoints of each mode and corner with their slack.
``scripts/timing_correlation.py`` looks up sign-off's slack at the same endpoints in its ``setup.rpt`` and
``hold.rpt``, and in ``sta.tsv`` for endpoints that the reports leave out, and exits 1 if any difference is
over 0.05 ns::

  RESULTS=build/corr THREADS=8 CLK_PERIOD_NS=7.52 PDK_ROOT=/opt/pdk FLOW_HOME=/opt/orfs/flow \
    CORRELATION_LAYOUT=build/copper_dme_eco/6_final.odb SIGNOFF_RUN=build/signoff/copper_dme_eco \
    taskset -c 0-7 laypnr -threads 8 -no_splash -exit scripts/timing_correlation.tcl
  python3 scripts/timing_correlation.py build/corr/timing_correlation.tsv build/signoff/copper_dme_eco

The paths were compared stage by stage (clock latency, pessimism removal, derates, SRAM arcs and the early
SRAM clock tap, scenes, parasitics). Derates, uncertainty, the SRAM arcs and the early tap time alike in both
tools once the loads agree: the hold end at ``u_loader.u_rw0.u_macro/A_DIN[2]`` reads +0.0974 ns against
sign-off's +0.0973 ns at the fast corner, and the pessimism removed on the worst recovery path is 0.039 ns in
both.

Causes
------

- **Scan enable left free.** ``read_constraints`` took the case value off ``scan_en``, so shift paths were
  held to the functional period. Holding it as the functional mode does takes the slow corner from +0.164 to
  +0.443 ns.
- **Liberty release.** Sign-off times the cells with the platform's Liberty (revision 0.1.3), the flow with the
  kit's (0.1.4), which gives each input pin a range of loads. The flow took the top of the range for late edges
  and the bottom for early ones. The ``sg13g2_inv_16`` input reads 0.0309 to 0.0485 pF against 0.0420 pF, so the
  net of ``clkbuf_0_clk`` loaded 81.4 fF late and 63.8 fF early where sign-off has 74.9 fF. The launch clock came
  late and the capture clock early, and pessimism removal gave back only the shared part. With the platform's
  views the slow corner reads +0.635 ns.
- **Constraints read ahead of the parasitics.** The port budgets count from the register nearest the mean
  clock latency (``at_mean_arrival``). Read on bare wires, it picked ``u_engine.direct_data[10]`` at 2.319 ns,
  where sign-off picks ``u_peak.east_q[15]`` at 2.275 ns, so every port path lost 0.044 ns. Read after the
  SPEF, the slow corner reads +0.681 ns.
- **Extraction in the flow.** ``flow/finish.tcl`` extracts once with the platform's rules, without via
  resistance, and reads that file at both corners. On that file the same layout reads +0.881 ns at the slow
  corner, up to 0.20 ns better than sign-off on the same paths.

Fix
---

``read_modes`` in ``flow/common.tcl`` sets up the modes ``func`` and ``shift`` from the two SDC files, each
with a scene at the slow and fast corners (``slow``, ``fast``, ``shift_slow``, ``shift_fast``). It reads the
SPEF files (optional, ``{slow FILE fast FILE}``) ahead of the constraints. The strict object queries and the
clock tree handling of ``read_constraints`` are kept, and ``read_constraints`` no longer frees ``scan_en``.
The place, clock tree, route and finish stages read the modes ahead of their timing repair, so
``repair_timing -setup`` and ``-hold`` work on all four scenes. Each stage's slack file gains one line per
scene (``report_scenes``).

Every layout script, the timing views and the clock check now read the platform's cell Liberty alone.
Synthesis keeps the kit's, since the netlist mapped with the platform's could not be proved equal to the RTL. The comparison was run again after that change and gave the same slack at every
endpoint to 0.1 ps.

Results
-------

Worst slack in ns at 7.52 ns on sign-off's parasitics. Before is the flow's view (scan enable free), so it has
one column for both modes:

=============  ==============  ==============  ==============  ==============
Scene          Setup before    Setup after     Setup sign-off  Hold after
=============  ==============  ==============  ==============  ==============
func, slow     +0.164          +0.681          +0.679          +0.171
func, fast     +1.987          +2.447          +2.446          +0.071
shift, slow    +0.164          +13.799         +13.796         +0.171
shift, fast    +1.987          +17.424         +17.423         +0.071
=============  ==============  ==============  ==============  ==============

Hold before was +0.071 ns (slow) and +0.010 ns (fast), and sign-off reads +0.173 ns (slow) and +0.097 ns
(fast) in both modes. At the base period (7.8125 ns, the constraints read again without ``CLK_PERIOD_NS``) the
flow reads +0.841 ns (slow) and +2.593 ns (fast) against sign-off's +0.840 ns and +2.592 ns.

The 20 worst endpoints of the flow after the change, in ns. Internal endpoints agree within 0.004 ns in every
scene, shift included. Output ports do not (see below).

Slow corner, setup (func):

====================================================  ========  ========  ========  ================
Endpoint                                                Before     After  Sign-off  After - sign-off
====================================================  ========  ========  ========  ================
``u_loader.u_st_framer.entry0[71]$_DFFE_PP_/D``         0.4450    0.6805    0.6791           +0.0014
``u_rst_clk.stage[0]$_DFF_P_/D``                        0.6168    0.7185    0.7167           +0.0018
``u_loader.u_write_gate.u_cell/GATE``                   0.5715    0.7432    0.7416           +0.0016
``u_warp.u_sample.twist_q[8]$_DFF_P_/D``                0.4425    0.7479    0.7491           -0.0012
``u_loader.u_st_framer.entry0[65]$_DFFE_PP_/D``         0.5234    0.7668    0.7657           +0.0011
``u_engine.u_fft.u_twiddle1.out_im[14]$_DFF_P_/D``      0.4515    0.8254    0.8255           -0.0001
``u_warp.u_sample.twist_q[7]$_DFF_P_/D``                0.5755    0.8809    0.8821           -0.0012
``u_engine.u_fft.u_twiddle1.out_im[15]$_DFF_P_/D``      0.5030    0.8873    0.8875           -0.0002
``u_loader.u_rw_framer.entry0[65]$_DFFE_PP_/D``         0.6554    0.8911    0.8895           +0.0016
``u_loader.u_st_framer.entry0[79]$_DFFE_PP_/D``         0.6475    0.8930    0.8918           +0.0012
``u_loader.u_st_framer.entry0[70]$_DFFE_PP_/D``         0.6546    0.9011    0.8999           +0.0012
``_057389_/A0``                                         0.8032    0.9062    0.9047           +0.0015
``_058046_/A0``                                         0.8032    0.9063    0.9047           +0.0016
``_057377_/A0``                                         0.8033    0.9064    0.9048           +0.0016
``u_loader.u_st_framer.entry0[66]$_DFFE_PP_/D``         0.6780    0.9209    0.9198           +0.0011
``u_mesh.u_median.a_addr[0]$_DFFE_PP0P_/D``             0.7309    0.9288    0.9289           -0.0001
``u_loader.u_st_framer.entry0[68]$_DFFE_PP_/D``         0.6850    0.9314    0.9302           +0.0012
``u_warp.u_mesh.column_value[1][1][16]$_DFFE_PP_/D``    0.6039    0.9392    0.9397           -0.0005
``u_mesh.u_median.a_addr[1]$_DFFE_PP0P_/D``             0.7435    0.9431    0.9432           -0.0001
``u_warp.u_sample.twist_q[9]$_DFF_P_/D``                0.6479    0.9453    0.9465           -0.0012
====================================================  ========  ========  ========  ================

Slow corner, hold (func):

================================================  ========  ========  ========  ================
Endpoint                                            Before     After  Sign-off  After - sign-off
================================================  ========  ========  ========  ================
``u_engine.u_s1.rdata[52]$_DFF_P_/SCD``             0.0711    0.1713    0.1725           -0.0012
``u_engine.u_s1.rdata[54]$_DFF_P_/SCD``             0.0814    0.1816    0.1829           -0.0013
``u_engine.u_s1.wdata_q[53]$_DFF_P_/SCD``           0.1075    0.2030    0.2039           -0.0009
``wr_data[20]``                                     0.0987    0.2460    0.4228           -0.1768
``wr_data[28]``                                     0.1005    0.2477    0.4245           -0.1768
``wr_data[36]``                                     0.1050    0.2523    0.4291           -0.1768
``wr_data[11]``                                     0.1090    0.2563    0.4330           -0.1767
``wr_data[37]``                                     0.1116    0.2600    0.4368           -0.1768
``wr_data[29]``                                     0.1126    0.2610    0.4377           -0.1767
``wr_data[4]``                                      0.1146    0.2619    0.4386           -0.1767
``wr_data[44]``                                     0.1188    0.2672    0.4439           -0.1767
``u_bridge.cfg_quality_min[15]$_DFFE_PP0P_/SCD``    0.1735    0.2672    0.2680           -0.0008
``u_engine.u_s1.wdata_q[63]$_DFF_P_/SCD``           0.1667    0.2675    0.2686           -0.0011
``wr_data[35]``                                     0.1193    0.2676    0.4443           -0.1767
``wr_data[27]``                                     0.1193    0.2677    0.4444           -0.1767
``u_mesh.u_median.load_word[59]$_DFFE_PP_/SCD``     0.1960    0.2699    0.2703           -0.0004
``wr_data[12]``                                     0.1228    0.2701    0.4468           -0.1767
``wr_data[21]``                                     0.1272    0.2754    0.4522           -0.1768
``u_bridge.cfg_lambda[1]$_DFFE_PP0P_/SCD``          0.1843    0.2778    0.2785           -0.0007
``wr_data[5]``                                      0.1298    0.2783    0.4550           -0.1767
================================================  ========  ========  ========  ================

Fast corner, setup (func):

===============================================  ========  ========  ========  ================
Endpoint                                           Before     After  Sign-off  After - sign-off
===============================================  ========  ========  ========  ================
``u_rst_clk.stage[0]$_DFF_P_/D``                   2.3900    2.4465    2.4461           +0.0004
``_057389_/A0``                                    2.4626    2.5200    2.5195           +0.0005
``_058046_/A0``                                    2.4627    2.5200    2.5196           +0.0004
``_057377_/A0``                                    2.4628    2.5201    2.5197           +0.0004
``u_loader.u_write_gate.u_cell/GATE``              2.6009    2.6929    2.6923           +0.0006
``u_peak.zero_line[24][2]$_DFF_P_/SCD``            2.6379    2.7322    2.7324           -0.0002
``u_loader.u_st_framer.entry0[65]$_DFFE_PP_/D``    2.6325    2.7537    2.7530           +0.0007
``u_loader.u_st_framer.entry0[71]$_DFFE_PP_/D``    2.6399    2.7567    2.7561           +0.0006
``rw_ready``                                       2.6884    2.7581    2.8307           -0.0726
``u_loader.u_rw_framer.entry0[65]$_DFFE_PP_/D``    2.6581    2.7740    2.7735           +0.0005
``u_peak.zero_line[25][0]$_DFF_P_/SCD``            2.6840    2.7783    2.7777           +0.0006
``u_loader.u_st_framer.entry0[70]$_DFFE_PP_/D``    2.6692    2.7928    2.7920           +0.0008
``u_loader.u_st_framer.entry0[79]$_DFFE_PP_/D``    2.6748    2.7983    2.7975           +0.0008
``u_loader.u_st_framer.entry0[66]$_DFFE_PP_/D``    2.6749    2.7986    2.7981           +0.0005
``u_loader.u_st_framer.entry0[68]$_DFFE_PP_/D``    2.6775    2.8022    2.8016           +0.0006
``st_ready``                                       2.7500    2.8188    2.8916           -0.0728
``u_loader.u_rw_framer.entry0[69]$_DFFE_PP_/D``    2.7065    2.8207    2.8200           +0.0007
``u_loader.u_rw_framer.entry0[77]$_DFFE_PP_/D``    2.7083    2.8215    2.8211           +0.0004
``u_loader.u_st_framer.entry0[72]$_DFFE_PP_/D``    2.6970    2.8271    2.8266           +0.0005
``u_loader.u_rw_framer.entry0[76]$_DFFE_PP_/D``    2.7160    2.8302    2.8294           +0.0008
===============================================  ========  ========  ========  ================

Fast corner, hold (func):

===============  ========  ========  ========  ================
Endpoint           Before     After  Sign-off  After - sign-off
===============  ========  ========  ========  ================
``mn_data[18]``    0.0121    0.0710    0.1465           -0.0755
``mn_data[34]``    0.0116    0.0711    0.1466           -0.0755
``mn_data[26]``    0.0130    0.0719    0.1474           -0.0755
``mn_data[16]``    0.0136    0.0722    0.1477           -0.0755
``mn_data[39]``    0.0131    0.0728    0.1483           -0.0755
``mn_data[41]``    0.0138    0.0730    0.1485           -0.0755
``mn_data[44]``    0.0140    0.0731    0.1486           -0.0755
``mn_data[38]``    0.0153    0.0736    0.1491           -0.0755
``mn_data[45]``    0.0155    0.0746    0.1501           -0.0755
``mn_data[31]``    0.0153    0.0750    0.1505           -0.0755
``mn_data[32]``    0.0162    0.0754    0.1509           -0.0755
``mn_data[28]``    0.0163    0.0754    0.1509           -0.0755
``mn_data[30]``    0.0167    0.0758    0.1513           -0.0755
``mn_data[19]``    0.0170    0.0763    0.1518           -0.0755
``mn_data[37]``    0.0174    0.0764    0.1519           -0.0755
``mn_data[43]``    0.0178    0.0766    0.1521           -0.0755
``mn_data[21]``    0.0174    0.0770    0.1525           -0.0755
``mn_data[20]``    0.0174    0.0771    0.1526           -0.0755
``mn_data[24]``    0.0185    0.0774    0.1529           -0.0755
``mn_data[36]``    0.0189    0.0779    0.1534           -0.0755
===============  ========  ========  ========  ================

Sign-off's own worst hold ends at the fast corner are internal, and the flow reads them within 0.001 ns
(``u_loader.u_ww1.wdata_q[63]$_DFF_P_/D`` +0.0974 against +0.0973, ``u_loader.u_rw0.u_macro/A_DIN[0]``
+0.1028 against +0.1027).

Repair in the stages was tried in ``build/corr`` on the base's current 4_cts and 3_3_place databases at
7.52 ns, with estimated wires. On 4_cts no end failed; setup repair resized 4,733 cells and took out 1,134
buffers net (area 0.5 % lower, setup +0.340 to +0.312 ns), and hold repair found nothing to do. Setup repair
on 3_3_place went from +0.606 to +1.007 ns. In a test with a copy of the shift constraints at 6.5 ns and func
at 12 ns, only ``shift_slow`` failed (-3.098 ns), and setup repair ended at +0.037 ns::

  slow       func  setup wns   2.141 tns     0.000  hold wns   0.307 tns     0.000
  shift_slow shift setup wns   0.037 tns     0.000  hold wns   0.307 tns     0.000

On the base with the 550 um clock tree (run ``corr-2``)
-------------------------------------------------------

The comparison was run again on the ECO revision's layout of ``d81d10d`` (equal to base-7's) against sign-off's
run ``eco-7`` at 7.52 ns, with the commands above (``SIGNOFF_RUN`` pointing at a copy of that run's folder).
``scripts/timing_correlation.py`` passed: largest difference 0.0041 ns over the 20 worst endpoints of each of
the eight scenes, and no output port among them.

=====================  ============  ============  =====================
scene and check        flow worst    sign-off      largest difference
=====================  ============  ============  =====================
func, slow, setup      +0.4852       +0.4851       0.0009
func, slow, hold       +0.1283       +0.1279       0.0006
func, fast, setup      +2.2946       +2.2945       0.0041
func, fast, hold       +0.0631       +0.0633       0.0003
shift, slow, setup     +13.2983      +13.3007      0.0025
shift, slow, hold      +0.1283       +0.1279       0.0006
shift, fast, setup     +17.1818      +17.1817      0.0001
shift, fast, hold      +0.0631       +0.0633       0.0003
=====================  ============  ============  =====================

The output ports were timed separately in the flow, on the same layout and parasitics, and looked up in
sign-off's ``sta.tsv`` (func mode, slack in ns, flow against sign-off)::

  port           slow setup        slow hold         fast setup        fast hold
  rw_ready       1.9568 / 2.0837   1.0106 / 1.1353   2.9474 / 3.0049   0.3277 / 0.3851
  wr_data[20]    2.6181 / 2.7549   0.5180 / 0.6537   3.1558 / 3.2141   0.1774 / 0.2439
  mn_data[18]    3.3508 / 3.4874   0.5172 / 0.6532   3.9295 / 3.9922   0.1505 / 0.2130

The flow still reads the output ports worse, now by 0.125 to 0.137 ns at the slow corner and 0.057 to 0.066 ns
at the fast one (0.177 and 0.076 ns on the earlier tree). At the slow corner it is about 7% of the mean
register latency on both trees (0.177 of 2.50 ns, 0.13 of 1.69 ns), as the cause above would give.

Open items
----------

- **Output ports.** The layout tool times an output delay with ``-reference_pin`` against the reference
  register's capture-side arrival (late for hold, early for setup, less pessimism removal); sign-off takes
  the arrival of the data side (early for hold, late for setup). The flow therefore reads every output end
  worse, by 0.177 ns at the slow corner and 0.076 ns at the fast one, hold and setup alike (0.125 to 0.137 ns
  and 0.057 to 0.066 ns on base-7's layout, run ``corr-2``). It cannot be taken
  out in the flow without changing the constraints, and it errs on the safe side: hold repair with its 0.1 ns
  margin will pad ``mn_data`` by about 0.03 ns more than sign-off needs.
- **The flow's extraction.** The layout tool's own extractor, given sign-off's recipe (the kit's
  ``IHP_rcx_patterns.rules``, via resistances, capacitance scaled by 1.12 and 0.88), reads +0.652 ns at the slow
  corner and differs by up to 0.086 ns on the 20 worst setup paths. OpenROAD's extractor with the same recipe on
  6_final.def writes sign-off's SPEF line for line. ``flow/finish.tcl`` is unchanged here and still reads its one
  nominal file at both corners.
- Not run: the whole flow from placement with ``read_modes``, the typical corner, and the timing models of
  ``flow/views.tcl``, which now see ``scan_en`` held at 0.
