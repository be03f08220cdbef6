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
constraints, E5 with the flow's constraints as they now stand, which time
the reset bypass)::

                                          E4 setup  E5 setup   hold
    extracted, before                      -2.533    -2.533   -0.147
    slew and capacitance (221 buffers)               -1.262
    setup by sizing (112 cells)            -0.316    -0.251
    hold (197 buffers)                                         +0.050
    setup with buffers                     -0.211    -0.106   +0.050

E5 changed 1,803 cells (1,307 of them decap cells moved by legalization)
and rerouted 1,275 nets; legalization moved one cell 144.3 um. Detailed
routing went 9,138, 967, 3, 0 in its rounds, and the first antenna round
found 51 nets.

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
