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

*Routed layout of run R1 with the route ECO stage (RTL 79c0285, flow
a2d4fb8 and a2879da, build/flow3b), the routing image of the flow's final
report scaled by `make picture-routed`: the west band with intake, lanes,
loop and envelope logic, the macro column of seven facing pairs whose
channels hold only the macros' capture registers and BIST collars, and the
east band with the CMC statistics and results. `make picture` draws the
placed database (`doc/images/mpe_placed.png`, run P18).*

The specification is in `doc/`: "MPE specification" (`doc/specification.rst`,
units, pipeline, memories, clocks, floorplan and power, with the derived
sizes), "MPE interface" (`doc/interface.rst`, every port, record and ring
register, fully enough to verify from), "MPE integration notes"
(`doc/integration.rst`) and "MPE design review" (`doc/design_review.rst`).

## Status

The block is **not signed off**. Two whole sign-off runs have finished, both
on RTL 79c0285: S3 on R1 with the route ECO stage (SIGNOFF FAIL, 25 checks
passing; `runs/08-first-whole-signoff.rst`) and S4 on F4's detailed route R2
without that stage (SIGNOFF FAIL, 21 passing; rtl, routing, antenna and lvs
failing; drc, slack, clocks and electrical open;
`runs/12-second-whole-signoff.rst`). `runs/signoff.csv` holds S4's figures.
Figures below name their run (runs/) and the commit of the RTL;
runs/runs.rst lists every run. This README's figures come from the runs
named in it, up to commit 2579e45 and the commit that adds
`runs/12-second-whole-signoff.rst`.

S4 confirms three changes made after S3: the RTL check now proves every
register, output and macro input of the final netlist against the RTL (the
array register names are kept), and the metal density and pin-grid rules
of drc pass. It also shows what is left in drc: the Metal1 to Metal5 fill
that flow/fill_gds.py cuts breaks the fill width (1 um) and space (0.42 um)
rules at about 650 places (a fix was tried and not landed), the router's
markers remain without the route ECO stage, and NW.b1 remains only at the
SRAMs (a 'tool:' row in `signoff/pending`).

Since 2579e45 the RTL has the lane and CMC change for the placed bound, and
placement sizes gates for setup (`runs/10-placed-bound.rst`): placement P18
reads -0.259 ns (bound -0.36 ns) and the clock tree C8 +0.010 ns with hold
+0.050 ns. F6 (build/flow6) is that build; its global-route stage (G10)
ends at -1.461 ns with 172 overflows, and it has not been routed yet. The
global-route stage no longer repairs antennas (G7: that cost 1.8 ns of
setup and 1.4 ns of hold) or hold (G9: 1,900 hold buffers whose
legalization left -14.195 ns) with global-route parasitics
(`runs/11-route-eco-and-second-repair.rst`).

RTL freeze: the RTL was frozen at commit 79c0285. One change has been made
since, with the placement report P14 as its reason (the placed bound missed
at -0.625 ns): the lanes keep one copy of the one-hot pass select for each
12-bit field, and the CMC builds its two squares from folded bit products,
a carry-save tree and a prefix adder. The setup misses left after the clock
tree and routing are wiring, legalization and buffering, and none of them
calls for an RTL change. Any further RTL change needs a reason from a
report, a review or a failing test. The outline that 53% gives for the
frozen netlist is a core of 1,696.80 x 2,222.64 um in a die of 1,757.28 x
2,283.12 um (4,012,081 um2), with a core margin of 30.24 um.

Closed:

- Full RTL of every unit of the plan at `LANES` = 4 (four lanes, 13 macros),
  and a self-checking testbench written from "MPE interface", which checks
  every record against a reference model over ten runs. Sign-off's lock,
  design, bench, coverage, mutants and faults checks pass and run in CI.
- Throughput and latency: a 32-dump burst takes 96 cycles and a loop record
  leaves 8 cycles after its dump, both at the specification's bound.
- Global routing: 85 overflows after 15 rounds (G6), down from 4,058 (G5),
  with the east band widened to 6 : 5 and the channel exits repaired.
- Detailed routing (R1): one marker after ten rounds, and none after the
  route ECO stage, which also repaired the 47 antenna nets (build/flow3b).
- Sign-off run S3 (R1 with the route ECO stage, build/flow3b, all three
  modes, 104 minutes): lock, design, size, bench, structure, coverage,
  goals, faults, equiv, gatesim (20 of 20, synthesized and final netlist,
  BIST included), mutants (28 of 30 and 20 of 20), crossings (9 of 9),
  constrained, exceptions, sdc, corners, parasitics, placement, grid,
  macros, routing, antenna, LVS (11 of 11), IR drop (0.75% against 1.6%)
  and power (111.12 mW on the burst workload) pass. S1 and S2 ran on the
  same kind of layout but did not finish (S1 was killed for memory, S2 was
  cut off by the end of a session).
- Scan: 20 chains stitched by location after global placement, chains 0 to
  18 at 446 to 447 core flops (P18, 2579e45) and chain 19 at 305 ring flops. The CI
  floorplan check traces them, and the scan shift simulation of the
  clock-tree netlist passes on every chain.
- The project's own checks pass on the final layout with the route ECO
  stage (R1, build/flow3b): utilization 53.08% at the floorplan, decap 30.26%
  of the row area, spares 2.10% of instances with every flop within 77.4 um
  of a group, TopMetal2 spacing and lanes (fill density 35.7%), the
  four-state simulation on the RTL, synthesized and final netlists, and the
  scan shift simulation of all 20 chains of the final netlist.

Open (details in `runs/12-second-whole-signoff.rst`,
`runs/11-route-eco-and-second-repair.rst` and `signoff/pending`):

- Route ECO stage: on R2 it stopped with DRT-1231 (an output pin without
  access point on a net whose wires it had removed); with a retry that
  unroutes that cell's nets it ran on, but its rounds stayed at about 34,000
  violations (R1's started at 1,078 and ended at 0). The cause is not found.
- Legalization after repair with global-route parasitics: in G10 setup
  repair reaches -0.298 ns, but legalizing its 200 buffers in the full CMC
  rows of the east band moves cells up to 76 um and leaves -1.470 ns; a
  second pass by sizing gets back only 9 ps.
- Hold with global-route parasitics: -0.832 ns at 1,221 endpoints in F6,
  nearly all scan inputs of CMC flops; it is left to the route ECO stage
  and sign-off. S4: -0.373 ns at the fast corner.
- DRC (S4): fill width and space on Metal2 to Metal5 (flow/fill_gds.py),
  router markers, and NW.b1 at the SRAMs (tool: row).
- Setup (S4): -6.945 ns at the slow corner on CMC stage 5 to 6 and the CMC
  sample difference; recovery -3.72 ns in shift through the test-mode reset
  bypass. Electrical (S4): 279 slew and 137 capacitance misses at the slow
  corner. Clocks (S4): port skew 0.606 ns against 0.5 ns, clock slew 604.8
  ps at typ on two TAP flops.
- The clock tree launches the register tree 4.3 to 5.5 ns after the clock
  port, behind delay buffers that balance it with the gated trees.
- Hand-off views: `make handoff` wrote them from the final layout with the
  route ECO stage (GDS, LEF, Liberty and SPEF at the slow and fast corners,
  netlist, SDC for func, shift and bist, pin order, scan chains). No check
  has read them yet, and no top-level trial has used them.
- The design is about 2.7 times the requirements' size estimate: 79,761
  instances before routing (G6) against about 29,000. `LANES` = 6
  synthesizes larger, so 4 stays. The locked size bound (1.5 times 58,000
  cells at synthesis) holds.
- Two mutants survive in the BIST logic: an inverted write enable in the
  `u_env2` collar and the BIST enable left high after a finished run until
  `run` is cleared. With fault-free macro models no port can show either: the
  first only disarms u_env2's compares (its fail bit stays 0 and the macro
  ends with the same contents), and the second leaves `A_BIST_EN` high while
  the core is held in reset and the memory enables are low, until the same
  events lower it.
- In an RTL simulation that starts from random register values, a CMC
  channel whose clock gate stays closed through reset keeps its random
  count, because the reset makes no edge there; silicon and sign-off's
  netlist models are not affected.

The landing check (`bash .ci/run`, run CI4 in runs/) passes in a fresh clone
of 6f46f8a with an empty HOME in 25 minutes at four threads.

## Targets and measured results

| target | specification | measured | run, RTL commit | state |
|---|---|---|---|---|
| burst of 32 dumps | at most 96 cycles | 96 (`bench_burst_cycles`) | sign-off bench, 79c0285 | met |
| discriminator result after acceptance | at most 8 cycles | 8 (`bench_disc_latency`) | sign-off bench, 79c0285 | met |
| testbench | every run passes | 10 of 10 runs (14 of 14 items) | sign-off bench, 79c0285 and 2579e45 | met |
| mutants | 85% of 30, 70% of 20 in control | 28 of 30, 20 of 20 | sign-off mutants, 79c0285 and 2579e45 | met, 2 survivors listed |
| coverage | 90% of lines and branches | 99.81% lines, 99.77% branches | sign-off coverage, 79c0285 and 2579e45 | met |
| BIST fault | a broken macro data path fails the BIST run | bench run test=bist fails with bit 37 of u_env1 stuck | sign-off faults, f18bcda | met |
| utilization at the floorplan | 53% | 53.03% (61.13% after the tree) | P10, abb942b | met |
| outline | west edge 1.3 times the north edge, die = core + 30 um | die 1,757.28 x 2,283.12 um, core 1,696.80 x 2,222.64 um | P13, 79c0285 | met, frozen |
| placed setup slack, slow corner | at least -0.36 ns (5% of 7.272 ns) | -0.259 ns, TNS -0.27 ns, after sizing at placement (-0.487 ns before it); P14 on 79c0285 read -0.625 ns | P18, 2579e45 | met |
| setup after the clock tree | 0 | +0.010 ns, TNS 0 (hold +0.050 ns) | C8, 2579e45 | met |
| hold after the clock tree | 0 at slow and fast | +0.050 ns | C8, 2579e45 | met |
| global-route overflow | none | 172 (712 in G7) | G10, 2579e45 | **missed** |
| setup with global-route parasitics | 0 | -1.461 ns, TNS -30.9 ns (-0.298 ns before the legalization of the setup repair), hold -0.832 ns left to the route ECO stage | G10, 2579e45 | **missed** |
| detailed routing | no marker | 260 after round 10 (R2); R1: 0 after the route ECO stage | R2, R1, 79c0285 | **missed** on R2: its route ECO stage did not converge |
| sign-off setup, slow corner | 0 | -6.945 ns, 359 endpoints (S4, no route ECO stage); -3.83 ns in S3 | S4, S3, 79c0285 | **missed** |
| sign-off hold | 0 at every corner | -0.373 ns (fast, CMC scan inputs) in S4; -0.077 ns in S3 | S4, S3, 79c0285 | **missed** |
| IR drop | at most 1.6% | 0.88% (VDD), 0.77% (VSS) at 112.7 mW | S4, 79c0285 | met |
| gate-level simulation | every bench run on the final netlist | 20 of 20 items (synthesized and final, BIST included) | S4, S3, 79c0285 | met |
| RTL against the final netlist | every register, output and macro input | 8,867 of 8,876 next states (9 on random runs), 69 of 69 outputs, 3,646 of 3,646 macro inputs | S4, 79c0285 | met (the check fails only on its stale pending row, now removed) |
| scan chains | 20 chains of at most 450 flops | 447 at most, chain 19 at 305 ring flops | P18, 2579e45 | met |
| scan shift simulation | every chain | 20 of 20 chains, final netlist | R1, 79c0285 | met |
| four-state simulation | no control output unknown after reset | none unknown in 5,087 samples on the RTL, the synthesized and the final netlist | R1, 79c0285 | met |
| spares | at least 1% of instances, every flop within 150 um | 2.10%, 77.4 um | R1, 79c0285 | met |
| decap | at least 4% of the row area | 30.26% | R1, 79c0285 | met |
| TopMetal2 fill | TM2.bR, lanes clear | no TM2.bR gap, lanes clear, 35.7% | R1, 79c0285 | met |
| size | about 29,000 instances as placed (estimate) | 79,761 before routing | G6, 79c0285 | over the estimate |
| antenna, LVS | none | S4: 51 antenna nets and 12 shorts, the route ECO stage not run; S3: none | S4, S3, 79c0285 | **missed** in S4, met in S3 |
| DRC | none | density and pin grid now pass; metal fill width and space (M2Fil.a1 238, M3Fil.a1 236, M2Fil.b 80, M3Fil.b 83, few on M4 and M5), router markers, NW.b1 518 (all at the SRAMs, pending with a tool: reason) | S4, 79c0285 | **missed** |

## Building and checking

The project needs the installed sign-off command `signoff` (version 1.6d; it
is the project's sign-off, and only its SIGNOFF PASS signs the block off),
OpenROAD-flow-scripts (`$FLOW_HOME`) with the ihp-sg13g2 platform, Yosys with
`read_slang`, OpenROAD, Verilator and Icarus Verilog, and the IHP SG13G2 PDK in
`$PDK_ROOT`. `build/` is where everything is built; it is not part of the
repository.

| command | what it does |
|---|---|
| `make check` | the test command that CI runs: sign-off's lock, design, bench, coverage, mutants and faults checks, synthesis and the flow through placement, sign-off's early check of the placed database, and the floorplan and scan check of the placed design |
| `make bench` | sign-off's lock, design and bench checks (the nine testbench runs) |
| `make mutants`, `make coverage` | sign-off's mutant and coverage checks |
| `make synth`, `make floorplan`, `make place` | the flow stages, each restarting from the database the stage before saved |
| `make cts`, `make grt`, `make route`, `make final` | clock tree, global routing, detailed routing and the filled GDS, each from the stage before |
| `make handoff` | GDS, LEF, Liberty at both corners, netlist, SPEF, SDC by mode and pin order into `build/handoff/` |
| `make signoff` | the whole flow from an empty build folder to the GDS, the hand-off views, `signoff run signoff/mpe.toml` and the project's own checks |
| `make own-checks` | the project's own checks on the final outputs: utilization, decap share, spares, TopMetal2 spacing and lanes, four-state simulation, scan shift simulation (`make own-checks-selftest` plants a fault for each) |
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
