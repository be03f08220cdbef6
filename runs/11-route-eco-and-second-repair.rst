F4's route ECO stage, G8 and the global-route stage of F6
=========================================================

F4's route ECO stage (R2E)
--------------------------

R2, F4's detailed route (RTL 79c0285, flow 74034c7, 8 threads), finished
after the end of the last session: 3 h 07 min, 260 markers after round 10,
51 antenna nets. Its database (5_2_route_drt.odb) survived in build/flow4,
so only the route ECO stage (flow/route_eco.tcl) ran again, at 8 threads.

First try, the committed stage: 81 nets in leftover markers lost their
wires, `repair_antennas -ratio_margin 10` inserted 90 diodes, and the
router stopped in its second round::

    [INFO DRT-0199]   Number of violations = 17884.
    [INFO DRT-0195] Start 1st optimization iteration.
    [ERROR DRT-1231] Pin place12293/X does not have access point

`place12293` is a `sg13g2_buf_16` whose output net (net12293) was one of the
81. A check of every cell's place and orientation before and after the
diodes' legalization found no cell moved (0 cells, 0 nets), so a moved cell
was not the cause.

Second try: the stage now catches DRT-1231, takes the cell's name from the
router's output, removes the wires of that cell's signal nets and routes
again (up to three times, stopping if the same cell fails twice). The retry
routed past the error, but did not converge::

    Routed again after DRT-1231: net12293
    Routed again after DRT-1231: _045824_
    round 0: 35,596   round 1: 34,061   round 2: 33,996

R1's route ECO stage (S3's layout) had started at 1,078 and ended at 0 with
one net unrouted. The 81 nets are small (33 of 2 pins, the largest of 9; one
clock net of 7 pins), so their number alone does not explain 17,884
violations in the first round; the cause is not found. The stage was
stopped after round 2.

G8: a second setup repair with buffers, no antenna hook
-------------------------------------------------------

G8 is F4's tree (C7) through the global-route stage with two changes in
flow/global_route.tcl: no antenna repair (the hook that G7 ran after the
timing repair), and a second setup repair after the legalization of the
hold buffers. build/flow4g, 4 threads. Up to the hold repair it equals G7::

    before repair                       -1.765  tns -279.2  hold -0.964
    after slew and capacitance repair   -1.478  tns  -89.9
    after setup and hold repair         -1.537  tns  -41.9  hold +0.023
    second setup repair (80 buffers, 102 resized), before legalization: -0.409
    after legalization (max displacement 90.2 um)
                                        -1.938  tns  -36.9  hold +0.023

Without the antenna hook the stage keeps hold (G7 with it: -3.360 ns,
hold -1.367 ns). The second repair with buffers lost its gain again in
legalization, as the first had, so the committed second pass only sizes
gates and swaps pins (`-skip_buffering -skip_gate_cloning`), as the
placement hook does (runs/10-placed-bound.rst). Antennas are repaired only
in the route ECO stage, as for S3's layout.

G9 and G10: the global-route stage of F6
----------------------------------------

F6 (2579e45, build/flow6, 4 threads) through the hook before global routing
(placement parasitics)::

    Slack after the channel exits:  -1.229, hold -0.242
    Slack after setup repair:       -0.333
    Slack after hold repair:        -0.333, hold +0.050

Global routing left 172 overflows after 15 rounds (Metal2 31, Metal3 47,
Metal4 60, Metal5 34; G7 had 712). With global-route parasitics::

    before repair                      -7.236  tns -163.3  hold -0.832
    after slew and capacitance repair  -2.404  tns  -80.7

G9 ran the stage with the hold repair of that time. Setup repair reached
-0.298 ns (TNS -11.0) before legalization. Hold repair then worked for
2,147 s on 1,221 endpoints, nearly all scan inputs (SCD) of CMC flops, and
stopped at -0.322 ns (RSZ-0064) with 1.4% more area; legalizing it moved
cells by 6.2 um on average and up to 277.4 um (HPWL +11%), and setup fell
to -14.195 ns (TNS -3,297). The run was stopped there.

The stage now repairs no hold with global-route parasitics (hold is
repaired with placement parasitics before global routing; S3's layout had
no such repair and missed hold by 0.077 ns at sign-off). G10 ran the
committed stage from G9's saved database of the hook::

    after setup repair (-0.298 before legalization; max displacement 76.1 um)
                                       -1.470  tns -36.2
    after the second repair by sizing (-1.170 before legalization; 60.4 um)
                                       -1.461  tns -30.9  hold -0.832 (not repaired)

    -1.461 27 launch 4.766 u_cmc.stage7_sum[22]  -> u_cmc.stage8_high[21]
    -1.395 35 launch 5.194 u_cmc.in_data[61]     -> u_cmc.difference_sample[11]

Each legalization after a repair still loses about 1.2 ns on the CMC's
paths; sizing alone moved cells up to 60 um there, so the CMC rows in the
east band are too full to take the repair in place. The hold read with
global-route parasitics (-0.832 ns) is left to the route ECO stage and
sign-off. Detailed routing of F6 was not started in this session.
