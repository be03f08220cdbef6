Clock tree: CMC history read picked at the channel mouths
=========================================================

With the channel fences (runs/05-global-route-channels.rst) the CMC history
read gathered its 16-bit lane from eight macros at four heights across the
die after a single select register, and missed by 2.09 ns after the clock
tree (C3). Both runs below use the committed flow through the clock tree at
4 threads; only ``rtl/mpe_cmc.sv`` differs from abb942b.

P11, C4: lane picked at each channel mouth
------------------------------------------

Each macro gets its own decoded lane select, registered at stage 2, so that
it picks its lane beside its capture register. The two macros of a pair are
ORed, and only the OR of four pair lanes (kept nets) crosses the band into
``stage4_old``. The sample is read from the launch registers under one hit
bit per macro. The old-sample path rose to -0.43 ns, but the low epoch bits,
still read back from the address launch registers, became the worst path at
placement, because those registers sit at mid-column by the macros'
address pins::

    placed:   -2.694 u_cmc.stage2_macro_hit[5] -> u_cmc.stage3_epoch_before[9]
    the tree: -1.099 u_cmc.gen_channel[21].count[0] -> u_cmc.stage5_step[10]
              -1.09  u_cmc.u_hist7 collar -> bist_fail

Hold failed at the fast corner on a scan input in ``gen_lane[1]``
(-0.123 ns).

P12, C5: epoch carried through the pipeline (79c0285)
-----------------------------------------------------

The epoch is carried through stages 1 and 2 (16 flops) instead of read
back. After the tree::

    -0.471 u_cmc.sample_signed[12] -> u_cmc.stage5_square_add[24]   (34 levels)
    -0.129 u_disc.lane_j[0] -> u_disc.error[24]
    -0.119 gen_lane[0].u_lane.select_hot[0] -> gen_lane[0].u_lane.late_power[17]
    -0.110 old-sample read
    -0.060 count read into stage5_step

Hold is -0.019 ns on the scan input of ``gen_channel[30].count[2]`` at the
fast corner (+0.066 at slow). Most of the remaining delay is weak cells
driving long wires, which the repair after the tree does not upsize.

.. list-table::
   :header-rows: 1

   * - Run
     - Placed WNS (ns)
     - WNS after the tree (ns)
     - TNS after the tree (ns)
     - Hold (ns)
     - Core / ring flops
   * - P10, C3 (abb942b)
     - -4.63
     - -2.092
     - -6.146
     - +0.048
     - 8,404 / 305
   * - P11, C4
     - -2.694
     - -1.099
     - -25.088
     - -0.123
     - 8,444 / 305
   * - P12, C5 (79c0285)
     - -2.539
     - -0.471
     - -3.970
     - -0.019
     - 8,460 / 305

The function checks pass on 79c0285: bench 10 of 10 (burst 96 cycles,
latency 8), coverage 99.81% of lines and 99.77% of branches, mutants 28 of
30 and 20 of 20 (survivors 8 and 13, outside the CMC). A scratch lockstep
simulation of the old and new ``mpe_cmc`` compared every output each cycle
over four seeds of 400,000 cycles with no mismatch, and failed on a
deliberately broken copy; it is not part of the project. Global routing and
everything after it were not run on this RTL, and the G4 changes (local ties,
channel exits) were measured on abb942b only.

G5: global routing of 79c0285
-----------------------------

Global routing of C5 with the hooks of G4 (local ties, channel exits, band
capacity), 15 rounds at 4 threads (build/rtl2-work/flow-r5). The tie split
added 1,231 cells. After the channel exits the slack with placement
parasitics was -6.81 ns and hold -0.645 ns; hold repair brought hold to
+0.050 ns with setup unchanged::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          364799        214117           58.69%             1 /  4 / 840
    Metal3          465287        306408           65.85%             6 /  1 / 521
    Metal4          677301        277658           40.99%             1 /  5 / 2385
    Metal5          715940        243616           34.03%             7 /  1 / 312
    Total          2223327       1041799           46.86%            15 / 11 / 4058

The G4 result (16 overflows on abb942b) does not carry over. Of the
overflow in the last congestion report, 2,921 is vertical in the east band
with capacity left to it and 2,812 vertical over the macros. The east band
(344 um) carries the CMC logic, whose lane picks, sample launch and channel
registers now connect to four heights of the column, and its vertical
capacity is the limit. The next floorplan trial should widen the east band
(the column sits at 440 : 270 of the width beside it) and route the G4
hooks' moved tree buffers differently. The setup cost of the channel exits
(-6.81 ns against -0.471 ns after the tree) also needs its cause read from
the paths, which was not done in this session. With global-route parasitics the
slack is -9.53 ns (TNS -451.3 ns) and hold -1.27 ns, on 81,683 placed
instances::

    -9.527 u_cmc.stage5_select[17] -> u_cmc.stage6_square_partial[5]   (14.0 ns of cells)
    -2.350 u_bist.bist_ren -> u_loop.u_state_lo.u_collar.sram_bist_ren
    -0.995 u_bist.bist_ren -> u_env.u_env0.u_collar.sram_bist_ren
    -0.889 gen_lane[1].u_lane.power_diff[11] -> u_disc.error[19]

The CMC window decision (stage 5 select into the square) and the BIST bus
broadcast, whose trunk the channel exits split without buffering it again,
are the paths to read first.
