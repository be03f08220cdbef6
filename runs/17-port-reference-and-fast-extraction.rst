Port reference, capacitance margin and the fast extraction
==========================================================

S11, the whole sign-off of F10E4 (checkout at 7b34c7e, recorded), ended
SIGNOFF OPEN with 27 checks passing. Besides the NW.b1 'tool:' row it left
two misses, both seen in S10 before::

    OPEN  slack  fail recovery/shift/slow_1p08V_125C: -0.072013 ns (at least 0),
          rst_core_n to u_loop.u_state_lo.u_collar.sram_bist_en$_DFF_PN0_/RESET_B;
          8 of 1452 endpoints miss
    OPEN  electrical  fail capacitance/func/slow_1p08V_125C: 1 pins over;
          worst u_cmc.u_hist6.u_sram/A_DOUT[63] 64.17 fF (at most 64)

Recovery from rst_core_n
------------------------

The reset is bounded by ``set_max_delay -ignore_clock_latency`` of one core
period, and its input delay counts from the register whose clock arrival is
nearest the mean (``at_mean_arrival``). The path delay from the pin to the
collar's ``RESET_B`` was the same in the flow and in sign-off (4.685 ns), but
the reference was not. Sign-off picks the register when it reads the SDC on
the final layout (``u_env.u_env1.u_collar.expect_q[0]``, 2.255 ns). The
timing ECO loaded the global route's SDC, which had kept the register that
the global route picked on its estimates (``u_cmc.macro_address[7][1]``),
and that register's routed arrival is 0.12 ns earlier. So the flow read
+0.052 ns where sign-off read -0.072 ns.

A session that read the extracted parasitics first and then the flow's SDC
picked ``gen_lane[1].u_lane.late_power[10]`` (2.225 ns) and read -0.043 ns
on the same database, in the flow's mode and in shift alike. The remaining
30 ps is the clock root net. F10's root buffer and its net share a name,
so the flow's SPEF reader drops the net's inner nodes (STA-1652), and the
flow's clock arrives slightly early. Newer databases name the buffer apart
(runs/16).

Round 5 of the timing ECO (flow/timing_eco.tcl, E10 below) therefore starts
with no constraints, reads the SPEF, and only then reads the flow's SDC, as
sign-off does. Its sizing for setup then took the reset tree from -0.041 ns
to the margin (two cells sized up, three pin swaps).

Capacitance margin
------------------

Round 4 had buffered every driver that ``report_check_types -max_capacitance
-violators`` listed. On F10E4's own extraction that listing is empty, while
the full listing shows ``u_cmc.u_hist6.u_sram/A_DOUT[63]`` at 64.17 fF,
VIOLATED, the same figure as sign-off. The -violators form leaves out a miss
this small. Round 5 reads the full listing instead and buffers every driver
above 95% of its limit: 13 on F10E4, seven SRAM outputs and six cells,
``gen_lane[1].u_lane.late_power[45]`` at 299.7 fF of 300 among them.

Round 5 (E10) and F10E5
-----------------------

::

                                          setup    TNS     hold
    F10E4 route, extracted, SDC reread   -0.043   -0.334  +0.051
    13 driver buffers                    -0.043   -0.334  +0.051
    useful skew (8 registers)            -0.041   -0.320  +0.051
    sizing for setup                     +0.011    0.000  +0.051
    hold, then sizing and cloning        +0.011    0.000  +0.051

E10 changed 60 cells (38 moved) and rerouted 47 nets. Detailed routing went
329, 27, 6, 0 and the antenna round found no net. F10E5 (build/flow10e5)
is F10 with E10 as its route. Its final stage's extraction reads setup
+0.018 ns and hold +0.047 ns, and the largest capacitance is 60.2 fF on an
SRAM output (94% of 64).

S12a, sign-off's slack, electrical and clocks checks alone on F10E5 (not
recorded), meets every item::

    figures: period_ns=7.272 setup_slack_ns=0.018411 hold_slack_ns=0.046513
    recovery in shift, rst_core_n to u_env.entry_current[30]: +0.0537 ns
    max capacitance u_cmc.u_hist4.u_sram/A_DOUT[8] 64.000000 60.165386 (MET)
    PASS  clocks       24 of 24 items passed

Its slack and electrical checks still report FAIL, because the pending rows
for those two checks had nothing left to cover. Both rows were removed
before S12.

Fast-corner extraction
----------------------

The flow's fast SPEF held 877.8 pF on F10E4 against sign-off's 983.1 pF,
while the slow ones agreed to 0.001 fF on every net. flow/extract.tcl
extracted the layout once for each corner and scaled it with ``adjust_rc``.
That command scales by the new factor over the last one it applied, and a
second extraction does not reset it, so the fast corner, extracted after the
slow one, came out at 0.88/1.12 of nominal. Swapping the corners moved the
error to the slow SPEF. Extracting once and scaling each corner gives both
SPEFs equal to sign-off's within 0.001 fF a net (cf8364d).

Every round of the timing ECO repaired hold and chose its delay cells on
that low fast SPEF, and the clock-tree check read it too. F10E5's route
stage ran before the fix. Its final stage's extraction was run again with
the fix (hold +0.049 ns before, +0.047 ns after). A rebuild at cf8364d or
later will differ from F10E5 from the route stage on, and it has not been
run.

S12, the whole run of F10E5
---------------------------

S12 ran every check on F10E5 from 71dd69b with the lock compared and was
recorded. It took 97 minutes at eight threads::

    OPEN  drc          3 of 4 items passed, 5905 s
          fail rule/NW.b1: 518 of '5.1.NW.b1 : Min. PWell width between NWell
          regions (different net) is 1.8 um' at (1116.98, 1880.55) in mpe, ...
    figures: ... cell_area_um2=1.3067e+06 wire_length_um=6.2925e+06 power_mw=107
             period_ns=7.272 setup_slack_ns=0.018411 hold_slack_ns=0.046513
    SIGNOFF OPEN mpe (not signed off): 29 passed; open: drc

The 518 NW.b1 markers are the count of every run since S4 and stay under
the 'tool:' row. The kit's NWell rules on the whole stream with the SRAMs'
own layout (``make check-nwell``) find no marker on F10E5.

==================  ========  ========  ========  ========
                    S9        S11       S12a      S12
layout              F10E3     F10E4     F10E5     F10E5
setup (ns)          -0.129    met       +0.018    +0.018
recovery, shift     -0.072    -0.072    +0.054    +0.054
hold (ns)           +0.042    +0.044    +0.047    +0.047
capacitance misses  12        1         0         0
clock checks        open      pass      pass      pass
checks passing      26        27        (3 run)   29
==================  ========  ========  ========  ========

The project's own checks on F10E5 (``make handoff``, then ``make
own-checks``, with the final stage's extraction run again at cf8364d) pass
utilization, decap, spares, TopMetal2, NWell, four-state, scan shift and the
hand-off views (3,112 arcs a corner within 2 ps). The clock-tree check
misses as before::

    clock core: 8503 sinks, insertion min 1.894 mean 2.258 max 3.115 ns, skew 1.221 ns
    MISS: clock core insertion 3.115 ns over 2.50
    clock core: 8503 sinks, insertion min 0.830 mean 1.038 max 1.529 ns, skew 0.698 ns
    MISS: clock core insertion 1.529 ns over 1.30

The largest insertion and the skew include the 45 registers whose clocks
the timing ECO delays on purpose (12 ``sg13g2_buf_1`` and 33 delay cells).
The fast figures rose from F10E3's 1.463 ns, since the fast SPEF now holds
12% more capacitance.

``make own-checks-selftest`` on F10E5's outputs saw every planted fault
caught (17 of 17 expected failures), among them::

    PASS nwell: NWELL FAIL: 520 markers (NW.b)
    PASS clock-tree: MISS: clock core insertion 9.735 ns over 2.50
    PASS handoff-liberty: MISS: slow hold meas_valid clk_core rise: 0.27256 ns
         in the block, no arc in mpe_slow.lib

Open and unchecked
------------------

- The useful-skew step delayed the clocks of the eight collar registers
  whose recovery missed, but that check ignores the capture clock's latency,
  so the cells gain nothing there. The step's slack lookup to the pin found
  a 27 ns path instead of the reset bound. The cells stay in F10E5 and cost
  those registers about 45 ps of hold (0.13 ns or more remains).
- Round 5 was judged on F10E4 only. Rounds 1 to 4 still start from the
  global route's SDC.
- ``make signoff`` from a clean checkout has not been run with five rounds.
  F10's stages took about nine hours of run time from synthesis to the end
  of round 5, the ECO rounds at four threads (synthesis to the tree 32
  minutes, global route 37, detailed routing 71, the route ECO 85, round 1
  94, rounds 2 to 5 about 30 to 60 each). With the final stage, sign-off
  (about 100 minutes) and the own checks (about 40), the run does not fit
  in one working session here. A
  clean clone of 71dd69b was started at eight threads (build/clean-s17) to
  time the stages. It reproduced CI7's placed databases and F10's global
  route figures (overflow 4, -4.649 ns before repair), routed with no
  marker in 65 minutes at eight threads while S12 ran beside it, and was
  stopped during the route ECO to free the cores for CI.
