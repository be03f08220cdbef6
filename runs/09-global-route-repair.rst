F4: array register names and repair with global-route parasitics
=================================================================

F4 is the frozen RTL (79c0285) built from synthesis with the flow of
commit 74034c7, in build/flow4, at three threads to placement, four for the
tree and eight from global routing on. It answers three misses of S3
(runs/08-first-whole-signoff.rst).

- rtl: the frontend reads an unpacked array as a memory, and synthesis
  merged its words before mapping them to flops, so that
  `u_cmc.macro_address[1][0]` in the netlist was bit 0 of the RTL's word 4.
  Synthesis now maps these memories itself, without widening. The
  netlist names the flops `u_cmc.macro_address[0][0]` to `[7][7]`, and
  `u_env.bin_value[0][0]` to `[11][15]`. It has 8,760 flops against 8,765.
- slack and electrical: in S3 a `sg13g2_buf_1` drove 657 fF over a detour
  round the macro column (4.1 ns slew) into the 32 CMC clock-gate enables.
  Placement parasitics do not see such detours, so slew, capacitance,
  setup and hold are now repaired once more with global-route parasitics.
- electrical: clock nets with more than 8 loads are split after the tree.
  F4's tree had none, so the split inserted nothing.

Resizer failure with global-route parasitics
--------------------------------------------

The first two tries of the new global-route stage, on the tree of
build/flow3, stopped at the first repair::

    Perform buffer insertion and gate resizing...
    repair_design -verbose -match_cell_footprint
    [ERROR EST-0104] inconsistent parasitics state

The same repair ran in a fresh session on that tree without the hook
before global routing (38 buffers in 42 nets). On the platform's gcd design
the error came back whenever cells had been created in the session after
loading: diodes made with `odb::dbInst_create`, and the diodes that
`repair_antennas` inserts. Legalization, antenna jumpers and repair with
placement parasitics did not cause it. The hook before global routing
creates local ties, channel-exit buffers and 3,311 macro diodes, so it now
runs in a session of its own (flow/global_route_prepare.tcl) that saves a
database, and the antenna repair stays after the timing repair.

Results
-------

.. list-table::
   :header-rows: 1

   * - Point (slow corner, F4)
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
   * - placed (P14, ideal clocks, no timing repair)
     - -0.625
     - -6.83
     -
   * - tree, after repair (C7)
     - -0.021
     - -0.021
     - +0.042
   * - after the channel exits and their repair (placement parasitics)
     - -0.240
     - -1.78
     - +0.050
   * - global route, before repair (G7)
     - -1.765
     - -279.2
     - -0.964
   * - after slew, capacitance and fanout repair (439 buffers in 258 nets)
     - -1.478
     - -89.9
     - -0.964
   * - after setup repair (1,000 iterations, 516 s)
     - -0.443
     - -9.5
     -
   * - after hold repair (203 buffers), legalization, incremental route
     - -1.537
     - -41.9
     - +0.023
   * - after the antenna hook (143 jumpers, 313 diodes)
     - -3.360
     - -142.5
     - -1.367

The placed slack of P14 is the best on the routable floorplan so far
(P13: -1.195 ns), but still misses the -0.36 ns bound of the trial
netlist. Its worst paths are the lane's power sums
(`gen_lane[1].u_lane.select[0]` to `early_power[46]`, 25 cells, 6.2 ns in
cells and 0.14 ns in wires).

Global routing left 712 overflows (Metal2 165, Metal3 135, Metal4 250,
Metal5 162) against 85 in G6, in 15 rounds. Detailed routing of F4 runs
from this database.

What went wrong
---------------

Two steps undo much of the repair. Legalization after the hold repair
moved a cell by up to 94.6 um, and setup fell from -0.443 to -1.537 ns. The
antenna hook then inserted jumpers on 131 nets and 313 diodes, and setup
fell to -3.360 ns with hold at -1.367 ns. The worst path after it runs
from `u_cmc.sweep_active` to `u_cmc.macro_lane[6][3]`, with 4.6 ns in
wires.

A trial of the same stage from F4's saved database without the antenna
hook (G7b, build/flow4b, a copy of flow/global_route.tcl with the hook's
line taken out, four threads) repeated F4's figures up to the hook and
ended at -1.537 ns (TNS -41.9 ns) with hold at +0.023 ns. The antenna hook
alone therefore costs 1.8 ns of setup and 1.4 ns of hold. Its jumpers move
wires to other layers on 131 nets and the diodes are legalized in among
the repaired cells, but which of the two breaks the paths was not found in
this session. The hook cannot simply move ahead of the repair, because the
diodes it inserts leave the resizer failing with EST-0104; running it in
a session of its own before a second global route is the next trial.

After G7b the worst paths are CMC stage 5 to 6 (launch clock at 5.5 ns,
6.9 ns in 13 cells) and the CMC input difference (31 cells), then the
lanes at -0.458 ns.

Antenna hook first (G7c)
------------------------

A second trial (build/flow4c, three threads) ran the antenna hook in a
session of its own on the unrepaired global route, saved the database,
and routed it again in a fresh session before the repair. The hook alone
took setup from -1.765 to -2.990 ns (hold unchanged at -0.964 ns). The
second global route gave -3.631 ns (TNS -540.0 ns, hold -1.221 ns), the
slew and capacitance repair -3.186 ns, and the setup repair (1,000
iterations, 888 s) -1.193 ns (TNS -48.6 ns), against -0.443 ns in G7. The
hold repair was still running when this record was written. Putting the
antenna repair first does not recover what it costs.

Detailed routing of F4 (R2)
---------------------------

R2 routes G7's database (build/flow4, eight threads) with the committed
route target. The router's markers by round::

    44,914  15,129  13,849  1,748  903  754  586  475  416  295

R1 had 37,888 after round 0 and 246 after round 3. Round 0 took 41
minutes here against about 20 in R1, from G7's 712 overflows. The route
ECO stage, the final stage with the new fill, and a sign-off run on F4 had
not been reached when this record was written; they are the next step.
