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

*Placed layout of placement run P3 (commit e427691), rendered by
`scripts/layout_picture.py`: the west band with intake, lanes, loop and
envelope logic, the macro column of seven facing pairs and channels, and the
east band with the CMC statistics and results.*

The specification is in `doc/`: "MPE specification" (`doc/specification.rst`,
units, pipeline, memories, clocks, floorplan and power, with the derived
sizes), "MPE interface" (`doc/interface.rst`, every port, record and ring
register, fully enough to verify from), "MPE integration notes"
(`doc/integration.rst`) and "MPE design review" (`doc/design_review.rst`).

## Status

The block is **not signed off**. The RTL, its testbench and the flow through
placement exist at full size; routing, the GDS and a whole sign-off run are
the next work. Figures below come from commit e427691 (RTL) and 7015eeb
(flow and scripts), in the runs named.

Closed:

- Full RTL of every unit of the plan at `LANES` = 4 (four lanes, 13 macros),
  and a self-checking testbench written from "MPE interface", which checks
  every record against a reference model over nine runs. Sign-off's lock,
  design, bench, coverage and mutants checks pass and run in CI.
- Throughput and latency: a 32-dump burst takes 96 cycles and a loop record
  leaves 8 cycles after its dump, both at the specification's bound.
- Floorplan at 53% utilization with flops counted as scan flops, the macro
  column in facing pairs, pins by interface and edge, a Metal5 and TopMetal1
  grid with five taps per rail; the floorplan and scan check and sign-off's
  early check pass on the placed database. A global-route trial of the
  column has no overflow.

Open:

- Placed setup slack is -0.51 ns at the slow corner (run P3), against the
  bound of -0.36 ns. The loop's 64-bit state sum after the forwarding select
  and the CMC channel read are the two paths left (`runs/03-placement-repair.rst`).
- The design is about twice the requirements' size estimate: 53,588 cells
  at synthesis (buffers and ties aside, macros included) and 61,689
  instances as placed, against about 29,000. `LANES` = 6 synthesizes to
  60,775, so 4 stays. The locked size bound (1.5 times 58,000 cells at
  synthesis) holds.
- 9,091 flops do not fit 20 scan chains of at most 450 (9,000); the flop
  count must come down before the chains are stitched.
- Not run yet: scan stitching, clock tree, routing, antenna repair, decap,
  spares, fill, the GDS, DRC, LVS, IR drop, gate-level and BIST simulation
  of the final netlist, timing with extracted parasitics in the three modes,
  and the project's own scripts for what sign-off does not measure.
- Two mutants survive in the BIST logic (an inverted write enable in one
  collar, and the BIST enable left high after a finished run until `run`
  is cleared). Neither changes anything that a port shows with fault-free
  macro models; both are listed here rather than tested.
- In an RTL simulation that starts from random register values, a CMC
  channel whose clock gate stays closed through reset keeps its random
  count, because the reset makes no edge there; silicon and sign-off's
  netlist models are not affected.

`signoff/pending` lists the open items that the project's own figures
measure.

## Targets and measured results

| target | specification | measured | run, commit | state |
|---|---|---|---|---|
| burst of 32 dumps | at most 96 cycles | 96 (`bench_burst_cycles`) | sign-off bench, e427691 | met |
| discriminator result after acceptance | at most 8 cycles | 8 (`bench_disc_latency`) | sign-off bench, e427691 | met |
| testbench | every run passes | 9 of 9 runs | sign-off bench, e427691 | met |
| mutants | 85% of 30, 70% of 20 in control | 28 of 30, 20 of 20 | sign-off mutants, e427691 | met, 2 survivors listed |
| coverage | 90% of lines and branches | 99.80% lines, 99.76% branches | sign-off coverage, 3be20ab; passes at e427691 | met |
| utilization at the floorplan | 53% | 53.00% | P3, e427691 | met |
| outline | west edge 1.3 times the north edge, die = core + 30 um | die 1,747.68 x 2,271.78 um, core 1,687.20 x 2,211.30 um | P3, e427691 | met, not frozen |
| placed setup slack, slow corner | at least -0.36 ns (5% of 7.272 ns) | -0.51 ns, TNS -29.39 ns | P3, e427691 | **missed** |
| global-route overflow | none | 0 | G1 (placement P1) | met |
| size | about 29,000 instances as placed (estimate) | 61,689 placed, 53,588 at synthesis | P3, e427691 | over the estimate |
| scan chains | 20 chains of at most 450 flops | 9,091 flops, not stitched | synthesis, e427691 | **missed** |
| antenna, fill, decap, spares, DRC, LVS, IR drop, BIST on the final netlist, sign-off timing | see requirements | not run | | open |

## Building and checking

The project needs the installed sign-off command `signoff` (version 1.6d; it
is the project's sign-off, and only its SIGNOFF PASS signs the block off),
OpenROAD-flow-scripts (`$FLOW_HOME`) with the ihp-sg13g2 platform, Yosys with
`read_slang`, OpenROAD, Verilator and Icarus Verilog, and the IHP SG13G2 PDK in
`$PDK_ROOT`. `build/` is where everything is built; it is not part of the
repository.

| command | what it does |
|---|---|
| `make check` | the test command that CI runs: sign-off's lock, design, bench, coverage and mutants checks, synthesis and the flow through placement, sign-off's early check of the placed database, and the floorplan and scan check of the placed design |
| `make bench` | sign-off's lock, design and bench checks (the nine testbench runs) |
| `make mutants`, `make coverage` | sign-off's mutant and coverage checks |
| `make synth`, `make floorplan`, `make place` | the flow stages, each restarting from the database the stage before saved |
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
