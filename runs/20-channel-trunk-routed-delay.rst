Why the channel-built clock tree is late once routed (t7 to t11)
================================================================

Trial t6 (runs/18, patch runs/18-channel-trunk-t6.diff) reads 2.600 ns of
largest core-clock insertion at slow with placement estimates (p) at the
end of the global-route stage, and 2.888 ns with the parasitics of a fresh
global route (g). These trials asked where the 0.29 ns go and whether the
trunk can be brought to the targets (slow 2.50 ns, skew 0.60 ns; fast 1.30,
0.35 ns). All of them ran in ``func`` only, on copies of the databases of
the t6 rebuild (below), whose tree and global-route stages repeat t6
exactly.

Cause
-----

The 2.888 ns maximum is set by the 158 registers on
``clock_tap_east_row_3`` (2.846 to 2.888 ns), with ``east_channel_6``
next (2.820 to 2.838 ns). Both hang at the far end of
``clock_trunk_east_half_0_net``. Their tap inputs arrive at 2.231 and
2.244 ns with (g), against 1.864 and 1.946 ns with (p). Split at slow to
``u_loop.sram_addr[0]``, wire plus cell per stage, ns::

    stage                         (g)     (p)
    root buffer                   0.227   0.206
    spine                         0.223   0.259
    split                         0.311   0.300
    crossing                      0.424   0.388
    east half node 0              0.589   0.467
    pad (buf_2)                   0.458   0.244
    tap and builder levels        0.656   0.609
    total                         2.888   2.473

Every usable Metal4 column of the east band already carries 9.5 to 11
routes a 7.2 um gcell, so the trunk finds no free vertical track. The
crossing net detours to the core's east edge and the die margin (x = 1,706
to 1,757 um), and the branch to ``east_row_3`` zig-zags across layers with
223 um on Metal2. Routed wire capacitance against the estimate: crossing
0.424 against 0.253 pF, east half node 0 0.528 against 0.342 pF; west-band
trunk nets rise only 1.09 to 1.21 times. The flow's fitted Metal4 and
Metal5 capacitance (0.197 and 0.220 fF/um, against 0.166 and 0.086 in the
platform's layer RC) makes each detour cost more; the same route read with
the platform's RC gives 2.512 ns.

The balance pads by placement estimates, sees the east taps as early and
pads them, so the pads sit at the slow end of the detour. The earliest
group is the SRAM clock pins at the west mouths of channels 3 and 1 (2.135
ns): two builder levels deep where their group's registers are four, 0.28
ns under the group mean that the balance aims at. The port registers' 0.416
ns from their mean comes from twelve ``u_results.res_data`` registers on
``east_row_3`` (2.848 to 2.854 ns) against a mean of 2.438 ns set by the
608 intake registers, which is the same cause as the maximum. At fast the
same two east taps set the maximum (1.444 ns) and the skew (0.483 ns).

Trials
------

- Clock nets held to Metal4 and Metal5 in the global route of t6's routed
  database: overflow 35 (from 1), (g) 2.896 ns, setup worse. The router
  has no clock-first pass.
- t7, a balance measured on a global route and routed again after each
  pass: diverged (2.766, 2.965, 3.004, 3.146 ns; hold -0.782 ns); stopped.
- t9, the 33 east clock gates fed by five ``buf_16`` instead of two builder
  levels: 0.1 ns better (g) at the tree stage, worse at the global-route
  stage, where the channel exits moved one pad 620 um from its tap (0.482
  ns on one ``buf_2``, t4's fault again); setup -1.312 ns on
  ``u_state_hi.rdata[31]`` to ``bist_fail``, not traced.
- t11, t9 with the east trunk at the column's edge: every (g) figure worse.
- t10, a single routed correction added to the balance: written, not run.

Tree stage, func (setup as WNS with TNS)::

    run   (p) slow max/skew/spread  (g) slow max/skew/spread/port  (g) fast max/skew/spread/port  setup            hold
    F10   2.937/0.690/0.495         -                              -                              -0.440 (-2.118)  +0.049
    t6    2.654/0.576/0.183         3.063/0.837/0.390/0.393        1.638/0.599/0.339/0.309        -0.528 (-2.373)  +0.052
    t9    2.578/0.540/0.188         2.955/0.759/0.304/0.422        1.521/0.491/0.270/0.340        -0.437 (-3.842)  +0.049
    t11   2.543/0.543/0.182         2.990/0.874/0.536/0.310        1.578/0.583/0.428/0.247        -0.402 (-1.985)  +0.049

End of the global-route stage, setup and hold after the stage's repair::

    run   setup             hold    (g) slow max/skew/spread/port  (g) fast max/skew/spread/port
    F10   -0.753 (-31.24)   -0.147  3.319/1.423/0.722/0.338        1.694/0.865/0.420/-
    t6    -0.556 (-9.42)    -0.194  2.888/0.753/0.342/0.416        1.444/0.483/0.272/0.340
    t9    -1.312 (-15.21)   -0.139  3.053/0.892/0.246/0.352        1.444/0.455/0.249/0.311

No trial meets insertion or skew at either corner with (g), and none is in
the flow. The next step is to give the long east-band trunk nets routing
room (for example reserved Metal4 and Metal5 tracks beside the column) or
to let the balance see routed delay once without routing again each pass
(t10), and to split the CMC gated groups, whose gated subtrees run 1,500
um. A guard that keeps the pads of a channel-mouth tap 20 um into the band
(six of t6's pads stand at x = 528.5 to 529.9 um, the column starting at
528 um) was written and parse-checked only; it has run through no stage
and is not kept.

The t6 rebuild (F12)
--------------------

Branch ``ct-t6`` (main at f439c4f with the t6 patch applied, not merged)
runs ``make signoff FLOW_CORES=4 JOBS=4`` in a clone of its own. Its tree
stage (-0.528 ns, TNS -2.373) and global-route stage (-4.192 ns before
repair, -0.556 ns after, TNS -9.419, hold -0.194 ns, overflow 1) repeat t6.
Detailed routing went from 33,421 violations after iteration 0 to 0 after
the fourth optimization iteration (``5_2_route_drt.odb``).

Its route ECO did not converge, and F12 was stopped there. Repairing 327
antenna nets inserted 668 diodes; the ECO's detailed route then stopped in
its first pass on a pin of a macro that no repair had touched::

    [ERROR DRT-1231] Pin u_cmc.u_hist0.u_sram/A_ADDR[7] does not have access point

The flow's retry (``flow/eco_routing.tcl``) unrouted every signal net of
``u_cmc.u_hist0.u_sram`` and routed again in the same session, and that
route stayed at 5,203 violations from its fourth to its tenth iteration
(4,829 shorts between two signal nets, 364 spacing, 10 cut shorts, spread
over the whole die, not at the macro), and again in the antenna round after
it. The same happened in the first attempt, before the stop that ended the
last working session (10,585 violations at 70% of iteration 0). A separate
session on a copy of the routed database, with and without the same
antenna repair, ran the router's pin access alone and found access for
every pin (``PIN ACCESS OK``, no DRT-1231), so the error comes from the
detailed route's own set-up in the ECO, and the retry in the same session
is what spreads the shorts. F11's route ECO never needed the retry. Not
found: why that pin loses its access point, and whether a retry in a fresh
session would route clean.

The routed clock tree was read without the ECO: ``flow/extract.tcl`` on a
copy of ``5_2_route_drt.odb`` of F12 and of F11 (two threads each), then
``scripts/check_clock_tree.tcl`` in the func mode at each corner with that
extraction. Routed, before any ECO::

                          F11 (release)          F12 (t6)
    setup (TNS), hold     -0.904 (-8.78), -0.022  -0.624 (-5.05), -0.083
    slow max / skew       3.076 / 1.176 ns       2.742 / 0.703 ns   (2.50 / 0.60)
    slow group spread     0.579 ns               0.265 ns           (0.40)
    slow port registers   0.097 ns               0.258 ns           (0.40)
    fast max / skew       1.507 / 0.674 ns       1.364 / 0.424 ns   (1.30 / 0.35)
    fast group spread     0.296 ns               0.233 ns           (0.25)
    fast port registers   0.089 ns               0.252 ns           (0.25)
    ring skew slow / fast 0.666 / 0.385 ns       0.375 / 0.185 ns   (0.60 / 0.35)
    misses                slow 4, fast 4         slow 2, fast 3

On the routed layout t6 cuts the core skew by 0.47 ns at slow and 0.25 ns
at fast and meets the group spread at both corners, but still misses
insertion and skew at both, and its port registers spread 2 ps past the
fast target. F11's own figures on its final layout (after five ECO rounds)
are within 0.04 ns of its routed ones above. A rebuild with t6 on the
channel-strap flow (F14, branch ``ct-t6-b2``: main at 361e609 with
the t6 patch, not on main) was started to carry t6 through the ECO.

A retry in a fresh session
--------------------------

To see whether the retry or the database is at fault, a copy of F12's
``5_2_route_drt.odb`` went through the route ECO's antenna repair (327
nets again), every signal net of ``u_cmc.u_hist0.u_sram`` was unrouted (174
nets) and the database written; a second, fresh session loaded it and ran
the ECO's ``detailed_route`` (three threads). It passed pin access with no
DRT-1231 and went from 10,812 violations after iteration 0 to 803 after
iteration 1, where F12's same-session retry had 16,015 and 6,006 and then
stayed at 5,203. It was stopped there to free threads. So a retry in a
fresh session converges where the same-session retry did not.

A flow form is kept as ``runs/20-eco-retry-fresh-session.diff`` (not in the
flow): on DRT-1231 the ECO session unroutes the cell's nets, writes
``eco_retry.odb`` and ends; ``flow/flow.mk`` then runs
``flow/eco_retry.tcl`` in a new session to finish the stage, for as long
as a session leaves that database (the Tcl side stops after three cells).
Its make loop was run only with stand-in commands in a shell (two retries
then success; a failure without the database fails). Its retry path has
not run in the flow: the route ECO of F12's database with
main's flow, run to see it, met no DRT-1231 at three threads nor at four
(each stopped in its first routing pass), so the pin's lost access point
does not repeat from the same database. Its normal path was not run to the
end either.

F14, t6 on the channel-strap flow
---------------------------------

F14 runs ``make signoff FLOW_CORES=4 JOBS=4`` in a clone of branch
``ct-t6-b2``. Its global-route stage::

                                  F12 (t6)          F13 (cut)         F14 (t6 and cut)
    first route overflow          1                 0                 0
    wire length (um)              7,654,363         7,699,939         7,513,833
    setup before repair (TNS)     -4.192            -3.382 (-389.93)  -2.402 (-331.21)
    after both setup repairs      -0.556 (-9.42)    -0.816 (-19.10)   -0.504 (-8.14)
    hold                          -0.194            -0.052            -0.177

F14 was in detailed routing when this record was written.

Not run or not measured: shift and bist modes; T1's (g)-(p) gap was not
measured again; t10.
