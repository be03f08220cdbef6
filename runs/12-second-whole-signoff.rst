S4: whole sign-off of F4's detailed route
=========================================

S4 is `signoff run signoff/mpe.toml -D flow=build/flow4 -j 6 --record`, run
in a worktree of ebe6614 (RTL 79c0285, the RTL that F4 was built from), so
that the RTL checks compare F4's netlists with their own RTL. The worktree
has no lock folder beside it, so the lock check reads N/A. The layout is R2
(runs/11-route-eco-and-second-repair.rst) without the route ECO stage,
which did not converge: 260 router markers and 51 antenna nets are left in
it, so routing, antenna and LVS shorts were expected to fail. The run's
purpose was the checks that the changes since S3 aim at. It took 108
minutes; runs/signoff.csv holds its figures (written by `--record`).

Verdict: SIGNOFF FAIL, 21 checks pass; rtl, routing, antenna and lvs fail;
drc, slack, clocks and electrical open; lock, frozen, rebuilt, levels and
record N/A.

What the changes since S3 were for
----------------------------------

- rtl: the real items pass: ports, 69 of 69 outputs, 8,867 of 8,876
  registers' next states (9 CMC square bits rest on 64 random runs of
  20,000 cycles), 8,864 clocks and resets, 3,646 of 3,646 macro inputs. The
  check fails only because the pending row mpe:rtl covers nothing now; the
  row is removed. S3 had 210 registers and 136 macro inputs that compared
  as different.
- drc, density and grid: global and window density of Metal1 to Metal5 and
  the supply pins off the 5 nm grid no longer appear. 3 of 16 items pass.
- drc, NW.b1: 518 markers (S3: 3,114). Every marker shape lies inside an
  SRAM or within 1 um of its edge; none lies elsewhere (counted against the
  13 macro boxes of F4's GDS with a scratch KLayout script). The kit's own
  deck on a full stream with the joints (an earlier trial on R1's route)
  gave no NW.b1; on S4's layout it was not run. The row stays open with a
  'tool:' reason: sign-off checks the macros as black boxes whose NWell it
  keeps without their contacts.
- drc, new: M2Fil.a1 238, M3Fil.a1 236, M4Fil.a1 6, M5Fil.a1 4 (fill
  narrower than 1 um) and M2Fil.b 80, M3Fil.b 83, M4Fil.b 3 (fill closer
  than 0.42 um): the metal fill that flow/fill_gds.py cuts in the stream.
- drc, routing markers: M2.b 15, M3.b 9, M4.b 11, M4.e 3, M5.b 2, the
  router's leftover markers (the routing check lists the same places).
- IR drop 0.88% (VDD) and 0.77% (VSS) against 1.6%; power 112.7 mW; gatesim
  20 of 20; LVS 10 of 11 items (12 shorts, at the router's markers).

Timing and electrical (no route ECO stage, F4's global-route stage with the
antenna hook)::

    setup func slow   -6.945 ns  u_cmc.stage5_select[26] -> u_cmc.stage6_square_partial[15], 359 endpoints
    setup func typ    -0.901 ns
    hold  func fast   -0.373 ns  u_cmc.gen_channel[13].square_sum[27] -> u_cmc.gen_channel[20].square_sum[27]/SCD, 482 endpoints
    recovery shift    -3.722 ns  rst_core_n -> u_cmc.u_hist2.u_collar.expect_q[2]/RESET_B
    slew              279 pins at the slow corner, worst 8.089 ns on u_cmc.gen_channel[6].u_gate.u_cell/GATE
    capacitance       137 pins, worst place17324/X 917.6 fF
    port skew         0.606 ns against 0.5 ns (608 of 831 port registers)
    clock slew        604.8 ps at typ on u_tap.dr_shift[10]/CLK (2 pins)

F4's global-route stage ran the antenna hook (G7: -3.360 ns after it,
-1.537 ns without it in G7b); the hook is no longer in the flow. Which of
S4's misses come from the hook's jumpers and diodes was not traced.

Fill width and space: a fix tried, not landed
---------------------------------------------

In S4's stream the Metal2 fill near a marker at (318.26, 454.23) has pieces
of stepped outline, and two pieces in one slot 0.035 um apart: opening the
cut pieces keeps them 1 um wide along the grid, but leaves thin gaps and
steps where the free area has them. A version of flow/fill_gds.py that
keeps only whole slots wholly inside the free area (then a second grid of
1 um slots in what is left) was tried on F4's merged stream: the full
script ran over 25 minutes without finishing (the committed one takes 8.5),
and a scratch test of Metal2 alone spent over 13 minutes selecting the
292,448 slots of the first grid against the merged keep-out region before
it was stopped. The script stays as it was; the selection needs tiles (or
the kit's fill deck's approach) to be fast enough.

Landing check CI4: `bash .ci/run` in a fresh clone of 6f46f8a with an empty
HOME, JOBS=4 and FLOW_CORES=4, passed in 25 minutes (lock N/A, design,
bench, coverage, mutants, faults, early, floorplan and scan check; the
placement reproduced P18: -0.487 ns before sizing, -0.259 ns after).
