Placement: loop select a cycle earlier and kept prefix adders
=============================================================

Placement P3 (e427691) missed the 5% bound with two paths, and its 9,091
flops did not fit 20 scan chains of 450. Both placements below use the flow
of 0400079 unchanged; only the RTL differs. Flops are counted from the
synthesized netlist by the clock net on each flop's CLK pin (``clk_ring`` for
the ring domain, ``clk_core`` or a clock gate output for the core).

P6: restructure alone
---------------------

The loop's forwarding select moved to the cycle after ``A+3`` and ``N + R``
to the cycle after ``A+4`` (no added flops at ``LANES`` = 4). The CMC window
decision moved to stage 4, reading the count and last epoch through a select
and forwarding from stages 6 and 7, and the variance stages were merged. The
configuration staging copy in ``mpe_cfg_sync`` and a duplicate CMC sum
register went, and the CMC sample is read back from the history launch
registers. That brought the core domain to 8,392 flops, but the slack got
worse::

    -1.294 u_loop.p12_q[0] -> u_loop.loop_record[21]   (64-bit ripple, then the out shift)
    -0.409 u_cmc.stage_channel[0][20] -> u_cmc.stage5_step[11]
    -0.365 u_loop.phase_rate_q -> u_loop.window_phase[0][61]
    -0.106 u_loop.phase_rate_q[60]                      (N + R from flops)

The cause is the mapping, not the depth of logic. A Yosys and ABC trial of
one 64-bit sum with the flow's area script gave 46 levels for a plain ``+``
and 78 for a hand-written prefix tree, which the script folds back into a
carry chain. With every prefix level held as a kept net, the same tree
mapped to 18 levels.

P7: kept prefix adders
----------------------

``mpe_prefix_add`` is a Kogge-Stone adder whose generate and propagate levels
carry ``(* keep *)``. It serves the loop sums, the gain-product pair sums,
the discriminator and the CMC stage 7 sums. The loop's out shift moved to the
crossing cycle, taken from the write-launch register with the shift amount
stored, and the CMC stage 4 select became one-hot::

    -0.010 u_cmc.sample_signed[8] -> u_cmc.stage5_square_add[25]
    +0.190 u_loop.record_fields -> u_env.start_value
    +0.247 u_cmc.stage7_sum -> u_cmc.stage8_cross
    +0.286 u_cmc.stage4 -> stage5_step

No path is within 0.1 ns of the bound. The kept adders cost about 1,850
placed instances.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ns)
     - TNS (ns)
     - Core flops
     - Ring flops
     - Placed instances
     - Cell area (um2)
   * - P3 (e427691)
     - -0.513
     - -29.39
     - 8,786
     - 305
     - 61,689
     - 1,046,684
   * - P6 (restructure)
     - -1.294
     - -35.62
     - 8,392
     - 305
     - 61,760
     - 1,025,385
   * - P7 (abb942b)
     - -0.010
     - -0.010
     - 8,404
     - 305
     - 63,537
     - 1,036,512

The function checks on the P7 RTL pass: bench 9 of 9 (burst 96 cycles,
latency 8), coverage 99.80% of lines and 99.77% of branches, mutants 28 of
30 and 19 of 20. Mutant 107 (the release of the CMC record hold during a
threshold sweep) survives, also on the RTL of e427691, and needs a better
test. Clock tree, hold and routing were not run on these placements.
