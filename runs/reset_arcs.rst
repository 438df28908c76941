Reset-arc timing (review finding S3)
====================================

Review finding S3 (*Copper-DME design review*, second round) says that port and crossing registers with an
asynchronous reset change their outputs through a reset-to-Q arc that no port budget or crossing path times.
The timer leaves these arcs out by default, and so does sign-off's timing. The design's answer is that every
such register is cleared through D at the clock edge at which its domain's synchronised reset falls
(``rst_early_n``, the synchroniser's middle stage, is low for the cycle before), so that the arc, when it
fires, repeats a value that D has already set.

``scripts/check_reset_arcs.tcl`` (``make check-reset-arcs`` on the base, ``make eco-check-reset-arcs`` on the
ECO revision; both in ``make signoff``) reads the routed database with its extraction, max RC at the slow
corner and min RC at the fast one, under both modes' constraints, enables the arcs, and times every path that
passes an asynchronous clear or preset pin into an output port or from one clock domain into the other:

- hold through the arcs, at every port and crossing, and setup on the crossings, are judged against the bar
  (0 ns);
- a port path whose setup misses is accepted only if it passes exactly one such arc and that register is
  proved already to hold its reset value: with its own domain's early reset held at 0 as a constant, beside
  the mode's constants (``scan_en`` and ``test_mode`` at 0), the register's D must propagate to its reset
  value, its scan enable to 0, and each clock gate on its clock path must be open (constant propagation on the
  routed netlist; an undecided value fails);
- the shift mode's figures are printed and not judged.

That the synchronised reset falls only after a cycle with the early reset low follows from the synchroniser's
shift register (``rst_sync_n`` is the stage after ``rst_early_n``), which the equivalence proof carries from the
RTL to the netlist; the check itself does not prove it.

Runs
----

All on the routed base built at ``d81d10d`` (run ``base-8``'s layout), with the check of ``835547b``.

======  ====================================================  ======  ===============================================
run     command                                               result  what it shows
======  ====================================================  ======  ===============================================
rarc-1  ``make check-reset-arcs``                             PASS    base at 7.8125 ns
rarc-2  ``make check-reset-arcs RESET_ARC_EARLY_LEVEL=1``     FAIL    the proof on a bad input: early reset held high
rarc-3  ``make check-reset-arcs RESET_ARC_MIN_SLACK_NS=2.0``  FAIL    the timing bars on a bad input: a bar of 2 ns
rarc-4  ``make eco-check-reset-arcs``                         PASS    ECO revision at 7.52 ns
======  ====================================================  ======  ===============================================

Run ``rarc-1`` (base, 7.8125 ns), the lines of the report; the shift mode's crossing classes, which reach no
endpoint, are left out here::

  registers 18773, asynchronous clear or preset pins 18761, period 7.8125 ns, bar 0.0 ns
  reset arcs func  slow       ports       setup  -2.631 ns (171 endpoints) <, to the proof  hold  +2.175 ns (171 endpoints)
  reset arcs func  slow       clk_to_cfg  setup  +3.057 ns (124 endpoints)  hold  +1.999 ns (124 endpoints)
  reset arcs func  slow       cfg_to_clk  setup  +1.680 ns ( 92 endpoints)  hold  +1.481 ns ( 92 endpoints)
  reset arcs func  fast       ports       setup  +1.268 ns (171 endpoints)  hold  +0.820 ns (171 endpoints)
  reset arcs func  fast       clk_to_cfg  setup  +5.781 ns (124 endpoints)  hold  +0.757 ns (124 endpoints)
  reset arcs func  fast       cfg_to_clk  setup  +5.191 ns ( 92 endpoints)  hold  +0.547 ns ( 92 endpoints)
  reset arcs shift shift_slow ports       setup  -7.414 ns (171 endpoints)  hold  +3.619 ns (171 endpoints)
  reset arcs shift shift_fast ports       setup  -3.066 ns (171 endpoints)  hold  +1.447 ns (171 endpoints)
  proof: 131 registers reset from u_rst_clk.stage[2]$_DFF_P_, early reset 0 at u_rst_clk.stage[1]$_DFF_P_/Q
  proof: 131 of 131 registers hold their reset value through D when their arc fires; 80 of 80 clock gates on their clock paths open
  reset arc check: PASS

What the figures say:

- Through the arcs, 131 ``clk`` outputs (``wr_data``, ``wr_tag``, ``mn_data``, ``mn_valid``, ``st_ready``,
  ``rw_ready``) would change up to 2.631 ns after their budget at the slow corner: the synchronised reset
  reaches their registers through a buffered net about 4.3 ns long (to the worst, ``wr_tag[4]``, a mux and 22
  buffers). Each of the 131 registers is proved to hold its reset value through D already, so the arc does
  not switch the port; the outputs fall through D, on the paths that sign-off times against the port budgets.
  Nothing in the layout was changed for this.
- Hold through the arcs is met at every port and crossing, at both corners, by 0.547 ns or more, so no arc can
  move an output or a crossing input before the hold window ends.
- The crossings meet setup through the arcs by 1.680 ns or more (1.388 ns at 7.52 ns, run ``rarc-4``).
- In scan shift the resets act straight from their ports, and a reset port's change would reach the outputs
  7.414 ns after a shift cycle's budget at the slow corner. The check does not judge shift: the test program
  holds both resets still while it shifts (*Copper-DME integration notes*, *Resets*).

Run ``rarc-4`` (ECO revision, 7.52 ns) reads the same but for the periods: ports -2.777 ns setup at the slow
corner, to the proof (132 registers proved, 81 clock gates open), crossings +2.764 and +1.388 ns, hold as
``rarc-1``; PASS.

The check seen to fail on bad inputs. With the early reset held at 1 (``rarc-2``), no D is constant::

  proof: 131 registers reset from u_rst_clk.stage[2]$_DFF_P_, early reset 1 at u_rst_clk.stage[1]$_DFF_P_/Q
  FAIL: u_warp.wr_tag[4]$_DFFE_PP0P_ (to wr_tag[4]): D is X, not 0; clock gate u_warp.u_clock_gate.u_cell is not open (GATE X, SCE 0)
  proof: 0 of 131 registers hold their reset value through D when their arc fires; 0 of 80 clock gates on their clock paths open
  reset arc check: FAIL

With a bar of 2 ns (``rarc-3``), the crossings' setup and hold and the ports' hold fail::

  reset arcs func  slow       cfg_to_clk  setup  +1.680 ns ( 92 endpoints) < FAIL  hold  +1.481 ns ( 92 endpoints) < FAIL
  reset arcs func  fast       ports       setup  +1.268 ns (171 endpoints) <, to the proof  hold  +0.820 ns (171 endpoints) < FAIL
  reset arc check: FAIL

Not covered: the reset-to-output arcs in scan shift (not judged, as above), and the registers whose arcs meet
the bar, which are timed but not proved to stay still.
