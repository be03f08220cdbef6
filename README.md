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

*Routed layout of F19 (F16's build with timing ECO rounds 6 to 8):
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

The block is **not signed off**. The newest layout is F19, the layout of
the BIST fix of 826c198 (each collar's fail bits keep their value through a
core reset; "MPE design review", row C1), and its sign-off run S17 ends
`SIGNOFF OPEN mpe (not signed off): 29 passed; open: drc`, as the
release's S13 did. The only miss is NW.b1 (518 markers at the SRAMs, the
first three at S13's coordinates), under the 'tool:' row of
`signoff/pending`. In S17:

- setup meets in every mode and corner: +0.0381 ns at slow in func and
  bist (`u_cmc.stage4_select[1]` to `u_cmc.stage5_step[7]`), +0.197 ns
  recovery in shift; hold +0.0533 ns at fast. S14 (F16) missed setup by
  0.0154 ns and S15 (F17) by 0.0979 ns;
- slew, capacitance and fanout meet in every mode and corner (largest
  slew 0.546 ns of the pin's 0.595 at an SRAM data input, largest
  capacitance 59.88 fF of 64 at an SRAM output); antenna: no net. S14's
  two slew pins, S15's slew, capacitance and antenna misses and S16's one
  SRAM output at 64.69 fF are gone;
- every other check passes: bench (15 of 15 items, eleven runs), gatesim
  (22 of 22), equiv, rtl (7 of 7), crossings, lvs (11 of 11), routing,
  clocks, corners, parasitics, constrained, sdc, exceptions, placement,
  grid, macros, structure, size, coverage, mutants (survivor 13 as
  before), faults, goals, ir (0.81% on VDD) and power (105.28 mW).

S17 ran the bench of c73321a. The bench has since gained two sweeps in
`test=core_reset` that cut a core reset into each core cycle of a
configuration apply (an envelope request alone, then with a restart of
every channel and a threshold change), and the fault
`cfg_sync_env_request_reset`, which keeps the envelope request pulse
through the reset, must fail it; the RTL is unchanged. `make
check-function` ran them on be18572 (see the targets table), and
sign-off's gatesim passed every bench run, both sweeps among them, on
the synthesized netlist that CI's run of 4e743db made (seeds 1 to 3 and
all ones); no final netlist and no sign-off run of a
layout has run them (`runs/27-core-reset-envelope-sweep.rst`).

The project's own checks on F19 (`make own-checks`) pass but for the clock
tree, as on F11 and F16: insertion 3.020 ns at slow and 1.419 ns at fast,
skew 1.039 and 0.520 ns, gated groups' means spread by 0.400 ns (met) and
0.263 ns.

F19 is F16's build (a fresh clone of 826c198, `make signoff FLOW_CORES=12
JOBS=8`) through timing ECO round 5, since main's flow is unchanged up to
there, followed in the same clone by rounds 6 to 8 and the final stage, run
by the flow's make targets at the same thread count: round 6 of 48c4870,
round 7 of 3356ee8 and round 8 of e47a251. Round 6 moves each BIST collar's
compare gates into its channel, where its capture registers and fail
flip-flop stand (the cause of F16's setup miss, at every collar), and
buffers the drivers of pins within 5% of the slew limit (S14's two slew
pins). Round 7 repeats round 5's repair on the extraction of round 6's
routes, since the move lengthened nets that the gates share with logic
left in place; round 8 buffers the one SRAM output that round 7's own
reroutes pushed over its capacitance limit. Main's round 6 orders its slew
buffers before its resizes (6c5d645); on F16's database it resized none,
so its steps are those of 48c4870 (read from the code and the round's
log, not rerun). A fresh `make signoff` of main rebuilds F19 only if it
repeats F16 exactly at 12 threads; that was not run. The runs are in
`runs/24-bist-fail-bits-and-rebuild-f16.rst`,
`runs/25-collar-cones-round-6.rst` and
`runs/26-repair-rounds-7-and-8.rst`.

Trial patches are kept under `runs/` as records; neither CI nor the flow
applies them. `runs/25-round-7-trial.diff` is round 7 as tried on F17's
database, and its content runs in the flow from 3356ee8.
`runs/24-collar-compare-cones.diff` (the collar gates put in their
channel regions at placement) is not in the flow: round 6 moves the gates
after routing instead. `runs/18-channel-trunk-t6.diff` is in the flow from
392d177, and `runs/20-eco-retry-fresh-session.diff` is not in the flow (see
"Open").

The sign-off figures in this README and in the targets table come from
S17 and the own checks' from F19, unless a row names another run; the
release 1.0 paragraph below gives the release's own figures.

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
figures of this paragraph and of the items below that name S13, R1 or F11
come from the layout that this command built from 31ed2fc. The flow has
changed since (channel straps out of the macro channels, a clock trunk in
the bands, decap taken out for ECO room, timing ECO rounds 6 to 8); F16 to
F19 are its layouts (`runs/24-bist-fail-bits-and-rebuild-f16.rst`,
`runs/25-collar-cones-round-6.rst`, `runs/26-repair-rounds-7-and-8.rst`).

Closed:

- Full RTL of every unit of the plan at `LANES` = 4 (four lanes, 13
  macros), and a self-checking testbench written from "MPE interface",
  which checks every record against a reference model over eleven runs
  (ten in S13). Its BIST run also plants a stuck read bit in each of the
  13 macros in turn and expects exactly that macro's fail bit, and
  `test=bist_reset` (from 826c198) asserts a core reset just before a
  `BIST_STATUS` capture after a failing run; `test=core_reset` also cuts
  a core reset into each core cycle of a configuration apply (from
  d0240b0 and be18572). Sign-off's lock, design,
  bench, coverage, mutants and faults checks pass and run in CI.
- Throughput and latency: a 32-dump burst takes 96 cycles and a loop
  record leaves 8 cycles after its dump, both at the specification's bound.
- Timing at sign-off of the fixed RTL (S17 on F19): setup +0.0381 ns at
  slow, hold +0.0533 ns at fast, recovery in shift +0.197 ns, no slew,
  capacitance or fanout miss (the largest capacitance is 59.88 fF of 64 on
  an SRAM output), clock-pin slew at most 100.4 ps at typ and
  port-register skew at most 0.343 ns, within their bounds in every mode
  and corner. The release's S13 (F11, RTL before the fix) read +0.029,
  +0.053 and +0.053 ns, 59.79 fF, 114.7 ps and 0.344 ns.
- S17 passes lock, design, size, structure, bench, placement, antenna,
  coverage, crossings, grid, equiv, parasitics, electrical, slack,
  corners, macros, clocks, power (105.28 mW on the burst workload), lvs
  (11 of 11), routing, gatesim (22 of 22), ir (0.81% on VDD), mutants,
  rtl, constrained, exceptions, sdc, faults and goals; S13 passed the same
  but lock, which it did not compare (106.98 mW, gatesim 20 of 20, ir
  0.70%).
- The flow is one make command from a clean checkout to the filled GDS,
  the hand-off views, sign-off and the own checks, and F11 repeated the
  stage-by-stage build F10 exactly up to the route ECO.
- Scan: 20 chains stitched by location after global placement, chains 0 to
  18 at 446 to 447 core flops and chain 19 at 305 ring flops; the scan
  shift simulation of F19's final netlist passes on every chain (1,014
  shifts), as F11's did.
- The project's own checks on F19 pass but for the clock tree, as on F11:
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

- NW.b1 (S17 and S13, 518 markers each, a 'tool:' row, tried again in
  S17 with the same sign-off version 1.6d): every NW.b1 polygon of S13's
  marker database lies inside or on the outline of an SRAM (S4 to S6's lay
  inside or within 1 um), and sign-off reads the macros as black boxes
  whose wells lose their contacts; S17's first three markers lie at S13's
  coordinates, the rest were not compared one by one. `make check-nwell`,
  the kit's NWell rules on the whole stream with the SRAMs' layout, stands
  in and finds no marker on F19 and F11.
- Clock tree (own check on F19): the core clock reaches its registers at
  2.448 ns on average at slow and 3.020 ns at most (target 2.50 ns), skew
  1.039 ns (0.60), gated groups' means spread by 0.400 ns (0.40, met); at
  fast 1.419 ns at most (1.30), skew 0.520 ns (0.35), spread 0.263 ns
  (0.25). F19's tree is t6 (below). On F11, before t6: 2.263 ns on
  average and 3.106 ns at most at slow, skew 1.209 ns, spread 0.575 ns;
  at fast 1.525 ns, skew 0.694 ns, spread 0.296 ns.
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
  the resizer's buffer chains; F13 was then stopped. F16, main's flow
  with the cut, left overflow 2 on Metal5 after its first route, which
  detailed routing cleared; F19 is built on F16's route
  (`runs/22-channel-straps-and-metal5-over-macros.rst`,
  `runs/23-clock-routing-layers-and-eco-antenna-congestion.rst`,
  `runs/24-bist-fail-bits-and-rebuild-f16.rst`).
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
- The core reset is cut into each cycle of an apply only with no traffic;
  an apply under traffic keeps the transfer part's 12 offsets. Three
  one-line faults of the same kind as `cfg_sync_env_request_reset` (the
  reset's clear of `thr_sweep`, `restart_valid` or `record_hold` removed)
  pass the bench although the sweeps keep the value through a reset: what
  they act on after the reset is already in its reset state, so no port
  shows them (read from the RTL, not proved;
  `runs/27-core-reset-envelope-sweep.rst`).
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

The sign-off figures come from S17 and the own checks' from F19, the
layout of the fixed RTL (826c198) built by the flow of e47a251 (see
"Status"), unless a row names another run; the figures in parentheses are
earlier runs, for comparison. Earlier stages name their run; their rows
come from the release's RTL (2579e45) unless they name F16, which F19 is
built on.

| target | specification | measured | run, RTL commit | state |
|---|---|---|---|---|
| burst of 32 dumps | at most 96 cycles | 96 (`bench_burst_cycles`) | S17, 826c198 | met |
| discriminator result after acceptance | at most 8 cycles | 8 (`bench_disc_latency`) | S17, 826c198 | met |
| testbench | every run passes | 11 of 11 runs (15 of 15 items), the BIST run with a fault planted in each macro and `test=bist_reset` among them | S17, 826c198 | met |
| mutants | 85% of 30, 70% of 20 in control | 29 of 30 (96.7%), control 20 of 20; one survivor (BIST enable, listed) | S17, 826c198 | met, 1 survivor listed |
| coverage | 90% of lines and branches | 100% of 1,069 lines and of 435 branches | S17, 826c198 | met |
| BIST fault | a broken macro data path fails the BIST run | bench run test=bist fails with bit 37 of u_env1 stuck | sign-off faults, f18bcda | met |
| BIST status through a core reset | a capture never shows done with fail bits other than the finished run's | test=bist_reset passes at eight offsets (3.1 to 97.3 ns before Capture-DR) and fails at all eight on the RTL before; the fault that restores the reset fails it; it passes on F19's synthesized and final netlists | `make check-function`, 826c198; S17 gatesim | met |
| core reset in a configuration apply | the reset discards queued records and a command whose transfer it cut is lost, and no record is offered before the ports reopen | test=core_reset passes with the reset in each cycle from the first edge that samples meas_ready low to the first envelope record: 11 cycles for an envelope request alone, 53 with a restart of every channel and a threshold change; the fault `cfg_sync_env_request_reset` fails it (25 errors, envelope records offered before the ports reopened); it passes on the synthesized netlist from four starts, and was not run on a final netlist | `make check-function`, be18572 (RTL 826c198); gatesim on CI's synthesized netlist of 4e743db, bench of be18572 | met |
| utilization at the floorplan | 53% | 52.56% in the fixed core | F19 own check, 826c198 | met |
| outline | west edge 1.3 times the north edge, die = core + 30 um, `die_area_um2` at most 4,012,082 | die 1,757.28 x 2,283.12 um (4,012,081 um2), core 1,696.80 x 2,222.64 um, fixed in the floorplan since F9 | S17, 826c198 | met, frozen |
| placed setup slack, slow corner | at least -0.36 ns (5% of 7.272 ns) | -0.257 ns, TNS -0.509 ns, after sizing at placement | P19, 2579e45 | met |
| setup after the clock tree | 0 | -0.440 ns, TNS -2.12 ns with the fitted wire RC (C9 with the platform's RC: -0.233 ns) | C10, 2579e45 | **missed** |
| hold after the clock tree | 0 at slow and fast | +0.049 ns | C10, 2579e45 | met |
| global-route overflow | none | 4 after the first route (Metal3 3, Metal5 1), in G12 and again in F11; 0 after the first route of F13 and F14 with the channel-strap cut (fd0375a); 2 on Metal5 after the first route of F16, on which F19 is built, cleared by detailed routing | F11, F13, F14, 2579e45; F16, 826c198 | **missed** |
| setup with global-route parasitics | 0 | -0.753 ns, TNS -31.24 ns with the fitted wire RC (-4.649 ns before repair; G11 read -0.647 ns with the platform's RC); F16: -0.867 ns, TNS -7.071 ns | G12, 2579e45; F16, 826c198 | **missed** |
| detailed routing | no marker | 0 after the route ECO and after every timing ECO round (1 to 8) of F19; sign-off finds no violation, short or open | S17, 826c198 | met |
| sign-off setup, slow corner | 0 | +0.0381 ns at worst, met in every mode and corner (S13 on F11, before the fix: +0.029 ns; S15 on F17: -0.0979 ns; S14 on F16: -0.0154 ns) | S17, 826c198 | met |
| sign-off hold | 0 at every corner | +0.0533 ns at fast, met in every mode and corner (S13: +0.053 ns; S6: -0.0085 ns) | S17, 826c198 | met |
| sign-off recovery in shift | 0 | +0.197 ns, `rst_core_n` through the reset bypass (S13: +0.053 ns; S9 to S11: -0.072 ns; S6: -2.485 ns) | S17, 826c198 | met |
| port-register skew | within 500 ps of the mean | 0.310 ns at most (slow), none of 828 core port registers over; ring 0.343 ns (S13: 0.344 ns) | S17, 826c198 | met |
| clock-pin slew | at most 150 ps at typ | 100.4 ps at most, none of 9,004 pins over (S13: 114.7 ps; S9: 162.7 ps on `u_tap.dr_shift[9]`; S6: 312.2 ps on 7) | S17, 826c198 | met |
| clock tree (own check) | insertion at most 2.50 ns (slow) and 1.30 ns (fast), skew 0.60 and 0.35 ns, gated groups' means within 0.40 and 0.25 ns | 3.020 ns and 1.419 ns, skew 1.039 and 0.520 ns, spread 0.400 and 0.263 ns (mean 2.448 ns at slow), with the final stage's extraction (F11, before the channel trunk t6: 3.106 and 1.525 ns, skew 1.209 and 0.694 ns, spread 0.575 and 0.296 ns; the t6 tree routed in F12, before any ECO: 2.742 and 1.364 ns, skew 0.703 and 0.424 ns, spread 0.265 and 0.233 ns) | F19 own check, 826c198; F11 and F12, 2579e45 | **missed** (spread at slow met) |
| slew, capacitance, fanout | Liberty's and the SDC's limits | no miss in any mode or corner; the largest slew 0.546 ns of the pin's 0.595 ns and the largest capacitance 59.88 fF of 64 fF, both at SRAM pins (S13: 59.79 fF; S14 on F16: 2 slew pins over; S15 on F17: 11 slew and 12 capacitance pins over; S16 on F18: 1 SRAM output at 64.69 fF) | S17, 826c198 | met |
| IR drop | at most 1.6% | 0.81% (9.75 mV) on VDD, 0.72% on VSS (S13: 0.70%) | S17, 826c198 | met |
| gate-level simulation | every bench run on the final netlist | 22 of 22 items (the eleven runs on the synthesized and on the final netlist, BIST faults and `test=bist_reset` included) | S17, 826c198 | met |
| RTL against the final netlist | every register, output and macro input | 7 of 7 items; 1 of 30,533 compare points rests on 20,000 random cycles (sign-off's note) | S17, 826c198 | met |
| scan chains | 20 chains of at most 450 flops | 447 at most, chain 19 at 305 ring flops | F9, 2579e45 | met |
| scan shift simulation | every chain | 20 of 20 chains, 1,014 shifts, final netlist | F19 own check, 826c198 | met |
| four-state simulation | no control output unknown after reset | none unknown in 5,087 samples on the RTL, the synthesized and the final netlist | F19 own check, 826c198 | met |
| spares | at least 1% of instances, every flop within 150 um | 1,672 cells in 209 groups, 2.18% of 76,800 placed instances, every flop within 80.3 um | F19 own check, 826c198 | met |
| decap | at least 4% of the row area | 29.04% | F19 own check, 826c198 | met |
| TopMetal2 fill | TM2.bR, lanes clear | no TM2.bR gap, lanes clear, 35.7% | F19 own check, 826c198 | met |
| hand-off views (own check) | LEF and stream agree, Liberty arcs within 2 ps of the block's timing | pass at both corners, 3,112 arcs each, clock-to-output within 0.1 ps (F9E's views read up to 97.5 ps high before the load fix) | F19 own check, 826c198 | met |
| NWell on the whole stream | the kit's NWell rules, no marker | none | F19 own check, 826c198 | met (stands in for NW.b1) |
| size | about 29,000 instances as placed (estimate) | 76,715 before routing (G11); sign-off counts 80,819 placed cells in F19 | G11, 2579e45; S17, 826c198 | over the estimate |
| antenna | none | 0 nets (S15 on F17: 1 net) | S17, 826c198 | met |
| LVS | clean | 11 of 11 items | S17, 826c198 | met |
| DRC | none | NW.b1 518, all at the SRAMs (black boxes in sign-off); every other rule passes, fill width and space included | S17, 826c198 | open, tool: row |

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
