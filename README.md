# Spurrite-MPE: multipath estimation array

`mpe` is the multipath estimation array of a GNSS reference-station receiver,
one flat block in IHP SG13G2 at 137.5 MHz (7.272 ns). It takes correlator
dumps for 32 tracking channels on a 608-bit port, forms early-minus-late power
for twelve spacing bins in four lanes, runs a strobe (double-delta)
discriminator and each channel's second-order code loop filter, keeps a
per-bin envelope of this epoch and the last, and a 256-epoch
code-minus-carrier window per channel with quality flags. Loop, CMC and
envelope records leave on a 64-bit results port. A register ring on its own
20 MHz clock configures it, and a TAP starts a March C- BIST of its 13 SRAM
macros.

![Routed layout of mpe](doc/images/mpe_routed.png)

*Routed layout of F17 (F16's build with timing ECO round 6 of 48c4870):
the routing image of the flow's final report, scaled as
`make picture-routed` does.
The west band holds intake, lanes, loop and envelope logic, the macro
column of seven facing pairs holds in its channels only the macros' capture
registers and BIST collars, and the east band holds the CMC statistics and
results. `make picture` draws the placed database
(`doc/images/mpe_placed.png`, run P19).*

The specification is in `doc/`: "MPE specification" (`doc/specification.rst`,
units, pipeline, memories, clocks, floorplan and power, with the derived
sizes), "MPE interface" (`doc/interface.rst`, every port, record and ring
register, fully enough to verify from), "MPE integration notes"
(`doc/integration.rst`) and "MPE design review" (`doc/design_review.rst`).

## Status

The block is **not signed off**. The newest layout is F17, the layout of
the BIST fix of 826c198 (each collar's fail bits keep their value through a
core reset; "MPE design review", row C1) with main's flow at 48c4870. F17
is F16's build (a fresh clone of 826c198, `make signoff FLOW_CORES=12
JOBS=8`) through timing ECO round 5, since main's flow is unchanged up to
there, followed by round 6 and the final stage of 48c4870 at the same
thread count. Round 6 mends the cause of F16's setup miss at every collar:
flat synthesis left each collar's compare gates in the bands while its
capture registers and fail flip-flop stand in the macro's channel, and the
round moves the 907 gates of the 13 cones into their channels. It also
buffers the two drivers whose pins were within 5% of the slew limit
(`runs/25-collar-cones-round-6.rst`).

Its sign-off run S15 ends
`SIGNOFF FAIL mpe (not signed off): 26 passed; failed: antenna, electrical; open: drc, slack`:

- setup misses by 0.0979 ns on one endpoint of 20,074 at slow, modes func
  and bist (S14: 0.0154 ns). The miss is no longer a compare path: it
  starts at `u_bist.bist_clear` and runs through the clear signal's shared
  buffers (0.427 and 0.676 pF), whose loads round 6 moved into the
  channels; round 6 makes no timing repair after the move. Pending rows.
- electrical fails: 11 pins over the 2.507 ns slew limit at slow (worst
  2.773 ns; pending rows, S14 had 2) and 12 pins over the 300 fF
  capacitance limit at slow (worst `fanout20715/X` 427.2 fF; pending rows
  added in this landing), on
  the nets whose loads round 6 moved. S14's two slew pins no longer miss.
- antenna fails on one net, `_017582_` at `_199933_/A1` (ratio 324.56
  against 200 on Metal3), which round 6's three antenna rounds left
  (pending row added in this landing).
- NW.b1 reads 518 markers again (the 'tool:' row), the first three at
  S13's coordinates; the rest were not compared one by one;
- all else passes: bench (15 of 15 items), gatesim (22 of 22), equiv,
  rtl, crossings, lvs (11 of 11), routing, clocks, corners, parasitics,
  constrained, sdc, exceptions, placement, grid, macros, structure, size,
  coverage, mutants (survivor 13 as before), hold (+0.047 ns at fast), ir (0.81%) and power (105.28 mW). The own
  checks on F17 pass but for the clock tree (slow 3.020 ns, skew 1.036 ns;
  fast 1.419 ns, skew 0.518 ns, group spread 0.262 ns).

So F17 mends S14's two misses at their cause but leaves a worse layout
than F16: the next step is a repair round after round 6 on a fresh
extraction (round 5's steps and the slew drivers; trial patch
`runs/25-round-7-trial.diff`, not in the flow, whose repair read +0.054 ns before routing and whose routing reached 0
markers; its extracted slack was not read by landing). F16 (S14)
stays the layout nearest to sign-off of the fixed RTL. A fresh
`make signoff` of main rebuilds F17 only if it repeats F16 exactly at 12
threads; that was not run.

The figures below this paragraph and in the targets table come from
release 1.0 (S13, F11, RTL 2579e45, before the BIST fix) unless a row
names F16, F17, S14 or S15.

Release 1.0 is commit 31ed2fc, and the block is **not signed off**. A fresh
clone of 31ed2fc built everything from an empty build folder with one
`make signoff FLOW_CORES=12 JOBS=8` (run F11; stopped once by the end of a
working session and resumed by the same command from its saved databases),
which ran the recorded sign-off run S13 and the project's own checks. Then
`signoff run signoff/mpe.toml --release` ran on the same clone (run R1).
Both record what follows (`runs/19-release-1.0.rst`):

- S13 ends `SIGNOFF OPEN mpe (not signed off): 28 passed; open: drc`. The
  only miss is NW.b1 (518 markers at the SRAMs), which stands under a
  'tool:' row in `signoff/pending`, since sign-off reads the macros as
  black boxes whose wells lose their contacts. Setup (+0.029 ns at slow),
  hold (+0.053 ns at fast), recovery and removal, slew, capacitance,
  fanout, port-register skew and clock-pin slew meet in every mode and
  corner. The lock was not compared in S13, because that clone has no lock
  beside it; R1 compares it and passes.
- R1 ends `SIGNOFF FAIL mpe (not signed off): 30 passed; failed: drc`.
  A release run leaves nothing open, so the NW.b1 row fails there; lock
  and record pass, and every figure equals S13's.
- The project's own checks on F11 pass but for the clock tree (insertion
  3.106 ns at slow against 2.50 ns, skew 1.209 ns against 0.60 ns). Each
  own check was seen to fail on a planted fault in F11's outputs
  (`make own-checks-selftest`, 17 of 17 expected failures).
- Global routing leaves overflow 4 (Metal3 3, Metal5 1), which detailed
  routing clears.

To repeat the release: in a clean checkout of 31ed2fc run
`make signoff FLOW_CORES=12 JOBS=8` (about eight hours here), then
`signoff run signoff/mpe.toml --release --out build/signoff-release`. The
figures in this README come from S13, R1 and F11's own checks, all on the
layout that this command built from 31ed2fc, unless a row names another
run. The flow has changed since (channel straps out of the macro
channels, a clock trunk in the bands, decap taken out for ECO room, round
6); F16 and F17 are its layouts (`runs/24-bist-fail-bits-and-rebuild-f16.rst`,
`runs/25-collar-cones-round-6.rst`).

Closed:

- Full RTL of every unit of the plan at `LANES` = 4 (four lanes, 13
  macros), and a self-checking testbench written from "MPE interface",
  which checks every record against a reference model over eleven runs
  (ten in S13). Its BIST run also plants a stuck read bit in each of the
  13 macros in turn and expects exactly that macro's fail bit, and
  `test=bist_reset` (from 826c198) asserts a core reset just before a
  `BIST_STATUS` capture after a failing run. Sign-off's lock, design,
  bench, coverage, mutants and faults checks pass and run in CI.
- Throughput and latency: a 32-dump burst takes 96 cycles and a loop
  record leaves 8 cycles after its dump, both at the specification's bound.
- Timing at sign-off (S13): setup +0.029 ns at slow, hold +0.053 ns at
  fast, recovery in shift +0.053 ns, no slew, capacitance or fanout miss
  (the largest capacitance is 59.79 fF of 64 on an SRAM output),
  clock-pin slew at most 114.7 ps at typ and port-register skew at most
  0.344 ns, within their bounds in every mode and corner.
- S13 passes design, size, structure, bench, placement, antenna, coverage,
  crossings, grid, equiv, parasitics, electrical, slack, corners, macros,
  clocks, power (106.98 mW on the burst workload), lvs (11 of 11), routing,
  gatesim (20 of 20), ir (0.70% on VDD), mutants, rtl, constrained,
  exceptions, sdc, faults and goals.
- The flow is one make command from a clean checkout to the filled GDS,
  the hand-off views, sign-off and the own checks, and F11 repeated the
  stage-by-stage build F10 exactly up to the route ECO.
- Scan: 20 chains stitched by location after global placement, chains 0 to
  18 at 446 to 447 core flops and chain 19 at 305 ring flops; the scan
  shift simulation of F11's final netlist passes on every chain.
- The project's own checks on F11 pass but for the clock tree:
  utilization, decap, spares, TopMetal2 spacing and lanes, the kit's NWell
  rules on the whole stream (standing in for sign-off's NW.b1 at the
  SRAMs), four-state and scan shift simulations, and the hand-off views
  against the final layout (3,112 Liberty arcs a corner within 2 ps of the
  block's own timing).
- CI runs near its 20-minute aim: the landing checks of 713529b and
  96773c2 passed in 19 minutes 38 seconds and 22 minutes 19 seconds on
  the landing machine (CI8 here took 24 minutes 17 seconds at four threads
  with the machine otherwise idle for most of it). Placement is most of it
  (detailed placement alone 8 to 9 minutes).

Open (details in `runs/19-release-1.0.rst`,
`runs/18-resumable-signoff-and-clock-tree-cause.rst`
and `signoff/pending`):

- NW.b1 (S13, 518 markers, a 'tool:' row): every NW.b1 polygon of S13's
  marker database lies inside or on the outline of an SRAM (S4 to S6's lay
  inside or within 1 um), and sign-off reads the macros as black boxes
  whose wells lose their contacts. `make check-nwell`,
  the kit's NWell rules on the whole stream with the SRAMs' layout, stands
  in and finds no marker on F11.
- Clock tree (own check on F11): the core clock reaches its registers at
  2.263 ns on average at slow and 3.106 ns at most (target 2.50 ns), skew
  1.209 ns (0.60), gated groups' means spread by 0.575 ns (0.40); at fast
  1.525 ns at most (1.30), skew 0.694 ns (0.35), spread 0.296 ns (0.25).
  On F11, as on F10E5, the latest sink is the clock pin of the SRAM
  `u_cmc.u_hist6.u_sram`. The global-route stage's channel
  exits move tree buffers after the tree has been balanced, and the tree
  builder clusters macro clock pins and clock gates up to 1.6 mm apart.
  Fourteen trials are recorded. The best at the global-route
  stage is t6, an own trunk in the bands down to a tap at each channel
  mouth with the tree builder below the taps (slow 2.888 ns, skew 0.753 ns;
  fast 1.444, 0.483 ns), which still misses every insertion and skew
  target; it is in the flow from 392d177 (its patch was
  `runs/18-channel-trunk-t6.diff`). Its routed trunk
  is late because the east band's Metal4 has no free track and the trunk
  detours, and three more trunk trials did not help
  (`runs/20-channel-trunk-routed-delay.rst`). One global route with clock
  nets allowed on TopMetal1 read 2.604 ns and skew 0.510 ns at slow and
  1.276, 0.351 ns at fast against 2.930, 0.742 and 1.491, 0.487 ns on
  Metal2 to Metal5, which confirms the cause; the requirements route
  signals on Metal1 to Metal5 only, so it is not in the flow, and routing
  the clocks first or on the upper metals only did not help
  (`runs/23-clock-routing-layers-and-eco-antenna-congestion.rst`). The rebuild with t6 (F12)
  routed clean, and read there before any ECO it gives slow 2.742 ns,
  skew 0.703 ns, group spread 0.265 ns (met), fast 1.364, 0.424, 0.233 ns
  (met), against F11's 3.076, 1.176, 0.579 and 1.507, 0.674, 0.296 ns at
  the same point. Its route ECO stopped on a pin without access point at
  `u_hist0` (DRT-1231), and the flow's retry in the same session left
  5,203 violations, so F12 was stopped; the same database routed in a
  fresh session converged (10,812 to 803 violations in two iterations),
  and a flow form of that retry is kept as
  `runs/20-eco-retry-fresh-session.diff`, not in the flow, since its retry
  path has not run. F14, t6 on the channel-strap flow (branch `ct-t6-b2`),
  ended its global-route stage at -0.504 ns with no overflow, routed clean,
  ended its route ECO with 0 markers and was in its first timing ECO round
  when its build was lost; F16 rebuilds it with main's flow.
- Global routing leaves overflow: 4 after the first route of F10 and F11
  (Metal3 3, Metal5 1), which detailed routing cleared. Every overflowing
  gcell lies in a full macro channel under a TopMetal1 strap, where the
  core mesh's Metal5 straps and their vias crossed the channels against
  the specification's grid plan (`runs/21-global-route-overflow-cause.rst`).
  From F11's prepared database, the straps taken out of the channels leave
  no overflow and end the global-route stage at -0.816 ns (F11: -0.753 ns,
  TNS -19.1 against -31.2 ns). That cut is in the flow from fd0375a, and
  F13 is its first layout: no overflow in its first route, 0 violations
  after its route ECO at -0.580 ns (F11 -0.912 ns at the same point). Its
  first timing ECO round stopped on DRT-0352 after the antenna reroute,
  ran to the end with 7ac573e's fix (0 markers) and read -8.092 ns after
  it, as F11's first round read -3.307 ns before its second round removed
  the resizer's buffer chains; F13 was then stopped, and F16 rebuilds
  the layout with main's flow
  (`runs/22-channel-straps-and-metal5-over-macros.rst`,
  `runs/23-clock-routing-layers-and-eco-antenna-congestion.rst`).
- The global router gives no Metal5 track over the macros while Metal5 is
  its top layer, so the records that the plan sends over the macros leave
  through the channels' mouths. With TopMetal1 as the router's top layer
  and no capacity on it, Metal5 opens over the macros, but that trial
  ended the global-route stage 0.611 ns worse and is not in the flow.
- As built (F11), 319 of the 331 flip-flops of `u_results`, 52 of the 64
  `res_data` bits among them, stand in the west band and drive their
  east-edge pins across the die, though the plan puts the results unit in
  the east band; output timing meets (S13).
- The design is about 2.6 times the requirements' size estimate: 76,715
  instances before routing (G11) against about 29,000. `LANES` = 6
  synthesizes larger, so 4 stays. The locked size bound holds.
- One mutant survives in the BIST logic: the BIST enable left high after a
  finished run until `run` is cleared. It keeps `A_BIST_EN` high while the
  core is held in reset and the memory enables are low, and the same events
  lower it, so no port or macro content can show it.
- In an RTL simulation that starts from random register values, a CMC
  channel whose clock gate stays closed through reset keeps its random
  count, because the reset makes no edge there; silicon and sign-off's
  netlist models are not affected.
- `make signoff`'s resume stamp covers the commit, the tracked changes and
  `FLOW_CORES`, not untracked files, tool versions or the PDK, and a
  database cut short by a stop during its write would be taken as done.
- Weaknesses found and left: the useful-skew step also delayed the clocks
  of eight collar registers whose recovery missed, where the check ignores
  the capture clock's latency, so those cells gain nothing; rounds 1 to 4
  read the global route's SDC; F10's clock root nets share their buffers'
  names, so the flow's SPEF reader drops their inner nodes (STA-1652; no
  flow or sign-off log of F11 holds that message); the
  route ECO and every timing ECO round rerun a full detailed-routing pass
  for each antenna round, which is most of the route stage's time.
- A timing ECO repair does not yet legalize within a few um, as the
  closure issue asks. The first round's setup buffering stacks up to 43
  buffers on one point where the east band is 85 to 100% full; on F13's
  first round the legalizer moved 146 east-band cells over 50 um (largest
  98.8 um). With the decap taken out for room (5cb7a66) one moves over
  50 um, but the stacks still spread 40 to 50 um and a long-wire buffer
  over a macro legalizes 95.7 um into a channel. Judged at legalization
  only; no routed round has used it. The stacks are the buffer chains
  that round 2 removes. Round 1 without its buffered setup step (a trial,
  not in the flow) changes 201 cells instead of 735 and legalizes them
  with 1,644 um in all; its routed slack was never read, since its build
  was lost with the machine
  (`runs/23-clock-routing-layers-and-eco-antenna-congestion.rst`).
- `test=bist_reset` shows the functional outcome of a core reset at a
  `BIST_STATUS` capture. The setup-window hazard of the old RTL is gone by
  construction, since the fail bits no longer move when the reset asserts;
  no simulation here can show metastability.

## Targets and measured results

The sign-off figures come from S13 and the own checks' from F11, both made
by `make signoff` in a fresh clone of 31ed2fc, on the RTL of 2579e45,
unless a row names 826c198, the RTL of the BIST fix, whose layouts F16 and
F17 were signed off as S14 and S15 (both FAIL; see "Status"). Earlier
stages name their run.

| target | specification | measured | run, RTL commit | state |
|---|---|---|---|---|
| burst of 32 dumps | at most 96 cycles | 96 (`bench_burst_cycles`) | S13, 2579e45 | met |
| discriminator result after acceptance | at most 8 cycles | 8 (`bench_disc_latency`) | S13, 2579e45 | met |
| testbench | every run passes | 10 of 10 runs (14 of 14 items), the BIST run with a fault planted in each macro | S13, 2579e45 | met |
| mutants | 85% of 30, 70% of 20 in control | 2 of 2 items; one survivor (BIST enable, listed) | S13, 2579e45 | met, 1 survivor listed |
| coverage | 90% of lines and branches | 3 of 3 items | S13, 2579e45 | met |
| BIST fault | a broken macro data path fails the BIST run | bench run test=bist fails with bit 37 of u_env1 stuck | sign-off faults, f18bcda | met |
| BIST status through a core reset | a capture never shows done with fail bits other than the finished run's | test=bist_reset passes at eight offsets (3.1 to 97.3 ns before Capture-DR) and fails at all eight on the RTL before; the fault that restores the reset fails it | `make check-function`, 826c198; S14 and S15 gatesim | met in RTL and on the final netlists of F16 and F17 |
| utilization at the floorplan | 53% | 52.48% in the fixed core | F9 own check, 2579e45 | met |
| outline | west edge 1.3 times the north edge, die = core + 30 um, `die_area_um2` at most 4,012,082 | die 1,757.28 x 2,283.12 um (4,012,081 um2), core 1,696.80 x 2,222.64 um, fixed in the floorplan | F9, 2579e45 | met, frozen |
| placed setup slack, slow corner | at least -0.36 ns (5% of 7.272 ns) | -0.257 ns, TNS -0.509 ns, after sizing at placement | P19, 2579e45 | met |
| setup after the clock tree | 0 | -0.440 ns, TNS -2.12 ns with the fitted wire RC (C9 with the platform's RC: -0.233 ns) | C10, 2579e45 | **missed** |
| hold after the clock tree | 0 at slow and fast | +0.049 ns | C10, 2579e45 | met |
| global-route overflow | none | 4 after the first route (Metal3 3, Metal5 1), in G12 and again in F11; 0 after the first route of F13 and F14 with the channel-strap cut (fd0375a), whose layouts are not finished | F11, F13, F14, 2579e45; F16 (overflow 2 on Metal5, cleared by detailed routing), 826c198 | **missed** |
| setup with global-route parasitics | 0 | -0.753 ns, TNS -31.24 ns with the fitted wire RC (-4.649 ns before repair; G11 read -0.647 ns with the platform's RC) | G12, 2579e45 | **missed** |
| detailed routing | no marker | 0 after the route ECO and every timing ECO round of F11 | S13 routing, 2579e45 | met |
| sign-off setup, slow corner | 0 | +0.029 ns at worst, met in every mode (S12 on F10E5: +0.018 ns; S9 on F10E3: -0.129 ns on 7 endpoints) | S13, 2579e45 | met |
| sign-off setup on the fixed RTL | 0 | -0.0979 ns on 1 of 20,074 endpoints (BIST clear signal into u_hist1's fail flip-flop), modes func and bist; S14: -0.0154 ns (compare path of u_state_hi's collar) | S15, S14, 826c198 | **missed**, pending |
| slew on the fixed RTL | Liberty's and the SDC's limits | 11 pins over 2.507 ns at slow, worst 2.773 ns; S14: 2 pins, by 6.5 and 4.2 ps | S15, S14, 826c198 | **missed**, pending |
| capacitance on the fixed RTL | Liberty's and the SDC's limits | 12 pins over 300 fF at slow, worst 427.2 fF; S14: none | S15, S14, 826c198 | **missed**, pending (row added after S15) |
| antenna on the fixed RTL | no violation | 1 net (ratio 324.56 against 200); S14: none | S15, S14, 826c198 | **missed**, pending (row added after S15) |
| sign-off hold | 0 at every corner | +0.053 ns, met in every mode and corner (S6: -0.0085 ns) | S13, 2579e45 | met |
| sign-off recovery in shift | 0 | +0.053 ns, `rst_core_n` through the reset bypass (S9 to S11: -0.072 ns; S6: -2.485 ns) | S13, 2579e45 | met |
| port-register skew | within 500 ps of the mean | 0.344 ns at most (slow), none of 827 core port registers over | S13, 2579e45 | met |
| clock-pin slew | at most 150 ps at typ | 114.7 ps at most, none of 9,004 pins over (S9: 162.7 ps on `u_tap.dr_shift[9]`; S6: 312.2 ps on 7) | S13, 2579e45 | met |
| clock tree (own check) | insertion at most 2.50 ns (slow) and 1.30 ns (fast), skew 0.60 and 0.35 ns, gated groups' means within 0.40 and 0.25 ns | 3.106 ns and 1.525 ns, skew 1.209 and 0.694 ns, spread 0.575 and 0.296 ns (mean 2.263 ns at slow), with the final stage's extraction; the t6 trial tree routed in F12, before any ECO: 2.742 and 1.364 ns, skew 0.703 and 0.424 ns, spread 0.265 and 0.233 ns | F11 own check, F12 routed, 2579e45 | **missed** |
| slew, capacitance | Liberty's and the SDC's limits | no miss; the largest capacitance 59.79 fF of 64 on an SRAM output (S9: 12 misses) | S13, 2579e45 | met |
| IR drop | at most 1.6% | 0.70% (8.46 mV) on VDD, 0.67% on VSS | S13, 2579e45 | met |
| gate-level simulation | every bench run on the final netlist | 20 of 20 items (synthesized and final, BIST faults included) | S13, 2579e45 | met |
| RTL against the final netlist | every register, output and macro input | 7 of 7 items | S13, 2579e45 | met |
| scan chains | 20 chains of at most 450 flops | 447 at most, chain 19 at 305 ring flops | F9, 2579e45 | met |
| scan shift simulation | every chain | 20 of 20 chains, final netlist | F11 own check, 2579e45 | met |
| four-state simulation | no control output unknown after reset | none unknown in 5,087 samples on the RTL, the synthesized and the final netlist | F11 own check, 2579e45 | met |
| spares | at least 1% of instances, every flop within 150 um | 1,672 cells in 209 groups, 2.15% of 77,806 instances, every flop within 96.1 um | F11 own check, 2579e45 | met |
| decap | at least 4% of the row area | 31.49% | F11 own check, 2579e45 | met |
| TopMetal2 fill | TM2.bR, lanes clear | no TM2.bR gap, lanes clear, 35.7% | F11 own check, 2579e45 | met |
| hand-off views (own check) | LEF and stream agree, Liberty arcs within 2 ps of the block's timing | pass at both corners, 3,112 arcs each, clock-to-output within 0.1 ps (F9E's views read up to 97.5 ps high before the load fix) | F11 own check, 2579e45 | met |
| NWell on the whole stream | the kit's NWell rules, no marker | none | F11 own check, 2579e45 | met (stands in for NW.b1) |
| size | about 29,000 instances as placed (estimate) | 76,715 before routing | G11, 2579e45 | over the estimate |
| antenna | none | 0 nets | S13, 2579e45 | met |
| LVS | clean | 11 of 11 items | S13, 2579e45 | met |
| DRC | none | NW.b1 518, all at the SRAMs (black boxes in sign-off); every other rule passes, fill width and space included | S13, 2579e45 | open, tool: row |

## Building and checking

The project needs the installed sign-off command `signoff` (version 1.6d; it
is the project's sign-off, and only its SIGNOFF PASS signs the block off),
OpenROAD-flow-scripts (`$FLOW_HOME`) with the ihp-sg13g2 platform, Yosys with
`read_slang`, OpenROAD, Verilator and Icarus Verilog, and the IHP SG13G2 PDK in
`$PDK_ROOT`. `build/` is where everything is built; it is not part of the
repository.

| command | what it does |
|---|---|
| `make check` | the test command that CI runs: sign-off's lock, design, bench, coverage, mutants and faults checks, and beside them synthesis and the flow through placement, sign-off's early check of the placed database, and the floorplan and scan check of the placed design |
| `make bench` | sign-off's lock, design and bench checks (the eleven testbench runs) |
| `make mutants`, `make coverage` | sign-off's mutant and coverage checks |
| `make synth`, `make floorplan`, `make place` | the flow stages, each restarting from the database the stage before saved |
| `make cts`, `make grt`, `make route`, `make final` | clock tree, global routing, detailed routing with the route ECO and timing ECO stages, and the filled GDS with its extraction per corner, each from the stage before |
| `make handoff` | GDS, LEF, Liberty at both corners, netlist, SPEF, SDC by mode and pin order into `build/handoff/` |
| `make signoff` | the whole flow to the GDS, the hand-off views, then `signoff run signoff/mpe.toml --record` beside the project's own checks. The flow build is emptied first unless it was built from the same commit, the same uncommitted changes and the same `FLOW_CORES`; then a stopped run resumes from the last database that it saved (the route stage saves one after detailed routing, the route ECO and each timing ECO round) |
| `make own-checks` | the project's own checks on the final outputs: utilization, decap share, spares, TopMetal2 spacing and lanes, the kit's NWell rules on the whole stream, clock insertion and skew in every mode and corner, four-state simulation, scan shift simulation, and the hand-off views against the final layout (`make own-checks-selftest` plants a fault for each) |
| `make layer-rc` | fits the flow's wire parasitics per layer and corner (flow/layer_rc.tcl) to a sign-off run's SPEF of a routed layout |
| `make gr-trial` | a global-route trial of the placed design, for the macro channels |
| `make check-floorplan` | the floorplan and scan check of the placed design |
| `make picture` | the README picture, `doc/images/mpe_placed.png`, from the placed database |
| `make early` | sign-off's constraint and tap check of the placed database |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `mpe_pkg.sv` holds `LANES` |
| `tb/`, `tests/cases/` | the self-checking testbench, its reference model and its directed inputs |
| `constraints/` | SDC by mode (`func`, `shift`, `bist`) and the flow's own SDC |
| `flow/` | ORFS configuration and the Tcl hooks: outline, macros, pins, power grid, scan swap, placement |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, the specification's locked limits and the pending list |
| `runs/` | the run table and a record of each run that decided something |
| `doc/` | specification, interface, integration notes and review |
