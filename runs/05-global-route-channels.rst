Global routing: nets between macro channels
===========================================

The first runs past placement used placement P3 (e427691) and then the RTL of
abb942b with the floorplan as it was: a partial blockage of 50% over each
macro channel, so that the placer could fill half of a channel with any
logic. Clock tree and repair went through, but global routing never
converged.

G2: the stock channel blockages
-------------------------------

On P3 with the tree (scan stitched, 2,874 hold buffers, 3,311 macro antenna
diodes), 15 rounds of congestion iterations left a total overflow of 6,961
(Metal2 2,111, Metal3 534, Metal4 3,873, Metal5 443). Of the 7,868 congested
gcells after 10 rounds, 7,304 were vertical ones with no capacity at all, over
the middle of the macros. The congestion report named 418 distinct nets there,
most of them repair buffers (``net*``), synthesis nets, gated CMC channel
clocks and ``sram_dout`` nets.

The macros span the column's full width (784 um) and block Metal2 and Metal4
over all of it, so a vertical connection between two channels has no route
inside the column. It must leave one channel, run in a band and enter the
other, and FastRoute's maze search does not find detours of several hundred
microns. A count on the placement of abb942b (P8) found 1,793 signal nets with
pins in two channels: the CMC read gather (placed between the history
channels), repair buffers on those nets, shared tie cells and scan nets. The
earlier trial G1, without the tree, hold buffers and diodes, had routed only
because the overflow then stayed under the router's threshold.

Fix: channel fences for global placement
-----------------------------------------

``flow/channel_regions.tcl`` makes each channel an exclusive region that holds
only its macros' wrappers (read capture registers and BIST collars), and
``flow/channel_release.tcl`` removes the regions after global placement. The
first trial also fenced the write-launch registers into the channels; the
logic that loads them then had to reach into the channel, and the placed
slack fell to -7.48 ns (``u_cmc.queue_channel -> u_cmc.macro_address[7]``), so
only the wrappers stay fenced. The regions are released before repair and
legalization, because legalization cannot move a cell out of a channel's
middle (DPL-0036 on 327 repair buffers, 390 um from either band).

With the fences the count of nets with pins in two channels fell from 1,793
to 214, most of them round the column's ends.

Timing cost
-----------

The fences move the CMC read gather out of the channels into the east band,
where it spans the die's height: the history macros stand in pairs at about
220, 580, 1,700 and 2,050 um. The select from ``u_cmc.stage_channel`` and the
gather to ``u_cmc.old_signed`` then take over 9 ns. That path was short before
only because the placer put its gates inside the channels, on a straight line
through the macros that no route can take.

.. list-table::
   :header-rows: 1

   * - Run
     - Floorplan
     - Placed WNS (ns)
     - WNS after the tree (ns)
     - Hold (ns)
     - Nets in two channels
     - Global route
   * - G2 (P3 RTL)
     - 50% blockages
     - -0.51 (P3)
     - -0.199
     - +0.049
     - about 900
     - overflow 6,961 after 15 rounds
   * - P8, C2 (abb942b)
     - 50% blockages
     - -0.615
     - +0.008
     - -0.001
     - 1,793
     - stopped, not converging
   * - P9 (abb942b)
     - fences with launch registers
     - -7.48
     -
     -
     -
     - not run
   * - P10, C3 (abb942b)
     - wrapper fences
     - -4.63
     - -2.09
     - +0.048
     - 214
     - overflow 966 after 15 rounds (G3)

The remaining path needs an RTL change: the one-hot select of the history
read should be registered once beside each channel pair (a copy of the select
per pair), so that each pair's 16-bit lane is selected at the channel mouth
and only the OR of four lanes crosses the band within the cycle.

G3: global routing with the fences
----------------------------------

Global routing of P10 after the tree, 15 rounds, 8 threads::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          253105        145245           57.39%             1 /  2 / 228
    Metal3          462095        271801           58.82%             3 /  0 / 111
    Metal4          617000        279246           45.26%             1 /  2 / 532
    Metal5          713149        229878           32.23%             3 /  1 / 95
    Total          2045349        926170           45.28%             8 /  5 / 966

The overflow fell from 6,961 to 966, but it is not zero, so detailed routing
was not started. After five rounds 171 distinct nets still crossed a macro
vertically: 105 repair or hold buffer nets, then synthesis nets, clock nets
of the core tree and the gated CMC channels, scan-enable tree nets, shared
tie nets and hold delay nets. These come from cells placed in a channel after
the regions are released. With global-route parasitics the slack is -5.04 ns
(the CMC history read) and hold -1.56 ns, and the clock's insertion delay is
about 5.6 ns, against about 3.8 ns estimated at the tree.

Checks of P10 and C3
--------------------

- CI floorplan check of the placement: PASS (utilization 53.86%, channels at
  7% to 16% cells, chains 0 to 18 at 442 or 443 flops on clk_core, chain 19
  at 305 on clk_ring).
- signoff --early on the placement: exceptions, constrained and sdc pass.
- Own checks on the clock-tree database and its netlist: scan shift
  simulation PASS on all 20 chains (1,006 shifts); spares PASS (1,672 cells
  in 209 groups, 2.19% of 76,471 instances, farthest flop 86.3 um);
  utilization 53.03% at the floorplan and 61.13% after the tree, in the same
  outline; four-state simulation PASS on the RTL, the synthesized netlist
  and the clock-tree netlist (5,087 samples each, 214 dumps, 674
  measurements and 221 records on all three). The scan shift simulation first failed to compile, because the
  scan-enable tree gave its nets the names of their buffers; the flow now
  names them apart, and the run used a copy with the nets renamed.

G4: ties kept local, channel exits and band capacity
----------------------------------------------------

The congestion of G3 had two causes. Of the 666 capacity-0 vertical
overflows left after 15 rounds, 354 came from nets with pins in two channels;
most of the rest were band nets that the router spilled over the macros,
because the east band was full. At mid-height the route guides used 237 of
240 vertical tracks on Metal2 and 578 of 576 on Metal4, and shared tie nets
alone took 51 vertical tracks at one cut, since the ties had been shared
before placement and their loads ended far apart.

Three changes went in before global routing, on a copy of P10's clock-tree
database (build/flow2-work/r3b):

- Tie nets are split into groups of loads within 100 um of each other on one
  side of every macro edge, with a tie at each group's centre (750 nets,
  1,262 tie cells added).
- Every movable cell on a net that joins two channels moves to the band mouth
  at its channel's height, and a net whose fixed pins lie in two channels
  gets one driver per channel (539 cells moved, 57 nets split, 86 drivers
  added). Hold is then repaired again at both corners (851 buffers), because
  the moved tree buffers shift clock arrivals by up to 0.6 ns.
- The global router's adjustment on Metal2 falls from 0.65 to 0.5 and on
  Metal4 from 0.15 to 0.1, about 18% more vertical capacity in the bands.

A trial with the channel exits alone made things worse (overflow 1,721,
WNS -9.62 ns): it pushed more wiring into the full bands.

.. list-table::
   :header-rows: 1

   * - Figure
     - G3
     - G4
   * - Overflow Metal2 / Metal3 / Metal4 / Metal5
     - 228 / 111 / 532 / 95
     - 0 / 6 / 1 / 9
   * - Total overflow
     - 966
     - 16
   * - Overflow after 5 rounds
     - 3,839
     - 407
   * - Setup WNS, global-route parasitics (ns)
     - -5.04
     - -3.62
   * - Setup TNS (ns)
     - -821.7
     - -191.8
   * - Hold, worst of both corners (ns)
     - -1.56
     - +0.003
   * - Wirelength (m)
     - 8.47
     - 7.65
   * - Global-route time (8 threads)
     - 8 min 27 s
     - 4 min 40 s

The last 16 overflows sit one or two to a gcell at the west mouths of the
envelope and state channels and at one spot of the east band. Detailed
routing was not started, because setup is still far from met.

Left open and not checked: a re-estimate of parasitics from the route
guides gave different figures (hold -0.523 ns at the fast corner on
``u_cmc.u_hist5`` A_DIN, WNS -1.87 ns), and which is right was not worked
out. The 851 hold buffers cost setup (the envelope window path fell to
-2.11 ns with four delay cells on it), and the BIST enable broadcast to the
collars falls to -1.51 ns, because its split trunk was not buffered again.
Most of the hold cost comes from moving tree buffers; a clock tree built per
channel, with its trunk in the bands, would avoid the move. The tie split
raises the instance count to 78,670.
