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

The block is **not signed off**. The first full pass is done: the RTL is
frozen at 79c0285, the block is routed to a filled GDS, and one whole
sign-off run (S3, at commit c362f87, all three modes) has finished on it:
SIGNOFF FAIL, with 25 checks passing, drc failing, and rtl, slack, clocks
and electrical open (listed in `signoff/pending`). Its figures are in
`runs/signoff.csv` and `runs/08-first-whole-signoff.rst`. Figures below name
their run (runs/) and the commit of the RTL; runs/runs.rst lists every run.

Since S3 the flow keeps the register names of unpacked arrays in synthesis,
repairs slew, capacitance, setup and hold with global-route parasitics,
splits clock nets over the fanout limit, cuts Metal1 to Metal5 fill in the
stream, joins the wells of back-to-back macros and puts the supply pins on
the grid (commits 74034c7 and b6d0a86). F4 (`runs/09-global-route-repair.rst`)
is the first build with these changes; its figures are in the table below.
Its detailed routing (R2) had reached round 9 with 295 markers when this
commit was made, so no sign-off run has yet checked these changes on a
layout.

RTL freeze: the RTL was frozen at commit 79c0285. One change has been made
since, with the placement report P14 as its reason (the placed bound missed
at -0.625 ns): the lanes keep one copy of the one-hot pass select for each
12-bit field, and the CMC builds its two squares from folded bit products,
a carry-save tree and a prefix adder (runs/10-placed-bound.rst). The flow
now also sizes gates for setup after detailed placement. On that RTL and
flow, placement P18 (build/flow6) reads -0.259 ns, within the bound. The
setup misses left after the clock tree and routing are wiring and buffering
(clock-tree trunk buffers over the column, weak cells on long wires, one
register driving 32 clock-gate enables across the east band), and none of
them calls for an RTL change. Any further RTL change needs a reason from a
report, a review or a failing test. The outline that 53% gives for the frozen netlist is a core of
1,696.80 x 2,222.64 um in a die of 1,757.28 x 2,283.12 um (4,012,081 um2),
with a core margin of 30.24 um.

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
  18 at 442 to 445 core flops and chain 19 at 305 ring flops. The CI
  floorplan check traces them, and the scan shift simulation of the
  clock-tree netlist passes on every chain.
- The project's own checks pass on the final layout with the route ECO
  stage (R1, build/flow3b): utilization 53.08% at the floorplan, decap 30.26%
  of the row area, spares 2.10% of instances with every flop within 77.4 um
  of a group, TopMetal2 spacing and lanes (fill density 35.7%), the
  four-state simulation on the RTL, synthesized and final netlists, and the
  scan shift simulation of all 20 chains of the final netlist.

Open (details in `runs/08-first-whole-signoff.rst`,
`runs/07-east-band-and-first-route.rst` and `signoff/pending`):

- DRC (S3, 3 of 12 items): the global density of Metal1 to Metal5 is under
  35% (Metal2 22.96%, Metal3 23.86%), Metal2 and Metal3 fail the 25%
  window rule in 10 and 9 windows, NW.b1 fails at 3,114 places, and 32
  shapes of the supply pins lie off the 5 nm grid.
- Setup at the slow corner: -3.83 ns, 569 endpoints, TNS -417.4 ns in S3
  (func and bist). The worst path is `u_cfg_sync.restart_valid` to the 32
  CMC channel clock-gate enables through a weak buffer on a 657 fF detour
  round the macro column, then CMC stage-4 and stage-5 logic. The layout
  had no repair with global-route parasitics.
- Hold: -0.077 ns at the fast corner on the scan input `test_si[1]` (31
  endpoints). Recovery: -0.24 ns in func and bist, and -4.37 ns in shift,
  where the test-mode reset bypass drives every reset pin from `rst_core_n`
  through weak repair buffers within the specification's 7.272 ns bound
  for asynchronous inputs.
- Electrical: 532 pins over the slew limit and 140 over the capacitance
  limit at the slow corner (weak placement buffers on long routes), and two
  clock buffers in the results unit's gated clocks drive 16 sinks against
  the fanout limit of 8. Clock slew: three CMC flops see 184 ps against 150
  ps at the typical corner.
- rtl (S3): 210 of 8,831 registers and 136 macro inputs compare as
  different, because the final netlist names bits of the unpacked array
  `u_cmc.macro_address` and other arrays after merged memory words, so the
  comparison pairs the wrong registers; equiv and gatesim pass.
- Repair with global-route parasitics (G7): setup repair reaches -0.443
  ns, but legalization after the hold repair loses 1.1 ns and the antenna
  hook (jumpers and diodes) a further 1.8 ns of setup and 1.4 ns of hold
  (-3.360 ns, hold -1.367 ns). Without the hook the stage ends at -1.537
  ns (G7b); with the hook first, setup repair reaches only -1.193 ns (G7c).
  The cause inside the antenna repair is not found yet.
- NW.b1 in S3 lies entirely inside the SRAMs or at their edges, where the
  layout that sign-off checks keeps the macros' NWell without their
  contacts. The real gaps between back-to-back macros are now joined; the
  markers inside the macros are expected to stay, which would make this a
  fault of the sign-off command's macro handling (to be confirmed on the
  next layout).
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

The landing check (`bash .ci/run`, run CI3 in runs/) passes in a fresh clone
of b6d0a86 with an empty HOME in 27 minutes at four threads.

## Targets and measured results

| target | specification | measured | run, RTL commit | state |
|---|---|---|---|---|
| burst of 32 dumps | at most 96 cycles | 96 (`bench_burst_cycles`) | sign-off bench, 79c0285 | met |
| discriminator result after acceptance | at most 8 cycles | 8 (`bench_disc_latency`) | sign-off bench, 79c0285 | met |
| testbench | every run passes | 10 of 10 runs (14 of 14 items) | sign-off bench, 79c0285 and the placed-bound RTL | met |
| mutants | 85% of 30, 70% of 20 in control | 28 of 30, 20 of 20 | sign-off mutants, 79c0285 and the placed-bound RTL | met, 2 survivors listed |
| coverage | 90% of lines and branches | 99.81% lines, 99.77% branches | sign-off coverage, 79c0285 and the placed-bound RTL | met |
| BIST fault | a broken macro data path fails the BIST run | bench run test=bist fails with bit 37 of u_env1 stuck | sign-off faults, f18bcda | met |
| utilization at the floorplan | 53% | 53.03% (61.13% after the tree) | P10, abb942b | met |
| outline | west edge 1.3 times the north edge, die = core + 30 um | die 1,757.28 x 2,283.12 um, core 1,696.80 x 2,222.64 um | P13, 79c0285 | met, frozen |
| placed setup slack, slow corner | at least -0.36 ns (5% of 7.272 ns) | -0.259 ns, TNS -0.27 ns, after sizing at placement (-0.487 ns before it); P14 on 79c0285 read -0.625 ns | P18, RTL of the placed-bound commit (see runs/10-placed-bound.rst) | met |
| setup after the clock tree | 0 | +0.010 ns, TNS 0 (hold +0.050 ns) | C8 (F6, build/flow6), RTL of the placed-bound commit | met |
| hold after the clock tree | 0 at slow and fast | +0.029 ns (fast), +0.072 ns (slow) | C6, 79c0285 | met |
| global-route overflow | none | 712 (85 in G6) | G7, 79c0285 | **missed** |
| setup with global-route parasitics | 0 | -1.537 ns after repair, -3.360 ns (hold -1.367 ns) after the antenna repair | G7, G7b, 79c0285 | **missed** |
| detailed routing | no marker | 1 after the router, 0 after the route ECO stage | R1, 79c0285 | met after the ECO stage |
| sign-off setup, slow corner | 0 | -3.83 ns, TNS -417.4 ns | S3, 79c0285 | **missed** |
| sign-off hold | 0 at every corner | -0.077 ns (fast, `test_si[1]`) | S3, 79c0285 | **missed** |
| IR drop | at most 1.6% | 0.75% (VSS), 0.74% (VDD) at 111 mW | S3, 79c0285 | met |
| gate-level simulation | every bench run on the final netlist | 20 of 20 items (synthesized and final, BIST included) | S3, 79c0285 | met |
| scan chains | 20 chains of at most 450 flops | 443 at most, chain 19 at 305 ring flops | P10, abb942b | met |
| scan shift simulation | every chain | 20 of 20 chains, final netlist | R1, 79c0285 | met |
| four-state simulation | no control output unknown after reset | none unknown in 5,087 samples on the RTL, the synthesized and the final netlist | R1, 79c0285 | met |
| spares | at least 1% of instances, every flop within 150 um | 2.10%, 77.4 um | R1, 79c0285 | met |
| decap | at least 4% of the row area | 30.26% | R1, 79c0285 | met |
| TopMetal2 fill | TM2.bR, lanes clear | no TM2.bR gap, lanes clear, 35.7% | R1, 79c0285 | met |
| size | about 29,000 instances as placed (estimate) | 79,761 before routing | G6, 79c0285 | over the estimate |
| antenna, LVS | none | none (47 antenna nets and 1 short in S1, before the route ECO stage) | S3, 79c0285 | met |
| DRC | none | metal density M1 to M5, NW.b1 at 3,114 places, 32 pin shapes off grid | S3, 79c0285 | **missed** |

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
