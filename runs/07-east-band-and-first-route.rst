East band, channel exits and the first detailed route
====================================================

G6: east band widened and channel exits repaired (a2d4fb8)
---------------------------------------------------------

G5 (runs/06-cmc-read-at-channel-mouths.rst) overflowed 4,058 in global
routing and lost 6.3 ns of setup in the channel exits. A replay of the
pre-global-route hooks on G5's clock-tree database showed three causes:

- The exits moved 630 cells (median 332 um, 487 of them over 200 um) and
  added 93 drivers. A moved cell went to the mouth on the side of its pins'
  mean x, which sent cells standing beside one mouth to the other, up to
  790 um away. The -6.81 ns path was the BIST compare logic of ``u_hist1``,
  which the placer had put in the strip above the top macro. Its cells were
  sent to the west, east and west mouths in turn, so each gate drove 0.05 to
  0.14 pF.
- After the exits only hold was repaired. Weak cells (``nand2_1``,
  ``a221oi_1``, ``buf_1``) drove 0.2 to 0.31 pF with slews of 3 to 6 ns, and
  the split BIST read-enable trunk was never buffered again.
- In the route guides the east band beside the lower history pairs carried
  1.7 times the vertical wiring per um of the west band at that height.

Changes in a2d4fb8:

- The bands are 6 : 5 instead of 440 : 270 (east band 414.6 um, west band
  497.8 um). This evens out the demand per um of the two bands at their
  worst rows.
- The strips above the top macro and below the bottom one (17 and 21 um) are
  blocked for the whole flow. 238 of G5's 630 moved cells came from them.
- A moved cell or new driver takes the mouth with the shorter wiring to its
  pins, at their median height.
- After the exits the cells are legalized, slew and capacitance are
  repaired, and setup gets a bounded round (300 iterations) before hold.

Replaying only the new mouth choice on G5's database took the slack after
the exits from -6.81 to -3.93 ns, and to -1.28 ns with the repair added.
The full run (build/flow3, 4 threads, synthesis of 79c0285 reused)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          364813        176468           48.37%             0 /  1 /  4
    Metal3          466691        246145           52.74%             1 /  0 / 21
    Metal4          677278        234540           34.63%             0 /  1 /  1
    Metal5          716353        186289           26.01%             2 /  0 / 59
    Total          2225135        843442           37.91%             3 /  2 / 85

.. list-table::
   :header-rows: 1

   * - Figure
     - G5 (P12, C5)
     - G6 (P13, C6)
   * - Total overflow after 15 rounds
     - 4,058
     - 85
   * - Placed WNS (ns)
     - -2.539
     - -1.195
   * - After the tree, slow: WNS / TNS / hold (ns)
     - -0.471 / -3.97 / +0.066
     - -0.192 / -0.289 / +0.072
   * - After the tree, fast: hold (ns)
     - -0.019
     - +0.029
   * - After the exits, placement parasitics (ns)
     - -6.81
     - -0.777, -0.458 after repair
   * - Global-route parasitics, slow: WNS / TNS (ns)
     - -9.527 / -451.3
     - -2.354 / -120.5
   * - Global-route parasitics: hold, slow / fast (ns)
     - - / -1.27
     - -0.079 / -0.095
   * - Instances
     - 81,683
     - 79,761

The 85 overflows left are mostly horizontal, at the west mouths of the
envelope and state channels, on repair and hold buffer nets and the
``u_env.read_data``, ``u_loop.read_phase`` and ``read_rate`` buses. The
busiest mouth of every channel is at 83 to 95% of its horizontal capacity,
so reweighting the channels has no room to give. The worst paths with
global-route parasitics::

    -2.354 u_cmc.stage_kind[0][18] -> u_cmc.pending[13]   (buf_2 driving 0.57 pF, nand2_1 0.50 pF across the state channel)
    -1.85 to -1.67 u_cfg_sync.restart_valid -> CMC clock-gate GATE pins
    -1.6  u_cmc.stage4_select -> u_cmc.stage5_step

322 of the 343 failing paths launch through core-tree trunk buffers that the
tree builder placed over the column, because the die's centre lies inside
it, and that the exits then moved 300 to 775 um. A tree with its trunk in
the bands would avoid that move. Placement parasitics (-0.458 ns after the
repair) and global-route parasitics (-2.354 ns) disagree by 1.9 ns, which
was not resolved.

A scratch run that moved the exits ahead of the repair after the tree used
fewer hold buffers (1,763 against 2,775) but came out worse at global route
(-2.914 ns, TNS -154.2 ns, overflow 86), and was not kept.

R1: first detailed route (build/flow3)
--------------------------------------

G6 was routed with the committed settings at 8 threads, ten rounds at most
and no antenna rounds after the router (``make route`` with
``DETAILED_ROUTE_END_ITERATION=10 SKIP_ANTENNA_REPAIR_POST_DRT=1`` on the
command line, now in the configuration). The markers fell quickly once the
router left the Metal2 pin-access crowding behind::

    round        0       1       2     3    4    5 to 10
    markers  37,888  10,838  10,025   246    3    1

The run took 74 minutes, for 6.16 m of wire. One marker stayed: a Metal2
short between VSS and net ``_062702_`` at (187.1, 1663.1) um. The antenna
check found 47 nets over the rule (52 pins).

A copy of G5 (4,058 overflows) routed in the same way for comparison stood
at 49,644, 15,978, 14,472 and 3,422 markers after rounds 0 to 3, about 22
minutes a round, and was stopped.

The route ECO stage (``flow/route_eco.tcl``) then ran on the routed
database: it rerouted the marked net, and inserted 75 diodes for the 47
antenna nets. After four rounds there were no markers and no antenna
violations. build/flow3b holds the route with that stage and its final
stage. The final report of the flow (extracted parasitics, slow corner)
gives setup WNS -2.93 ns and TNS -207.0 ns on build/flow3b.

Own checks on R1
----------------

``make own-checks`` on build/flow3b (the route with the ECO stage): all six
pass. Utilization is 53.08% at the floorplan and 61.75% of the outline
without decap at the end, decap covers 30.26% of the row area, the 1,672
spare cells in 209 groups are 2.10% of the 79,761 placed instances with
every flop within 77.4 um of a group, TopMetal2 has no TM2.bR gap and clear
lanes at 35.7% density, the four-state simulation finds no control output
unknown on the RTL, synthesized and final netlists, and the scan shift
simulation passes all 20 chains (8,764 flops) of the final netlist.

Timing ECO after detailed routing: tried, not kept
--------------------------------------------------

A scratch ECO on the routed database of R1 (extracted parasitics, bounded
setup repair, hold repair, locked legalization, incremental global and
detailed routing) brought the extracted estimate from -2.930 to -1.746 ns
(TNS -183.9 ns) and fast hold from -0.066 to +0.050 ns before rerouting. The
setup repair stopped after about 25 moves with RSZ-0074 (no tree from the
global routes of a net), so the ``restart_valid`` fanout got no buffer tree.
The router could not read 82 Metal2 wires at macro pins and ports
(DRT-1010), so those nets, and in the end every macro and port net (2,974),
were rerouted, and the detailed router stood at 304,228 markers halfway
through its first round when it was stopped. No rerouted result exists, and
the script is not part of the flow. The next attempt should repair at global
route, where the routes are consistent, and build the clock-gate enable tree
there.

S1 and S2: the first whole sign-off runs
----------------------------------------

S1 ran ``signoff run signoff/mpe.toml -D flow=build/flow3 -j 6 --record``
on R1 without the route ECO stage. After 83 minutes the kernel's
out-of-memory handler killed its main process (8 GB resident), while S2, a
flow trial and the own checks ran beside it, so S1 printed no verdict, wrote
no report.json and recorded nothing. What it had printed by then:

.. list-table::
   :header-rows: 1

   * - Check
     - S1
   * - lock, design, size, structure, bench, coverage, crossings, equiv
     - pass
   * - gatesim (synthesized and final netlist, BIST included)
     - pass, 20 of 20
   * - placement, grid, macros, parasitics, corners, constrained, exceptions, sdc
     - pass
   * - power
     - pass, 111 mW on the burst workload at the typical corner
   * - ir
     - pass, 0.75% (VSS) and 0.74% (VDD) against 1.6%, over the five pins of each rail
   * - antenna
     - fail, 47 nets (ratio up to 269 against 200)
   * - routing, lvs
     - fail, the one Metal2 short between VSS and ``_062702_``
   * - slack
     - fail, 45 of 60 items: setup -3.83 ns (569 endpoints, TNS -418.5 ns),
       hold -0.077 ns (fast, ``test_si[1]``), recovery -0.27 ns (func, bist)
       and -4.40 ns (shift)
   * - electrical
     - fail, 1 of 28 items: 534 slew and 141 capacitance misses at the slow
       corner, fanout 16 on two clock buffers of the results unit's gated clocks
   * - clocks
     - fail, 21 of 24 items: 184 ps clock slew on three CMC flops at the typical corner
   * - drc, rtl, mutants, faults, goals, record, levels
     - no result

The worst setup path is ``u_cfg_sync.restart_valid`` into the 32 CMC
channel clock-gate enables, one register driving gates spread over the east
band. The shift-mode recovery path runs from ``rst_core_n`` through the
test-mode reset bypass and a chain of ``buf_1`` repair buffers to the
reset pins, against the specification's 7.272 ns bound for asynchronous
inputs.

S2 ran the same command without ``--record`` on build/flow3b (the route
with the ECO stage). Antenna, routing (6 of 6) and LVS (11 of 11) pass
there. Its rtl check fails: 210 of 8,831 registers and 136 of 3,646 macro
inputs compare as different. The final netlist names bits of the unpacked
array ``u_cmc.macro_address`` (eight registers of 8 bits) beyond their
width, such as ``macro_address[0][10]``, and 144 netlist and 56 RTL
registers have no partner, so the comparison pairs the wrong registers.
equiv (final against synthesized netlist) and gatesim pass on the same
netlist. S2 was still running its DRC when this record was written; the
README gives its state at the time of the commit.
