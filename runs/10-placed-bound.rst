F5 and F6: RTL for the placed bound, sizing at placement
========================================================

The placed bound is a worst setup slack of at least -0.36 ns (5% of the
7.272 ns period) at the slow corner after placement, with scan flops, clock
gates, 5% OCV and 0.22 ns uncertainty, clocks ideal. P14 (RTL 79c0285, the
routable floorplan with channel fences) missed it at -0.625 ns. The RTL
change below has that report as its reason, as the RTL freeze asks.

P14: what the worst paths were
------------------------------

::

    -0.625 25 gen_lane[1].u_lane.select[0] -> gen_lane[1].u_lane.early_power[46]
    -0.362 29 gen_lane[0].u_lane.select[0] -> gen_lane[0].u_lane.late_power[19]
    -0.356 39 u_cmc.old_signed[15]         -> u_cmc.stage5_old_square[30]

- Lanes: synthesis merged two of the three one-hot select registers into
  the binary `select` and decoded it in front of all 48 bits of the bin
  multiplexer. `select[0]` reached the first multiplexer gate through five
  buffers (2.1 ns of the 7.05 ns).
- CMC: `old_signed * old_signed` was the generic signed multiplier, 39
  gates deep, with the sign bit fanned out through three buffers (1.3 ns).

RTL change
----------

- `mpe_lane`: four kept copies of the one-hot select, one for each 12-bit
  field (EI, EQ, LI, LQ), so that no select register drives more than 12
  multiplexer gates. The binary select is equal to two of the one-hot bits,
  and synthesis keeps one of each pair. +36 flops in four lanes.
- `mpe_cmc`: both squares of stage 5 are built from folded bit products
  (x = u - 2^15 s: u*u on its diagonal, -2^16 s u as an inverted row plus
  2^16, and 2^30 s), a carry-save tree of six levels and a 31-bit prefix
  adder. The rows add up exactly modulo 2^31 and x*x is at most 2^30; the
  algorithm was checked against x*x for all 65,536 inputs in a scratch
  Python model before the RTL was written, and the bench checks every CMC
  record against the reference model. The synthesized area fell from
  2,472,429 to 2,416,307 um2 (with macros).

Sign-off lock, design and bench pass on this RTL (14 of 14 bench items,
burst 96 cycles, latency 8 cycles); faults passes.

Runs
----

Synthesis and placement ran with the flow of ebe6614 and the frozen
outline, in build/flow5 (three threads) and build/flow6 (four threads);
P17 and P18 add the sizing hook described below.

P15 (lane and CMC change only)::

    worst slack max -0.487
    tns max -2.336
    -0.487 11 u_env.u_env2.rdata[59] -> u_env.u_env2.u_collar.bist_fail
    -0.261 28 u_cmc.last_sent[2]     -> u_cmc.choice_channel[1]

The lanes and the squares left the list (worst lane path +0.463 ns). The
new worst path is the BIST compare of u_env2: 11 cells, but four of them
drive long nets (a `buf_1` on 0.141 pF, a `nand4_1` on 0.068 pF with
1.3 ns slew, an `a21oi_1` on 0.116 pF), zigzagging between x = 515 and
1,551 um.

P16 (a trial that also split the BIST compare into registered byte
results) came out at -1.364 ns, TNS -48.2 ns, with another path of that
kind in front: `u_env.stage_valid[3]` to `u_env.bin_value[4][5]`, 14 gates
of which seven minimum-size gates (`nor2_1`, `inv_1`, `nand4_1`) drive
0.05 to 0.1 pF. The BIST split added 104 flops and put chains 0 to 18 at
452 and 453 flops, over the plan's 450 (the CI floorplan check failed), so
it was taken out again.

Setup repair by sizing at placement
-----------------------------------

On P16's database, `repair_timing -setup` after detailed placement (not in
the flow then), with and without buffering::

    Placed, before repair: worst slack max -1.364, tns -48.166
    sizing only:  Resized 7 instances (7 up), swapped pins on 1
                  after legalization (max displacement 1.0 um): +0.024, tns 0
    with buffers: 2 buffers, 3 resized, 1 pin swap: +0.024 after legalization

Seven upsized gates took the worst path from -1.364 to +0.024 ns. The P3
trial (runs/03-placement-repair.rst) had lost its gain in legalization
with 92 new buffers; sizing alone moves cells by about a site. The flow's
hook after detailed placement (flow/post_place.tcl) now sizes gates for
setup without new buffers and legalizes; the placed figure is read after
it. Run in the flow on P16's database (P17)::

    Placed slack before sizing: -1.364 (tns -48.166)
    Placed instances: 68814
    worst slack max 0.024, tns max 0.000

P18: the committed RTL and flow (F6)
------------------------------------

F6 is the lane and CMC change without the BIST split, in build/flow6 at
four threads, with the sizing hook. Its placement before sizing equals P15
(-0.487 ns, TNS -2.336 ns). Sizing resized 10 gates and swapped pins on 2,
and legalization moved cells by 0.5 um at most::

    Placed instances: 68703 (68690 standard cells without fill, decap and antenna cells, 13 macros)
    worst slack max -0.259
    tns max -0.267
    -0.259 11 u_env.u_env2.rdata[60]       -> u_env.u_env2.u_collar.bist_fail
    -0.008 19 u_cmc.stage4_select[16]      -> u_cmc.stage5_step[1]
     0.001 26 u_disc.lane_j[1]             -> u_disc.error[25]
     0.459 19 gen_lane[0].u_lane.select_hot[11] -> gen_lane[0].u_lane.early_power[7]

The placed bound (-0.36 ns) is met with 0.10 ns to spare; one endpoint
fails, the u_env2 BIST compare, whose gates sizing could not reach past
-0.229 ns before legalization. The floorplan and scan check passes (chains
0 to 18 at 446 to 447 core flops, chain 19 at 305 ring flops, 8,795 flops),
and sign-off's early run passes (exceptions, constrained, sdc; 63,746 timed
endpoints). `doc/images/mpe_placed.png` is drawn from this database.

C8: clock tree of F6
--------------------

The committed tree stage (four threads) on P18::

    Slack with the tree, before repair: worst slack max -0.472, min -1.034, tns -3.573
    Slack after repair:                 worst slack max  0.010, min  0.050, tns  0.000
    Clock split buffers: 4

Setup and hold are met after the tree (C7 on 79c0285 read -0.021 ns).

Weaknesses
----------

- The placed figure now includes a setup repair by sizing; P14 and earlier
  placements had none. Both figures of F6 are given above (-0.487 ns
  before sizing, -0.259 ns after).
- The core chains have 3 to 4 flops of room left under the plan's 450 (19
  chains for 8,490 core flops); any RTL change that adds 61 core flops or
  more breaks the chain limit.
- P15, P16 and F6 show that small netlist changes move the worst placed
  path between units by up to a nanosecond before sizing; the figure of one
  placement is not a margin.
- The carry-save reduction loop is now written three times: lane squares,
  loop gain products and CMC squares. A shared module used by all three
  (a trial, not committed) synthesized to 2,454,525 um2 against 2,416,307
  um2 (+38,218 um2, 1.6%), so the CMC keeps its own copy. The committed RTL
  synthesizes to the same netlist as F6, byte for byte (build/flow7).
- The level count of a carry-save tree is also written three times (lane,
  loop, CMC). One function in `mpe_pkg` for all three was tried: bench
  passes and the logic is the same, but the changed source order made ABC
  map differently (2,411,805 against 2,416,307 um2), so P18 and C8 would no
  longer belong to the committed RTL. It waits for the next RTL change that
  reruns placement.
