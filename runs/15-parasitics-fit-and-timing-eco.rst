Flow parasitics fitted to sign-off, and the timing ECO on routed wires
=====================================================================

S5's worst setup path (-2.533 ns, u_loop.rate_q to window_rate) crossed the
macro column: an sg13g2_xnor2_1 at x = 516 um drove its one load at
x = 1,356 um through 1,435 um of wire, 860 um of it on Metal5, and sign-off
read 293 fF and 3.1 ns on it. Global routing had estimated the same route
at about 171 fF, and the whole path at -0.647 ns (G11), so neither its
repair nor the tree's had touched it. The same cause gave most of S5's
184 slew and 103 capacitance misses.

Layer parasitics (bb04e0b)
--------------------------

The platform's layer RC gives Metal5 0.086 fF/um. A least-squares fit of
S5's SPEF over F9's routed lengths (19,714 signal nets of 50 um or more,
``make layer-rc``, scripts/fit_layer_rc.py) gives, in fF/um and ohm/um::

               platform        fit, slow      fit, fast
    Metal2    0.169  2.54     0.184  2.41    0.145  2.41
    Metal3    0.183  1.54     0.179  1.19    0.141  1.19
    Metal4    0.166  0.63     0.197  0.89    0.155  0.89
    Metal5    0.086  0.68     0.220  0.80    0.173  0.80

The fitted resistances hold the nets' vias, since SPEF resistors carry no
layer. flow/layer_rc.tcl (generated) is the flow's LAYER_PARASITICS_FILE
from now on.

The flow's own extraction (flow/extract.tcl) had read -1.758 ns where S5
read -2.533 ns. The platform's layer RC stores 2 ohm for Via1 to Via4 in
the database, where the kit's technology LEF gives 20, and sign-off scales
the extracted capacitance by 1.12 at slow and 0.88 at fast (the fit's
corner ratio, 0.786, is 0.88/1.12 on every layer). With the LEF's via
resistances and those factors, the flow's extraction of F9's route ECO
database reads what S5 read: setup -2.533 ns and the same next four
endpoints (-1.723, -1.674, -1.554, -1.537 ns), hold -0.147 ns. The
hand-off views' SPEF now uses the same settings.

Timing ECO (E4, E5)
-------------------

flow/timing_eco.tcl runs on the route ECO database with each corner's SPEF
from flow/extract.tcl, read over placement estimates so that a net the
repair changes is estimated again with the fitted layer RC. Two tool faults
had stopped it (E2, E3, runs/14), and a third showed now:

- With no global route in the session, the first pin swap crashed in the
  global router's dirty-net update (signal 11 in grt::addDirtyNet, with
  or without the database's guides cleared), also in a session that only
  read the SPEF and ran repair_timing. ``grt::clear_route_guides`` before
  the repair avoids it.
- Buffering then builds its trees from the routed wires, and stopped with
  RSZ-0074 on a net that an earlier repair of the session had changed
  (found route to 1 pins, expected 2). After a full global route in the
  session, repair_design stopped with ODB-1200 instead. Slew and
  capacitance are now repaired first, on unchanged wires, then setup by
  sizing, hold, and setup with buffers.
- After the repair, the changed cells are legalized with every other cell
  locked, their nets lose their wires, the whole block is routed globally
  for fresh guides, and the detailed router and the antenna rounds finish.

On F9's route ECO database, before legalization (E4 with F9's own
constraints; E5 read the flow's present constraints over them, but F9's
case analysis on ``test_mode`` stayed in force, so the reset bypass was not
timed there either, and the stage now keeps to the database's own
constraints)::

                                          E4 setup  E5 setup   hold
    extracted, before                      -2.533    -2.533   -0.147
    slew and capacitance (221 buffers)               -1.262
    setup by sizing (112 cells)            -0.316    -0.251
    hold (197 buffers)                                         +0.050
    setup with buffers                     -0.211    -0.106   +0.050

E5 changed 1,803 cells (1,307 of them decap cells moved by legalization)
and rerouted 1,275 nets; legalization moved one cell 144.3 um. Detailed
routing went 9,138, 967, 3, 0 in its rounds, and the antenna rounds found
51, 3 and then 0 nets. The stage took about 2 h 10 min at 6 threads on a
machine that ran F10 beside it, most of it in the detailed router's
rounds (each starts with pin access over the whole block).

F9E and S6
----------

F9E is F9 with E5's database as its route (build/flow9e; synthesis to
global routing are F9's), fill cells, the final stage and the final
stage's own extraction. That extraction read setup -0.781 ns and hold
-0.034 ns. Legalizing and routing the ECO cost 0.675 ns: the new worst
path (u_cmc.stage_channel to stage3_lane_select) was not among the
failing ones before the ECO, so a second round of the stage is needed.

S6 ran ``signoff run signoff/mpe.toml -D flow=build/flow9e --record -j 8``
in the checkout at fae2cd2, from 00:49. Against S5::

                                      S5 (F9)          S6 (F9E)
    setup, func and bist, slow      -2.533 (153 ep)   -0.781 (52 ep)
    hold, fast                      -0.095            -0.0085 (1 ep)
    hold, slow                      -0.147             met
    recovery in shift (rst_core_n)  -2.605            -2.485 (935 ep)
    setup in shift (rst_ring_n)     -1.489            -1.488
    slew misses, slow               184               11 (SRAM A_DIN)
    capacitance misses, slow        103               28
    antenna nets                    13                0
    clock-pin slew, typ             310.2 ps          312.2 ps

S6 ended SIGNOFF FAIL after 114 min with 25 checks passing. The antenna
check found no net; it is reported as failing because the pending list
still held S5's antenna row. drc is open on NW.b1 alone (518, at the
SRAMs, the 'tool:' row), and LVS (11 of 11), routing, IR drop (0.79%),
power (105.12 mW), gatesim, rtl and mutants pass. The shift-mode misses stay, since
F9's constraints, which F9E kept, hold test_mode at 0: neither its flow nor
its ECO timed the bypass. The slew misses are at u_cmc.u_hist1's data
inputs (1.087 ns against the macro's 0.595 ns), the worst capacitance is
381 fF on u_cmc.macro_sample[6][2]/Q. F9E's own checks pass but for the
clock tree (F9E has no root buffer: 3.384 ns insertion at slow with the
final stage's extraction) and the hand-off check.

Clock root
----------

flow/clock_root.tcl puts an sg13g2_buf_16 just inside the core at each
clock pin once the tree is built. On F9's tree (C9's database, placement
parasitics) the mean register clock arrival at slow fell from 2.683 to
2.398 ns, and the latest from 2.897 to 2.622 ns. Put in before the tree
(on P19's placement), the tree builder hung 108 loads on one delay net and
the flow's fanout split stopped.

F10
---

F10 is the first build with the fitted parasitics, the reset bypass timed
in the flow, and the clock root buffers (RTL 2579e45, flow e0a950a, grouped
scan order of d7bfb9b, build/flow10)::

                                   setup     TNS      hold
    P22 placed, before sizing     -1.584   -87.39   -0.494
    C10 after the tree's repair   -0.440    -2.12   +0.049
    G12 before repair             -4.649            -0.147
    G12 after slew/capacitance    -1.697  -303.36
    G12 after both setup repairs  -0.753   -31.24   -0.147

With the fitted RC, global routing now shows the crossing nets at their
load (G11 had read -0.647 ns before repair with the platform's RC). Its
first route left 4 overflows (Metal3 3, Metal5 1).

Detailed routing (R4) and the route ECO stage went as on F9: no marker
left, antenna rounds 13, 1, 0 nets. The flow's extraction of the route ECO
database (sign-off's settings) then read::

                                   setup     TNS      hold
    R4 after the route ECO        -0.912    -8.84    -0.025
    E6 after slew/capacitance     -1.077  -115.76    -0.088
    E6 after sizing               -0.397    -3.04    -0.088
    E6 after hold repair          -0.397    -3.04    +0.050
    E6 after setup with buffers   -0.283    -3.46    +0.050

Slew and capacitance repair (repair_design) cost 0.165 ns and 107 ns of
TNS before sizing won it back. E6 changed 661 cells (322 moved) and
rerouted 602 nets; its routing ended with no marker, and its antenna rounds
were running when this record was written. F10's final stage and sign-off
have not run.
