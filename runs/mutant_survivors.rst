Surviving mutants: monitor over the bench runs
==============================================

Sign-off's mutant check catches 25 of the 30 mutants drawn over all modules, one short of its bar. The five
survivors are each left undecided by sign-off's own equivalence proof, which stops at 20 CPU seconds a mutant;
with four times sign-off's patience (run ``mut-4``) the limit was unchanged. Three rounds of new bench runs
caught the CORDIC mutant and none of these five. We read each of them as a change that no input within the
specification can bring to an output. As the smallest check of our own that stands in for the undecided proofs,
``tests/survivors/run.sh`` (``make survivors``) runs the twelve runs of the top-level testbench with a monitor
bound beside the design.

For each survivor the monitor counts (a) the clock edges at which the mutated point would differ from the
design, and (b) the events that would store or read that difference. Any (b) event fails the run. The monitor
also checks its own model of the design against the design's signals (for example that ``rdata`` follows
``dout`` one edge later, and that ``outlier_max`` is 0 until it is first loaded), so that a wrong path or a
pipeline offset cannot pass as a zero.

=========  ====================================================  =========================================
survivor   point                                                 (b) counts
=========  ====================================================  =========================================
4          ``u_loader.u_ww_pair.order`` stuck at 1               warp edges, idle, both windows ready,
                                                                 order 0
5          ``~we_q`` stuck at 1 in ``u_engine.u_s3`` read        S3 data captured after a write and
           enable                                                before the next read
12         ``u_mesh.outlier_max`` not reset                      median tests that use a value taken
                                                                 before the first load
15         framer ``busy`` stuck at 1 in                         edges that would store the changed tag
           ``expect_tag_next``
27         bit 1 of the S3 write mask stuck at 1                 reads of a word whose high half a low-half
                                                                 write overwrote, before it is restored
=========  ====================================================  =========================================

Results (run ``surv-1``, commit ``5978578``), a/b per survivor::

  run            bench     s       4 a/b       5 a/b      12 a/b      15 a/b      27 a/b model
  workload       PASS      3   1190874/0    147648/0       314/0         0/0     49152/0     0
  reset_clk      PASS      1    145797/0     19994/0      1019/0         0/0      6656/0     0
  reset_both     PASS      2    133423/0     18456/0      1045/0         0/0      6144/0     0
  reset_phases   PASS      2    145269/0     18456/0      2009/0         0/0      6144/0     0
  east           PASS      1    104997/0     16149/0       603/0         0/0      5376/0     0
  stream_errors  PASS      2    157666/0     26915/0       320/0         0/0      8960/0     0
  tiles          PASS      1    148216/0     21532/0       314/0         0/0      7168/0     0
  uniform        PASS      1    143524/0     19994/0       314/0         0/0      6656/0     0
  control        PASS      1    124795/0     16149/0       626/0         0/0      5376/0     0
  lane_one       PASS      2    194556/0     36143/0       735/0         0/0     12032/0     0
  normalizer     PASS      2    186428/0     27684/0       320/0         0/0      9216/0     0
  buffers        PASS      2    191092/0     23070/0       314/0         0/0      7680/0     0
  SURVIVORS PASS

No difference is stored or read in any run. The mutated points of 4, 5, 12 and 27 do differ, often; that of 15
never does. The events that (b) watches for do occur in other forms (the workload captures S3 data 196,992 times
and makes 576 median tests), so the zeros are not from an idle design.

The runner fails when a run fails, times out or prints no count for a survivor. ``run.sh --self-test`` runs the
control case with survivor 5's condition inverted (reads tagged instead of writes), and fails as it must::

  control        FAIL      1    124795/0 16149/21546       626/0         0/0      5376/0     0
  SURVIVOR FAIL 5: 21546 events store or use the difference
  SELF-TEST PASS: the inverted survivor 5 condition failed the check

Limits of this check: it follows each difference only to the first register or read that would keep or use it,
and does not simulate the mutated design. It covers the twelve bench runs, not every input. It ran in the
team's simulator, not in the one that sign-off uses for the bench. The mutant score stays open in
``signoff/pending`` as a tool item.

Retry of the tool item (run ``mut-7``)
--------------------------------------

The mutant check was run again on its own, at ``aad7efa``, with the sign-off command as installed (1.6d):
``signoff run signoff/copper_dme.toml --only mutants -j 8`` with its own output folder. It drew the same 30 and
20 mutants and gave the same verdict in 451 s::

  OPEN  mutants      1 of 2 items passed, 451 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
          note: all: set aside by rule, without proof, and redrawn: 11. Each changes only a RAM's idle pins,
                unused reads or order of words, or scan mode

The survivors are again 4, 5, 12, 15 and 27. Each one's proof command still runs under a limit of 20 CPU
seconds (``prlimit --cpu=20`` in ``mutants/proofs/proofN.log.cmd``), and each log is empty, so every one of the
five proofs was stopped by that limit and none was decided. Sign-off's description of the check speaks of
about a minute. The item stays open as a tool item.

Probe of the proof's limit (run ``mut-8``)
------------------------------------------

The proofs' limit of 20 CPU seconds equals the ``seconds`` entry of the bench in ``design.json`` (20), which
sign-off's description shows without saying what it governs, while the set-aside analysis runs under 24 CPU
seconds. To learn whether the one follows the other, the mutant check was started again at ``21b7d15`` in a
scratch worktree with that entry set to 30 (the bench's measured 28.7 s of simulation in run ``base-7``),
``signoff run signoff/copper_dme.toml --only mutants -j 4 --out build/mutx30``. Its proof commands were written
with ``prlimit --cpu=20`` (23 of them) and ``--cpu=24`` (8) as before, so the limit does not follow that entry,
and the run was stopped once this was read, before any verdict. ``design.json`` is unchanged. Neither patience
(``mut-4``), the installed 1.6d (``mut-7``) nor that entry changes the limit.

Second retry of the tool item (run ``mut-9``)
---------------------------------------------

The check was run alone once more at ``d269791``, with sign-off 1.6d as installed, ``signoff run
signoff/copper_dme.toml --only mutants -j 8 --out build/mut9``. It took 442 s and read as before::

  OPEN  mutants      1 of 2 items passed, 442 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)

The survivors are again 4, 5, 12, 15 and 27 over all modules, and 96, 97 and 105 in control logic (17 of
20). Its proof commands carry ``prlimit --cpu=20`` (54) and ``--cpu=24`` (16), as in ``mut-7``. The item stays
open as a tool item.

Third retry of the tool item (run ``mut-10``)
---------------------------------------------

Run alone again at ``662adb5`` (no RTL, bench or configuration change since ``d269791``), with sign-off 1.6d as
installed, ``signoff run signoff/copper_dme.toml --only mutants -j 8 --out build/mut10``. It took 446 s::

  OPEN  mutants      1 of 2 items passed, 446 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)

The same survivors (4, 5, 12, 15, 27; control 96, 97, 105, 17 of 20) and the same proof limits
(``prlimit --cpu=20`` 54 times, ``--cpu=24`` 16 times). The item stays open as a tool item.

Fourth retry of the tool item (run ``mut-11``)
----------------------------------------------

Run alone again at ``901ef99`` (no RTL, bench or configuration change since ``d269791``), with sign-off 1.6d as
installed, ``signoff run signoff/copper_dme.toml --only mutants -j 8 --out build/mut11``. It took 464 s::

  OPEN  mutants      1 of 2 items passed, 464 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)

The same survivors (4, 5, 12, 15, 27; control 96, 97, 105, 17 of 20) and the same proof limits
(``prlimit --cpu=20`` 54 times, ``--cpu=24`` 16 times). The item stays open as a tool item.

Fifth retry of the tool item (run ``mut-12``)
---------------------------------------------

Run alone again at ``ab8cf3c`` (no RTL, bench or configuration change since ``d269791``), with sign-off 1.6d as
installed, ``signoff run signoff/copper_dme.toml --only mutants -j 8 --out build/mut12``. It took 398 s::

  OPEN  mutants      1 of 2 items passed, 398 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)

The same survivors (4, 5, 12, 15, 27; control 96, 97, 105, 17 of 20) and the same proof limits
(``prlimit --cpu=20`` 54 times, ``--cpu=24`` 16 times). The item stays open as a tool item.

Sixth retry of the tool item (run ``mut-13``)
---------------------------------------------

Run alone again at ``5c7a1d6`` (no RTL, bench or configuration change since ``d269791``), with sign-off 1.6d as
installed, ``signoff run signoff/copper_dme.toml --only mutants -j 8 --out build/mut13``. It took 424 s::

  OPEN  mutants      1 of 2 items passed, 424 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)

The same survivors (4, 5, 12, 15, 27; control 96, 97, 105, 17 of 20) and the same proof limits
(``prlimit --cpu=20`` 54 times, ``--cpu=24`` 16 times). The item stays open as a tool item.

Seventh retry of the tool item (run ``mut-14``)
-----------------------------------------------

Run alone again at ``e9dfdad`` (no RTL, bench or configuration change since ``d269791``), with sign-off 1.6d as
installed, ``signoff run signoff/copper_dme.toml --only mutants -j 8 --out build/mut14``. It took 397 s::

  OPEN  mutants      1 of 2 items passed, 397 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)

The same survivors (4, 5, 12, 15, 27; control 96, 97, 105, 17 of 20) and the same proof limits
(``prlimit --cpu=20`` 54 times, ``--cpu=24`` 16 times). The item stays open as a tool item.

Eighth retry of the tool item (run ``mut-15``)
----------------------------------------------

Run alone again at ``4e4dc1c`` (no RTL, bench or configuration change since ``d269791``), with sign-off 1.6d as
installed, ``signoff run signoff/copper_dme.toml --only mutants -j 8 --out build/mut15``. It took 379 s::

  OPEN  mutants      1 of 2 items passed, 379 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)

The same survivors (4, 5, 12, 15, 27; control 96, 97, 105, 17 of 20) and the same proof limits
(``prlimit --cpu=20`` 54 times, ``--cpu=24`` 16 times); the five survivors' proof logs are empty. The item
stays open as a tool item.

Retries on the mended RTL (runs ``mutpre``, ``mut-16``, ``base-10``, ``base-11``, ``mut-17``)
-----------------------------------------------------------------------------------------------

The RTL of ``b69cda5`` gives a new draw. It keeps the five survivors at the same points and adds two mutants
in the new logic: the loader's buffer-empty term inverted (22) and the lane hold stuck open (107, control).
With the twelve runs alone (run ``mutpre``, ``--only mutants``) both survived, and 24 of 30 were caught. With
the three runs of the mend as an extra bench and the held-``rw_`` part in ``warp_lost_row`` (run ``mut-16`` at
``796aa46``, ``--only lock,design,bench,coverage,mutants``) 22 and 107 were caught, and the score was 25 of
30 with the same five survivors and the same proof limits (``prlimit --cpu=20`` 53 times, ``--cpu=24`` 14
times, 51 empty proof logs).

The whole run ``base-10`` at the same commit set survivor 15 aside by sign-off's rule for reads that no output
uses, redrew it, and passed::

  PASS  mutants      2 of 2 items passed, 1645 s
          note: all: set aside by rule, without proof, and redrawn: 11, 15. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
          note: all: 83.3% by the design's own bench alone, which is what binds at a release

The held-``rw_`` part then moved to ``stream_errors``, one of the design's own runs (``a499373``). The whole
runs after it (``base-11``, ``eco-9``) and CI (``ci-19``) kept 15 as a survivor and read 25 of 30::

  OPEN  mutants      1 of 2 items passed, 1673 s
          note: all: set aside by rule, without proof, and redrawn: 11. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode

Sign-off's help says that this analysis may not finish on a large design, and the mutant then stays a
survivor. Whether it finished is the only difference seen between the runs, so the item stays open as a tool
item. The monitor of ``make survivors`` over all fifteen runs finds no survivor's difference stored or read
(run ``ci-19``).

The mutant check alone was tried again with sign-off 1.6d at ``7b84a03`` (run ``mut-17``, ``--only mutants -j
8``, 401 s). It drew the same 30 mutants, caught 25, set 11 aside and kept 4, 5, 12, 15 and 27 as survivors;
every proof command still carries ``prlimit --cpu=20``::

  OPEN  mutants      1 of 2 items passed, 401 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)

CI at ``cf0057d`` (run ``ci-20``) read the same score, and the monitor of ``make survivors`` again found no
difference stored or read, its self-test failing as it must.

Probe of survivor 4: a hold before a window's last beat (run ``surv-2``)
------------------------------------------------------------------------

The buffers run holds ``wr_ready`` low six beats before the end of a warped window. That stops the warp in
``WARP_RUN`` before the window is released, so the loader fills the other buffer but never the one in use. At
``901ef99`` we tried a hold before the last beat instead, which lets the warp release its window first. The
buffers case was changed in a scratch copy to add holds of 4,000 cycles before beats 767 and 1023 (the last
beats of windows taken from buffer 1 while buffer 0 holds the next one), and a trace of the warp state, the
buffers' full bits and order, and the stream counts was bound into the bench. Both were discarded afterwards,
and the committed case is unchanged. The run passed, and the trace around the first new hold reads
(cycle, warp state, full, order, release, ``wr_ready``, ``wr_`` and ``rw_`` beats)::

  233693 state 5 full 11 order 1 release 00 wr_ready 1 wr 767 rw 9003
  233694 state 5 full 11 order 1 release 00 wr_ready 0 wr 767 rw 9003
  233698 state 5 full 11 order 1 release 10 wr_ready 0 wr 767 rw 9003
  233699 state 5 full 01 order 0 release 00 wr_ready 0 wr 767 rw 9003
  233702 state 0 full 01 order 0 release 00 wr_ready 0 wr 767 rw 9006
  233703 state 1 full 01 order 0 release 00 wr_ready 0 wr 767 rw 9007
  233900 state 4 full 11 order 0 release 00 wr_ready 0 wr 767 rw 9204

The warp leaves ``WARP_DRAIN`` when the window's last beat enters its output stage, four cycles after the
release, whether or not ``wr_ready`` is high. It is back in ``WARP_IDLE`` for one cycle with a single window
full, and the refilled buffer is full again 198 cycles later, with the warp already in ``WARP_RUN``. Over the
whole run the warp was never idle with both windows available. It was idle with both full in four cycles, each
right after a dropped window, which the warp releases in that cycle. This agrees with the reason from the RTL:
the release comes four cycles before ``WARP_IDLE`` in every window of the run, and a window takes about 200
``rw_`` beats to fill, so no timing of ``wr_ready`` brings both windows to the idle warp. The same holds for
control survivor 97 (``&available`` stuck at 0 in ``pick_buf``). This is the fourth bench attempt on the
survivors, and it caught none. The run was made in the team's simulator (``tools/simulate.sh``) with seed 12.
