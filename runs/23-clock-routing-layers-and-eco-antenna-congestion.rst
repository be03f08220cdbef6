Clock routing layers, and the timing ECO's antenna reroute
==========================================================

This record continues "Channel straps in the flow, and Metal5 over the
macros" and "Where the channel trunk's routed delay comes from".

F13's first timing ECO round stopped with DRT-0352
---------------------------------------------------

F13 (a fresh clone of fd0375a, ``make signoff FLOW_CORES=8 JOBS=8``)
routed clean and ended its route ECO at 0 violations. Its first timing ECO
round, resumed in a new session, inserted 12 hold buffers (hold -0.004 to
+0.053 ns), then 234 setup buffers that left setup at -0.349 ns against
-0.342 ns before (24 endpoints; TNS -3.804 to -5.057 ns), moved 356 cells (legalizer's largest
move 98.8 um) and routed 643 nets again. Its global route on the routed
block ended with congestion::

    Metal2          182452          5561            3.05%             0 /  1 /  8
    Metal4          420482          6365            1.51%             0 /  1 /  8
    Total          1473098         29979            2.04%             0 /  2 / 16
    [WARNING GRT-0115] Global routing finished with congestion.

in gcells from x = 1,562 to 1,721 um at y = 1,469 to 1,490 um, at the east
edge, on nets that the repair had just made (``net21876`` and its
neighbours). The stage's global route allows congestion
(``GLOBAL_ROUTE_ARGS``), and its detailed route reached 0 violations. The
antenna check then found 28 nets, the repair inserted 42 diodes and
rerouted the 28 nets globally, and the next detailed route stopped::

    [ERROR DRT-0352] Input route guides are congested.
    Error: timing_eco.tcl, 498 detailed routing failed: DRT-0352

``repair_antennas`` takes its own ``-allow_congestion`` switch, and
without it the router refuses the guides that the stage's global route
had left congested. Commit 7ac573e passes the switch in the ECO stages'
antenna rounds (``flow/eco_routing.tcl``); the stage still fails when its
last detailed route leaves a marker. F13 and F14 were resumed in this
session from their saved databases with that file (F13 from its route
ECO database, F14 in its route ECO) by the flow's own make targets, not by
``make signoff``, whose stamp would have emptied their builds; their
builds therefore differ from their commits in that one file, and neither
had finished when this was written.

Clock nets on other routing layers
----------------------------------

The t6 tree's trunk in the east band is late because the band's Metal4
has no free vertical track, so the trunk detours ("Where the channel
trunk's routed delay comes from"). Five global routes of one database,
F14's ``5_0_grt_prepared.odb`` (t6 on the channel-strap flow, before the
global-route stage's repair), test that cause. Each is one fresh global
route with the flow's ``GLOBAL_ROUTE_ARGS``, then
``estimate_parasitics -global_routing`` written as SPEF per corner, then
the project's clock-tree check (``scripts/check_clock_tree.tcl``, func
constraints) on that SPEF. Only the routing layers of clock nets change:

- base: the flow's ``flow/fastroute.tcl``, every net on Metal2 to Metal5;
- TC: ``set_routing_layers -signal Metal2-Metal5 -clock Metal2-TopMetal1``,
  with TopMetal1 RC added for the trial (not in the flow): the tech LEF's
  TopMetal1 gives 1.28e-5 kohm/um and 1.11e-4 pF/um, scaled by what the
  flow's fitted Metal5 exceeds its LEF values (resistance x1.55,
  capacitance x2.48 at slow) and rounded up, to 2.0e-5 kohm/um and
  2.2e-4 pF/um at slow (1.74e-4 at fast);
- CF: clock nets routed first (``set_nets_to_route`` with the 2,229 nets
  of sig type CLOCK, then the other 71,879); the second route routed all
  74,108 nets again and kept the first route's segments on only 862 of
  the 2,229 clock nets, so CF does not hold the clock routes;
- M45: ``-clock Metal4-Metal5``; M35: ``-clock Metal3-Metal5``.

Figures (overflow 0 in every run; slack with global-route parasitics,
before any repair; targets of the specification's clock plan in the last
column)::

                                  base     TC       CF       M45      M35      target
    wire length (um)              7499253  7311376  7501989  7502752  7508210
    setup (ns)                    -2.499   -1.761   -2.163   -2.716   -2.722
    setup TNS (ns)                -304.5   -167.8   -314.4   -272.1   -345.2
    hold (ns)                     -0.089   +0.004   -0.132   -0.120   -0.119
    slow insertion max (ns)       2.930    2.604    2.983    2.898    2.963    2.50
    slow skew (ns)                0.742    0.510    0.802    0.700    0.780    0.60
    slow group-mean spread (ns)   0.413    0.198    0.474    0.403    0.392    0.40
    slow port registers (ns)      0.273    0.094    0.374    0.371    0.363
    fast insertion max (ns)       1.491    1.276    1.514    1.470    1.506    1.30
    fast skew (ns)                0.487    0.351    0.513    0.474    0.509    0.35
    fast group-mean spread (ns)   0.330    0.201    0.382    0.318    0.326    0.25
    fast port registers (ns)      0.269    0.111    0.336    0.338    0.325    0.25
    clock check misses (slow/fast) 3/4    1/1      3/4      3/4      2/4

("port registers" is the farthest port register from their mean.)

TC, with free vertical tracks on TopMetal1 between the core straps, takes
the slow insertion from 2.930 to 2.604 ns and meets every other slow
target and every fast target but the skew (0.351 against 0.35 ns); it
uses 12,562 TopMetal1 resource units, and the whole route gets shorter
(the clock's detours had taken signal tracks too). That confirms the
cause: the tree is late where its nets find no straight vertical track.
The requirements' physical section routes signals on Metal1 to Metal5 and
gives TopMetal1 to the block's grid, and a clock net is a signal net, so
TC is not in the flow. Within Metal1 to Metal5, neither routing the clocks
first (CF) nor keeping them off the lower layers (M45, M35) helps: the
band's vertical Metal4 is full whichever nets take it first. No trial
here rebuilt the tree for the new wiring; the figures are the tree of t6
as built.

Kept: the trial's scripts are not in the repository; the layer lines above
are the whole of TC's, M45's and M35's change, and CF's script loads the
database, collects the nets by ``sta::sta_to_db_net`` and ``getSigType``
and calls ``set_nets_to_route`` and ``global_route`` twice (a first form
that passed ODB net names lost the 814 clock nets whose names hold
escaped brackets, STA-0361, and was discarded).

Room for the timing ECO's cells
-------------------------------

The issue asks that a repair legalize with moves of a few um. F13's first
round (above) moved up to 98.8 um, and F11's five rounds moved up to 65.3,
43.4, 39.7, 83.9 and 39.3 um. To see which cells move and why, the round was
run again from F13's route-ECO database and its extraction (one thread,
main's ``flow/timing_eco.tcl`` stopped after legalization, with each changed
cell's place written before and after ``detailed_placement``; scratch
copies, not kept). The repair repeats F13's exactly (735 cells added,
resized or moved, 356 moved). By where the changed cell stands (west band
x < 528 um, east band x > 1,312 um, the column between) and how far it
moves::

                        <= 2    <= 5   <= 20   <= 50   > 50 um
    west band              7      13      20       1       0
    macro column           4       3      17       3       2
    east band             33      17      66      73     146

The far moves are in the east band next to its edge, at y = 1,420 to
1,690 um, where F11's layout fills 85 to 100% of the sites in 40 um bins
(decap counted), and the resizer's buffering stacks its new buffers on one
point: 43 at (1709.3, 1457.2) um, 40 at (1719.9, 1589.8), 40 at
(1714.3, 1597.3), and the chain ``rebuffer21851`` to ``rebuffer21868``
stood at one point and spread up to 98.8 um. The legalizer also pushed 330
decap cells, up to 84 um.

Decap covers about 31% of the row area, far above the 4% that the
specification asks, so the round now makes room with it before legalizing:
the changed cells are counted in 10 um bins, and around each bin the decap
cells in a square of growing half-width (5 um steps, up to 30 um) come out
until they free twice the changed cells' area there; the stage fails if
decap falls under 4% (``flow/timing_eco.tcl``, with the share computed by
``flow/decap.tcl``, which the decap stage now shares; a probe read 31.52% with it on F13's
route-ECO database and 0.00% with every decap cell taken out, under the
bound; the stage's own error path has not run). The same round with
it::

    Timing ECO: 188 bins of changed cells, 10 of them with less decap than twice their area within 30 um
    Timing ECO: 1309 decap cells taken out for room, decap 30.97% of the row area

                        <= 2    <= 5   <= 20   <= 50   > 50 um
    west band             11      12      17       1       0
    macro column           4       4      16       3       2
    east band             35      28      94     177       1

    legalizer total / largest move:   17,718.1 / 98.8 um  ->  7,588.5 / 95.7 um
    existing cells moved:             356 (330 decap)     ->  50

In the east band the moves over 50 um fall from 146 to 1, but the stacks
still spread 40 to 50 um, since a stack of 40 buffers needs more room than
the decap within 30 um gives; the largest move is now a long-wire buffer
that the repair put over a macro, which can only legalize into a channel
(``wire21758``, 95.7 um). So the repair still does not legalize within a
few um; the stacks are the resizer's buffer chains, which the second round
removes. This was judged at legalization only: no round with the change
has been routed, and its timing after routing is not known.

F13's first round to the end, and the rebuild F15
-------------------------------------------------

Resumed with 7ac573e's ``flow/eco_routing.tcl`` (the clone's build kept by
running the flow's make targets, not ``make signoff``), F13's first timing
ECO round ran to the end: antenna rounds of 28, 2 and 0 nets, then::

    Markers after the timing_eco routing: 0

and its extraction read -8.092 ns, TNS -87.686 ns, hold +0.043 ns, where
F11's first round had read -3.307 ns before its second round removed the
resizer's buffer chains (-0.427 ns). F13 was stopped in its second round
to free threads for F15.

Round 1's last step, setup repair with buffers, gains little even by its
own estimate and loses after routing, in both layouts that ran it (the
round's log, then the extraction of its routed result)::

                                   F11 (release)        F13
    before the buffered step       -0.399 (TNS -3.088)  -0.342 (TNS -3.804)
    after it, estimated            -0.285 (TNS -3.525)  -0.349 (TNS -5.057)
    buffers it inserted            190                  234
    extracted after routing        -3.307 (TNS -31.737) -8.092 (TNS -87.686)
    after round 2's chain removal  -0.427 (TNS -5.755)  (not run)

The step's buffers are the stacks above: the resizer's estimate sees no
wire between buffers on one point, and the legalizer then spreads them.
Whether round 1 should skip the step needs the five rounds routed, and
F11's rounds, with the step, ended at +0.029 ns (S13). A first trial
(r1nobuf, scratch, not in the flow) ran round 1 from F13's route-ECO
database with main's flow and the step replaced by the sizing-and-cloning
step of the later rounds, three threads::

                                   with the step        without (r1nobuf)
    estimate after the round       -0.349 (TNS -5.057)  -0.315 (TNS -3.469)
    cells added, resized or moved  735                  201
    legalizer total / largest      17,718 / 98.8 um     1,644 / 95.7 um

(the largest move in both is a long-wire buffer over a macro). Its
detailed route reached 0 violations in its fourth iteration (4,148, 487,
340, 0), and its antenna rounds and extraction were still running when
this was written, so its routed slack is not known.

F15 is the first full rebuild of main's flow, ``make signoff FLOW_CORES=8
JOBS=8`` in a fresh clone of 3a9fd3b: the channel straps (fd0375a), the
ECO stages' marker check (63239b1), antenna reroute (7ac573e) and room
for changed cells (5cb7a66), and the t6 clock tree (392d177). Through the
global-route stage its log repeats F14's figures (four threads there, eight
here): the tree's balance lines, -2.183 ns before the tree's repair,
overflow 0, -0.504 ns, TNS -8.135 ns and hold -0.177 ns after the stage's
repairs, decap 32.2% of the row area. It was in detailed routing when this
was written.
