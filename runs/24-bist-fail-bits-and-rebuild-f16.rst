BIST fail bits through a core reset, and the rebuild F16
========================================================

The fault
---------

A BIST run that fails on a macro leaves ``done`` and that macro's fail bit
set. The TAP reads the fail bits as held data, qualified by ``done`` taken
through the two-flop ``mpe_sync`` on ``clk_ring``. Each collar's fail flop
was reset by the core reset, together with ``done``. A core reset asserted
up to two ring cycles before the Capture-DR edge of a ``BIST_STATUS`` read
therefore cleared the fail bits while the synchronized ``done`` still read 1,
and the capture loaded done with no fail bit. A reset just before the edge
also changed the fail bits inside the capture flops' setup window.

The fix (826c198) takes the reset off the fail flop. It changes only at the
clear of the next run, 46 core cycles after ``done`` falls (more than three
ring cycles), and during that run's reads, while ``done`` is low. The
ring's update register into the core is the other held-data crossing. It
already has no reset and loads its defaults only while the request is low,
so it keeps its data while the core may copy it.

The test
--------

``test=bist_reset`` runs a BIST with a stuck read bit planted in one macro
(``u_hist3`` first, then a random one for each offset), clears ``run``,
selects ``BIST_STATUS`` and asserts the core reset at eight offsets before
the Capture-DR edge. It fails on done with fail bits other than the run's,
or on fail bits without done, and expects a zero status once the reset has
crossed. The fault ``collar_fail_reset`` puts the old reset back and must
fail this test in sign-off's faults check.

.. list-table::
   :header-rows: 1

   * - Offset before Capture-DR (ns)
     - 3.1
     - 16.7
     - 33.3
     - 48.9
     - 51.3
     - 67.9
     - 84.1
     - 97.3
   * - RTL of 9c24f7e (fail flop on the core reset)
     - fail
     - fail
     - fail
     - fail
     - fail
     - fail
     - fail
     - fail
   * - RTL of 826c198
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass

Every failure read ``010000000000000`` (done 1, run 0, fail bits 0), for
example::

   ERROR at 56876.974 ns, core cycle 7821: BIST_STATUS captured 3.1 ns after a
   core reset asserted, after a run with u_hist3 faulty: 010000000000000

On 826c198, sign-off's lock, design, bench (11 runs, 15 items), coverage,
mutants (2 of 2, survivor 13 as before) and faults (2 of 2) checks pass
(``make check-function``). Sign-off's gatesim on F16's synthesized netlist
passes all 11 runs from three random starts and from all ones; its final
netlist part could not run, since F16 had no final database then, so the
check as a whole reads ERROR there. RTL simulation shows the functional
outcome only. The setup-window hazard is removed by construction (the fail
bits no longer move when the reset asserts), and no simulation can show
metastability.

F16: the rebuild with the fix
-----------------------------

The machine was replaced before this session, and every build under
``/var/cache`` was lost with it: F14, F15 (in detailed routing at the last
stop) and the r1nobuf trial. F16 is a fresh clone of 826c198, the first
commit with the fix, running ``make signoff FLOW_CORES=12 JOBS=8`` from
14:38 with nothing else on the machine beyond short checks. Its flow is
main's (channel straps, t6 tree, ECO antenna and room fixes), as F15's was.

In F16's placement the collar compare gates of ``u_loop.u_state_hi`` lie
in both bands (x 476 um in the west, 1,575 um in the east) with its fail
flop in the channel (x 1,004 um), so one BIST path crosses the macro column
three times. Whether F15's placement had the same spread was not checked
(its build was lost). The path was the worst into ``u_loop`` after
placement repair (-0.680 ns; the worst overall was ``u_cmc``'s -0.743 ns)
and the worst overall at the end of the global-route stage::

   -0.867  9  3.107  6.781  0.152  u_loop.u_state_hi.u_collar.expect_q[2]$_DFF_PN0_/Q
           -> u_loop.u_state_hi.u_collar.bist_fail$_SDFFE_PP0P_/D

Its weak gates drive the long wires (``sg13g2_nand4_1`` into 0.117 pF with
a 2.1 ns slew), and the stage's repairs left it. The global route left
overflow 2 on Metal5 (F14 and F15: none), which detailed routing cleared.

.. list-table:: F16 by stage (slow corner; hold is the worse corner)
   :header-rows: 1

   * - Stage
     - Setup (ns)
     - TNS (ns)
     - Hold (ns)
     - Routing
   * - global-route stage, after its repairs
     - -0.867
     - -7.071
     - -0.115
     - overflow 2 (Metal5)
   * - detailed routing
     - 
     - 
     - 
     - 33,659 to 0 violations in 5 iterations
   * - route ECO, extracted
     - -0.551
     - -3.013
     - -0.059
     - 0 markers
   * - timing ECO round 1, extracted
     - -0.339
     - -2.052
     - +0.031
     - 0 markers
   * - round 2, extracted
     - -0.395
     - -1.015
     - +0.054
     - 0 markers
   * - round 3, extracted
     - +0.039
     - 0
     - +0.022
     - 0 markers
   * - round 4, extracted
     - +0.045
     - 0
     - +0.053
     - 0 markers
   * - round 5, flow's extraction of the final database
     - -0.015
     - -0.015
     - +0.031
     - 0 markers

The flow ran from 14:38 to 18:26 (12 threads), and sign-off (S14) and the
own checks ran beside each other from 18:26 to 19:42. S14 ends::

   FAIL  electrical   25 of 28 items passed
         fail slew/func/slow_1p08V_125C: 2 pins over; worst place13436/A 2.514 ns (at most 2.507)
   FAIL  slack        58 of 60 items passed
         fail setup/func/slow_1p08V_125C: -0.015434 ns (at least 0),
         u_loop.u_state_hi.rdata[43]$_DFF_P_/Q to u_loop.u_state_hi.u_collar.bist_fail$_SDFFE_PP0P_/D;
         1 of 20074 endpoints miss
   OPEN  drc          3 of 4 items passed (NW.b1 518, the 'tool:' row)
   SIGNOFF FAIL mpe (not signed off): 27 passed; failed: slack, electrical; open: drc

Every other check passes: bench (11 runs), gatesim (22 of 22, the new run
on the synthesized and the final netlist), equiv, rtl, crossings (with the
new reason), lvs (11 of 11), routing, antenna, grid, ir (0.81% on VDD),
power (105.09 mW), clocks (port skew 0.302 ns, clock-pin slew 100.6 ps),
hold (+0.050 ns at fast), recovery (+0.229 ns in shift), coverage, mutants
(survivor 13 as before), faults (2 of 2) and goals. The setup miss is the
collar path above, and both misses are in signoff/pending until a scripted
ECO on F16's routed database mends them; none was run in this session.
NW.b1 was tried again on this new layout and reads 518 markers, as on F11.
The own checks pass but for the clock tree: slow 3.005 ns, skew 1.033 ns,
spread 0.395 ns (met); fast 1.429, 0.533, 0.258 ns.

The rounds' room step and legalization: round 1 changed 271 cells (69
moved), took out 1,516 decap cells and legalized with 1,940.5 um in all
(largest 64.6 um); rounds 2 and 3 changed 76 and 86 cells, largest moves
37.4 and 38.7 um; round 4 changed 77 cells, largest move 133.3 um, and
round 5 changed 16, largest move 104.0 um. The
first round of F13 (before the room step) had changed 735 cells with
17,718 um in all.

Trial: the collar compare gates in their channel
------------------------------------------------

Flat synthesis names the compare gates of a collar without its path, so
the channel regions, which take a wrapper's cells by their path, leave
them to the bands. The trial (``runs/24-collar-compare-cones.diff``, not in
the flow) adds each fail flop's fan-in cone, up to registers and macros,
to its wrapper's region, unless two cones share the gate: 1,021 gates in
all. From F16's synthesized netlist, three threads, judged at placement:

.. list-table::
   :header-rows: 1

   * - After placement repair (ideal clocks)
     - F16
     - trial
   * - worst setup (ns)
     - -0.743
     - -0.027
   * - TNS (ns)
     - -10.915
     - -0.078
   * - worst into ``u_loop``
     - -0.680 (the collar path)
     - +0.142
   * - before placement repair
     - -1.671
     - -3.204
   * - first global route overflow
     - 2 (Metal5)
     - 22 (Metal3 5, Metal5 17)
   * - end of the global-route stage, setup (ns)
     - -0.867
     - -1.097
   * - end of the global-route stage, TNS (ns)
     - -7.071
     - -11.770

The CI floorplan check passes on the trial's placement (channels at 7.5
to 17.6% cells, at most 50%). The gain at placement is lost at global
route: the overflow rises from 2 to 22 and the stage ends 0.230 ns worse,
so the trial is not in the flow. Where the new overflow lies was not read.
F16 itself met setup from round 3 on without it.
