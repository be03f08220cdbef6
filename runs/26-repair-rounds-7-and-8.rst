Timing ECO rounds 7 and 8: repair after the collar move (F18, S16, F19, S17)
============================================================================

The misses
----------

S15, the sign-off of F17 (F16's build with timing ECO round 6 of
48c4870), failed setup (-0.0979 ns, ``u_bist.bist_clear`` through the
clear signal's shared buffers into ``u_cmc.u_hist1``'s fail flip-flop),
slew (11 pins at slow), capacitance (12 pins at slow) and antenna (one
net). Round 6 moves each collar's compare gates into its channel and
makes no timing repair after the move, so the nets that the gates share
with logic left in place came out longer (``runs/25-collar-cones-round-6.rst``).

Round 7 (3356ee8)
-----------------

Round 7 runs on the extraction of round 6's database and takes round 5's
steps: the port references read after the parasitics, a buffer after
every driver within 5% of its capacitance limit, pin buffers at clock and
macro pins whose routed slew is high, useful skew, then the slew drivers
of round 6 (a stronger cell or a ``sg13g2_buf_4`` for every driver of a
pin within 5% of its slew limit), sizing for setup and hold repair.

F18 is F17's build in the same clone (``/var/cache`` clone of 826c198's
build, F17's round-6 database renamed ``5_2_route_eco6``), brought to
3356ee8 and run with ``make FLOW_CORES=12 JOBS=8 final``, then
``handoff``, ``signoff-run`` and ``own-checks``. Its round-7 database is
byte-identical to that of the six-thread trial recorded in
``runs/25-collar-cones-round-6.rst`` (same MD5). Round 7, from its log:

.. list-table::
   :header-rows: 1

   * - Step
     - F18 round 7
   * - extracted slack of the round-6 database
     - -0.098 ns, hold +0.047 ns (flow SDC after the parasitics)
   * - drivers within 5% of their capacitance limit
     - 16 buffered: ``fanout20715`` and ``place17628`` (the clear
       signal's), 9 capture register outputs of ``u_env.u_env1`` and one
       of ``u_env2``, 4 SRAM outputs; slack then +0.019 ns
   * - pin buffers, useful skew, slew drivers
     - 20 macro inputs, 0 clock pins; no register skewed; no slew driver
       left within 5%
   * - sizing, hold
     - 1 cell up, 4 pin swaps, +0.054 ns; 2 hold buffers, hold +0.053 ns
   * - legalization
     - 44 cells added, resized or moved, 201 decap cells out, 37.6 um at
       most
   * - routing
     - 74 nets again; global route overflow 0; detailed routing 831
       markers to 0; antenna rounds 4, 1, 0 nets

The final stage's extraction reads setup **+0.038 ns**, TNS 0, hold
+0.034 ns.

S16: sign-off of F18
--------------------

``signoff run signoff/mpe.toml --record -j 8`` (signoff 1.6d, by
``make signoff-run``), with 3356ee8's pending list, which still held the
rows of S15's misses:

``SIGNOFF FAIL mpe (not signed off): 26 passed; failed: antenna, slack,
electrical; open: drc``

.. list-table::
   :header-rows: 1

   * - Item
     - S16 (F18)
     - S15 (F17)
   * - setup at slow, func and bist
     - +0.0381 ns, ``u_cmc.stage4_select[1]`` to ``u_cmc.stage5_step[7]``
     - -0.0979 ns
   * - recovery in shift at slow
     - +0.197 ns (``rst_core_n``)
     - met
   * - hold (worst, fast)
     - +0.0533 ns
     - +0.047 ns
   * - slew at slow (limit of the pin)
     - no pin over; worst ``u_env.u_env1.u_sram/A_DIN[53]`` 0.546 ns
       against 0.595
     - 11 pins over the 2.507 ns limit
   * - capacitance at slow
     - **1 pin over** in every mode: ``u_cmc.u_hist2.u_sram/A_DOUT[1]``
       64.69 fF against 64 (58.29 fF at typ, 51.94 at fast)
     - 12 pins over 300 fF
   * - antenna
     - no net
     - 1 net
   * - drc
     - NW.b1 518 (the 'tool:' row), the first three at S13's coordinates
     - NW.b1 518
   * - ir, power
     - 0.81% on VDD, 105.28 mW
     - 0.81%, 105.28 mW
   * - gatesim, lvs, equiv, rtl, crossings, routing, mutants, faults
     - pass (22 of 22, 11 of 11; survivor 13 as before)
     - pass

Slack, slew, antenna and capacitance at typ and fast pass; sign-off fails
each of their pending rows with "nothing fails under the pending row:
remove the row". The one new miss is capacitance at slow in every mode on
one pin, ``u_cmc.u_hist2.u_sram/A_DOUT[1]``, 64.69 fF against 64. Its net
(the SRAM output into ``u_hist2.rdata[1]`` and an antenna diode) was not
changed by round 7: the flow's extraction gives 56.6 fF of wire on round
6's database, below the 5% margin, and 61.0 fF on F18. Round 7 routed
``u_loop.gen_sum_after_select.u_state_sum.b[55]`` again (its wire went
from 161.1 to 171.2 fF), and the new route runs beside the SRAM output
for a stretch: their coupling went from 0 to 5.26 fF. A round's own
reroutes can so push a net that it did not buffer over the limit.

Round 8 (e47a251)
-----------------

Round 8 runs on the extraction of round 7's database, buffers every
driver within 5% of its capacitance limit and steps up the slew drivers,
as round 7 does, and repairs timing only if that made a setup or hold
miss. The pending rows of S15's misses were taken out in the same commit.

Trial R8, on F18's round-7 database in a scratch folder at six threads:
one driver buffered (``u_cmc.u_hist2.u_sram/A_DOUT[1]``, a
``sg13g2_buf_4`` beside the pin), no slew driver, no timing miss so no
repair, 4 decap cells out, 7.4 um at most, 2 nets routed again, 0
markers, antenna round 1: 0 nets. Its extraction reads setup +0.038 ns,
hold +0.034 ns, and the SRAM output now drives only the buffer beside it.

F19 and S17
-----------

F19 is F18 through round 7, then round 8 of e47a251 and the final stage,
run in the same clone by the flow's make targets at 12 threads
(``make FLOW_CORES=12 JOBS=8 final``, then ``handoff``, ``signoff-run``
and ``own-checks``). Round 8's database is byte-identical to trial R8's
(``cmp``), made at six threads: one ``sg13g2_buf_4`` at
``u_cmc.u_hist2.u_sram/A_DOUT[1]``, 0 markers after its routing, antenna
round 1: 0 nets. The flow's extraction of the final database reads setup
+0.038 ns and hold +0.034 ns.

S17 (``signoff run signoff/mpe.toml --record`` on F19, pending list of
e47a251) ends ``SIGNOFF OPEN mpe (not signed off): 29 passed; open: drc;
not applicable: frozen, rebuilt, levels, record``, as S13 did on the
release layout.

Sign-off's summary lines of S17, as printed (notes and the drc item's
text left out)::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 28 s
   PASS  bench        15 of 15 items passed, 38 s
   PASS  structure    6 of 6 items passed, 42 s
   PASS  placement    3 of 3 items passed, 154 s
   PASS  crossings    9 of 9 items passed, 159 s
   PASS  equiv        6 of 6 items passed, 165 s
   PASS  antenna      1 of 1 items passed, 197 s
   PASS  coverage     3 of 3 items passed, 204 s
   PASS  parasitics   3 of 3 items passed, 237 s
   PASS  electrical   28 of 28 items passed, 239 s
   PASS  slack        60 of 60 items passed, 245 s
   PASS  corners      15 of 15 items passed, 267 s
   PASS  grid         7 of 7 items passed, 307 s
   PASS  constrained  26 of 26 items passed, 574 s
   PASS  exceptions   3 of 3 items passed, 575 s
   PASS  clocks       24 of 24 items passed, 575 s
   PASS  power        4 of 4 items passed, 588 s
   PASS  sdc          33 of 33 items passed, 590 s
   PASS  macros       11 of 11 items passed, 629 s
   PASS  ir           2 of 2 items passed, 1183 s
   PASS  lvs          11 of 11 items passed, 1240 s
   PASS  gatesim      22 of 22 items passed, 1294 s
   PASS  routing      6 of 6 items passed, 1436 s
   PASS  mutants      2 of 2 items passed, 1620 s
   PASS  rtl          7 of 7 items passed, 1694 s
   OPEN  drc          3 of 4 items passed, 3218 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       2 of 2 items passed, 45 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN mpe (not signed off): 29 passed; open: drc; not applicable: frozen, rebuilt, levels, record

.. list-table:: S17 against S16
   :header-rows: 1

   * - Check
     - S17 (F19)
     - S16 (F18)
   * - setup at slow, func and bist
     - +0.0381 ns, ``u_cmc.stage4_select[1]`` to ``u_cmc.stage5_step[7]``
     - +0.0381 ns, the same path
   * - recovery in shift at slow
     - +0.197 ns (``rst_core_n``)
     - +0.197 ns
   * - hold (worst, fast)
     - +0.0533 ns
     - +0.0533 ns
   * - slew at slow (limit of the pin)
     - no pin over; worst ``u_env.u_env1.u_sram/A_DIN[53]`` 0.546 ns
       against 0.595
     - the same
   * - capacitance at slow
     - no pin over; worst ``u_loop.u_state_hi.u_sram/A_DOUT[45]``
       59.88 fF against 64
     - 1 pin over: ``u_cmc.u_hist2.u_sram/A_DOUT[1]`` 64.69 fF
   * - antenna
     - no net
     - no net
   * - clock-pin slew at typ, port-register skew
     - 100.4 ps (9,004 pins); core 0.310 ns (828 registers), ring 0.343 ns
     - 100.4 ps; 0.310 ns
   * - drc
     - NW.b1 518 (the 'tool:' row), the first three at S13's coordinates
     - NW.b1 518
   * - ir, power
     - 0.81% on VDD (9.75 mV), 0.72% on VSS, 105.28 mW
     - 0.81%, 105.28 mW
   * - bench, gatesim, lvs, equiv, rtl, crossings, routing, mutants,
       coverage, faults
     - pass (15 of 15, 22 of 22, 11 of 11, 7 of 7; mutants 29 of 30 with
       survivor 13 as before; 100% of 1,069 lines and 435 branches)
     - pass

Every check that S16 failed passes, and no pending row is left that
nothing fails under: the pending list holds the global-route overflow row,
the clock tree row and the NW.b1 'tool:' row. The NW.b1 row was tried again
in S17 with sign-off 1.6d, the version of every earlier try, and reads 518
again.

The own checks on F19 (``make own-checks``) pass but for the clock tree:

- clock tree: insertion 3.020 ns at slow (mean 2.448, target 2.50) and
  1.419 ns at fast (1.30), skew 1.039 and 0.520 ns (0.60 and 0.35), gated
  groups' means spread 0.400 ns at slow (0.40, met) and 0.263 ns at fast
  (0.25), in every mode; F16 read 3.005, 1.429, 1.033, 0.533, 0.395 and
  0.258. The pending clock tree row now gives F19's figures;
- utilization 52.56% at the floorplan, 60.02% without decap at the end;
  decap 29.04% of the row area (65,207 cells); spares 1,672 cells in 209
  groups (2.18% of 76,800 instances), every flop within 80.3 um;
  TopMetal2 no TM2.bR gap, lanes clear, 35.7%; NWell on the whole stream
  no marker (NW.b, NW.b1, NW.f1, NW.f1.digibnd); four-state 5,087 samples
  on the RTL, synthesized and final netlists, no control output unknown;
  scan shift 20 chains, 1,014 shifts on the final netlist; hand-off views
  12 files, 3,112 arcs at each corner within 2 ps.

``make own-checks-selftest`` was not run on F19's outputs.

What this run does not show
---------------------------

- F19 was built stage by stage in one clone (F16 through round 5, then
  rounds 6 to 8 and the final stage); a fresh ``make signoff`` of main,
  which would rebuild it from an empty build folder, was not run. It
  repeats F19 only if it repeats F16 exactly at 12 threads.
- Main's round 6 orders its slew buffers before its resizes (6c5d645); on
  F16's database it resized none, so F17's round 6 (48c4870) made the same
  steps. That was read from the code and the round's log; round 6 of the
  present flow was not run again on F16.
