Buffer chains, pin buffers and useful skew in the timing ECO
===========================================================

F10's final extraction read -3.375 ns (TNS -28.7 ns) where its timing ECO
(E6) had left -0.283 ns before legalization. The worst path,
``u_cmc.in_data[17]`` to ``u_cmc.difference_sample[3]``, ran through 39
``sg13g2_buf_1`` cells named ``rebuffer*`` in a row between a NAND and one
input of an XOR: 7 ns of buffers on a side input. The chain grew in three
repairs (1 from the tree stage's, 13 from global route's and 25 from E6's,
by the databases that first hold each name). E6 judged its 25 on
placement estimates, and after legalization and routing some of their nets
carried 28 to 38 fF each.

S7, a whole sign-off of F10 started at 04:06, gave ERROR in rtl, structure,
crossings and equiv and was stopped after 4 minutes: Yosys will not read a netlist
in which an instance and a net share a name, and each clock root buffer and
its net were both called ``clk_core_root17831`` (``clk_ring_root17832``).
flow/clock_root.tcl now names the buffer apart, and the final stage renames
any such net before the netlist is written (flow/final_prepare.tcl; 2 nets on
F10). The same names had made the flow's STA drop the two root nets'
coupling capacitance (STA-1652).

Round 2 (E7)
------------

The timing ECO now runs a second round on a new extraction of round 1's
database. It removes every chain of three or more single-fanout
``rebuffer*`` buffers (12 chains, 205 buffers, the longest 40) and repairs
by sizing only::

                                          setup    TNS     hold
    F10 route, extracted                 -3.375  -28.74   +0.050
    chains removed                       -0.451   -7.54   +0.050
    slew and capacitance                 -0.824  -18.43   +0.050
    sizing for setup                     -0.338   -2.00   +0.050
    hold, then sizing and cloning        -0.335   -1.44   +0.050

E7 changed 65 cells (46 moved) and rerouted 118 nets; detailed routing went
994, ..., 1, 0, and the antenna rounds 4 then 0 nets. F10E2 (build/flow10e)
is F10 with E7 as its route. Its final stage's extraction read setup
-0.441 ns (TNS -4.75 ns), hold +0.049 ns.

Round 3 (E8)
------------

Two slews stay after every repair, since the resizer estimates a net again
from placement once it works on it, and only the routed wire shows them:
``u_tap.dr_shift[10]/CLK`` at 458 ps at slow at the end of a long tree wire
(sign-off's bound is 150 ps at typical), and ``u_cmc.u_hist1``'s data
inputs at up to 1.29 ns (macro limit 0.595 ns) on a net that the router
made three times its Steiner length. Round 3 gives each clock pin above
0.170 ns and each macro input above 0.500 ns at slow a buffer of its own
beside the pin: 4 clock pins and 56 SRAM inputs on F10E2.

Every setup miss left on F10E2 (35 endpoints) ended at a register whose own
paths had 2.6 ns or more to spare, and whose hold had 0.27 ns or more (an
ad-hoc STA session on E7's database, F10E2's route). Round 3 then delays
each such register's clock with a cell at its clock pin, the first of
``sg13g2_buf_1``, ``sg13g2_dlygate4sd1_1``, ``sd2`` and ``sd3`` that gives
the register 50 ps of setup and keeps its hold and its own paths, or the
best compromise of the four. Three registers took ``sd3`` and went below
zero hold, which the hold repair then mended::

                                          setup    TNS     hold
    F10E2 route, extracted               -0.441   -4.70   +0.051
    pin buffers                          -0.441   -4.70   +0.051
    useful skew (35 registers)           -0.065   -0.07   -0.084
    sizing for setup                     -0.042   -0.04   -0.084
    hold repair                          -0.042   -0.04   +0.051
    sizing and cloning for setup         +0.008    0.00   +0.051

E8 changed 357 cells (258 moved; the largest move 39.7 um) and rerouted
196 nets.

F10E3 (build/flow10e3) is F10 with E8 as its route. Its final stage's
extraction read setup -0.129 ns (TNS -0.242 ns, 6 endpoints in CMC stage 5)
and hold +0.040 ns: legalizing and routing round 3 cost 0.137 ns. The worst
register, ``u_cmc.stage5_step[6]``, had taken ``dlygate4sd2`` since ``sd3``
left its hold short.

S8 and S9
---------

S8 (F10E2, checkout at 58a2b15, ``-j 5``) was stopped after about 47 min
once F10E3 existed, with every check but drc, lvs, ir, gatesim, rtl,
mutants, faults and goals done; its netlist checks passed with the name
fix. It read setup -0.441 ns (as the flow's extraction did), hold met,
recovery in shift -0.067 ns, 19 slew misses at slow at SRAM inputs, 12
capacitance misses at slow, and clock-pin slew 388.7 ps at typ on
``u_tap.dr_shift[10]`` (3 pins).

S9 ran ``signoff run signoff/mpe.toml -D flow=build/flow10e3 --record -j 8``
from 06:31::

                                      S6 (F9E)          S8 (F10E2)       S9 (F10E3)
    setup, func and bist, slow      -0.781 (52 ep)    -0.441 (36 ep)   -0.129 (7 ep)
    hold                            -0.0085 (fast)    met              met
    recovery in shift (rst_core_n)  -2.485 (935 ep)   -0.067 (8 ep)    -0.072 (8 ep)
    setup in shift (rst_ring_n)     -1.488            met              met
    slew misses, slow               11                19               0
    capacitance misses, slow        28                12               11
    capacitance misses, typ         6                 1                1 (SRAM A_DOUT)
    clock-pin slew, typ             312.2 ps (7)      388.7 ps (3)     162.7 ps (1)

S9 ended SIGNOFF OPEN after 112 min with 26 checks passing; drc (NW.b1
at the SRAMs, the 'tool:' row), slack, clocks and electrical are open, each
with its pending row. LVS (11 of 11), routing, antenna, IR drop (0.70% on
VDD, 0.67% on VSS), power (106.96 mW), gatesim (20 of 20), rtl, mutants and
faults pass. Of the 7 setup endpoints, five are in CMC stage 5, one is
``u_cmc.stage6_square_carry[10]`` and one is ``res_ready`` into
``u_results.res_data[10]`` (-0.026 ns); the flow's extraction of F10E3 read
the same worst slack, -0.129 ns. The project's own checks on F10E3 pass but
for the clock tree, whose largest insertion (3.119 ns at slow) and skew
(1.225 ns) now include the useful-skew registers; the hand-off check passes
at both corners with the corrected Liberty models.

Round 4 (E9)
------------

S9's capacitance misses, like the slews before them, sit on nets that
repair judged from placement. Round 4 (bc9340d) puts a buffer after each
driver over its capacitance limit on the routed wire, beside a macro's pin
or halfway to a cell's loads (11 drivers on F10E3: 6 cells and 5 SRAM
outputs; clock nets are left to the tree), then runs round 3's pin buffers
(``u_tap.dr_shift[9]/CLK`` at 0.203 ns and 4 SRAM inputs) and useful skew
again. Useful skew now steps up a delay cell that an earlier round placed,
and in round 4 it accepts a cell that leaves hold up to 150 ps short, since
the hold repair follows::

                                          setup    TNS     hold
    F10E3 route, extracted               -0.129   -0.24   +0.041
    driver and pin buffers               -0.129   -0.24   +0.041
    useful skew (6 registers)            +0.011    0.00   -0.075
    hold repair                          +0.011    0.00   +0.051

E9 changed 100 cells (77 moved) and rerouted 63 nets; detailed routing
went 541, 49, 36, 0 markers and the antenna round found no net. The flow's
extraction of E9's database (F10E4's route, build/flow10e4) reads setup
+0.011 ns with TNS 0 and hold +0.050 ns, so round 4's legalization and
routing cost nothing measurable. With the flow's slow and fast views on
that database, no pin is over its slew or capacitance limit, the largest
clock-pin slew at slow is 0.151 ns (``u_tap.dr_shift[9]`` read 0.203 ns
on F10E3), and the shift-mode recovery path from ``rst_core_n`` reads
+0.052 ns (F10E3: +0.020 ns, which S9 read as -0.072 ns). 

F10E4 (build/flow10e4) is F10 with E9 as its route; its final stage's
extraction reads setup +0.009 ns and hold +0.049 ns. S10 ran sign-off's
timing checks alone on it (``signoff run signoff/mpe.toml -D
flow=build/flow10e4 --only slack,electrical,clocks -j 6``, from the
checkout at bc9340d, not recorded), since a whole run would not have ended
within the session::

                                      S9 (F10E3)        S10 (F10E4)
    setup, func and bist, slow      -0.129 (7 ep)     met
    hold                            met               met
    recovery in shift (rst_core_n)  -0.072 (8 ep)     -0.072 (8 ep)
    slew misses                     0                 0
    capacitance misses, slow        11                1 (64.17 fF, limit 64)
    capacitance misses, typ         1                 0
    clock-pin slew, typ             162.7 ps (1)      within 150 ps

S10 reported clocks as FAIL only because the pending list still held the
clock row ("nothing fails under the pending row"); the row is removed.
The remaining capacitance miss is ``u_cmc.u_hist6.u_sram/A_DOUT[63]``,
which the flow's extraction reads just under the limit. F10E4 has had no
whole sign-off run, so its drc, lvs and the rest are not known; round 4
moved 77 cells and rerouted 63 nets of F10E3, which passed those checks.

A step that gave every ``sg13g2_buf_1`` and ``buf_2`` with a routed output
slew over 0.4 ns at slow a drive of 8 was tried on F10E3's final database
before round 4 started, to mend the shift-mode recovery path: it took 1,394
buffers and left hold at -0.118 ns, so it was not used.

Not done
--------

- The recovery miss in shift has no fix in the flow yet. The flow's port
  reference for ``rst_core_n`` (the mean clock arrival it computes) is
  0.09 ns earlier than sign-off's, so the flow reads +0.020 ns where S9
  reads -0.072 ns, and no repair looks at it.
- The clock-tree check counts the useful-skew registers in its skew and
  largest insertion; it was not changed.
- Global-route overflow (4 on G12) was not worked on.
- ``make signoff`` from a clean checkout was not run, nor a whole sign-off
  of F10E4.
- ``make own-checks-selftest`` was not run in full this session; the
  hand-off fault lines ran alone on the corrected views (both caught).
- The flow's fast-corner SPEF of F10E3 holds 878.4 pF of wire where S9's
  and the hand-off SPEF hold 983.8 pF, the ratio of the two corner factors
  (0.88/1.12). This was read from the files; its cause in
  flow/extract.tcl was not traced. The fast figures of the timing
  ECO and of the clock-tree check rest on that extraction.
- The clock-tree check reads 3.119 ns as the largest insertion at slow,
  where S9's arrival table gives 2.727 ns; its minimum and mean lie 5%
  above S9's (the SDC derate), and the larger gap at the maximum is not
  explained.
