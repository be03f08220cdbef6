Release 1.0
===========

Release 1.0 of ``mpe`` is commit 31ed2fc (RTL 2579e45). It is not signed
off: sign-off's drc check keeps 518 NW.b1 markers at the SRAMs under a
'tool:' row, and the project's own clock-tree check misses its targets.

How it was built
----------------

A fresh clone of 31ed2fc, with its build folder empty,
ran ``make signoff FLOW_CORES=12 JOBS=8`` (run F11). The flow, the
hand-off views, the recorded sign-off run S13 and the own checks all come
from that one command. The end of a working session stopped it once,
during sign-off (the flow, the final stage and the hand-off had finished);
the same command on the same clone found the same stamp and resumed::

    make signoff: resuming the flow build of 31ed2fc81cbcdaaed6806a1790a09dd428a85101 da39a3ee5e6b4b0d3255bfef95601890afd80709 cores=12
    make[1]: 'build/flow/final/results/ihp-sg13g2/mpe/base/6_final.odb' is up to date.

The hand-off views were written again, then S13 and the own checks ran
side by side. runs/18 gives F11's stage history: placement, tree, global
route, detailed routing and route ECO equal F10's, and the five timing ECO
rounds end at +0.029 ns setup and +0.053 ns hold in the final stage's own
extraction (F10E5: +0.018, +0.047).

The release run R1 (``signoff run signoff/mpe.toml --release -j 6 -D
flow=build/flow --out build/signoff-release``) ran on the same clone,
started while S13's DRC was still running. S13 did not compare the lock,
because the clone stands where no lock is beside it (its lock check reads
N/A). For R1 a link beside the clone made the lock visible there, and R1
compares it.

S13, the recorded sign-off run
------------------------------

::

    OPEN  drc          3 of 4 items passed, 5877 s
            fail rule/NW.b1: 518 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net) is 1.8 um' at (1116.98, 1880.55) in mpe, ...
    SIGNOFF OPEN mpe (not signed off): 28 passed; open: drc; not applicable: lock, frozen, rebuilt, levels, record

Every other check passes. The figures against S12 (F10E5)::

    figure                              S13 (F11)     S12 (F10E5)
    setup, worst (slow, func and bist)  +0.029 ns     +0.018 ns
    hold, worst (fast, shift)           +0.053 ns     +0.047 ns
    recovery in shift (slow)            +0.053 ns     +0.054 ns
    largest capacitance                 59.79 fF      60.17 fF (limit 64)
    clock-pin slew at typ               114.7 ps      119.9 ps (limit 150)
    port-register skew, core (slow)     0.344 ns      0.337 ns (limit 0.5)
    power on the burst workload         106.98 mW     107.00 mW
    IR drop, VDD / VSS                  0.70 / 0.67%  0.70 / 0.67%
    cell area (sign-off's)              1,306,842 um2 1,306,710 um2
    wire length                         6,290,914 um  6,292,540 um
    router markers                      0             0

runs/signoff.csv holds S13's figures (written by ``--record`` in the clone
and copied here).

R1, the release run
-------------------

R1 ran every check with the release bars, in 55 minutes at six jobs::

    PASS  lock         2 of 2 items passed, 0 s
    FAIL  drc          3 of 4 items passed, 2311 s
            fail rule/NW.b1: 518 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net) is 1.8 um' at (1116.98, 1880.55) in mpe, ...
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF FAIL mpe (not signed off): 30 passed; failed: drc; not applicable: frozen, rebuilt, levels

A release run leaves nothing open, so the NW.b1 row that S13 held open
fails here. Lock and record pass: the project's limits equal the locked
ones, and S13's recorded figures equal R1's. R1's deck ran 590 rules and
density and left out the kit's extra rules for a design of this size,
while S13 ran 862 rules with them, and every rule but NW.b1 passed in
both. Every figure of R1 equals S13's but the RTL simulation's run time.

Own checks on F11
-----------------

``make own-checks`` (part of ``make signoff``)::

    PASS utilization   52.48% at the floorplan, 60.53% without decap in the final layout
    PASS decap         70,648 cells, 31.49% of the row area (at least 4%)
    PASS spares        1,672 cells in 209 groups, 2.15% of 77,806 instances, every flop within 96.1 um
    PASS topmetal2     no TM2.bR gap, lanes clear, density 35.7%
    PASS nwell         the kit's NW.b, NW.b1, NW.f1 and NW.f1.digibnd on the whole stream: no marker
    FAIL clock-tree    3 misses at each corner in each mode
    PASS four-state    5,087 samples, no control output unknown after reset
    PASS scan-shift    20 chains, 1,014 shifts
    PASS handoff       12 views; 3,112 Liberty arcs a corner within 2 ps of the block's own timing

The clock-tree check at slow in ``func`` (the other modes read the same)::

    clock core: 8503 sinks, insertion min 1.897 mean 2.263 max 3.106 ns, skew 1.209 ns
    MISS: clock core insertion 3.106 ns over 2.50
    MISS: clock core skew 1.209 ns over 0.60
    MISS: clock core spread of group means 0.575 ns over 0.40
    clock core: 796 port registers, mean 2.195, 2.101 to 2.246 ns, farthest 0.094 ns from the mean

At fast: insertion 1.525 ns (1.30), skew 0.694 ns (0.35), spread 0.296 ns
(0.25). runs/18 gives the cause and the trials.

``make own-checks-selftest`` then ran on the same clone (28 minutes). It
plants a fault in a copy of F11's outputs for each check and expects the
check to fail on it: 17 of 17 expected failures were seen, among them::

    PASS nwell: NWELL FAIL: 520 markers (NW.b)
    PASS clock-tree: MISS: clock core insertion 9.735 ns over 2.50
    PASS scan-shift: SCAN SHIFT FAIL: 1 of 20 chains
    PASS handoff-liberty: MISS: slow hold meas_valid clk_core rise: 0.27715 ns in the block, no arc in mpe_slow.lib

What is open
------------

- drc: NW.b1, 518 markers at the SRAMs, a 'tool:' row; ``make
  check-nwell`` stands in and finds no marker on F11's stream.
- clock_tree: the own check's targets, missed as above after seven trials
  (runs/18).
- global_route_overflow: 4 after F11's first global route (Metal3 3,
  Metal5 1), as in G12; detailed routing clears them.
- The size is about 2.6 times the requirements' estimate of 29,000
  instances; the locked bound holds.

F11's latest core-clock sink is again the clock pin of
``u_cmc.u_hist6.u_sram`` (3.106 ns at slow, read on F11's final database
with the own check's method). The ring clock's latest sink moved from 1.624
to 1.769 ns against F10E5 (``u_tap.dr_shift[10]``, behind
``pin_buffer22129``, a buffer of the timing ECO), within the ring's
targets; why the rounds differ there was not traced.

Where the NW.b1 markers lie: S13's marker database of the well rules
holds 1,036 NW.b1 polygons (sign-off's item counts 518), and R1's the
same number. A short reading placed each against the 13 SRAM outlines of
F11's final DEF and the macros' LEF sizes: every polygon lies inside an
SRAM outline or touches it (largest distance 0 um). With the outlines
shifted 200 um east the same reading finds 286 polygons away from them,
up to 199.6 um. The reading is not kept in the repository.
``make check-nwell``, the kit's NWell rules on the whole stream with the
SRAMs' own layout, finds no marker on F11.
