Where the global route's last overflow comes from
=================================================

F10 and the release rebuild F11 end their first global route with overflow
4, which detailed routing clears::

    Metal3          466691        245943           52.70%             1 /  0 /  3
    Metal5          716353        178345           24.90%             1 /  0 /  1
    Total          2225135        860111           38.65%             2 /  0 /  4

The first route was repeated from a copy of F11's prepared database
(``5_0_grt_prepared.odb``) in the flow's own session at three threads, and
gave the same overflow, wire length (7,823,268 um) and slack (-4.649 ns,
hold -0.147 ns), with the router's gcell map dumped right after it. The
thread count does not change the result. A session without Liberty and SDC
does (GRT-0300, no critical nets: F11 1 overflow, t6 0), and F11's saved
``congestion.rpt`` holds the stage's last incremental route, not the first.

Cause
-----

The four gcells, from the router's report of the first route::

    Metal3 (1224.0,1648.8)-(1231.2,1656.0)  capacity:20 usage:21  u_hist2/u_hist3 channel, east end
    Metal3 (1224.0,1656.0)-(1231.2,1663.2)  capacity:15 usage:16  same column
    Metal3 (1224.0,1692.0)-(1231.2,1699.2)  capacity:18 usage:19  same column
    Metal5 (532.8,1072.8)-(540.0,1080.0)    capacity:20 usage:21  u_env0/u_env1 channel, west mouth

The Metal3 gcells carry ``u_hist3``'s read capture outputs, clock leaves
from buffers at the mouth, hold cells on the write inputs, repair buffers
and one channel exit; the Metal5 gcell carries ``res_data`` outputs,
envelope reads, a scan input, band-to-band repair nets and one channel
exit. The router gives no capacity over any macro on any layer, so a
channel is open only at its two mouths. About 300 nets cross the east end
of each history channel, 121 to 142 of them read nets, since the lane pick
stands in the east band and all 64 capture outputs of each macro run the
channel's length; the specification's channel table plans 113 nets for a
history pair.

Every overflowing gcell, in F11 and in t6, lies under a TopMetal1 strap
(x = 534.78, ..., 1,227.66 um). There the Metal1-to-TopMetal1 via stacks
put pads on Metal2 to Metal5 at every rail, and where a Metal5 mesh strap
crosses, its TopVia1 array adds to them::

    Metal5 DRCFILL 1227.66 1696.91 1232.46 1697.53
    via5_6_5000_2000_1_5_840_840 1227.56 1696.22 1232.56 1698.22

The core mesh's Metal5 pairs run through every channel (for example VDD at
y = 1,658.42, 1,696.22 and 1,734.02 um and VSS at 1,662.2, 1,700.0 and
1,737.8 um across the ``u_hist2``/``u_hist3`` channel), while the
specification's grid section says that the channels carry no Metal5
straps. In those rows the router's Metal5 reduction is 4 to 7 tracks above
its base of 3. The Metal3 adjustment of 0.5 has no written reason in
flow/fastroute.tcl; F11's detailed route put up to 14 Metal3 wires through
channel gcells where the global router allows 8 or 9 (median 7, 99th
percentile 10, x = 1,080 to 1,310 um). t6's one overflow (Metal3, capacity
11, usage 12) lies on ``u_hist3``'s pin edge under the same strap and is
macro pin access (write mask, BIST data, a tie net).

Trials
------

All from a copy of F11's prepared database, global-route stage only::

                                    F11               A: Metal3 0.3     B1: straps cut   B2: straps and vias out
    overflow, first route           4                 0                 3 (Metal5)       0
    wire length (um)                7,823,268         7,609,636         7,764,040        7,699,939
    setup before repair (TNS)       -4.649 (-461.30)  -2.430 (-325.06)  -4.459 (-481.57) -3.382 (-389.93)
    setup after repair (TNS)        -0.753 (-31.24)   -0.925 (-18.31)   stopped          stopped
    hold                            -0.147            -0.022            -0.056 (before)  -0.053 (before)

A (Metal3 adjustment 0.3) removes the overflow and the stage's congestion
warnings, and improves TNS and hold, but its worst setup after repair is
0.172 ns worse, on a deep CMC path (``u_cmc.stage4_select[16]`` to
``stage5_step[7]``, 6.47 ns in cells). B1 cut the mesh straps in the
channels and kept their vias, which sit exactly where its three overflows
are. B2 took the straps and their TopVia1 arrays out of the channels in the
database, as the specification plans; its repair was stopped for threads.
Neither is in the flow: A costs setup, and B2 needs its repair, a pdn.tcl
form, DRC and IR drop before a rebuild can take it.

Found on the way and left: some ``res_data`` outputs cross the whole die.
In F11's final DEF the register ``u_results.res_data[23]`` stands in the
west band at (446.4, 827.8) um and drives the east-edge pin at x =
1,756.78 um through ``place14485`` (``sg13g2_buf_2`` at x = 481.4 um),
though the plan puts the results register in the east band. Output timing
meets (S13), but the wires take channel tracks. How many of the 64 bits
stand there was not counted.

Not run or not measured: no trial went past the global-route stage; why the
router blocks Metal5 over the macros (the SRAM LEF has no Metal5
obstruction) was not found.
