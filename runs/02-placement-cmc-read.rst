Placement: the CMC channel read and the loop accumulate
=======================================================

Runs: ``make place`` (ORFS, ihp-sg13g2, corners slow and fast, 5% derate,
0.22 ns setup uncertainty, ideal clocks), each in its own build folder, on
the RTL of the commit named.

First placements
----------------

The first placement, P1 (RTL between 8049eb2 and 97de868, flow SDC with
``test_mode`` free) read -0.63 ns. Its worst path ran from the ``test_mode``
port through the reset synchronizers' bypass into the recovery checks of
every flop. ``test_mode`` is static in every sign-off mode, so the flow SDC
now holds it at 0 with that reason. The first real path was in the CMC unit
(-0.55 ns).

The placement P2 of 3be20ab read -1.18 ns. All ten worst paths started at the
stage-5 channel number of the CMC pipeline::

    -1.184 u_cmc.stage_channel[0][27] -> u_cmc.stage6_square_partial[13]
    -1.167 u_cmc.stage_channel[0][27] -> u_cmc.stage6_square_carry[14]
    -1.134 u_cmc.stage_channel[0][27] -> u_cmc.stage6_sum_base[5]

The binary channel number selected all 84 bits of the 32:1 read of the
per-channel registers, and its buffer tree took 3.5 ns before the first
logic gate. The next group of paths had 2.66 ns of slack.

Fix
---

Commit e427691 decodes the channel into a one-hot register at stage 5 and
reads the channel registers through an AND-OR, so each select bit drives
only its own channel's gates.

.. list-table::
   :header-rows: 1

   * - Run (RTL)
     - WNS (ns)
     - TNS (ns)
     - Placed instances
     - Core (um)
   * - P2 (3be20ab)
     - -1.18
     - -129.97
     - 64,092
     - 1,692.00 x 2,218.86
   * - P3 (e427691)
     - -0.51
     - -29.39
     - 61,689
     - 1,687.20 x 2,211.30

The remaining worst paths of P3::

    -0.513 u_loop.pick_window -> u_loop.phase_rate_q[57]
    -0.443 u_cmc.stage5_select[12] -> u_cmc.stage6_square_partial[4]

The loop path is the 64-bit sum of the forwarded or read state, which the
area-oriented ABC script maps as a long carry chain (40 levels of NAND2 at
about 0.08 ns). The CMC path is the AND-OR read followed by the window
decision and a carry-save step. Hold at placement (-0.65 ns, macro ``A_DIN``
hold of 0.94 ns) is left to the clock tree and hold repair.
