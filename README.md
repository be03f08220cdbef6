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

*Routed layout of F10E3 (RTL 2579e45, build/flow10e3: the flow from
synthesis with the fitted wire parasitics and the clock root buffers, then
three rounds of timing ECO), the routing image of the flow's final report
scaled by `make picture-routed`: the west band with intake, lanes, loop and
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

The block is **not signed off**, and release 1.0 has not been made. The
latest whole sign-off run, S9, ran on F10E3 from this checkout at 6674ccb
with the lock compared: SIGNOFF OPEN with 26 checks passing and drc (NW.b1
at the SRAMs only, a 'tool:' row), slack, clocks and electrical open, each
with its row in `signoff/pending`. A partial sign-off run, S10, of the
timing checks alone on F10E4 (F10E3 with round 4 of the timing ECO, checkout
at bc9340d) passes setup, hold and the clock checks in every mode and
corner, and leaves recovery in shift and one capacitance miss. The figures
below name their run (runs/) and its commit; runs/runs.rst lists every run.
This README's figures come from the runs named in it, up to the commit that
records S9 and S10 (`runs/16-buffer-chains-pin-buffers-useful-skew.rst`).

What changed since S6 (`runs/16-buffer-chains-pin-buffers-useful-skew.rst`):

- The route stage's timing ECO runs four rounds, each on a fresh
  extraction of the round before. Round 2 removes the chains of buffers
  that the resizer's setup repair strings on side inputs (F10's final
  layout had 39 in a row, -3.375 ns). Round 3 puts a buffer beside each
  clock pin and SRAM input whose routed slew is high, and delays the clock
  of each register that still misses setup while its own paths have time to
  spare (useful skew, 35 registers on F10E2). Round 4 buffers drivers over
  their capacitance limit and repeats round 3's steps. F10E3 has rounds 1
  to 3; round 4 was added after S9 had started (run E9, below).
- The final netlist no longer has a net named like an instance (S7 on F10
  stopped in every netlist check on the clock root buffers' names).
- The hand-off Liberty models no longer count the 20 fF output load twice
  in the clock-to-output arcs, which was the cause of the hand-off check's
  misses of up to 97.5 ps.

Closed:

- Full RTL of every unit of the plan at `LANES` = 4 (four lanes, 13 macros),
  and a self-checking testbench written from "MPE interface", which checks
  every record against a reference model over ten runs. Its BIST run also
  plants a stuck read bit in each of the 13 macros in turn and expects
  exactly that macro's fail bit. Sign-off's lock, design, bench, coverage,
  mutants and faults checks pass and run in CI.
- Throughput and latency: a 32-dump burst takes 96 cycles and a loop record
  leaves 8 cycles after its dump, both at the specification's bound.
- Hold at every corner and mode, antennas, detailed routing with no marker,
  and SRAM input slew (S9).
- S9 passes lock, design, size, structure, bench, placement, antenna,
  coverage, crossings, grid, equiv, parasitics, corners, macros, power
  (106.96 mW on the burst workload), lvs (11 of 11), routing, gatesim (20 of
  20), ir (0.70% against 1.6%), mutants, rtl, constrained, exceptions, sdc,
  faults and goals.
- Port-register skew passes in every mode and corner (S9).
- Scan: 20 chains stitched by location after global placement, chains 0 to
  18 at 446 to 447 core flops and chain 19 at 305 ring flops; the scan shift
  simulation of F10E3's final netlist passes on every chain.
- The project's own checks on F10E3's final layout pass but for the clock
  tree: utilization, decap, spares, TopMetal2 spacing and lanes, the kit's
  NWell rules on the whole stream (standing in for sign-off's NW.b1 at the
  SRAMs), four-state and scan shift simulations, and the hand-off views
  against the final layout (3,112 Liberty arcs a corner within 2 ps of the
  block's own timing). Each check fails on a planted fault
  (`make own-checks-selftest`).

Open (details in `runs/16-buffer-chains-pin-buffers-useful-skew.rst` and
`signoff/pending`):

- Setup at sign-off (S9, F10E3): -0.129 ns at slow in func and bist on 7
  endpoints (TNS -0.267 ns): five in CMC stage 5, one in stage 6 and
  `res_ready` into `u_results.res_data[10]` (-0.026 ns). The flow's
  extraction had read +0.008 ns before round 3's legalization and routing.
  Round 4 (E9) closes it: the final stage's extraction of F10E4 reads
  +0.009 ns (hold +0.049 ns), and S10's timing checks on F10E4 pass setup
  and hold in every mode and corner. F10E4 has not had a whole sign-off run.
- Recovery in shift (S9 and S10): -0.072 ns from `rst_core_n` through the
  reset bypass to 8 BIST collar registers of `u_loop.u_state_lo` (S6:
  -2.485 ns). The flow reads +0.020 ns (F10E3) and +0.052 ns (F10E4) on the
  same path: its input reference for `rst_core_n` (the mean clock arrival)
  is earlier than sign-off's, and one `sg13g2_buf_1` in the reset tree
  drives 177 fF (0.93 ns, slew 1.1 ns) on a net that repair judged from
  placement. No ECO step targets it yet.
- Capacitance: S9 (F10E3) has 11 pins over at slow (worst 324 fF against
  300 on `place12227/X`) and one SRAM output at typ
  (`u_cmc.u_hist0.u_sram/A_DOUT[63]`, 69.55 fF against 64). Round 4 buffers
  them; S10 (F10E4) leaves one pin, `u_cmc.u_hist6.u_sram/A_DOUT[63]` at
  64.17 fF against 64 at slow, which the flow's own extraction reads below
  the limit.
- Clock-pin slew is closed on F10E4 only: S9 (F10E3) read 162.7 ps at typ
  on `u_tap.dr_shift[9]` (1 of 9,004 pins; S6: 312.2 ps on 7), and S10's
  clocks check on F10E4, after round 4 buffered that pin, passes every item
  but the pending row, which is now removed.
- Clock tree (own check on F10E3 with the final stage's extraction): the
  core clock reaches its registers at 2.258 ns on average at slow, 3.119 ns
  at most (target 2.50 ns), skew 1.225 ns (0.60), gated groups' means
  spread by 0.587 ns (0.40); at fast 1.463 ns at most (1.30). The largest
  insertion and the skew include the 35 registers that the timing ECO
  delays on purpose (useful skew, up to about 0.7 ns); the check counts
  them as any other sink.
- The flow's fast-corner extraction of F10E3 holds 878.4 pF of wire where
  sign-off's holds 983.8 pF (the ratio of the corner factors, 0.88/1.12);
  the cause was not traced. The timing ECO's fast-corner figures and the
  clock-tree check's fast figures rest on it. The clock-tree check's
  largest insertion at slow (3.119 ns) is also above S9's own (2.727 ns)
  by more than the derate explains.
- Global routing leaves overflow: 4 after F10's first route (G12; Metal3
  3, Metal5 1), which detailed routing cleared.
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
- `make signoff` from a clean checkout has not been run, and release 1.0
  has not been made; S9 ran on a build made stage by stage (F10's synthesis
  to routing, then the ECO rounds and the final stage in folders of their
  own), and the whole rebuild with sign-off takes about 6 to 7 hours here.
- CI takes about 29 minutes at four threads (CI7), above the 20-minute aim;
  synthesis and placement are most of it.

The landing check (`bash .ci/run`, run CI7 in runs/) passes in a fresh clone
of b159a29 with an empty HOME in 28 minutes 42 seconds at four threads.

## Targets and measured results

| target | specification | measured | run, RTL commit | state |
|---|---|---|---|---|
| burst of 32 dumps | at most 96 cycles | 96 (`bench_burst_cycles`) | S9, 2579e45 | met |
| discriminator result after acceptance | at most 8 cycles | 8 (`bench_disc_latency`) | S9, 2579e45 | met |
| testbench | every run passes | 10 of 10 runs (14 of 14 items), the BIST run with a fault planted in each macro | S9, 2579e45 | met |
| mutants | 85% of 30, 70% of 20 in control | 2 of 2 items; one survivor (BIST enable, listed) | S9, 2579e45 | met, 1 survivor listed |
| coverage | 90% of lines and branches | 3 of 3 items | S9, 2579e45 | met |
| BIST fault | a broken macro data path fails the BIST run | bench run test=bist fails with bit 37 of u_env1 stuck | sign-off faults, f18bcda | met |
| utilization at the floorplan | 53% | 52.48% in the fixed core | F9 own check, 2579e45 | met |
| outline | west edge 1.3 times the north edge, die = core + 30 um, `die_area_um2` at most 4,012,082 | die 1,757.28 x 2,283.12 um (4,012,081 um2), core 1,696.80 x 2,222.64 um, fixed in the floorplan | F9, 2579e45 | met, frozen |
| placed setup slack, slow corner | at least -0.36 ns (5% of 7.272 ns) | -0.257 ns, TNS -0.509 ns, after sizing at placement | P19, 2579e45 | met |
| setup after the clock tree | 0 | -0.440 ns, TNS -2.12 ns with the fitted wire RC (C9 with the platform's RC: -0.233 ns) | C10, 2579e45 | **missed** |
| hold after the clock tree | 0 at slow and fast | +0.049 ns | C10, 2579e45 | met |
| global-route overflow | none | 4 after F10's first route (G12; Metal3 3, Metal5 1), kept by F10E3 | G12, 2579e45 | **missed** |
| setup with global-route parasitics | 0 | -0.753 ns, TNS -31.24 ns with the fitted wire RC (-4.649 ns before repair; G11 read -0.647 ns with the platform's RC) | G12, 2579e45 | **missed** |
| detailed routing | no marker | 0 after every ECO round of F10E3 (E6, E7, E8) | S9 routing, 2579e45 | met |
| sign-off setup, slow corner | 0 | -0.129 ns, 7 endpoints, TNS -0.267 ns (func and bist; S6: -0.781 ns); met in shift | S9, 2579e45 | **missed** |
| sign-off hold | 0 at every corner | met in every mode and corner (S6: -0.0085 ns) | S9, 2579e45 | met |
| sign-off setup and hold after round 4 | 0 | met in every mode and corner on F10E4 (sign-off's timing checks only) | S10, 2579e45 | met on F10E4, no whole run |
| sign-off recovery in shift | 0 | -0.072 ns, 8 endpoints, `rst_core_n` through the reset bypass (S6: -2.485 ns, 935 endpoints) | S9, 2579e45 | **missed** |
| port-register skew | within 500 ps of the mean | passes in every mode and corner | S9, 2579e45 | met |
| clock-pin slew | at most 150 ps at typ | 162.7 ps on 1 of 9,004 pins (`u_tap.dr_shift[9]`; S6: 312.2 ps on 7) | S9, 2579e45 | **missed** |
| clock tree (own check) | insertion at most 2.50 ns (slow) and 1.30 ns (fast), skew 0.60 and 0.35 ns | 3.119 ns and 1.463 ns, skew 1.225 and 0.651 ns (mean 2.258 ns at slow), with the final stage's extraction; the largest insertion and the skew include 35 registers delayed on purpose (useful skew) | F10E3 own check, 2579e45 | **missed** |
| slew, capacitance | Liberty's and the SDC's limits | no slew miss; 11 capacitance misses at slow (worst 324 fF against 300) and 1 at typ (`u_cmc.u_hist0.u_sram/A_DOUT[63]`, 69.55 fF against 64) | S9, 2579e45 | **missed** |
| IR drop | at most 1.6% | 0.70% (8.46 mV) on VDD, 0.67% on VSS | S9, 2579e45 | met |
| gate-level simulation | every bench run on the final netlist | 20 of 20 items (synthesized and final, BIST faults included) | S9, 2579e45 | met |
| RTL against the final netlist | every register, output and macro input | 7 of 7 items | S9, 2579e45 | met |
| scan chains | 20 chains of at most 450 flops | 447 at most, chain 19 at 305 ring flops | F9, 2579e45 | met |
| scan shift simulation | every chain | 20 of 20 chains, final netlist | F10E3 own check, 2579e45 | met |
| four-state simulation | no control output unknown after reset | none unknown in 5,087 samples on the RTL, the synthesized and the final netlist | F10E3 own check, 2579e45 | met |
| spares | at least 1% of instances, every flop within 150 um | 1,672 cells in 209 groups, 2.15% of 77,761 instances | F10E3 own check, 2579e45 | met |
| decap | at least 4% of the row area | 31.49% | F10E3 own check, 2579e45 | met |
| TopMetal2 fill | TM2.bR, lanes clear | no TM2.bR gap, lanes clear, 35.7% | F10E3 own check, 2579e45 | met |
| hand-off views (own check) | LEF and stream agree, Liberty arcs within 2 ps of the block's timing | pass at both corners, 3,112 arcs each, clock-to-output within 0.2 ps (F9E's views read up to 97.5 ps high before the load fix) | F10E3 own check, 2579e45 | met |
| NWell on the whole stream | the kit's NWell rules, no marker | none | F10E3 own check, 2579e45 | met (stands in for NW.b1) |
| size | about 29,000 instances as placed (estimate) | 76,715 before routing | G11, 2579e45 | over the estimate |
| antenna | none | 0 nets | S9, 2579e45 | met |
| LVS | clean | 11 of 11 items | S9, 2579e45 | met |
| DRC | none | NW.b1 518, all at the SRAMs (black boxes in sign-off); every other rule passes, fill width and space included | S9, 2579e45 | open, tool: row |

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
