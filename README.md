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

*Routed layout of F9E (F9's layout with the timing ECO stage, RTL 2579e45,
build/flow9e), the routing image of the flow's final report scaled by
`make picture-routed`: the west band with intake, lanes, loop and envelope
logic, the macro column of seven facing pairs whose channels hold only the
macros' capture registers and BIST collars, and the east band with the CMC
statistics and results. `make picture` draws the placed database
(`doc/images/mpe_placed.png`, run P19).*

The specification is in `doc/`: "MPE specification" (`doc/specification.rst`,
units, pipeline, memories, clocks, floorplan and power, with the derived
sizes), "MPE interface" (`doc/interface.rst`, every port, record and ring
register, fully enough to verify from), "MPE integration notes"
(`doc/integration.rst`) and "MPE design review" (`doc/design_review.rst`).

## Status

The block is **not signed off**. The latest whole sign-off run, S6, ran on
F9E (F9's layout with the new timing ECO stage; RTL 2579e45, build/flow9e)
from this checkout at fae2cd2 with the lock compared: SIGNOFF FAIL with 25
checks passing. Antenna is reported failing only because S5's antenna row
was still in the pending list (the check found no net), and drc (NW.b1 at
the SRAMs only, a 'tool:' row), slack, clocks and electrical are open
(`runs/15-parasitics-fit-and-timing-eco.rst`, `runs/signoff.csv`). The
figures below name their run (runs/) and its commit; runs/runs.rst lists
every run. This README's figures come from the runs named in it, up to the
commit that adds S6 to `runs/15-parasitics-fit-and-timing-eco.rst`.

What changed since S5 (`runs/15-parasitics-fit-and-timing-eco.rst`):

- The flow's wire parasitics are fitted to sign-off's extraction
  (`make layer-rc`, flow/layer_rc.tcl). The platform's values gave Metal5
  0.086 fF/um against the 0.22 that sign-off extracts, so nets that cross
  the macro column read half their load in the flow; S5's worst path was
  one. The flow's own extraction (flow/extract.tcl) now uses the
  technology LEF's via resistances and sign-off's corner factors, and on
  F9 it read exactly S5's setup and hold.
- The route stage now ends with a timing ECO on those parasitics
  (flow/timing_eco.tcl): slew and capacitance, setup by sizing, hold and
  setup with buffers, legalization with every other cell locked, then
  routing and antenna rounds. On F9 it took setup from -2.533 to -0.106 ns
  and hold to +0.050 ns before legalization; after routing, sign-off read
  -0.781 ns (S6), so a second round is needed.
- The flow's constraints leave `test_mode` free, so that the reset bypass
  of the shift mode is timed and buffered (F10 onwards), and a root buffer
  sits at each clock pin after the tree is built.
- F10, the first build with all three from synthesis (build/flow10), had
  reached its timing ECO's routing when this README was written. Its route
  read -0.912 ns setup and -0.025 ns hold with the sign-off-like extraction
  before the ECO (F9: -2.533 and -0.147 ns), and -0.283 ns and +0.050 ns
  after the ECO's repair, before legalization. Its final stage and its
  sign-off have not run, so no F10 figure stands in the table below.

Closed:

- Full RTL of every unit of the plan at `LANES` = 4 (four lanes, 13 macros),
  and a self-checking testbench written from "MPE interface", which checks
  every record against a reference model over ten runs. Its BIST run also
  plants a stuck read bit in each of the 13 macros in turn and expects
  exactly that macro's fail bit. Sign-off's lock, design, bench, coverage,
  mutants and faults checks pass and run in CI.
- Throughput and latency: a 32-dump burst takes 96 cycles and a loop record
  leaves 8 cycles after its dump, both at the specification's bound.
- Antennas: none left in F9E (S6); the route ECO and timing ECO stages
  alternate repair and routing.
- Detailed routing of F9E with no marker, and LVS clean (S6, 11 of 11).
- S6 passes lock, design, size, structure, bench, placement, coverage,
  crossings, equiv, grid, parasitics, corners, power (105.12 mW on the
  burst workload), lvs, ir (0.79% against 1.6%), constrained, exceptions,
  sdc, routing, macros, gatesim (20 of 20), rtl, mutants, faults and goals.
- Port-register skew passes in every mode and corner (S6).
- Scan: 20 chains stitched by location after global placement, chains 0 to
  18 at 446 to 447 core flops and chain 19 at 305 ring flops; the scan shift
  simulation of F9E's final netlist passes on every chain.
- The project's own checks on F9E's final layout pass but for the clock tree
  and the hand-off views: utilization, decap, spares, TopMetal2 spacing and
  lanes, the kit's NWell rules on the whole stream (standing in for
  sign-off's NW.b1 at the SRAMs), four-state and scan shift simulations.
  Each check fails on a planted fault (`make own-checks-selftest`).

Open (details in `runs/15-parasitics-fit-and-timing-eco.rst` and
`signoff/pending`):

- Setup at sign-off (S6): -0.781 ns at slow in func and bist, 52 endpoints
  (TNS -7.957 ns), on CMC paths that the ECO's legalization and rerouting
  made worse (the flow's extraction read -0.106 ns before them). The ECO
  stage runs one round; a second is the next step.
- Hold at sign-off (S6): -0.0085 ns at fast on one SRAM data input
  (`u_loop.u_state_hi.u_sram/A_DIN[62]`).
- Shift mode (S6): recovery -2.485 ns from `rst_core_n` through the reset
  bypass (935 endpoints), setup -1.488 ns from `rst_ring_n`. F9E kept F9's
  constraints, which hold `test_mode` at 0, so its flow never timed the
  bypass; F10's flow times it.
- Electrical (S6): 11 slew misses at slow, at `u_cmc.u_hist1`'s data inputs
  (1.087 ns against the macro's 0.595 ns), and 28 capacitance misses (worst
  381 fF on `u_cmc.macro_sample[6][2]/Q`).
- Clock-pin slew (S6): 312.2 ps at typ on 7 of 9,004 pins, the
  `u_cmc.u_hist1.rdata` flops.
- Clock tree (own check on F9E with the final stage's extraction): the core
  clock reaches its registers 2.50 to 3.38 ns after the port at slow (target
  at most 2.50 ns), skew 0.883 ns (0.60), gated groups' means spread by
  0.586 ns (0.40); at fast 1.48 ns (1.30). F9E has no root buffer.
- Hand-off views (own check on F9E's views): files, SDCs and the LEF against
  the stream pass, and every input arc of the Liberty models matches the
  block's own timing within 2 ps; the clock-to-output arcs of all 89 outputs read 9.5
  to 97.5 ps (slow) and 3.9 to 39.8 ps (fast) above it, cause not found. No top-level trial has used the views.
- Global routing leaves one overflow on Metal3 (G11, F9E's global route);
  F10's first global route left 4.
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
- The shift-mode recovery bound from `rst_core_n` starts at the reference
  register's clock arrival while its one-period bound ignores clock latency,
  which costs that path about 3 ns against a plain recovery check; the
  constraint is kept as it is (pessimistic) and noted here.
- `make signoff` from a clean checkout has not been run; S6 ran on a build
  made stage by stage.

The landing check (`bash .ci/run`, run CI6 in runs/) passes in a fresh clone
of 6a05c64 with an empty HOME in 27 minutes 32 seconds at four threads, on a
machine that was running F10's flow at the same time.

## Targets and measured results

| target | specification | measured | run, RTL commit | state |
|---|---|---|---|---|
| burst of 32 dumps | at most 96 cycles | 96 (`bench_burst_cycles`) | S6, 2579e45 | met |
| discriminator result after acceptance | at most 8 cycles | 8 (`bench_disc_latency`) | S6, 2579e45 | met |
| testbench | every run passes | 10 of 10 runs (14 of 14 items), the BIST run with a fault planted in each macro | S6, 2579e45 | met |
| mutants | 85% of 30, 70% of 20 in control | 2 of 2 items; one survivor (BIST enable, listed) | S6, 2579e45 | met, 1 survivor listed |
| coverage | 90% of lines and branches | 3 of 3 items | S6, 2579e45 | met |
| BIST fault | a broken macro data path fails the BIST run | bench run test=bist fails with bit 37 of u_env1 stuck | sign-off faults, f18bcda | met |
| utilization at the floorplan | 53% | 52.48% in the fixed core | F9 own check, 2579e45 | met |
| outline | west edge 1.3 times the north edge, die = core + 30 um, `die_area_um2` at most 4,012,082 | die 1,757.28 x 2,283.12 um (4,012,081 um2), core 1,696.80 x 2,222.64 um, fixed in the floorplan | F9, 2579e45 | met, frozen |
| placed setup slack, slow corner | at least -0.36 ns (5% of 7.272 ns) | -0.257 ns, TNS -0.509 ns, after sizing at placement | P19, 2579e45 | met |
| setup after the clock tree | 0 | -0.440 ns, TNS -2.12 ns with the fitted wire RC (C9 with the platform's RC: -0.233 ns) | C10, 2579e45 | **missed** |
| hold after the clock tree | 0 at slow and fast | +0.049 ns | C10, 2579e45 | met |
| global-route overflow | none | 1 on Metal3 (G11, F9 and F9E); 4 after F10's first route (G12) | G11, G12, 2579e45 | **missed** |
| setup with global-route parasitics | 0 | -0.753 ns, TNS -31.24 ns with the fitted wire RC (-4.649 ns before repair; G11 read -0.647 ns with the platform's RC) | G12, 2579e45 | **missed** |
| detailed routing | no marker | 0 after R3 and after the timing ECO's routing of F9E | E5, 2579e45 | met |
| sign-off setup, slow corner | 0 | -0.781 ns, 52 endpoints, TNS -7.957 ns (func and bist; S5: -2.533 ns); shift -1.488 ns (`rst_ring_n`) | S6, 2579e45 | **missed** |
| sign-off hold | 0 at every corner | -0.0085 ns at fast on one SRAM data input; met at slow (S5: -0.147 ns) | S6, 2579e45 | **missed** |
| sign-off recovery in shift | 0 | -2.485 ns, 935 endpoints, `rst_core_n` through the reset bypass (F9E's flow did not time it) | S6, 2579e45 | **missed** |
| port-register skew | within 500 ps of the mean | passes in every mode and corner | S6, 2579e45 | met |
| clock-pin slew | at most 150 ps at typ | 312.2 ps on 7 of 9,004 pins (`u_cmc.u_hist1.rdata` flops) | S6, 2579e45 | **missed** |
| clock tree (own check) | insertion at most 2.50 ns (slow) and 1.30 ns (fast), skew 0.60 and 0.35 ns | 3.384 ns and 1.476 ns, skew 0.883 and 0.471 ns, with the final stage's extraction (no root buffer in F9E) | F9E own check, 2579e45 | **missed** |
| slew, capacitance | Liberty's and the SDC's limits | 11 slew misses (SRAM data inputs of `u_cmc.u_hist1`) and 28 capacitance misses at slow (S5: 184 and 103) | S6, 2579e45 | **missed** |
| IR drop | at most 1.6% | 0.79% (9.42 mV) at 105.12 mW | S6, 2579e45 | met |
| gate-level simulation | every bench run on the final netlist | 20 of 20 items (synthesized and final, BIST faults included) | S6, 2579e45 | met |
| RTL against the final netlist | every register, output and macro input | 7 of 7 items | S6, 2579e45 | met |
| scan chains | 20 chains of at most 450 flops | 447 at most, chain 19 at 305 ring flops | F9, 2579e45 | met |
| scan shift simulation | every chain | 20 of 20 chains, final netlist | F9E own check, 2579e45 | met |
| four-state simulation | no control output unknown after reset | none unknown in 5,087 samples on the RTL, the synthesized and the final netlist | F9E own check, 2579e45 | met |
| spares | at least 1% of instances, every flop within 150 um | passes | F9E own check, 2579e45 | met |
| decap | at least 4% of the row area | 31.82% | F9E own check, 2579e45 | met |
| TopMetal2 fill | TM2.bR, lanes clear | no TM2.bR gap, lanes clear, 35.7% | F9E own check, 2579e45 | met |
| hand-off views (own check) | LEF and stream agree, Liberty arcs within 2 ps of the block's timing | files, SDCs, LEF and every input arc pass; 178 clock-to-output arcs a corner read 9.5 to 97.5 ps (slow) and 3.9 to 39.8 ps (fast) above the block's timing | F9E own check, 2579e45 | **missed** |
| NWell on the whole stream | the kit's NWell rules, no marker | none | F9E own check, 2579e45 | met (stands in for NW.b1) |
| size | about 29,000 instances as placed (estimate) | 76,715 before routing | G11, 2579e45 | over the estimate |
| antenna | none | 0 nets (the check reads failing only because S5's pending row was still listed) | S6, 2579e45 | met |
| LVS | clean | 11 of 11 items | S6, 2579e45 | met |
| DRC | none | NW.b1 518, all at the SRAMs (black boxes in sign-off); every other rule passes, fill width and space included | S6, 2579e45 | open, tool: row |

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
| `make bench` | sign-off's lock, design and bench checks (the ten testbench runs) |
| `make mutants`, `make coverage` | sign-off's mutant and coverage checks |
| `make synth`, `make floorplan`, `make place` | the flow stages, each restarting from the database the stage before saved |
| `make cts`, `make grt`, `make route`, `make final` | clock tree, global routing, detailed routing with the route ECO and timing ECO stages, and the filled GDS with its extraction per corner, each from the stage before |
| `make handoff` | GDS, LEF, Liberty at both corners, netlist, SPEF, SDC by mode and pin order into `build/handoff/` |
| `make signoff` | the whole flow from an empty build folder to the GDS, the hand-off views, `signoff run signoff/mpe.toml` and the project's own checks |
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
