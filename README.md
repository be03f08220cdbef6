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

*Routed layout of F9 (R3 with the route ECO stage; RTL 2579e45, flow
348a05f, build/flow9b), the routing image of the flow's final report scaled
by `make picture-routed`: the west band with intake, lanes, loop and
envelope logic, the macro column of seven facing pairs whose channels hold
only the macros' capture registers and BIST collars, and the east band with
the CMC statistics and results. `make picture` draws the placed database
(`doc/images/mpe_placed.png`, run P19).*

The specification is in `doc/`: "MPE specification" (`doc/specification.rst`,
units, pipeline, memories, clocks, floorplan and power, with the derived
sizes), "MPE interface" (`doc/interface.rst`, every port, record and ring
register, fully enough to verify from), "MPE integration notes"
(`doc/integration.rst`) and "MPE design review" (`doc/design_review.rst`).

## Status

The block is **not signed off**. The latest whole sign-off run, S5, ran on
F9, the frozen outline's build (RTL 2579e45, flow 348a05f, build/flow9b),
from this checkout with the lock compared: SIGNOFF OPEN, 25 checks passing
and none failing; antenna, drc, slack, clocks and electrical are open, each
with its row in `signoff/pending`
(`runs/14-f9-route-and-fifth-signoff.rst`, `runs/signoff.csv`). The
figures below name their run (runs/) and its commit; runs/runs.rst lists
every run. This README's figures come from the runs named in it, up to the
commit that adds `runs/14-f9-route-and-fifth-signoff.rst`.

F9 is the first build on the fixed outline (die 1,757.28 x 2,283.12 um), with
the placement density at 0.60 (the platform's 0.65 had packed the CMC into
the middle of the east band) and the clock tree's buffers 350 um apart
instead of 100 (the register tree is 6 to 7 buffers deep instead of 15 to
16). Against F6 and F4 (`runs/13-frozen-outline-tree-and-density.rst`):
global routing leaves 1 overflow (G10: 172), setup at global route reads
-0.647 ns on three discriminator endpoints (G10: -1.461 ns, TNS -30.9 ns),
detailed routing ends with no marker after 62 minutes (R2: 260 markers after
3 h 07 min), and the route ECO stage converges in four rounds. The route ECO
stage that did not converge on R2 had been stopped after its third round;
F9's detailed route stood at 8,098 violations after its third round and fell
to 176 in its fourth.

RTL freeze: the RTL was frozen at commit 79c0285. One change has been made
since, with the placement report P14 as its reason (the placed bound missed
at -0.625 ns): the lanes keep one copy of the one-hot pass select for each
12-bit field, and the CMC builds its two squares from folded bit products,
a carry-save tree and a prefix adder. The misses left after routing are
wiring, sizing and buffering, and none of them calls for an RTL change. The
outline is fixed in the floorplan as numbers (die 1,757.28 x 2,283.12 um,
core 1,696.80 x 2,222.64 um, 30.24 um margin; goal `die_area_um2`).

Closed:

- Full RTL of every unit of the plan at `LANES` = 4 (four lanes, 13 macros),
  and a self-checking testbench written from "MPE interface", which checks
  every record against a reference model over ten runs. Its BIST run now
  also plants a stuck read bit in each of the 13 macros in turn and expects
  exactly that macro's fail bit. Sign-off's lock, design, bench, coverage,
  mutants and faults checks pass and run in CI.
- Throughput and latency: a 32-dump burst takes 96 cycles and a loop record
  leaves 8 cycles after its dump, both at the specification's bound.
- Detailed routing of F9 with no marker, and LVS clean (S5, 11 of 11).
- S5 passes lock, design, size, structure, bench, placement, coverage,
  crossings, equiv, grid, parasitics, corners, power (105.04 mW on the
  burst workload), lvs, ir (0.78% against 1.6%), constrained, exceptions,
  sdc, routing, macros, gatesim (20 of 20, synthesized and final netlist,
  BIST faults included), rtl, mutants, faults and goals. Port-register skew
  passes in every mode and corner (S4: 0.606 ns against 0.5 ns).
- DRC of the filled stream: the fill width and space rules, density and the
  pin grid pass; only NW.b1 at the SRAMs remains (518, a 'tool:' row), and
  the kit's own NWell rules on the whole stream find no marker there.
- Scan: 20 chains stitched by location after global placement, chains 0 to
  18 at 446 to 447 core flops and chain 19 at 305 ring flops. The CI
  floorplan check traces them, and the scan shift simulation of F9's final
  netlist passes on every chain (1,014 shifts).
- The project's own checks on F9's final layout: utilization 52.48% at the
  floorplan, decap 31.82% of the row area, spares 2.18% of instances with
  every flop within 79.4 um of a group, TopMetal2 spacing and lanes (fill
  density 35.7%), the kit's NWell rules on the whole stream (no marker; this
  stands in for sign-off's NW.b1 at the SRAMs), the four-state simulation on
  the RTL, synthesized and final netlists, and the scan shift simulation.
  Each of them fails on a planted fault (`make own-checks-selftest`).

Open (details in `runs/14-f9-route-and-fifth-signoff.rst` and
`signoff/pending`):

- Setup at sign-off (S5): -2.533 ns at slow in func and bist on the loop's
  window rate (`u_loop.rate_q` to `u_loop.window_rate`), 153 endpoints;
  the flow does not yet repair timing after routing. A timing ECO stage
  (flow/timing_eco.tcl, on extracted parasitics) is written and on trial:
  on F4's routed database it took setup from -5.726 to -2.599 ns before its
  legalization; its run on F9 is not finished.
- Hold at sign-off (S5): -0.147 ns at slow and -0.095 ns at fast at the
  inputs of one history macro (`u_cmc.u_hist1.u_sram/A_BIST_ADDR` and
  `A_ADDR`), 58 endpoints at fast.
- Recovery in shift (S5): -2.605 ns from `rst_core_n` through the test-mode
  bypass, 603 endpoints: the reset net runs through a string of
  `sg13g2_buf_1` that placement's repair put on it, each driving 110 to 215
  fF with over 1 ns of slew, and the flow never times that path (its
  constraints hold `test_mode` at 0). Setup in shift: -1.489 ns from
  `rst_ring_n` to `u_ring.held_data`.
- Electrical (S5): 184 slew and 103 capacitance misses at the slow corner
  (worst 4.596 ns slew, 444.4 fF on `place14073/X`), 17 slew misses at typ
  on SRAM data inputs.
- Antennas (S5): 13 nets, left by the route ECO stage's one round of repair
  (280 before it); the stage now alternates repair and routing for up to
  three rounds, and rerun on F9's route its rounds left 4 and then 1 (R3E;
  the last round's result is not recorded).
- Clock tree (own check, F9's final layout with the flow's extracted
  parasitics): the core clock reaches its registers 2.38 to 3.21 ns after the
  port at slow (target at most 2.50 ns), skew 0.826 ns (0.60), and the gated
  groups' means spread by 0.571 ns (0.40); at fast 1.63 ns (1.30). About
  1 ns of it lies before the first tree buffer: the port drives 242 fF of
  wire from its pin on the south edge to the tree's root.
- Global routing leaves one overflow on Metal3 (G11).
- Hand-off views: `make handoff` writes them from F9's final layout (GDS,
  LEF, Liberty and SPEF at the slow and fast corners, netlist, SDC for func,
  shift and bist, pin order, scan chains). No check reads them yet, and no
  top-level trial has used them.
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

The landing check (`bash .ci/run`, run CI5 in runs/) passes in a fresh clone
of 147c109 with an empty HOME in 26 minutes at four threads, on a machine
that was running sign-off and a flow stage at the same time.

## Targets and measured results

| target | specification | measured | run, RTL commit | state |
|---|---|---|---|---|
| burst of 32 dumps | at most 96 cycles | 96 (`bench_burst_cycles`) | S5, 2579e45 | met |
| discriminator result after acceptance | at most 8 cycles | 8 (`bench_disc_latency`) | S5, 2579e45 | met |
| testbench | every run passes | 10 of 10 runs (14 of 14 items), the BIST run with a fault planted in each macro | S5, 2579e45 | met |
| mutants | 85% of 30, 70% of 20 in control | 29 of 30 (the u_env2 write-enable mutant now caught by the BIST run), 20 of 20 in control (one by a hang) | S5, 2579e45 | met, 1 survivor listed |
| coverage | 90% of lines and branches | 3 of 3 items | S5, 2579e45 | met |
| BIST fault | a broken macro data path fails the BIST run | bench run test=bist fails with bit 37 of u_env1 stuck | sign-off faults, f18bcda | met |
| utilization at the floorplan | 53% | 52.48% in the fixed core | F9 own check, 2579e45 | met |
| outline | west edge 1.3 times the north edge, die = core + 30 um, `die_area_um2` at most 4,012,082 | die 1,757.28 x 2,283.12 um (4,012,081 um2), core 1,696.80 x 2,222.64 um, fixed in the floorplan | F9, 2579e45 | met, frozen |
| placed setup slack, slow corner | at least -0.36 ns (5% of 7.272 ns) | -0.257 ns, TNS -0.509 ns, after sizing at placement | P19, 2579e45 | met |
| setup after the clock tree | 0 | -0.233 ns, TNS -0.548 ns (C8 on F6: +0.010 ns) | C9, 2579e45 | **missed** |
| hold after the clock tree | 0 at slow and fast | +0.040 ns | C9, 2579e45 | met |
| global-route overflow | none | 1, on Metal3 (G10: 172) | G11, 2579e45 | **missed** |
| setup with global-route parasitics | 0 | -0.647 ns on three endpoints, TNS -1.343 ns; hold -0.392 ns left to later stages | G11, 2579e45 | **missed** |
| detailed routing | no marker | 0 after R3's eighth round and after the route ECO stage | R3, 2579e45 | met |
| sign-off setup, slow corner | 0 | -2.533 ns, 153 endpoints, TNS -71.37 ns (func and bist); shift -1.489 ns (`rst_ring_n`) | S5, 2579e45 | **missed** |
| sign-off hold | 0 at every corner | -0.147 ns (slow), -0.095 ns (fast), at one history macro's inputs | S5, 2579e45 | **missed** |
| sign-off recovery in shift | 0 | -2.605 ns, 603 endpoints, `rst_core_n` through the reset bypass | S5, 2579e45 | **missed** |
| port-register skew | within 500 ps of the mean | passes in every mode and corner | S5, 2579e45 | met |
| clock-pin slew | at most 150 ps at typ | 310.2 ps on 7 of 9,004 pins (`u_cmc.u_hist1.rdata` flops) | S5, 2579e45 | **missed** |
| clock tree (own check) | insertion at most 2.50 ns (slow) and 1.30 ns (fast), skew 0.60 and 0.35 ns | 3.205 ns and 1.634 ns, skew 0.826 and 0.526 ns | F9 own check, 2579e45 | **missed** |
| slew, capacitance | Liberty's and the SDC's limits | 184 slew and 103 capacitance misses at slow | S5, 2579e45 | **missed** |
| IR drop | at most 1.6% | 0.78% (9.39 mV) at 105.04 mW | S5, 2579e45 | met |
| gate-level simulation | every bench run on the final netlist | 20 of 20 items (synthesized and final, BIST faults included) | S5, 2579e45 | met |
| RTL against the final netlist | every register, output and macro input | 7 of 7 items | S5, 2579e45 | met |
| scan chains | 20 chains of at most 450 flops | 447 at most, chain 19 at 305 ring flops | F9, 2579e45 | met |
| scan shift simulation | every chain | 20 of 20 chains, final netlist | F9 own check, 2579e45 | met |
| four-state simulation | no control output unknown after reset | none unknown in 5,087 samples on the RTL, the synthesized and the final netlist | F9 own check, 2579e45 | met |
| spares | at least 1% of instances, every flop within 150 um | 2.18%, 79.4 um | F9 own check, 2579e45 | met |
| decap | at least 4% of the row area | 31.82% | F9 own check, 2579e45 | met |
| TopMetal2 fill | TM2.bR, lanes clear | no TM2.bR gap, lanes clear, 35.7% | F9 own check, 2579e45 | met |
| NWell on the whole stream | the kit's NWell rules, no marker | none | F9 own check, 2579e45 | met (stands in for NW.b1) |
| size | about 29,000 instances as placed (estimate) | 76,715 before routing | G11, 2579e45 | over the estimate |
| antenna | none | 13 nets | S5, 2579e45 | **missed** |
| LVS | clean | 11 of 11 items | S5, 2579e45 | met |
| DRC | none | NW.b1 518, all at the SRAMs (black boxes in sign-off); every other rule passes, fill width and space included | S5, 2579e45 | open, tool: row |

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
| `make bench` | sign-off's lock, design and bench checks (the nine testbench runs) |
| `make mutants`, `make coverage` | sign-off's mutant and coverage checks |
| `make synth`, `make floorplan`, `make place` | the flow stages, each restarting from the database the stage before saved |
| `make cts`, `make grt`, `make route`, `make final` | clock tree, global routing, detailed routing and the filled GDS, each from the stage before |
| `make handoff` | GDS, LEF, Liberty at both corners, netlist, SPEF, SDC by mode and pin order into `build/handoff/` |
| `make signoff` | the whole flow from an empty build folder to the GDS, the hand-off views, `signoff run signoff/mpe.toml` and the project's own checks |
| `make own-checks` | the project's own checks on the final outputs: utilization, decap share, spares, TopMetal2 spacing and lanes, the kit's NWell rules on the whole stream, clock insertion and skew in every mode and corner, four-state simulation, scan shift simulation (`make own-checks-selftest` plants a fault for each) |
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
