Placement: two trials on the remaining loop and CMC paths
=========================================================

Both trials start from the RTL of e427691, whose placement P3 read
-0.51 ns against the bound of -0.36 ns (5% of the period). The two paths
left are the 64-bit sum of the loop state after the forwarding select, and
the CMC channel read followed by its window decision::

    -0.513 u_loop.pick_window -> u_loop.phase_rate_q[57]
    -0.443 u_cmc.stage5_select[12] -> u_cmc.stage6_square_partial[4]

The loop path spends about 4.5 ns in a chain of some 40 NAND2 gates: the
area-oriented ABC script maps the 64-bit adder as a carry chain.

P4: ABC speed script
--------------------

``ABC_AREA=0`` on the make command line, otherwise the same flow. The
standard-cell area at the floorplan grew 2% (999,098 against 979,319 um2),
and the placed slack got worse, with new worst paths in the loop record and
lane 0::

    -1.155 u_loop.p12_q[0] -> u_loop.loop_record[20]
    -1.068 gen_lane[0].u_lane.early_power[0] -> gen_lane[0].u_lane.power_diff[23]

The flow keeps ``ABC_AREA = 1``.

Setup repair at placement
-------------------------

``repair_timing -setup`` after detailed placement, then detailed placement
again, on P3's database (not kept in the flow)::

    Setup slack before placement repair: -0.513 ns
        final | 2 | 31 | 92 | 0 | 0 | +0.0% | -0.211 | -98.7 | -2.1 | 15 | u_loop.phase_rate_q[63]
    worst slack max -0.632

Repair reached -0.211 ns, but legalizing the 92 new buffers moved cells on
the loop path and the slack after detailed placement was -0.632 ns. The
step took 6 minutes and is not in the flow.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ns)
     - TNS (ns)
     - Placed instances
   * - P3 (e427691)
     - -0.51
     - -29.39
     - 61,689
   * - P4 (ABC speed script)
     - -1.16
     - -63.97
     - 58,982
   * - P3 with setup repair
     - -0.63
     - -3.80
     - 61,779
   * - P5 (trial RTL, N + R beside the window)
     - -1.87
     - -127.58
     - 63,777

What follows
------------

The bound is missed and stays open in signoff/pending. The fix belongs in
the RTL: the loop's state sum must leave the select cycle (for example by
selecting the state a cycle earlier where the slot allows, or by keeping
``N + R`` beside each forwarded result), and the CMC window decision must
move off the channel read.

P5: N + R formed before the select
----------------------------------

A trial RTL (not committed) kept ``N + R`` beside each forwarded result,
formed as a four-operand sum in the accumulate cycle, and registered the sum
of the read state a cycle early, so that the select cycle held no adder. It
added 128 flops (9,219 in all), and synthesis merged the new sum with the
accumulate, which made that cycle the worst::

    -1.872 u_loop.p12_q[0] -> u_loop.loop_record[3]
    -1.781 u_loop.p2_q[1] -> u_loop.window_rate[0][56]

P5 read -1.87 ns (TNS -127.58 ns) and the RTL change was dropped. The state
sum needs its own cycle rather than a share of the accumulate's.
