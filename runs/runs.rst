Runs
====

Each row is one run of the flow or of sign-off on the RTL of the commit
named. Slack is at the slow corner (1.08 V, 125 C) with 5% derate and
0.22 ns setup uncertainty. Up to placement the clocks are ideal and the
parasitics estimated from placement; "tree" figures have propagated clocks
after clock-tree repair, and "routed estimate" figures use global-route
parasitics. Hold is the worst of the slow and fast corners. Area is the placed standard-cell area without fill, decap and
antenna cells. A dash is a figure that the run did not produce.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - bench
     - 8049eb2
     - sign-off design, bench
     - 
     - 
     - 
     - 
     - 
     - 
     - 01-bench-clock-race.rst
   * - P1
     - before 97de868
     - detailed placement
     - -0.63
     - -121.66
     - 
     - 
     - 
     - 
     - 02-placement-cmc-read.rst
   * - G1
     - before 97de868 (P1's placement)
     - global-route trial
     - -4.47
     - -530.8
     - 
     - 0
     - 
     - 
     - 02-placement-cmc-read.rst
   * - P2
     - 3be20ab
     - detailed placement
     - -1.18
     - -129.97
     - -0.66
     - 
     - 
     - 1,064,560
     - 02-placement-cmc-read.rst
   * - P3
     - e427691
     - detailed placement
     - -0.51
     - -29.39
     - -0.65
     - 
     - 
     - 1,046,680
     - 02-placement-cmc-read.rst
   * - P4
     - e427691, ABC speed script
     - detailed placement
     - -1.16
     - -63.97
     - 
     - 
     - 
     - 
     - 03-placement-repair.rst
   * - F1
     - e427691
     - sign-off lock, design, bench, coverage, mutants
     - 
     - 
     - 
     - 
     - 
     - 
     - README
   * - P5
     - e427691 with a trial loop change, not committed
     - detailed placement
     - -1.87
     - -127.58
     - 
     - 
     - 
     - 
     - 03-placement-repair.rst
   * - C1
     - 16b1eb6, fresh clone, ``bash .ci/run``
     - lock, design, bench, coverage, mutants, placement, early, floorplan check
     - -0.51
     - -29.39
     - 
     - 
     - 
     - 
     - README
   * - P6
     - abb942b without the kept adders
     - detailed placement
     - -1.29
     - -35.62
     - 
     - 
     - 
     - 1,025,385
     - 04-placement-rtl-restructure.rst
   * - P7
     - abb942b
     - detailed placement
     - -0.01
     - -0.01
     - 
     - 
     - 
     - 1,036,512
     - 04-placement-rtl-restructure.rst
   * - G2
     - e427691 (P3 with scan, spares, tree)
     - global route, 15 rounds
     - -0.20 (tree)
     - -1.21 (tree)
     - +0.049
     - 6,961
     - 
     - 
     - 05-global-route-channels.rst
   * - P8, C2
     - abb942b, 50% channel blockages
     - clock tree
     - -0.62 placed, +0.008 tree
     - -12.54 placed
     - -0.001
     - not converging (stopped)
     - 
     - 
     - 05-global-route-channels.rst
   * - P9
     - abb942b, fences with launch registers
     - detailed placement
     - -7.48
     - -1,679.57
     - 
     - 
     - 
     - 
     - 05-global-route-channels.rst
   * - P10, C3, G3
     - abb942b, channel fences (build/flow-r3)
     - global route, 15 rounds
     - -4.63 placed, -2.09 tree, -5.04 routed estimate
     - -62.93 placed, -6.15 tree
     - +0.048 tree, -1.56 routed estimate
     - 966
     - 
     - 
     - 05-global-route-channels.rst
   * - G4
     - abb942b, P10 and C3 with local ties and channel exits (build/flow2-work/r3b)
     - global route, 15 rounds
     - -3.62 routed estimate
     - -191.8 routed estimate
     - +0.003
     - 16
     - 
     - 
     - 05-global-route-channels.rst
   * - P11, C4
     - 79c0285 without the epoch change
     - clock tree
     - -2.69 placed, -1.10 tree
     - -25.09 tree
     - -0.123
     - 
     - 
     - 
     - 06-cmc-read-at-channel-mouths.rst
   * - P12, C5
     - 79c0285
     - clock tree
     - -2.54 placed, -0.47 tree
     - -3.97 tree
     - -0.019
     - 
     - 
     - 
     - 06-cmc-read-at-channel-mouths.rst
   * - G5
     - 79c0285, P12 and C5 with the G4 hooks (build/rtl2-work/flow-r5)
     - global route, 15 rounds
     - -6.81 after the channel exits, -9.53 routed estimate
     - -451.3 routed estimate
     - -1.27 routed estimate
     - 4,058
     - 
     - 
     - 06-cmc-read-at-channel-mouths.rst
   * - P13, C6
     - 79c0285, flow a2d4fb8 (build/flow3)
     - clock tree
     - -1.195 placed, -0.192 tree
     - -0.289 tree
     - +0.029
     - 
     - 
     - 
     - 07-east-band-and-first-route.rst
   * - G6
     - 79c0285, flow a2d4fb8, P13 and C6 (build/flow3)
     - global route, 15 rounds
     - -0.458 after the channel exits and repair, -2.354 routed estimate
     - -120.5 routed estimate
     - -0.095 routed estimate
     - 85
     - 
     - 
     - 07-east-band-and-first-route.rst
   * - R1
     - 79c0285, flow a2d4fb8, G6 (build/flow3); route ECO stage a2879da (build/flow3b)
     - detailed route, ten rounds, 8 threads, 74 min; final with fill and GDS
     - -2.93 final report (slow, extracted)
     - -207.0 final report
     - -0.07 final report
     - 
     - 1 marker, 0 after the route ECO stage
     - 
     - 07-east-band-and-first-route.rst
   * - R0
     - 79c0285, G5 (build/rtl2-work/flow-r5 and build/r5b)
     - detailed route of the overflowing G5, stopped after round 3 (49,644, 15,978, 14,472, 3,422 markers; about 22 min a round)
     - 
     - 
     - 
     - 4,058
     - 3,422 when stopped
     - 
     - 07-east-band-and-first-route.rst
   * - E1
     - 79c0285, R1 (build/eco-work)
     - timing ECO on the routed database, stopped in rerouting (304,228 markers halfway through round 0); not kept
     - -2.930 before, -1.746 after repair (extracted plus estimates, not rerouted)
     - -183.9 after repair
     - +0.050 fast after repair
     - 
     - 
     - 
     - 07-east-band-and-first-route.rst
   * - S1
     - 79c0285, R1 without the route ECO stage (build/flow3), signoff run, all modes
     - whole sign-off run, stopped after 83 min by the out-of-memory handler, no verdict
     - -3.83 setup, -4.40 recovery (shift)
     - -418.5
     - -0.077 fast
     - 
     - 1 short, antenna 47 nets
     - 
     - 07-east-band-and-first-route.rst
   * - S2
     - 79c0285, R1 with the route ECO stage (build/flow3b), signoff run, all modes
     - whole sign-off run (see the record for each check)
     - see the record
     - 
     - 
     - 
     - antenna and LVS pass
     - 
     - 07-east-band-and-first-route.rst
   * - S3
     - 79c0285, R1 with the route ECO stage (build/flow3b), signoff run alone, all modes, ``--record``
     - whole sign-off run, finished: SIGNOFF FAIL (25 pass; drc fails; rtl, slack, clocks, electrical open)
     - -3.830 (setup), -4.371 (shift recovery)
     - -417.4
     - -0.077
     - 
     - density M1 to M5, NW.b1 (3,114), TopMetal1 pin grid (32)
     - 1,351,500
     - 08-first-whole-signoff.rst
   * - G7 tries
     - 79c0285, C6 (build/flow4a)
     - global route with repair after it, stopped twice at the first repair by EST-0104
     - -2.354 routed estimate before repair
     - -113.8
     - -0.079
     - 
     - 
     - 
     - 09-global-route-repair.rst
   * - P14, C7
     - 79c0285, flow 74034c7 (build/flow4)
     - clock tree
     - -0.625 placed, -0.021 tree
     - -6.83 placed, -0.021 tree
     - +0.042
     - 
     - 
     - 
     - 09-global-route-repair.rst
   * - G7
     - 79c0285, flow 74034c7, P14 and C7 (build/flow4)
     - global route, 15 rounds, repair with global-route parasitics, antenna hook
     - -1.765 before repair, -0.443 after setup repair, -1.537 after hold repair, -3.360 after the antenna hook
     - -279.2 before, -142.5 at the end
     - -1.367 at the end
     - 712
     - 
     - 
     - 09-global-route-repair.rst
   * - G7b
     - 79c0285, G7's saved database (build/flow4b), trial without the antenna hook
     - global route and repair as G7
     - -1.537
     - -41.9
     - +0.023
     - 712
     - 
     - 
     - 09-global-route-repair.rst
   * - G7c
     - 79c0285, F4's saved database (build/flow4c), trial: antenna hook in its own session, then global route and repair
     - global route and repair; hold repair not finished at the time of the record
     - -2.990 after the antenna hook, -1.193 after setup repair
     - -48.6 after setup repair
     - -1.221 before hold repair
     - 
     - 
     - 
     - 09-global-route-repair.rst
   * - R2
     - 79c0285, G7 (build/flow4), committed route target, 8 threads
     - detailed route, round 9 of 10 reached (295 markers); route ECO stage and final not reached at the time of the record
     - 
     - 
     - 
     - 
     - 295 after round 9
     - 
     - 09-global-route-repair.rst
   * - P15
     - 2579e45 without the sizing hook (build/flow5-p15, trial)
     - placement
     - -0.487
     - -2.34
     - 
     - 
     - 
     - 
     - 10-placed-bound.rst
   * - P16, P17
     - P15 with a registered BIST byte compare (build/flow5, trial, not kept: chains over 450 flops)
     - placement; P17: sizing after detailed placement
     - -1.364 (P16), +0.024 (P17)
     - -48.17 (P16), 0 (P17)
     - 
     - 
     - 
     - 
     - 10-placed-bound.rst
   * - P18, C8
     - 2579e45 (build/flow6, 4 threads)
     - clock tree
     - -0.259 placed (-0.487 before sizing), +0.010 tree
     - -0.27 placed, 0 tree
     - +0.050
     - 
     - 
     - 
     - 10-placed-bound.rst
   * - R2, R2E
     - 79c0285, G7 (build/flow4), 8 threads
     - detailed route finished (3 h 07 min); route ECO stage stopped: DRT-1231 on its first try, no convergence on its second
     - 
     - 
     - 
     - 
     - 260 after round 10; ECO rounds 35,596, 34,061, 33,996
     - 
     - 11-route-eco-and-second-repair.rst
   * - G8
     - 79c0285, C7 (build/flow4g), global-route stage without the antenna hook and with a second setup repair with buffers, 4 threads
     - global route and repair
     - -1.938 (-0.409 before the last legalization)
     - -36.9
     - +0.023
     - 712
     - 
     - 
     - 11-route-eco-and-second-repair.rst
   * - CI2
     - 79c0285, fresh clone, empty HOME, ``bash .ci/run``
     - lock (N/A), design, bench, coverage, mutants, faults, placement, early, floorplan and scan check: all pass in 22 min 43 s
     - 
     - 
     - 
     - 
     - 
     - 
     - README
   * - CI3
     - b6d0a86 (RTL 79c0285, flow with the synthesis of 74034c7), fresh clone, empty HOME, ``bash .ci/run`` with JOBS=4 and FLOW_CORES=4
     - lock (N/A), design, bench, coverage, mutants, faults, early (exceptions, constrained, sdc), floorplan and scan check (20 chains, 8,759 flops): all pass in 27 min 3 s
     - 
     - 
     - 
     - 
     - 
     - 
     - README
   * - S4
     - 79c0285, R2 without the route ECO stage (build/flow4), worktree of ebe6614, ``-j 6 --record``
     - whole sign-off, 108 min: FAIL, 21 pass; rtl (stale pending row), routing, antenna, lvs fail; drc, slack, clocks, electrical open
     - -6.945
     - 
     - -0.373
     - 
     - 518 NW.b1, about 650 fill width and space, 40 router
     - 
     - 12-second-whole-signoff.rst
   * - G9, G10
     - 2579e45, C8 (build/flow6), 4 threads; G9 with hold repair at global route, G10 the committed stage
     - global route and repair
     - -14.195 (G9), -1.461 (G10)
     - -3,297 (G9), -30.9 (G10)
     - -0.322 (G9), -0.832 (G10, not repaired)
     - 172
     - 
     - 
     - 11-route-eco-and-second-repair.rst
   * - CI4
     - 6f46f8a, fresh clone, empty HOME, ``bash .ci/run`` with JOBS=4 and FLOW_CORES=4
     - lock (N/A), design, bench, coverage, mutants, faults, early, floorplan and scan check: all pass in 25 min
     - -0.259 placed
     - 
     - 
     - 
     - 
     - 
     - 12-second-whole-signoff.rst
   * - CT1, CT2, CT3
     - 2579e45, P18's placement, tree buffers 200, 350 and 500 um apart, 3 threads
     - clock tree and its repair
     - +0.031, +0.009, +0.004
     - 0
     - +0.043, +0.044, +0.037
     - 
     - 
     - 
     - 13-frozen-outline-tree-and-density.rst
   * - P19
     - 2579e45, c4f87ee (frozen outline, density 0.60), build/flow9b, 4 threads
     - detailed placement and sizing
     - -0.257
     - -0.509
     - 
     - 
     - 
     - 
     - 13-frozen-outline-tree-and-density.rst
   * - P20, P21
     - 2579e45, density 0.55 (P21 with scan chains grouped by clock gate), build/flow9a, 9c, 4 threads
     - detailed placement and sizing
     - -0.864, -0.886
     - -6.103, -6.395
     - 
     - 
     - 
     - 
     - 13-frozen-outline-tree-and-density.rst
   * - C9
     - 2579e45, c4f87ee, P19, tree buffers 350 um apart, 4 threads
     - clock tree and its repair
     - -0.233
     - -0.548
     - +0.040
     - 
     - 
     - 
     - 13-frozen-outline-tree-and-density.rst
   * - G11
     - 2579e45, c4f87ee, C9, 8 threads
     - global route and repair (routed estimate)
     - -0.647
     - -1.343
     - -0.392 (not repaired)
     - 1
     - 
     - 
     - 13-frozen-outline-tree-and-density.rst
   * - R3
     - 2579e45, flow 348a05f, G11 (build/flow9b), 8 threads
     - detailed route (62 min) and the route ECO stage (24 min), extracted by OpenRCX
     - -1.758
     - -21.291
     - -0.143
     - 
     - 0 (13 antenna nets)
     - 
     - 14-f9-route-and-fifth-signoff.rst
   * - E2, E3
     - 79c0285 (F4's R2) and 2579e45 (F9's R3), flow/timing_eco.tcl on trial, 4 threads
     - timing ECO on extracted parasitics: E2 through its repair (legalization and routing were rerun with a fixed extraction and not finished), E3 stopped in its sizing pass by RSZ-0074
     - E2: -5.726 to -2.599 before legalization; E3: -1.758 to -0.984
     - E2: -302.1 to -12.8
     - E2: -0.442 to +0.043
     - 
     - 
     - 
     - 14-f9-route-and-fifth-signoff.rst
   * - CI5
     - 147c109, fresh clone, empty HOME, ``bash .ci/run`` with JOBS=4 and FLOW_CORES=4, function checks and flow side by side, machine busy with S5 and E3
     - lock (N/A), design, bench, coverage, mutants, faults, early, floorplan and scan check: all pass in 26 min 16 s
     - -0.235 placed
     - -0.515
     - 
     - 
     - 
     - 
     - 14-f9-route-and-fifth-signoff.rst
   * - S5
     - 2579e45, F9 (R3 with the route ECO stage, build/flow9b), checkout at 147c109, ``-j 6 --record``
     - whole sign-off, 100 min: OPEN, 25 pass, none fail; antenna (13 nets), drc (NW.b1 518, tool: row), slack, clocks (clock-pin slew at typ), electrical open
     - -2.533 (recovery in shift -2.605)
     - -71.37
     - -0.147
     - 
     - NW.b1 518 only
     - 1,288,000 (sign-off's cell area)
     - 14-f9-route-and-fifth-signoff.rst
   * - R3E
     - 2579e45, R3's database, the route ECO stage with antenna rounds (daaeabe), build/flow9r, 8 threads
     - route ECO stage: first round as F9's (0 violations, 13 antenna nets), second round 0 violations and 4 antenna nets, third 1; the last round not recorded
     - 
     - 
     - 
     - 
     - 0 (1 antenna net)
     - 
     - 14-f9-route-and-fifth-signoff.rst
   * - P22
     - 2579e45, F10: fitted layer RC, test_mode free in the flow, grouped scan order (e0a950a), build/flow10
     - detailed placement, before sizing
     - -1.584
     - -87.39
     - -0.494
     - 
     - 
     - 
     - 15-parasitics-fit-and-timing-eco.rst
   * - C10
     - 2579e45, F10, clock root buffers
     - tree and its repair
     - -0.440
     - -2.12
     - +0.049
     - 
     - 
     - 
     - 15-parasitics-fit-and-timing-eco.rst
   * - G12
     - 2579e45, F10
     - global route and its repair (fitted RC): -4.649 before repair
     - -0.753
     - -31.24
     - -0.147
     - 4 (first route)
     - 
     - 
     - 15-parasitics-fit-and-timing-eco.rst
   * - E4, E5
     - 2579e45, F9's route ECO database, flow/timing_eco.tcl with sign-off-like extraction, 6 threads
     - timing ECO: extracted -2.533; after repair -0.211 (E4), -0.106 (E5) before legalization; E5 routed: 9,138 to 0 markers, antenna rounds 51, 3, 0
     - -0.106
     - -0.643
     - +0.050
     - 
     - 0
     - 
     - 15-parasitics-fit-and-timing-eco.rst
   * - F9E
     - 2579e45, F9 with E5 as its route, build/flow9e
     - final stream; the final stage's extraction
     - -0.781
     - -8.964
     - -0.034
     - 1 (G11)
     - 0 (router)
     - 
     - 15-parasitics-fit-and-timing-eco.rst
   * - S6
     - 2579e45, F9E, checkout at fae2cd2, ``-j 8 --record``
     - whole sign-off, 114 min: FAIL, 25 pass; antenna fails only on S5's stale pending row (0 nets); drc (NW.b1 518, tool: row), slack, clocks, electrical open
     - -0.781 (recovery in shift -2.485)
     - -7.957
     - -0.0085
     - 
     - NW.b1 518 only
     - 
     - 15-parasitics-fit-and-timing-eco.rst
   * - R4, E6
     - 2579e45, F10's route, route ECO and timing ECO (6298dc5), 8 threads
     - routing with no marker, antenna rounds 13, 1, 0; timing ECO repair from -0.912 (hold -0.025) with sign-off-like extraction; its routing not finished when recorded
     - -0.283
     - -3.46
     - +0.050
     - 
     - 0
     - 
     - 15-parasitics-fit-and-timing-eco.rst
   * - CI6
     - 6a05c64, fresh clone, empty HOME, ``bash .ci/run`` with JOBS=4 and FLOW_CORES=4, machine busy with F10
     - lock (N/A), design, bench, coverage, mutants, faults, early, floorplan and scan check: all pass in 27 min 32 s
     - 
     - 
     - 
     - 
     - 
     - 
     - 15-parasitics-fit-and-timing-eco.rst
   * - F10
     - 2579e45, F10 with E6 as its route (6298dc5), build/flow10
     - final stream; the final stage's extraction
     - -3.375
     - -28.74
     - +0.050
     - 4 (G12)
     - 0 (router)
     - 
     - 16-buffer-chains-pin-buffers-useful-skew.rst
   * - S7
     - 2579e45, F10, checkout at 8de0a6b, ``-j 6``
     - stopped after 4 min: rtl, structure, crossings and equiv ERROR (Yosys: a clock root buffer and its net share a name)
     - 
     - 
     - 
     - 
     - 
     - 
     - 16-buffer-chains-pin-buffers-useful-skew.rst
   * - E7
     - 2579e45, timing ECO round 2 on F10's route (8de0a6b), 8 threads
     - 205 chain buffers removed, sizing; 65 cells changed, 118 nets rerouted; routing 994 to 0 markers, antenna rounds 4, 0
     - -0.335 (before legalization)
     - -1.44
     - +0.050
     - 
     - 0
     - 
     - 16-buffer-chains-pin-buffers-useful-skew.rst
   * - F10E2
     - 2579e45, F10 with E7 as its route, final stage with the netlist name fix (f03b1fd), build/flow10e
     - final stream; the final stage's extraction
     - -0.441
     - -4.75
     - +0.049
     - 4 (G12)
     - 0 (router)
     - 
     - 16-buffer-chains-pin-buffers-useful-skew.rst
   * - S8
     - 2579e45, F10E2, checkout at 58a2b15, ``-j 5``
     - stopped after about 47 min, with every check but drc, lvs, ir, gatesim, rtl, mutants, faults and goals done: slack, electrical and clocks open, the rest pass; not recorded
     - -0.441 (recovery in shift -0.067)
     - -4.771
     - met
     - 
     - 
     - 
     - 16-buffer-chains-pin-buffers-useful-skew.rst
   * - E8
     - 2579e45, timing ECO round 3 on F10E2's route (a02245b), 8 threads
     - 4 clock-pin and 56 SRAM-input buffers, useful skew at 35 registers; 357 cells changed, 196 nets rerouted; routing to 0 markers, antenna round 0 nets
     - +0.008 (before legalization)
     - 0.00
     - +0.051
     - 
     - 0
     - 
     - 16-buffer-chains-pin-buffers-useful-skew.rst
   * - F10E3
     - 2579e45, F10 with E8 as its route (E6, E7 and E8 in turn), build/flow10e3
     - final stream; the final stage's extraction
     - -0.129
     - -0.242
     - +0.040
     - 4 (G12)
     - 0 (router)
     - 
     - 16-buffer-chains-pin-buffers-useful-skew.rst
   * - S9
     - 2579e45, F10E3, checkout at 6674ccb, ``-j 8 --record``
     - whole sign-off, 112 min: SIGNOFF OPEN, 26 pass; drc (NW.b1 518, tool: row), slack, clocks, electrical open
     - -0.129 (recovery in shift -0.072)
     - -0.267
     - +0.042
     - 
     - NW.b1 518 only
     - 1,306,020 (sign-off's cell area)
     - 16-buffer-chains-pin-buffers-useful-skew.rst
   * - E9
     - 2579e45, timing ECO round 4 on F10E3's route (bc9340d), 4 threads
     - 11 driver buffers, 5 pin buffers, useful skew at 6 registers; 100 cells changed, 63 nets rerouted; routing 541 to 0 markers, antenna round 0 nets
     - +0.011
     - 0.00
     - +0.050
     - 
     - 0
     - 
     - 16-buffer-chains-pin-buffers-useful-skew.rst
   * - F10E4
     - 2579e45, F10 with E9 as its route (E6 to E9 in turn), build/flow10e4
     - final stream; the final stage's extraction
     - +0.009
     - 0.00
     - +0.049
     - 4 (G12)
     - 0 (router)
     - 
     - 16-buffer-chains-pin-buffers-useful-skew.rst
   * - S10
     - 2579e45, F10E4, checkout at bc9340d, ``--only slack,electrical,clocks -j 6``, not recorded
     - sign-off's timing checks only: setup and hold met in every mode and corner; recovery in shift -0.072 (8 endpoints); 1 capacitance miss at slow; clocks pass every item but the stale pending row (FAIL for that reason only)
     - met (recovery in shift -0.072)
     - 0
     - met
     - 
     - 
     - 
     - 16-buffer-chains-pin-buffers-useful-skew.rst
   * - CI7
     - b159a29, fresh clone, empty HOME, ``bash .ci/run`` with JOBS=4 and FLOW_CORES=4
     - lock (N/A), design, bench, coverage, mutants, faults, early, floorplan and scan check: all pass in 28 min 42 s
     - 
     - 
     - 
     - 
     - 
     - 
     - 16-buffer-chains-pin-buffers-useful-skew.rst
   * - S11
     - 2579e45, F10E4, checkout at 7b34c7e, ``-j 8 --record``
     - whole sign-off, 99 min: SIGNOFF OPEN, 27 pass; drc (NW.b1 518, tool: row), slack (recovery in shift -0.072, 8 endpoints), electrical (1 capacitance miss, 64.17 fF against 64) open
     - met (recovery in shift -0.072)
     - 
     - +0.044
     - 
     - NW.b1 518 only
     - 1,306,380 (sign-off's cell area)
     - 17-port-reference-and-fast-extraction.rst
   * - E10
     - 2579e45, timing ECO round 5 on F10E4's route (c088901), 4 threads
     - SDC read after the SPEF (reference for rst_core_n 2.225 ns), 13 driver buffers within 5% of their capacitance limit, useful skew at 8 registers, 2 cells sized up; 60 cells changed, 47 nets rerouted; routing 329 to 0 markers, antenna round 0 nets
     - +0.011
     - 0.00
     - +0.051
     - 
     - 0
     - 
     - 17-port-reference-and-fast-extraction.rst
   * - F10E5
     - 2579e45, F10 with E10 as its route (E6 to E10 in turn), build/flow10e5; final extraction run again with cf8364d's fix
     - final stream; the final stage's extraction
     - +0.018
     - 0.00
     - +0.047
     - 4 (G12)
     - 0 (router)
     - 
     - 17-port-reference-and-fast-extraction.rst
   * - S12a
     - 2579e45, F10E5, checkout at cf8364d, ``--only slack,electrical,clocks -j 8``, not recorded
     - sign-off's timing checks only: every item met; slack and electrical FAIL only on their pending rows, which had nothing left to cover (removed)
     - +0.018 (recovery in shift +0.054)
     - 0
     - +0.047
     - 
     - 
     - 
     - 17-port-reference-and-fast-extraction.rst
   * - S12
     - 2579e45, F10E5, checkout at 71dd69b, ``-j 8 --record``
     - whole sign-off, 97 min: SIGNOFF OPEN, 29 pass; only drc open (NW.b1 518 at the SRAMs, tool: row); slack, electrical and clocks pass every item
     - +0.018 (recovery in shift +0.054)
     - 0
     - +0.047
     - 
     - NW.b1 518 only
     - 1,306,710 (sign-off's cell area)
     - 17-port-reference-and-fast-extraction.rst
   * - F10E5 own checks
     - 2579e45, F10E5 with its final extraction run again at cf8364d, ``make handoff`` then ``make own-checks``
     - utilization, decap, spares, TopMetal2, NWell, four-state, scan shift and hand-off pass; clock tree misses (insertion 3.115 ns at slow, skew 1.221 ns); ``make own-checks-selftest`` on the same outputs: 17 of 17 planted faults caught
     - 
     - 
     - 
     - 
     - 
     - 
     - 17-port-reference-and-fast-extraction.rst
   * - CI8
     - 14354b2, fresh clone, empty HOME, ``bash .ci/run`` with JOBS=4 and FLOW_CORES=4
     - lock (N/A), design, bench, coverage, mutants, faults, early, floorplan and scan check: all pass in 24 min 17 s, with the machine otherwise idle for most of it
     - 
     - 
     - 
     - 
     - 
     - 
     - 17-port-reference-and-fast-extraction.rst
   * - CT-T1
     - 2579e45, F10's placement, tree stage at 3 threads, macro clusters of at most 100 um
     - tree; clock check (placement estimates) slow 2.156 / 2.450 / 2.700 ns, skew 0.544 ns (F10: 2.937, 0.690); after the channel exits 3.155 ns, skew 1.069 ns (F10: 3.687, 1.774)
     - -0.404
     - -2.716
     - +0.047
     - 
     - 
     - 
     - 18-resumable-signoff-and-clock-tree-cause.rst
   * - CT-T2
     - as CT-T1, with each gate's and SRAM's mean arrival moved towards the ungated registers'
     - tree; slow max 2.637 ns, skew 0.480 ns, spread 0.163 ns; after the exits as CT-T1
     - -0.428
     - -2.943
     - +0.047
     - 
     - 
     - 
     - 18-resumable-signoff-and-clock-tree-cause.rst
   * - CT-T3
     - as CT-T2, with the macro channels closed to the tree builder
     - tree; slow max 3.514 ns, skew 1.213 ns; hold under the flow's margin
     - -0.466
     - -2.352
     - +0.028
     - 
     - 
     - 
     - 18-resumable-signoff-and-clock-tree-cause.rst
   * - F11
     - 2579e45, fresh clone of 31ed2fc, ``make signoff FLOW_CORES=12 JOBS=8`` (stopped once by a session's end during sign-off and resumed by the same command)
     - final stream; the final stage's extraction. Placement, tree, global route, detailed routing and route ECO equal F10's (same placed checksum, -0.440 ns at the tree, -4.649 ns before global-route repair and -0.753 ns after, 34,976 to 0 markers); rounds 1 to 5 end at -3.307, -0.427, -0.047, -0.062 and +0.029 ns
     - +0.029
     - 0.00
     - +0.053
     - 4
     - 0 (router)
     - 
     - 18-resumable-signoff-and-clock-tree-cause.rst
   * - CT-G1
     - 2579e45, CT-T1's tree through the global-route stage, 3 threads
     - global route; overflow 1; clock check with global-route parasitics slow max 3.035 ns, skew 0.905 ns (F10: 3.319, 1.423)
     - -1.220 (-4.781 before repair)
     - -14.82
     - -0.083
     - 1
     - 
     - 
     - 18-resumable-signoff-and-clock-tree-cause.rst
   * - CT-G2
     - as CT-G1, with the channel exits cloning each tree buffer per channel
     - global route; overflow 3; slow max 3.586 ns, skew 1.378 ns with global-route parasitics; five tree nets over the fanout limit
     - -0.860 (-4.545 before repair)
     - -28.35
     - -0.649
     - 3
     - 
     - 
     - 18-resumable-signoff-and-clock-tree-cause.rst
   * - CT-t4
     - 2579e45, T1's settings with an own trunk to 32 taps (channel mouths, band rows, gates), the tree builder on the tap and gated nets, group pads; global-route stage, 3 threads
     - global route; overflow 0; slow max 3.914 ns, skew 1.592 ns with global-route parasitics: the builder moved the mouth taps into the channels and the exits moved their pads
     - -1.106 (-4.418 before repair)
     - -21.62
     - -0.567
     - 0
     - 
     - 
     - 18-resumable-signoff-and-clock-tree-cause.rst
   * - CT-t5
     - as CT-t4, gates moved to other taps, pads sized at both corners
     - tree; slow max 2.717 ns, skew 0.503 ns (placement estimates); its global route was stopped (t4's tap fault)
     - -0.509
     - -2.661
     - +0.050
     - 
     - 
     - 
     - 18-resumable-signoff-and-clock-tree-cause.rst
   * - CT-t6
     - as CT-t5, taps put back at their planned places before padding (patch runs/18-channel-trunk-t6.diff)
     - global route; overflow 1; slow max 2.888 ns, skew 0.753 ns, fast 1.444, 0.483 ns with global-route parasitics; no core-clock driver moved by the exits
     - -0.556 (-4.192 before repair)
     - -9.42
     - -0.194
     - 1
     - 
     - 
     - 18-resumable-signoff-and-clock-tree-cause.rst
   * - S13
     - 2579e45, F11, in ``make signoff`` of 31ed2fc, ``-j 8 --record``
     - whole sign-off, 98 min: SIGNOFF OPEN, 28 pass; only drc open (NW.b1 518 at the SRAMs, tool: row); lock N/A (no lock beside the clone)
     - +0.029 (recovery in shift +0.053)
     - 0
     - +0.053
     - 
     - NW.b1 518 only
     - 1,306,842 (sign-off's cell area)
     - 19-release-1.0.rst
   * - F11 own checks
     - 2579e45, F11, ``make own-checks`` in ``make signoff`` of 31ed2fc
     - utilization, decap, spares, TopMetal2, NWell, four-state, scan shift and hand-off pass; clock tree misses (insertion 3.106 ns at slow, skew 1.209 ns)
     - 
     - 
     - 
     - 
     - 
     - 
     - 19-release-1.0.rst
   * - F11 own-check self-test
     - 2579e45, F11, ``make own-checks-selftest`` in the clone of 31ed2fc
     - a planted fault in a copy of F11's outputs for each own check: 17 of 17 expected failures seen
     - 
     - 
     - 
     - 
     - 
     - 
     - 19-release-1.0.rst
   * - R1
     - 2579e45, F11, clone of 31ed2fc, ``signoff run signoff/mpe.toml --release -j 6``, 55 min
     - release sign-off: SIGNOFF FAIL, 30 pass, drc fails on NW.b1 518 (no row may stay open in a release run); lock and record pass; every figure equals S13's
     - +0.029
     - 0
     - +0.053
     - 
     - NW.b1 518 only
     - 1,306,842 (sign-off's cell area)
     - 19-release-1.0.rst
   * - CT-t7
     - as CT-t6, balance measured on a fresh global route after each pass, 4 threads
     - tree; diverged (slow max with global-route parasitics 2.766, 2.965, 3.004, 3.146 ns; hold -0.782 ns); stopped
     - 
     - 
     - -0.782
     - 
     - 
     - 
     - 20-channel-trunk-routed-delay.rst
   * - CT-t9
     - as CT-t6, the 33 east clock gates on five buf_16 instead of two builder levels, 4 threads
     - global route; slow max 3.053 ns, skew 0.892 ns with global-route parasitics; a pad moved 620 um by the channel exits
     - -1.312
     - -15.21
     - -0.139
     - 
     - 
     - 
     - 20-channel-trunk-routed-delay.rst
   * - CT-t11
     - as CT-t9, the east trunk at the column's edge, 4 threads
     - tree; slow max 2.990 ns, skew 0.874 ns with global-route parasitics (t6: 3.063, 0.837)
     - -0.402
     - -1.985
     - +0.049
     - 
     - 
     - 
     - 20-channel-trunk-routed-delay.rst
   * - F12 (CT-t6 rebuild)
     - 2579e45, branch ct-t6 (f439c4f with the t6 patch), clone, ``make signoff FLOW_CORES=4 JOBS=4``
     - route ECO, stopped: DRT-1231 on a u_hist0 pin, the retry's route stuck at 5,203 violations; tree and global route repeat CT-t6; detailed routing 33,421 to 0 violations
     - -0.556 (global route)
     - -9.42
     - -0.194
     - 1
     - 5,203 (route ECO)
     - 
     - 20-channel-trunk-routed-delay.rst
   * - F12 routed
     - F12's ``5_2_route_drt.odb`` (0 violations), extracted by flow/extract.tcl, clock tree check in the func mode
     - detailed route, before the ECO; slow max 2.742 ns, skew 0.703 ns, group spread 0.265 ns; fast 1.364, 0.424, 0.233 ns
     - -0.624
     - -5.05
     - -0.083
     - 
     - 0
     - 
     - 20-channel-trunk-routed-delay.rst
   * - F11 routed
     - F11's ``5_2_route_drt.odb``, read as F12 routed
     - detailed route, before the ECO; slow max 3.076 ns, skew 1.176 ns, group spread 0.579 ns; fast 1.507, 0.674, 0.296 ns
     - -0.904
     - -8.78
     - -0.022
     - 
     - 0
     - 
     - 20-channel-trunk-routed-delay.rst
   * - GR-A
     - 2579e45, F11's prepared database, global-route stage with the Metal3 adjustment at 0.3 (0.5 in the flow), 3 threads
     - global route; overflow 0, no congestion warning in the stage's later routes; wire length 7,609,636 um
     - -0.925 (-2.430 before repair)
     - -18.31
     - -0.022
     - 0
     - 
     - 
     - 21-global-route-overflow-cause.rst
   * - GR-B1
     - as GR-A with 0.5, the mesh's Metal5 straps cut in the channels, their vias kept
     - global route, first route only; overflow 3 (Metal5) at the kept vias; repair stopped
     - -4.459 before repair
     - -481.57
     - -0.056 (before repair)
     - 3
     - 
     - 
     - 21-global-route-overflow-cause.rst
   * - GR-B2
     - as GR-B1, the straps and their TopVia1 arrays taken out of the channels
     - global route, first route only; overflow 0; repair stopped
     - -3.382 before repair
     - -389.93
     - -0.053 (before repair)
     - 0
     - 
     - 
     - 21-global-route-overflow-cause.rst
   * - GR-B2 (full)
     - GR-B2's database again, the stage run through its repair, 4 threads
     - global route; overflow 0 in the first route; wire length 7,699,939 um; into the flow as fd0375a
     - -0.816 (-3.382 before repair)
     - -19.10
     - -0.052
     - 0
     - 
     - 
     - 22-channel-straps-and-metal5-over-macros.rst
   * - GR-C
     - 2579e45, F11's prepared database, TopMetal1 as the global router's top layer with adjustment 1.0, 3 threads
     - global route; Metal5 resources 820,261 (F11 716,353); wire length 7,751,440 um; worst path launched at 3.320 ns
     - -1.364 (-4.164 before repair)
     - -28.53
     - -0.068
     - 2
     - 
     - 
     - 22-channel-straps-and-metal5-over-macros.rst
   * - GR-BC
     - GR-B2's database with GR-C's router layers, 4 threads
     - global route; two Metal4 gcells of capacity 0 at macro pin edges; wire length 7,719,631 um
     - -0.912 (-3.408 before repair)
     - -19.56
     - -0.230
     - 2
     - 
     - 
     - 22-channel-straps-and-metal5-over-macros.rst
   * - D1
     - 2579e45, F11's clone (31ed2fc), ``signoff run --only drc -j 4``
     - sign-off drc only: NW.b1 518 again ('tool:' row tried again), the other three items pass; 5,319 s
     - 
     - 
     - 
     - 
     - 518
     - 
     - 22-channel-straps-and-metal5-over-macros.rst
   * - F13
     - 2579e45, fd0375a (channel straps), clone, ``make signoff FLOW_CORES=8 JOBS=8``
     - in progress when recorded; placement passes check-floorplan with the cut; global route repeats GR-B2 (overflow 0 in the first route, wire length 7,699,939 um; 2 gcells of overflow 1 at macro pin edges after the stage's last incremental route, F11 7)
     - -0.816 (global route)
     - -19.10
     - -0.052
     - 0
     - 
     - 
     - 22-channel-straps-and-metal5-over-macros.rst
   * - F13 routed
     - F13's ``5_2_route_drt.odb`` (0 violations), read as F12 routed
     - detailed route, before the ECO; slow max 2.934 ns, skew 1.053 ns, group spread 0.550 ns; fast 1.437, 0.609, 0.311 ns
     - -0.610
     - -8.49
     - 0.000
     - 
     - 0
     - 
     - 22-channel-straps-and-metal5-over-macros.rst
   * - F13 route ECO
     - F13's ``5_2_route_eco.odb``, extracted by its first timing round
     - route ECO; 0 violations, no antenna net left (F11 at the same point: -0.912 ns, TNS -8.88, hold -0.029)
     - -0.580
     - -10.22
     - +0.001
     - 
     - 0
     - 
     - 22-channel-straps-and-metal5-over-macros.rst
   * - F12 fresh retry
     - F12's ``5_2_route_drt.odb``, antenna repair, u_hist0's 174 nets unrouted, ECO detailed route in a new session, 3 threads
     - detailed route iteration 1, stopped: 10,812 then 803 violations (the same-session retry stayed at 5,203)
     - 
     - 
     - 
     - 
     - 803
     - 
     - 20-channel-trunk-routed-delay.rst
   * - F14
     - 2579e45, branch ct-t6-b2 (361e609 with the t6 patch, not on main), clone, ``make signoff FLOW_CORES=4 JOBS=4``
     - in progress when recorded; global route: overflow 0 in the first route, wire length 7,513,833 um
     - -0.504 (global route)
     - -8.14
     - -0.177
     - 0
     - 
     - 
     - 20-channel-trunk-routed-delay.rst
   * - F13 timing ECO 1
     - F13's ``5_2_route_eco.odb`` (fd0375a), resumed in a new session
     - timing ECO round 1, stopped after its detailed route had reached 0 violations: the antenna repair's reroute marked the guides congested (DRT-0352); the stage's global route had left overflow 16 at the east edge; resumed with the fix of 7ac573e, the round ran to the end (antenna rounds 28, 2, 0 nets; 0 markers) and read -8.092 ns, TNS -87.69 with its extraction (F11 after round 1: -3.307); stopped in round 2 to free threads
     - -0.349 (routed estimate, after the round's repair)
     - -5.06
     - +0.053
     - 16 (ECO global route)
     - 
     - 
     - 23-clock-routing-layers-and-eco-antenna-congestion.rst
   * - TC
     - F14's ``5_0_grt_prepared.odb`` (2579e45, branch ct-t6-b2), one fresh global route, clock nets allowed on TopMetal1 (outside the requirements' signal layers), before any repair
     - global route; clock check slow 2.604 ns, skew 0.510 ns; fast 1.276, 0.351 ns (the same route on Metal2 to Metal5: 2.930, 0.742; 1.491, 0.487)
     - -1.761 (routed estimate)
     - -167.75
     - +0.004
     - 0
     - 
     - 
     - 23-clock-routing-layers-and-eco-antenna-congestion.rst
   * - CF, M45, M35
     - as TC, clock nets routed first (CF), on Metal4 and Metal5 (M45), on Metal3 to Metal5 (M35)
     - global route; clock check slow 2.983, 2.898, 2.963 ns; skew 0.802, 0.700, 0.780 ns
     - -2.163, -2.716, -2.722 (routed estimate)
     - -314.37, -272.11, -345.17
     - -0.132, -0.120, -0.119
     - 0
     - 
     - 
     - 23-clock-routing-layers-and-eco-antenna-congestion.rst
   * - F13L
     - F13's ``5_2_route_eco.odb`` and extraction, round 1 of ``flow/timing_eco.tcl`` stopped after legalization, one thread, before and with 5cb7a66
     - legalization only: east-band moves over 50 um 146 -> 1, legalizer total 17,718 -> 7,589 um, largest 98.8 -> 95.7 um (a long-wire buffer over a macro)
     - -0.349 (routed estimate, before legalization)
     - -5.06
     - +0.053
     - 
     - 
     - 
     - 23-clock-routing-layers-and-eco-antenna-congestion.rst
   * - F15
     - 2579e45, 3a9fd3b (channel straps, t6 tree, ECO antenna and room fixes), clone, ``make signoff FLOW_CORES=8 JOBS=8``
     - in progress when recorded (detailed routing); through the global-route stage equal to F14's figures (overflow 0, -0.504 ns, TNS -8.135, hold -0.177, decap 32.2%)
     - -0.504 (global route)
     - -8.14
     - -0.177
     - 0
     - 
     - 
     - 23-clock-routing-layers-and-eco-antenna-congestion.rst
   * - bench (issue 26)
     - 9c24f7e and 826c198
     - sign-off bench with test=bist_reset: fails at 8 of 8 offsets on 9c24f7e's RTL, passes on 826c198; check-function passes on 826c198
     - 
     - 
     - 
     - 
     - 
     - 
     - 24-bist-fail-bits-and-rebuild-f16.rst
   * - F16
     - 826c198 (BIST fail bits without reset), main's flow, clone, ``make signoff FLOW_CORES=12 JOBS=8``
     - final GDS and hand-off views; first global route overflow 2 (Metal5), cleared by detailed routing; own checks pass but the clock tree
     - -0.015 (flow's extraction of the final database)
     - -0.015
     - +0.031
     - 2
     - 0 router markers
     - 
     - 24-bist-fail-bits-and-rebuild-f16.rst
   * - S14
     - 826c198, sign-off of F16
     - SIGNOFF FAIL: 27 passed; failed slack (one endpoint), electrical (2 slew pins); open drc (NW.b1 518)
     - -0.0154
     - -0.0154
     - +0.050
     - 
     - NW.b1 518
     - 1,286,511 (sign-off's placed cell area)
     - 24-bist-fail-bits-and-rebuild-f16.rst
   * - CONE
     - 826c198, trial on F16's synthesized netlist (collar compare gates in their channel), three threads
     - global-route stage; not in the flow
     - -1.097 (global route)
     - -11.77
     - 
     - 22
     - 
     - 
     - 24-bist-fail-bits-and-rebuild-f16.rst
   * - R6A
     - 826c198, round 6 of 534b554 (every pin of a cone's nets pulls) on F16's round-5 database, 12 threads, then the final stage
     - final GDS; stopped before hand-off and sign-off
     - -4.795 (flow's extraction of the final database)
     - -17.376
     - +0.037
     - 0
     - 0 router markers
     - 
     - 25-collar-cones-round-6.rst
   * - F17
     - 826c198, F16's build through round 5, then round 6 and the final stage of 48c4870, 12 threads
     - final GDS and hand-off views; round 6 left one antenna net
     - -0.098 (flow's extraction of the final database)
     - -0.098
     - +0.034
     - 0 (round 6's global route)
     - 0 router markers
     - 
     - 25-collar-cones-round-6.rst
   * - S15
     - 826c198, sign-off of F17
     - SIGNOFF FAIL: 26 passed; failed antenna (1 net), electrical (12 capacitance and 11 slew pins at slow); open slack (one endpoint), drc (NW.b1 518)
     - -0.0979
     - -0.0979
     - +0.047
     - 
     - NW.b1 518
     - 1,287,085 (sign-off's placed cell area)
     - 25-collar-cones-round-6.rst
   * - F18
     - 826c198, F17's build with F17's round-6 database, then round 7 of 3356ee8 and the final stage, 12 threads (its round-7 database is byte-identical to the six-thread trial R7 of runs/25)
     - final GDS and hand-off views; round 7: 16 capacitance drivers and 20 macro pins buffered, antenna rounds 4, 1, 0 nets
     - +0.038 (flow's extraction of the final database)
     - 0
     - +0.034
     - 0 (round 7's global route)
     - 0 router markers
     - 
     - 26-repair-rounds-7-and-8.rst
   * - S16
     - 826c198, sign-off of F18, pending list of 3356ee8
     - SIGNOFF FAIL: 26 passed; failed electrical (one SRAM output at 64.69 fF against 64 at slow) and the pending rows of S15's setup, slew, capacitance and antenna misses, which no longer fail; open drc (NW.b1 518)
     - +0.0381
     - 0
     - +0.0533
     - 
     - NW.b1 518
     - 1,287,789 (sign-off's placed cell area)
     - 26-repair-rounds-7-and-8.rst
   * - R8
     - 826c198, round 8 of e47a251 on F18's round-7 database in a scratch folder, 6 threads
     - route stage: 1 driver buffered, 2 nets routed again, 0 markers, antenna round 1: 0 nets
     - +0.038 (flow's extraction of the round's database)
     - 0
     - +0.034
     - 0 (round 8's global route)
     - 0 router markers
     - 
     - 26-repair-rounds-7-and-8.rst
   * - F19
     - 826c198, F18's build through round 7, then round 8 of e47a251 and the final stage, 12 threads (its round-8 database is byte-identical to R8's)
     - final GDS, hand-off views and own checks (all pass but the clock tree: 3.020 ns, skew 1.039 ns at slow)
     - +0.038 (flow's extraction of the final database)
     - 0
     - +0.034
     - 0 (round 8's global route)
     - 0 router markers
     - 
     - 26-repair-rounds-7-and-8.rst
   * - S17
     - 826c198, sign-off of F19, pending list of e47a251
     - SIGNOFF OPEN: 29 passed; open drc (NW.b1 518, the 'tool:' row)
     - +0.0381
     - 0
     - +0.0533
     - 
     - NW.b1 518
     - 1,287,803 (sign-off's placed cell area)
     - 26-repair-rounds-7-and-8.rst
   * - bench (issue 37)
     - 826c198, bench and faults of d0240b0
     - check-function: lock, design, bench (15 of 15), coverage (100%), mutants (29 of 30), faults (3 of 3; cfg_sync_env_request_reset caught by test=core_reset) pass
     - 
     - 
     - 
     - 
     - 
     - 
     - 27-core-reset-envelope-sweep.rst
   * - CI (issue 37)
     - 826c198, fresh clone of 4e743db, empty home folder
     - .ci/run (make check): exit 0 in 22 min 19 s; function checks with faults 3 of 3, placement, early and floorplan checks pass
     - 
     - 
     - 
     - 
     - 
     - 
     - 27-core-reset-envelope-sweep.rst
   * - gatesim (issue 37)
     - 826c198, synthesized netlist of the CI run of 4e743db
     - sign-off gatesim: 11 of 11 runs pass on the synthesized netlist from seeds 1 to 3 and all ones (test=core_reset's new part among them); final netlist: error, no routed layout in that build
     - 
     - 
     - 
     - 
     - 
     - 
     - 27-core-reset-envelope-sweep.rst
   * - bench (issue 37, second sweep)
     - 826c198, bench of be18572
     - check-function: lock, design, bench (15 of 15), coverage (100%), mutants (29 of 30), faults (3 of 3; cfg_sync_env_request_reset caught by test=core_reset, 25 errors) pass
     - 
     - 
     - 
     - 
     - 
     - 
     - 27-core-reset-envelope-sweep.rst
   * - gatesim (issue 37, second sweep)
     - 826c198, synthesized netlist of the CI run of 4e743db, bench of be18572
     - sign-off gatesim: 11 of 11 runs pass on the synthesized netlist from seeds 1 to 3 and all ones; final netlist: error, no routed layout in that build
     - 
     - 
     - 
     - 
     - 
     - 
     - 27-core-reset-envelope-sweep.rst
   * - CI (issue 37, second sweep)
     - 826c198, fresh clone of 0923a0b, empty home folder
     - .ci/run (make check): exit 0 in 24 min 28 s; function checks with faults 3 of 3, placement, early and floorplan checks pass
     - 
     - 
     - 
     - 
     - 
     - 
     - 27-core-reset-envelope-sweep.rst
