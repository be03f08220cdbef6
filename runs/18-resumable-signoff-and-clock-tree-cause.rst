Resumable sign-off build, the release rebuild F11 and the clock tree's cause
===========================================================================

make signoff across working sessions
------------------------------------

F10's stages took about nine hours of run time from synthesis to the end of
timing ECO round 5, and sign-off (about 100 minutes) and the own checks
(about 45) come on top. A working session here ends after eight hours and
stops every run, so ``make signoff`` as it stood (empty the flow build, then
one route target that runs detailed routing, the route ECO and all five
rounds) could not finish.

From 31ed2fc the route stage is a chain of saved databases: detailed
routing (``5_2_route_drt``), the route ECO (``5_2_route_eco``), rounds 1 to
4 (``5_2_route_eco1`` to ``5_2_route_eco4``) and round 5 (``5_2_route``).
``make -n route`` prints the same commands in the same order as before. The
flow build holds a stamp of the commit, the uncommitted changes to tracked
files outside runs/ and ``FLOW_CORES``. ``make signoff`` empties the build
only when the stamp differs, so the same command on the same clone resumes
from the last database saved. Sign-off now runs with ``-j`` and ``-D flow``,
beside ``make own-checks``.

The stamp does not cover untracked files, tool versions or the PDK, and a
resumed run trusts the databases that the stopped one saved; a database
cut short by a stop during its write (a few seconds a stage) would be taken
as done. Neither was seen.

The sign-off run moved to a target of its own (``signoff-run``) whose
recipe holds no ``$(MAKE)``, so ``make -n signoff`` now only prints it. A
dry run with ``SIGNOFF`` set to ``echo`` printed the sign-off line and left
runs/signoff.csv unchanged (the hazard listed in runs/17).

F11: the release rebuild
------------------------

A fresh clone of 31ed2fc, outside the working checkout, runs
``make signoff FLOW_CORES=12 JOBS=8``, started at 15:13 with nothing else
on the machine but one three-thread helper. Up to global routing it
repeats F10::

    stage        F11 (12 threads)                        F10
    placement    3_place.odb md5 3592988e...              same checksum
    tree         -0.440 ns (TNS -2.118), hold +0.049      same
    global route -4.649 ns before repair, -0.753 after    same
    detailed     34,976 violations after iteration 0     same

The route ECO repeated F10's marker counts. From round 1 on the figures
part from F10's, since F10's route stage ran before the extraction fix of
cf8364d (the fast corner's hold at the start of round 1 reads -0.029 ns
against -0.025 ns). Each round's result as the next extraction reads it
(flow's SDC of the global route, both corners loaded)::

    saved database       F11 setup / hold / TNS (ns)   F10 (rounds 1 to 4 of F10E4)
    5_2_route_eco        -0.912 / -0.029 / -8.881      -0.912 / -0.025 / -8.837
    5_2_route_eco1       -3.307 / +0.049 / -31.737     -3.375 / +0.050 / -28.738
    5_2_route_eco2       -0.427 / +0.049 / -5.755      -0.441 / +0.051 / -4.696
    5_2_route_eco3       -0.047 / +0.037 / -0.071      -0.129 / +0.041 / -0.242
    5_2_route_eco4       -0.062 / +0.052 / -0.197      -
    6_final              +0.029 / +0.053 /  0.000      +0.018 / +0.047 /  0.000

Round 1 ends near -3.3 ns in both. On F10 that came from chains of
``rebuffer*`` cells strung by the repair (runs/16), which round 2 removes;
F11's worst path after round 1 was not read. Stage times at twelve threads:
synthesis to global route 64 minutes, detailed routing 45, route ECO 55,
round 1 77, round 2 44, round 3 47, round 4 24, round 5 23, the final stage
(fill, stream, extraction at both corners) 22, hand-off 7. Round 4 ended 15
ps worse than round 3 as the next extraction reads it; round 5 closed
setup. The last line (``6_final``) is the final stage's own extraction with
the final SDC (F10E5 in the right column; F10's round 4 was read only that
way, as F10E4's +0.009 ns, so its row has a dash). Sign-off and the own
checks had started (22:02) when the session's end stopped them; the same
command on the same clone resumed at the hand-off (next section).

The clock tree's cause
----------------------

The own clock-tree check reads 3.115 ns of largest insertion at slow on
F10E5, against 2.50 ns. runs/17 and the documents said that the largest
insertion and the skew include the 45 registers whose clocks the timing
ECO delays on purpose, and a figure of 2.616 ns without them. Walking each
sink's clock path on F10E5's final database and SPEF (one corner per
session, the check's own arrival property, 8,503 sinks, figures equal to
the check's) shows otherwise. The latest sink is the clock pin of the SRAM
``u_cmc.u_hist6.u_sram``. Leaving the 45 out changes neither figure. The
registers alone, without those 45 and the 13 SRAMs, span 1.894 to 2.747 ns
(skew 0.853 ns) at slow and 0.830 to 1.343 ns (0.513 ns) at fast. The 2.616
ns figure was wrong and is gone from the documents.

Arrival split at slow, ns::

    sink                                arrival  port+root  delay bufs  tree bufs  gate   wire
    u_loop.phase_rate_q[42] (earliest)  1.894    0.203      0.462 (4)   1.073 (7)  -      0.155
    u_cmc.macro_write[3] (median)       2.213    0.203      0.462 (4)   1.285 (8)  -      0.262
    CMC channel 31 (latest register)    2.747    0.203      0.442       1.365      0.282  0.454
    u_cmc.u_hist6.u_sram (latest)       3.115    0.203      1.323 (10)  0.907 (4)  -      0.681

Causes, largest first:

- The global-route stage's channel exits move tree buffers after the tree
  has been balanced. On F10's own global-route database the tree reads
  3.692 ns of largest insertion and 1.778 ns of skew, against 2.937 and
  0.690 ns at the tree stage (placement estimates). flow/channel_exits.tcl
  alone on the tree's database gives the same within 5 ps and moves 145
  clock drivers. The tree builder had hung the clock pins of
  ``u_hist5``, ``u_hist6`` and ``u_hist7`` (two channels) on one leaf, and
  the exits moved that leaf 400 um to the column's edge, behind ten delay
  buffers sized for its old place.
- The tree builder clusters macro clock pins and clock gates up to 1,569 um
  across. The 33 CMC clock gates stand within about 100 x 110 um but hang
  on ten leaves whose arrivals lie 0.46 ns apart, which sets the gated
  groups' spread (0.583 ns).
- Each CMC channel's 84 sum flops span about 300 x 1,500 um, so its gated
  subtree takes 0.75 ns and the gate 0.23 ns, and the builder pads the
  register trunk with four delay buffers (0.46 ns) to match.

Three trials at the tree stage
------------------------------

Each starts from F10's placed database and runs ORFS's tree stage at three
threads, each on top of the one before; the check runs in func at both
corners with placement estimates. T1 limits macro clusters to 100 um
(``CTS_ARGS`` with ``-macro_clustering_max_diameter 100``). T2 adds a step
after the tree that moves each gate's and SRAM's mean arrival towards the
ungated registers'. T3 also keeps the tree builder out of the macro
channels (two earlier forms failed in the tool: CTS-0105 with buffers at
the channel mouths, DPL-0036 with blockages)::

    run  slow min/mean/max    skew   spread  fast max  skew   setup (TNS)      hold    after exits: max / skew
    F10  2.247/2.557/2.937    0.690  0.495   1.689     0.456  -0.440 (-2.118)  +0.049  3.687 / 1.774
    T1   2.156/2.450/2.700    0.544  0.303   1.630     0.391  -0.404 (-2.716)  +0.047  3.155 / 1.069
    T2   2.156/2.420/2.637    0.480  0.163   1.633     0.395  -0.428 (-2.943)  +0.047  3.156 / 1.069
    T3   2.301/2.796/3.514    1.213  0.252   2.269     1.005  -0.466 (-2.352)  +0.028  3.374 / 1.089

"After exits" runs flow/channel_exits.tcl unchanged on the tree's database,
then legalization and the check; on F10 that matches the global-route
stage within 5 ps. T1 improves every clock figure at both corners and
still leads after the exits (0.53 ns less largest insertion, 0.71 ns less
skew), but misses the targets there. T2's gain does not survive the exits
and costs 24 ps of setup. T3 keeps the exits from moving the tree (21
drivers moved instead of 141) but strings leaves across the column, and
leaves hold at +0.028 ns.

None of these is in 31ed2fc, whose rebuild had started before the trials
ended: a flow change means another rebuild of about nine hours.

Not run or not measured: no trial went past the tree stage (no routed
figure exists for T1); the check ran in func only; T1's 0.6 ns worse TNS at
the tree stage was not traced; cloning the CMC clock gates was not tried.

Channel exits and the tree at global route
------------------------------------------

On T1's tree, 32 of the 130 nets that join two channels are clock nets.
The register tree splits along the column's centre line first, and every
branch point over a macro is legalized into the nearest channel, so the
tree's first levels and the delay chains of both trees stand in channels.
The tree builder balanced wires that run straight through the macros,
which no route can take, and the exits then move 141 clock drivers to the
band mouths.

Cloning the tree buffer per channel (A2, keeping the root buffer) was taken
through the global-route stage at three threads, beside T1 alone. Keeping
the buffers in place and splitting their nets, and moving each driver to
its loads' channel mouth, were judged only on T1's tree with placement
estimates and were worse. Buffers at the channel mouths before the tree
made the builder skip the clock (CTS-0105). Figures at the end of the
global-route stage, func mode; (p) placement estimates, as the check reads
a global-route database, (g) a SPEF from a fresh global route of the
stage's database::

                                         F10              T1               T1 + A2
    overflow                             4                1                3
    setup before / after repair (ns)     -4.649 / -0.753  -4.781 / -1.220  -4.545 / -0.860
    setup TNS after repair (ns)          -31.24           -14.82           -28.35
    hold at the stage's end (ns)         -0.147           -0.083           -0.649
    slow (p) max / skew / spread (ns)    3.692/1.778/0.685  3.155/1.069/0.579  3.023/0.730/0.407
    slow (g) max / skew / spread (ns)    3.319/1.423/0.722  3.035/0.905/0.583  3.586/1.378/0.742
    fast (g) max / skew / spread (ns)    1.694/0.865/0.420  1.622/0.625/0.383  1.938/0.937/0.485
    clock drivers moved by the exits     145              141              14, 20 added

The placement estimate ranks A2 first and global-route parasitics last: its
in-channel buffers route out of their channels, which the estimate does not
see, and it costs hold at ``u_hist2``'s and ``u_hist3``'s BIST address
inputs (-0.632 ns) and breaks the fanout limit on five tree nets. Clock
changes are to be judged with global-route parasitics from now on. T1
alone keeps its lead on every clock figure and cuts the overflow to 1, but
its worst setup path after the stage's repair is 0.47 ns worse than F10's
(``u_cmc.stage4_select`` to ``stage5_step``, not traced), so it is not yet
a clear gain. No run meets the clock-tree targets. A tree built for the
channels (an own trunk in the bands down to a buffer at each channel mouth,
then the tree builder on those nets only, with the gated groups balanced
apart) was the next trial; it follows.

A tree built for the channels (t4 to t6)
----------------------------------------

The trial adds two scripts to the tree stage, on T1's ``CTS_ARGS``.
``clock_trunk.tcl`` (run before the tree builder) lays an own trunk of
``sg13g2_buf_16`` in the bands: a spine up the column's west edge, a split
over ``u_env0``, a root per band and two half nodes per band, then 32 taps
(eight band rows per band, seven channel mouths per side, one tap per band
for the clock gates). Every ``clk_core`` sink (4,657 flops, gate clock pins
and SRAM clock pins) moves to the tap of its place; a channel sink goes to
the mouth on its own half of the channel. The tree builder then runs with
``-clk_nets`` on the 32 tap nets, the 46 gated nets and ``clk_ring``.
``clock_balance.tcl`` (in the tree stage's script after the root buffer)
treats each tap's ungated sinks and each gate's group as a group and puts
``sg13g2_buf_2`` pads in front of the early groups' tap buffer or gate
clock pin. The patch is kept as runs/18-channel-trunk-t6.diff; it is not in
the flow.

Forms that failed: a first trunk with a repeater every 300 um reached the
taps at 1.6 to 1.9 ns (each ``buf_16`` stage costs 0.16 to 0.19 ns, mostly
its own delay), so the trunk has five stages to a tap; ``-clk_nets`` given
as a Tcl list stops the builder (CTS-0056, braces kept in the names). In t4
the builder moved each tap's driver to the root of the tree it built, so
all 14 mouth taps ended 200 to 390 um inside their channels; the channel
exits then moved pads to the mouths of other channels, and one pad drives
510 um back as a ``buf_2`` (0.905 ns with global-route parasitics). That
set t4's latest sink (3.914 ns) and its worst hold (-0.442 ns, slow,
``u_loop.u_state_lo.u_collar.bist_fail/SCD``). t5 changed where the gates
hang and sized pads at both corners; it carries t4's fault and its global
route was stopped. t6 stores each tap's planned place and
``clock_balance.tcl`` puts every tap back there and legalizes before
padding (24 taps moved back, 111 pads against t4's 241).

Tree stage, func, placement estimates (p)::

    run  slow min/mean/max  skew  spread  fast max  skew  spread  setup (TNS)      hold
    F10  2.247/2.557/2.937  0.690 0.495   1.689     0.456 0.236   -0.440 (-2.118)  +0.049
    T1   2.156/2.450/2.700  0.544 0.303   1.630     0.391 0.201   -0.404 (-2.716)  +0.047
    t4   2.239/2.565/2.738  0.499 0.219   1.658     0.496 0.346   -0.444 (-3.591)  +0.050
    t5   2.214/2.533/2.717  0.503 0.198   1.658     0.479 0.254   -0.509 (-2.661)  +0.050
    t6   2.078/2.435/2.654  0.576 0.183   1.562     0.427 0.247   -0.528 (-2.373)  +0.052

End of the global-route stage, func; (p) as above, (g) a SPEF from a fresh
global route of the stage's database::

                                     F10               T1                t4                t6
    overflow                         4                 1                 0                 1 (Metal3)
    setup before / after repair      -4.649 / -0.753   -4.781 / -1.220   -4.418 / -1.106   -4.192 / -0.556
    setup TNS after repair           -31.24            -14.82            -21.62            -9.42
    hold at the stage's end          -0.147            -0.083            -0.567            -0.194
    slow (p) max / skew / spread     3.692/1.778/0.685 3.155/1.069/0.579 2.867/0.697/0.210 2.600/0.521/0.177
    fast (p) max / skew / spread     2.365/1.375/0.482 2.074/0.953/0.491 1.656/0.522/0.343 1.512/0.377/0.240
    slow (g) max / skew / spread     3.319/1.423/0.722 3.035/0.905/0.583 3.914/1.592/0.334 2.888/0.753/0.342
    fast (g) max / skew / spread     1.694/0.865/0.420 1.622/0.625/0.383 1.735/0.714/0.278 1.444/0.483/0.272
    port registers from mean (g)     0.338             0.592             0.251             0.416
    clock drivers moved by the exits 145               141               21                6 (ring only)

t6 leads on every clock figure with global-route parasitics and on setup
after the stage's repair (0.66 ns better than T1, 0.20 ns better than
F10), and the channel exits move no core-clock driver. It still misses the
insertion and skew targets at both corners (slow 2.50, 0.60 ns; fast 1.30,
0.35 ns) and the fast spread by 22 ps; the port registers lie 0.416 ns from
their mean at slow (target 0.40); hold at the stage's end is -0.194 ns
(worst fast path ``u_env.u_env0.u_collar.check_q[0]/SCD``, -0.153 ns with a
fresh route), which the route stage's repair would have to take, as it
took F10's. The ring clock's skew miss (slow 0.975 ns over its target) is
F10's, from the exits moving six of its buffers.

Not run or not measured: no t-trial went past the global-route stage (no
detailed routing, extraction, timing ECO, sign-off or own checks); the
check ran in func only; why (g) reads 0.29 ns more insertion than (p) on
t6 (0.12 ns on T1) was not traced; the specification's clock plan was not
rewritten for it. t6 is the candidate tree for the next rebuild, which
costs about nine hours of flow and was not started in this session.

Round 5's report reader on a bad input
--------------------------------------

Round 5 of the timing ECO stops on a capacitance report line that it can't
read (flow/timing_eco.tcl). A probe loaded the procedure into OpenROAD with
a stand-in for ``report_check_types`` and fed it three listings::

    good: pins {u_a/Y}
    bad: ERROR capacitance report line not read: u_c/Y 64.0 6x.0 -1.0 (VIOLATED)
    empty: ERROR capacitance report has no pin

The probe is not kept in the repository.
