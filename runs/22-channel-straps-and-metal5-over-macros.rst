Channel straps in the flow, and Metal5 over the macros
======================================================

This record continues "Where the global route's last overflow comes from".
Every trial here starts from a copy of F11's prepared database
(``5_0_grt_prepared.odb``, release 1.0) and runs the flow's own
``flow/global_route.tcl`` in an ORFS session, so the figures compare with
F11's stage line for line::

                                  F11               GR-B2             GR-C              GR-BC
    threads                       12                4                 3                 4
    first route overflow          4 (M3 3, M5 1)    0                 2 (M3 1, M4 1)    2 (M4 2)
    Metal5 resources              716,353           (as F11)          820,261           842,001
    wire length (um)              7,823,268         7,699,939         7,751,440         7,719,631
    setup before repair (TNS)     -4.649 (-461.30)  -3.382 (-389.93)  -4.164 (-383.06)  -3.408 (-393.56)
    after slew and capacitance    -1.697 (-303.36)  -1.793 (-279.03)  -1.895 (-270.46)  -1.838 (-254.32)
    after both setup repairs      -0.753 (-31.24)   -0.816 (-19.10)   -1.364 (-28.53)   -0.912 (-19.56)
    hold at the stage's end       -0.147            -0.052            -0.068            -0.230

GR-B2 takes the core mesh's Metal5 straps and their TopVia1 arrays out of
the channels (the specification's grid plan); its repair had been stopped
before and ran in full here. GR-C leaves the straps and gives the global
router TopMetal1 as its top layer with no capacity on it. GR-BC is both.

Channel straps: into the flow
-----------------------------

GR-B2 is the only trial with no overflow, and it ends the stage 0.063 ns
worse in worst setup than F11 but 12.1 ns better in TNS and 0.095 ns better
in hold. It is now the flow's (commit fd0375a): ``flow/channel_straps.tcl``
runs after pdngen, before the supply pins, and cuts every Metal5 strap whose
centre line lies in a channel back to the macro column's edges, with its
via arrays to TopMetal1 inside the column. On F11's floorplan it gives::

    Channel straps: 12 channels, 47 Metal5 straps cut back to the macro column, 399 TopVia1 arrays removed

and the same straps and via arrays, shape for shape, as GR-B2's database.
A strap that ends at the column's west edge keeps its last via array under
the TopMetal1 strap at x = 524.68 to 529.68 um, which reaches 1.68 um over
the edge; the via's own Metal5 encloses it. No DRC or IR-drop run has read
the cut yet: the rebuild F13 (below) is the first.

``make check-floorplan`` now holds the plan: it counts Metal5 strap
segments and strap-high (2 um) via arrays to TopMetal1 whose centre line
lies in a channel inside the column. On F11's placed database::

    MISS: 446 Metal5 strap shapes and strap via arrays in the macro channels, such as the VDD Metal5 strap at y = 260.82 um in the channel from 170.10 to 287.28 um

and on the cut floorplan::

    ok: no Metal5 strap or strap via array in the channels between the macros

Its first form also counted via arrays that only reach over the column's
edge (24 on the cut floorplan); it now judges a via array by its centre,
as the cut does.

An early reading of the drop: OpenROAD's ``analyze_power_grid`` at the
slow corner on the tree-stage databases (``4_cts.odb``) of F11 and of F13,
whose placement is F11's (below), with OpenSTA's default activity, fed
from the five taps of each rail::

    source $::env(SCRIPTS_DIR)/load.tcl
    load_design 4_cts.odb 4_cts.sdc
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    foreach net {VDD VSS} { analyze_power_grid -net $net -corner slow }

                           F11 (straps in the channels)   F13 (cut)
    total power            0.391 W                        0.391 W
    VDD average / worst    36.1 mV / 10.42%               36.9 mV / 10.47%
    VSS average / worst    35.6 mV / 14.81%               37.8 mV / 15.15%

Every shape of both nets is connected in both (PSM-0040). The activity is
3.7 times sign-off's burst workload (106.98 mW in S13) and this reading
leaves out the flow's via resistances, so only the difference counts: the
cut raises the worst drop by 0.05 and 0.34 points of these figures. Sign-off's
ir check on F13's final layout is the judgement.

F13, the first rebuild with the cut
-----------------------------------

F13 is ``make signoff FLOW_CORES=8 JOBS=8`` in a fresh clone of fd0375a.
The cut leaves placement and the tree alone: every instance of F13's
``4_cts.odb`` has the master and location that it has in F11's (74,507
instances, compared line by line). ``make check-floorplan`` on F13's
placed database passes, with ``ok: no Metal5 strap or strap via array in
the channels between the macros``. Its global-route stage repeats GR-B2
exactly (first route without overflow, wire length 7,699,939 um; -0.816 ns
and TNS -19.10 after the repairs, hold -0.052 ns); the stage's last
incremental route leaves two gcells of capacity 4 at macro pin edges one
track over (F11 left seven)::

    capacity:4 usage:5 overflow:1   bbox = (1303.2000, 1454.4000) - (1310.4000, 1461.6000)
    capacity:4 usage:5 overflow:1   bbox = (1224.0000, 1756.8000) - (1231.2000, 1764.0000)

Detailed routing went from 35,655 violations after iteration 0 to 0 in
the last of ten (``5_2_route_drt.odb``). It was read as F11's and F12's
routed databases were (``flow/extract.tcl`` on a copy, then the clock-tree
check in the func mode; run record "Why the channel-built clock tree is
late once routed"), before any ECO::

                          F11               F13 (cut)
    setup (TNS), hold     -0.904 (-8.78), -0.022    -0.610 (-8.49), 0.000
    slow max / skew       3.076 / 1.176 ns  2.934 / 1.053 ns
    slow group spread     0.579 ns          0.550 ns
    fast max / skew       1.507 / 0.674 ns  1.437 / 0.609 ns
    fast group spread     0.296 ns          0.311 ns
    ring skew slow / fast 0.666 / 0.385 ns  0.442 / 0.228 ns

The tree is F11's; only the routes differ. F13's route ECO repaired the
antennas and routed to 0 violations in three antenna rounds, with no
DRT-1231; extracted by its first timing round it reads -0.580 ns (TNS
-10.22) and hold +0.001 ns, where F11 read -0.912 ns (TNS -8.88) and hold
-0.029 ns at the same point. F13 was in its first timing ECO round when
this record was written; ``make signoff FLOW_CORES=8 JOBS=8`` in its clone
resumes it.

Metal5 over the macros
----------------------

The design review's answer to the channel risk is that records cross the
macro column on Metal5, over the macros. The global router as the flow
sets it up gives no Metal5 track over any macro. Its gcell grid, read
after a route (``getCapacity``/``getUsage``) in the row at y = 1,584 um
over ``u_hist3``, between x = 576 and 1,296 um::

    Metal5 as the router's top layer, F11's database               17/17 in every gcell
    the same, every supply shape inside the column removed         17/17
    the same, u_hist3 removed from the database                    7/17
    TopMetal1 as the router's top layer (adjustment 1.0)           7/17 or 15/17
    the same, every supply shape inside the column removed         3/17 or 11/17

The SRAM LEF obstructs Metal1 to Metal4 only and the database holds no
routing obstruction, so the router itself blocks the layer over a macro
when Metal5 is its top layer. Why, was not found: the router's source is
not on this machine. With TopMetal1 as its top layer, the supply shapes
(the SRAM grid's Metal5 straps, a pair every 15 um, and their vias) take 4
of the 17 tracks a gcell and the adjustment 3; in about half the gcells
sampled 8 more are taken with no supply shape there, for a reason not
found.

GR-C gives Metal5 104,000 more resources and a shorter route than F11, but
after repair its worst path is 0.611 ns worse than F11's: the launch clock
of ``u_cmc.gen_channel[18].count[1]`` arrives at 3.320 ns and the path into
``u_cmc.stage5_step[9]`` fails by 1.364 ns with 6.520 ns in cells, so the
clock nets' own routes moved the balance. Its two overflows are one Metal3
gcell in the ``u_hist2``/``u_hist3`` channel under the TopMetal1 strap at
x = 1,224 um (as in F11) and one Metal4 gcell of capacity 0 at
``u_env1``'s collar. GR-BC clears the first but keeps two Metal4 gcells of
capacity 0 where a net comes down from Metal5 to a macro's pin edge
(``u_loop.read_rate[61]`` at (1,281.6, 1,454.4) um and
``u_env.read_data[121]`` at (1,202.4, 1,029.6) um), and ends 0.096 ns worse
than GR-B2 in setup and 0.178 ns worse in hold. Neither goes into the flow.
The detailed router takes its layers from the same setting, so a flow with
GR-C would also have to set Metal5 as the top layer again before every
detailed route; that was written for the trial's reading only and is not
kept.

Results register
----------------

The last record found one ``res_data`` register in the west band. Counted
here on F11's final database (an OpenROAD reading of every ``u_results``
flip-flop's origin against the column's west edge, x = 528 um): 319 of the
331 flip-flops of ``u_results`` stand in the west band, among them 52 of
the 64 ``res_data`` bits; the 12 in the east band are ``res_data[0]`` and
``res_data[4]`` to ``res_data[14]``. So the record crosses the column as
the output register's wires to the east pins, not between the record
register and the output register as the specification's pipeline plans.
Output timing meets in S13. Nothing in the flow changes this.

Sign-off's NW.b1 row tried again
--------------------------------

The tool notes ask that every 'tool:' row be tried again. D1 ran
``signoff run signoff/mpe.toml --only drc -j 4`` (signoff 1.6d) on F11's
clone, with its own output folder::

    OPEN  drc          3 of 4 items passed, 5319 s
            fail rule/NW.b1: 518 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net) is 1.8 um' at (1116.98, 1880.55) in mpe, (1215.33, 1880.55) in mpe, (1291.20, 1880.55) in mpe and 515 more
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_1P_64x64_c2_bm_bist (the kit's)

Its wells marker database is byte for byte S13's. The row stays.

Not run
-------

No trial here went past the global-route stage, and none was extracted or
signed off. The router's rule for Metal5 over macros was read from its grid
only.
