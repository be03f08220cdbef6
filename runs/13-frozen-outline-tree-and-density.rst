Frozen outline, the clock tree's buffer spacing and the placement density
=========================================================================

All runs here use the RTL of 2579e45 (synthesis copied from F6, which the
flow's synthesis of that RTL made), 4 threads up to the tree and 8 from
global routing on.

Outline
-------

The floorplan now sets the frozen outline as numbers (die 1,757.28 x
2,283.12 um, core 1,696.80 x 2,222.64 um) instead of deriving it from each
netlist. F6 had been placed on a die of 1,748.16 x 2,271.78 um, which its
smaller netlist gave. In the fixed core the netlist of 2579e45 fills 52.47%::

    Outline: standard cells 980890 um2 (8796 flops as scan flops, 60253 buffers left out), macros 997890 um2
    Outline: core 1696.80 x 2222.64 um = 3771376 um2, die 0 0 1757.28 2283.12, utilization 52.47%

Clock tree: buffer spacing
--------------------------

G10's worst paths launched 4.8 to 5.2 ns after ``clk_core``. At the tree
(C8, placement estimates) the register tree was 15 to 16 ``sg13g2_buf_16``
deep: with ``CTS_BUF_DISTANCE`` = 100 um each level of the H-tree over the
2.2 mm core is a string of buffers 0.10 to 0.13 ns apart. CT1 to CT3 built
the tree again on P18's placement with other spacings (3 threads each). The
figures come from the new clock-tree check (slow corner, placement
estimates, func constraints)::

    spacing  tree depth  insertion min / mean / max   skew    after the tree's repair
    100 (C8)   15-16     3.373 / 3.599 / 3.910        0.538   +0.010
    200 (CT1)  10-11     2.758 / 2.965 / 3.180        0.422   +0.031
    350 (CT2)   6-7      2.403 / 2.661 / 2.912        0.509   +0.009
    500 (CT3)   5-6      2.333 / 2.602 / 2.920        0.587   +0.004

350 um stands: 500 gains 0.06 ns of mean insertion and loses 0.08 ns of
skew. What is left on CT2's worst path is 0.68 ns from the port to the
first tree buffer, 0.66 ns of delay buffers that balance the gated subtrees
and 1.26 ns in the tree.

Placement density
-----------------

F6's placement filled the west band to 50.1% and the east band to 50.9%,
but with the platform's target density of 0.65 the CMC sat at 65% in the
middle of the east band and the band's ends stayed nearly empty; by global
route (G10) the east band held 64.0%. Three placements of the frozen
outline (build/flow9a, 9b, 9c)::

    run  density  scan order               after sizing   TNS      worst path
    P20  0.55     curve                    -0.864         -6.103   u_disc.j_in_stage2 -> u_disc.error[24]
    P19  0.60     curve                    -0.257         -0.509   res_ready -> u_results.res_data[62]
    P21  0.55     grouped by clock gate    -0.886         -6.395   (not read)

At 0.55 the worst paths are deep logic (6.75 ns in cells, 0.27 ns in
wires), so the loss is the timing-driven placement's and the sizing's, not
wire length; two runs agree. 0.60 stands. P19 fills the east band from end
to end (doc/images/mpe_placed.png).

F9: P19 through global routing
------------------------------

C9 (build/flow9b, 350 um)::

    Slack with the tree, before repair:      -0.494  hold -0.838
    Slack after repair:                      -0.233  hold +0.040  TNS -0.548

    clock core (slow, placement estimates): insertion 2.420 / 2.644 / 2.878 ns, skew 0.458 ns,
        47 groups, spread of group means 0.310 ns, 796 port registers within 0.164 ns of their mean
    clock core (fast): insertion 1.246 / 1.404 / 1.627 ns, skew 0.381 ns

G11, the global-route stage (8 threads), against G10 on F6::

                                             G10 (F6)         G11 (F9)
    overflow after 15 rounds                  172              1 (Metal3)
    before repair                            -7.236           -1.803
    hold before repair                       -0.832           -0.132
    after the second setup repair            -1.461           -0.647
    TNS                                      -30.9            -1.343
    hold at the end                          -0.832           -0.392

G11's three failing endpoints are all in the discriminator
(``u_disc.lane_j[2]`` to ``u_disc.error[18]`` and ``[21]``, 27 levels, 6.57
ns in cells); the next worst path is at -0.070 ns. Global-route parasitics
still put the register tree's launch at 4.2 ns (2.6 ns with placement
estimates); F4's routed database, extracted by OpenRCX, launched the same
kind of register 2.72 ns after the clock, so the global-route estimate of
the clock wires is the pessimistic one.

Not done
--------

- P21's grouped scan order (now in flow/scan_chains.tcl) is not in F9,
  which was placed before it; F9 keeps the curve order.
- The clock-tree targets were set before any routed layout was measured
  against them; C9 meets them at neither corner with placement estimates
  (insertion 2.878 ns at slow against 2.50 ns).
