S3: the first whole sign-off run that finished
==============================================

S3 is sign-off on the same layout as S2: RTL 79c0285, flow a2d4fb8 and
a2879da, detailed route R1 followed by the route ECO stage, filled and
streamed in build/flow3b. S1 had been killed for memory and S2 was cut off
by the end of the session, so S3 ran alone on the machine apart from flow
runs of four threads.

::

    signoff run signoff/mpe.toml -D flow=build/flow3b -j 8 --record --out build/signoff-s3

It ran at commit c362f87 from 02:16 to 04:00 UTC (104 minutes, 62 of them
in drc) and ended with::

    SIGNOFF FAIL mpe (not signed off): 25 passed; failed: drc; open: rtl, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, record

Every check ran in all three modes (func, shift and bist) and at the three
corners. OPEN marks a failing check whose miss stands in signoff/pending.
``--record`` wrote runs/signoff.csv, which the sign-off command generates,
with the 17 main figures of this run.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure or first miss
   * - lock, design, size, bench, structure, coverage, goals, faults
     - pass
     - bench 14 of 14, burst 96 cycles, disc latency 8 cycles
   * - equiv, gatesim, mutants
     - pass
     - gatesim 20 of 20 (synthesized and final netlist)
   * - crossings, constrained, exceptions, sdc, corners, parasitics
     - pass
     - crossings 9 of 9
   * - placement, grid, macros, routing, antenna, lvs, ir, power
     - pass
     - lvs 11 of 11, IR 0.75%, power 111.12 mW
   * - slack
     - open (45 of 60)
     - setup -3.830 ns (569 endpoints, TNS -417.4 ns), hold -0.077 ns at fast, recovery -4.371 ns in shift
   * - electrical
     - open (1 of 28)
     - 532 slew and 140 capacitance misses at slow, fanout 16 on two clock buffers
   * - clocks
     - open (21 of 24)
     - clock slew 184 ps against 150 ps at typical on three CMC flops
   * - rtl
     - open (4 of 6)
     - 210 registers and 136 macro inputs differ, from register names of unpacked arrays
   * - drc
     - fail (3 of 12)
     - metal density, NW.b1, TopMetal1 pin grid (below)

The timing, electrical, clock and rtl misses are those that S2 printed and
runs/07-east-band-and-first-route.rst explains. drc had not reported
before.

DRC
---

The kit's density deck reported (density.log)::

    Activ      Density % = 37.33%  [Min = 35.00%,  Max = 55.00%]
    Metal1     Density % = 34.64%  [Min = 35.00%,  Max = 60.00%]
    Metal2     Density % = 22.96%  [Min = 35.00%,  Max = 60.00%]
    Metal3     Density % = 23.86%  [Min = 35.00%,  Max = 60.00%]
    Metal4     Density % = 30.19%  [Min = 35.00%,  Max = 60.00%]
    Metal5     Density % = 32.64%  [Min = 35.00%,  Max = 60.00%]
    TopMetal1  Density % = 43.55%  [Min = 25.00%,  Max = 70.00%]
    TopMetal2  Density % = 35.75%  [Min = 25.00%,  Max = 70.00%]

- M1.j to M5.j: the global density of Metal1 to Metal5 is under 35%. The
  metal fill of the final stage (flow/fill.json) leaves too little metal,
  most of all on Metal2 and Metal3, which also fail M2Fil.h and M3Fil.h
  (under 25% in 10 and 9 windows of 800 x 800 um).
- NW.b1: 3,114 places where the P-well between two N-wells of different
  nets is narrower than 1.8 um, for example at (1115.88, 1880.48).
- topmetal1_pin_Offgrid: 32 shapes of the block's supply pins lie off the
  5 nm grid, for example at (436.82, 446.62).

None of them was seen before, since no earlier run reached the end of drc.

Causes and fixes (commit b6d0a86):

- Density: the database fill of the final stage paired the width and
  height lists of flow/fill.json by position, so each layer got one piece
  size, kept 1.0 um from wires; between the Metal1 rails nothing fitted.
  Metal1 to Metal5 fill is now cut in the stream by flow/fill_gds.py. On a
  copy of this route (build/drc-work) the kit's density deck gave Metal1
  40.34%, Metal2 39.52%, Metal3 38.41%, Metal4 40.28% and Metal5 46.52%,
  with no density or window marker.
- NW.b1: all 4,662 marker items of the report lie inside the SRAMs or
  within 1 um of their edges. The layout that sign-off checks keeps the
  macros' NWell but not their Activ, contacts and Metal1, so each macro
  well counts as a net of its own, and wells of one net inside the macro
  are judged by the 1.8 um rule for different nets. On the full stream
  with the kit's macro layouts, a clip of two back-to-back macros gave no
  NW.b1 marker with the kit's deck, but 260 NW.b markers (0.62 um between
  wells of one net), because the macros stand 0.58 um apart. NWell joints
  now close those gaps. The markers inside the macros are expected to
  remain in sign-off, which a finishing script cannot change; this is to
  be confirmed on the next layout, and if so listed as a fault of the
  sign-off command's macro handling.
- Pin grid: the tap height of the supply pins was 0.2 x 2,283.12 um =
  456.624 um, off the 5 nm grid. flow/supply_pins.tcl rounds it, and the
  final stage puts existing off-grid pins on the grid (flow/pin_grid.tcl,
  8 pins on this route).

The full main deck and the kit's filler width and spacing rules
(M*Fil.a1 and .b) were not run on the trial.

What this run does not show
---------------------------

The layout is the one of S2. The changes made since (synthesis that keeps
array register names, repair with global-route parasitics, the clock fanout
split) are not in it; they go into the next flow run, F4.
