F9's route, its final stream and the fifth whole sign-off
=========================================================

F9 is the frozen outline's build (RTL 2579e45, flow c4f87ee to 348a05f,
build/flow9b): placement P19, tree C9 and global-route stage G11 (runs/13).
Detailed routing and finishing ran at 8 threads.

Detailed route (R3)
-------------------

The router's rounds on G11's guides, and then the route ECO stage's::

    R3:            31,391   8,870   8,098   176   5   4   4   0        62 min
    route ECO:      5,551     496     385     0                        24 min

No marker was left for the route ECO stage to unroute. It found 280 antenna
nets (336 pins), inserted 541 diodes and routed again; 13 antenna nets
remain after its one round. R2 (F4, 712 overflows) had needed 3 h 07 min for
ten rounds and ended with 260 markers. The route ECO stage that did not
converge on R2 converged here in four rounds; its R2 run had started from
17,884 violations after its markers' nets and 90 diodes were unrouted, and its
retry was stopped after its third round (35,596, 34,061, 33,996). R3 stood at
8,098 after its third round and fell to 176 in its fourth, so R2's stage was
judged before the round in which the router's later strategy takes the count
down; whether it would have converged is not known (runs/11).

Timing of the routed database, extracted by OpenRCX with the platform's rules
(flow/extract.tcl, before fill cells)::

    setup -1.758 ns  TNS -21.291 ns   u_loop.window_rate[0][53]/D
                                       u_loop.window_rate[0][60]/D   -1.039
                                       u_cmc.choice_valid/D          -1.030
                                       u_disc.error[18]/D            -0.887
    hold  -0.143 ns (slow)             u_cmc.u_hist1.u_sram/A_BIST_ADDR[7]
          -0.101 ns (fast)             u_cmc.u_hist1.u_sram/A_BIST_ADDR[7], A_ADDR[1], A_ADDR[2]

The register tree's clock reaches its registers about 2.3 ns after the port
with extracted parasitics (the required times of the setup checks), against
4.2 ns with G11's global-route estimates.

Final stream
------------

flow/fill_gds.py dropped 580 fill pieces for the kit's filler width and space
(Metal2 259, Metal3 314, Metal4 3, Metal5 4) and measured both rules clean on
what was left. Fill covers 5.78% (Metal1), 22.76%, 19.50%, 19.66% and 27.82%
(Metal5) of the die, Activ 2.03% and TopMetal2 35.75%.

The routed picture in the README is F9's (``make picture-routed``).

S5: whole sign-off of F9
------------------------

``signoff run signoff/mpe.toml -D flow=build/flow9b --record -j 6``, in the
checkout at 147c109 (lock compared), started as soon as F9's final stream
was written. Per check::

    PASS  lock, design, size, structure, bench, placement, coverage, crossings,
          equiv, grid, parasitics, corners, power, lvs (11 of 11), ir,
          constrained, exceptions, sdc, routing (6 of 6), macros, gatesim
          (20 of 20), rtl (7 of 7), mutants
    OPEN  antenna      13 nets (net16770 on Metal4 at scan_out_buffer_9/A, ratio 442 against 200)
    OPEN  electrical   10 of 28: 184 slew and 103 capacitance pins at slow
    OPEN  slack        47 of 60
    OPEN  clocks       21 of 24: clock-pin slew 310.2 ps at typ (at most 150) on 7 pins
    OPEN  drc          3 of 4: rule/NW.b1, 518 at the SRAMs (the tool: row)
    PASS  faults, goals
    SIGNOFF OPEN mpe (not signed off): 25 passed; open: antenna, drc, slack, clocks, electrical;
          not applicable: frozen, rebuilt, levels, record

Power 105.04 mW on the burst workload, IR drop 0.78% (9.39 mV). The fill
width and space rules that S4 broke at about 650 places pass, as do density
and the pin grid; drc took 6,004 s of the run's 100 minutes.

Slack::

    setup func/bist slow   -2.533 ns  u_loop.rate_q[45] -> u_loop.window_rate[0][53]   153 endpoints, -71.37 ns in all
    hold  func slow        -0.147 ns  u_cmc.u_hist1.u_collar.sram_bist_addr[7] -> u_cmc.u_hist1.u_sram/A_BIST_ADDR[7]
    hold  func fast        -0.095 ns  (same), 57 endpoints
    recovery shift slow    -2.605 ns  rst_core_n -> u_cmc.u_hist4.u_collar.expect_q[0]/RESET_B, 603 endpoints
    setup shift slow       -1.489 ns  rst_ring_n -> u_ring.held_data[56]

Against S4 (F4, 79c0285): setup -6.945 to -2.533 ns, hold -0.373 to -0.147
ns, recovery -3.72 to -2.61 ns, slew misses 279 to 184, capacitance 137 to
103; port-register skew (0.606 ns in S4) now passes; routing, LVS and the
RTL check pass (S4: 260 markers, 12 shorts, a stale pending row).

The recovery path in shift runs from the port through the reset bypass into
a string of five ``sg13g2_buf_1`` that placement's repair put on the reset
net (place12227 to place12223, 110 to 215 fF each, 0.7 to 1.36 ns of slew,
6.4 ns in all). The flow's constraints hold ``test_mode`` at 0, so the flow
never times this path and never sizes those buffers up.

The project's own checks on F9 (build/checks-f9): utilization 52.48%, decap
31.82% of the rows, spares 2.18% (every flop within 79.4 um), TopMetal2 35.7%
with no TM2.bR gap, NWell on the whole stream with no marker, four-state
and scan shift (20 chains, 1,014 shifts) pass; the clock-tree check fails in
every mode at both corners::

    func slow: insertion 2.379 / 2.834 / 3.205 ns, skew 0.826 ns, group means spread 0.571 ns,
               796 port registers within 0.308 ns of their mean
    func fast: insertion 1.108 / 1.349 / 1.634 ns, skew 0.526 ns, spread 0.279 ns

On the worst recovery path the clock reaches the first tree buffer 0.99 ns
after the port: the port drives 242 fF of wire from its pin on the south
edge to ``wire16955``, a repair buffer near the tree's root.

Timing ECO trials (E2 on F4, E3 on F9)
--------------------------------------

flow/timing_eco.tcl was run on F4's R2 (E2) and on F9's routed database
(E3). Its first tries crashed in the router's update of a resized cell's
nets (addDirtyNet, with only the routed database's guides loaded), stopped
with RSZ-0074 while an incremental global route was open, failed
legalization with every unchanged cell locked and the decap too (410 cells,
DPL-0036), and met 81 non-orthogonal wires in the router after an
extraction in the same session (DRT-1010); each of these changed the stage
(fresh global route first, decap free to move, extraction in a session of
its own). E2 then reached::

    extracted                   -5.726  TNS -302.1  hold -0.442
    after sizing                -3.030  TNS  -45.9
    after hold repair (8 buffers)        hold +0.050
    after setup repair (124 buffers)     -2.599  TNS -12.8

and its routing was stopped to free cores for S5. E3 stopped in its sizing
pass at -0.984 ns (from -1.758) with RSZ-0074 again, with the global route
started fresh and placement estimates set for the changed nets. The stage
is not in ``make route``; S5's layout has no timing repair after routing.

Not run or not done
-------------------

- The route ECO stage's new antenna rounds (up to three) have not run.
- The hand-off views were written from F9 (``make handoff``) and read by no
  check.

Route ECO stage with antenna rounds (R3E, after S5)
---------------------------------------------------

The route ECO stage now alternates antenna repair and routing for up to
three more rounds (flow/eco_routing.tcl, shared with the timing ECO stage).
Rerun on R3's database at 8 threads (build/flow9r), its first round repeated
F9's exactly (5,551, 496, 385, 0 violations; 280 antenna nets to 13); the
next round inserted 26 diodes, routed to 0 violations (814 after its first
pass) and left 4 antenna nets; the one after it inserted 7 diodes and left 1.
The last round (1 diode) was still routing when this was written, so its
result and the stage's database are not recorded, and F9's final stream (S5)
has the 13 nets.
