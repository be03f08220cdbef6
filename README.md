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

![Placed layout of mpe](doc/images/mpe_placed.png)

*Placed layout of run P10 (RTL abb942b, build/flow-r3), rendered by
`scripts/layout_picture.py`: the west band with intake, lanes, loop and
envelope logic, the macro column of seven facing pairs whose channels hold
only the macros' capture registers and BIST collars, and the east band with
the CMC statistics and results.*

The specification is in `doc/`: "MPE specification" (`doc/specification.rst`,
units, pipeline, memories, clocks, floorplan and power, with the derived
sizes), "MPE interface" (`doc/interface.rst`, every port, record and ring
register, fully enough to verify from), "MPE integration notes"
(`doc/integration.rst`) and "MPE design review" (`doc/design_review.rst`).

## Status

The block is **not signed off**. No routed database, GDS or whole sign-off run
exists yet: global routing still overflows round the macro column (4,058 on
79c0285, 16 on abb942b) and setup after the clock tree misses by 0.47 ns on
79c0285, so detailed routing was not started. Figures below name their run
(runs/) and the commit of the RTL.

Closed:

- Full RTL of every unit of the plan at `LANES` = 4 (four lanes, 13 macros),
  and a self-checking testbench written from "MPE interface", which checks
  every record against a reference model over ten runs. Sign-off's lock,
  design, bench, coverage, mutants and faults checks pass and run in CI.
- Throughput and latency: a 32-dump burst takes 96 cycles and a loop record
  leaves 8 cycles after its dump, both at the specification's bound.
- Placed setup slack within 5% of the period: -0.010 ns in run P7 (abb942b,
  with the floorplan of that commit). See the open items for what the
  routable floorplan did to it.
- Scan: 20 chains stitched by location after global placement, chains 0 to
  18 at 442 or 443 core flops and chain 19 at 305 ring flops (P10; 8,460 core
  flops at 79c0285, 445 a chain). The CI floorplan check traces them, and
  the scan shift simulation of the clock-tree netlist passes on every chain.
- Clock tree with the kit's fanout limit of 8 and hold repaired at both
  corners (+0.048 ns after the tree in C3, -0.019 ns in C5); spares at 2.19%
  of instances with every flop within 86 um of a group (C3).

Open:

- Global routing: 4,058 overflows after 15 rounds on 79c0285 (G5), mostly
  vertical in the east band and over the macros. On abb942b the same flow
  reached 16 (G4), down from 6,961 (G2): each macro channel is fenced for
  global placement, tie nets are kept local, and cells on nets that would
  join two channels move to the band mouths, because the macros block Metal2
  and Metal4 across the column's full width. The CMC change of 79c0285 adds
  vertical wiring in the 344 um east band, which is now the limit, and the
  channel exits cost setup (-6.81 ns before routing and -9.53 ns with
  global-route parasitics in G5)
  (`runs/05-global-route-channels.rst`, `runs/06-cmc-read-at-channel-mouths.rst`).
- Setup after the clock tree: -0.471 ns, TNS -3.97 ns, hold -0.019 ns at the
  fast corner (C5, 79c0285). With no logic in the channels, the CMC history
  read had to gather across the die (-2.09 ns in C3); each macro now picks its
  lane at its channel mouth, which brought that path to -0.11 ns. The worst
  paths left are the CMC stage-5 sample square (34 levels), the
  discriminator and the lane squares, mostly weak cells on long wires
  (`runs/06-cmc-read-at-channel-mouths.rst`). The placed slack of the
  routable floorplan, with ideal clocks and before repair, is -2.54 ns (P12).
- Not run yet: detailed routing, antenna repair on routed wires, decap,
  fill, the GDS, DRC, LVS, IR drop, power, gate-level and BIST simulation of
  the final netlist, timing with extracted parasitics in the three modes, and
  the hand-off views. The flow's targets for them exist (`make route final
  handoff signoff`) but have run only on an unrouted trial copy.
- RTL freeze is not declared: the open setup paths may call for RTL changes.
- The design is about twice the requirements' size estimate: 76,471
  instances after the tree (P10), 63,537 as placed in P7, against about
  29,000. `LANES` = 6 synthesizes larger, so 4 stays. The locked size bound
  (1.5 times 58,000 cells at synthesis) holds.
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

The landing check (`bash .ci/run`, run CI2 in runs/) passes in a fresh clone
of 79c0285 with an empty HOME in 22 minutes 43 seconds.

`signoff/pending` lists the open items that the project's own figures
measure.

## Targets and measured results

| target | specification | measured | run, RTL commit | state |
|---|---|---|---|---|
| burst of 32 dumps | at most 96 cycles | 96 (`bench_burst_cycles`) | sign-off bench, 79c0285 | met |
| discriminator result after acceptance | at most 8 cycles | 8 (`bench_disc_latency`) | sign-off bench, 79c0285 | met |
| testbench | every run passes | 10 of 10 runs | sign-off bench, 79c0285 | met |
| mutants | 85% of 30, 70% of 20 in control | 28 of 30, 20 of 20 | sign-off mutants, 79c0285 | met, 2 survivors listed |
| coverage | 90% of lines and branches | 99.81% lines, 99.77% branches | sign-off coverage, 79c0285 | met |
| BIST fault | a broken macro data path fails the BIST run | bench run test=bist fails with bit 37 of u_env1 stuck | sign-off faults, f18bcda | met |
| utilization at the floorplan | 53% | 53.03% (61.13% after the tree) | P10, abb942b | met |
| outline | west edge 1.3 times the north edge, die = core + 30 um | die 1,750.56 x 2,275.56 um, core 1,690.08 x 2,215.08 um | P10, abb942b | met, not frozen |
| placed setup slack, slow corner | at least -0.36 ns (5% of 7.272 ns) | -0.010 ns (P7 floorplan, abb942b); -2.54 ns with channel fences | P7; P12, 79c0285 | **missed** on the routable floorplan |
| setup after the clock tree | 0 | -0.471 ns, TNS -3.97 ns | C5, 79c0285 | **missed** |
| hold after the clock tree | 0 at slow and fast | -0.019 ns (fast), +0.066 ns (slow) | C5, 79c0285 | **missed** |
| global-route overflow | none | 4,058 (79c0285); 16 on abb942b | G5; G4 | **missed** |
| setup with global-route parasitics | 0 | -3.62 ns, TNS -191.8 ns (hold +0.003 ns) | G4, abb942b | **missed** |
| scan chains | 20 chains of at most 450 flops | 443 at most, chain 19 at 305 ring flops | P10, abb942b | met |
| scan shift simulation | every chain | 20 of 20 chains, clock-tree netlist | C3, abb942b | met (not yet on the final netlist) |
| four-state simulation | no control output unknown after reset | none unknown in 5,087 samples on the RTL, the synthesized and the clock-tree netlist | C3, abb942b | met (not yet on the final netlist) |
| spares | at least 1% of instances, every flop within 150 um | 2.19%, 86.3 um | C3, abb942b | met (not yet on the final layout) |
| size | about 29,000 instances as placed (estimate) | 76,471 after the tree | C3, abb942b | over the estimate |
| antenna, fill, decap, DRC, LVS, IR drop, BIST on the final netlist, sign-off timing | see requirements | not run | | open |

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
