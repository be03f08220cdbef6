Timing ECO round 6: collar compare gates into their channels (F17, S15)
=======================================================================

The misses
----------

S14, the sign-off of F16 (the first layout of the BIST fail-bit fix,
826c198), missed setup by 0.0154 ns at slow in modes func and bist on one
endpoint, ``u_loop.u_state_hi.rdata[43]`` to that collar's fail flip-flop,
and the 2.507 ns slew limit at slow on two pins of one net, ``_117611_/Y``
(2.512 ns, a ``sg13g2_nand4_1``) and ``place13436/A`` (2.514 ns, 363 um
away). The flow's own extraction of F16's round-5 database read the same
-0.015 ns.

The cause
---------

Each collar's capture registers and fail flip-flop stand in its macro's
channel, where the channel regions keep the wrapper cells by path. Flat
synthesis leaves the compare gates between them unnamed, so the regions
leave them to the bands. Read on F16's round-5 database
(``5_2_route_eco5``), counting the gates that load only the cone:

.. list-table::
   :header-rows: 1

   * - Collar
     - Gates
     - West / channel / east
   * - ``u_cmc.u_hist0`` to ``u_hist7``
     - 66 to 71 each
     - all in the east band
   * - ``u_env.u_env0``
     - 61
     - 57 / 2 / 2
   * - ``u_env.u_env1``
     - 70
     - 31 / 5 / 34
   * - ``u_env.u_env2``
     - 68
     - 20 / 10 / 38
   * - ``u_loop.u_state_hi``
     - 71
     - 65 / 4 / 2
   * - ``u_loop.u_state_lo``
     - 83
     - 23 / 11 / 49

Every compare path therefore left the channel and came back; only
``u_state_hi``'s, split over both bands, missed at sign-off. The slew net
is a ``nand4_1`` (no stronger ``nand4`` in the library) driving a placement
buffer 363 um away.

The mend: round 6
-----------------

Round 6 of the timing ECO (flow/collar_cones.tcl, sourced by
flow/timing_eco.tcl) runs on the extraction of round 5's database:

- every driver of a pin within 5% of its slew limit gets the next drive
  strength of its function, or a ``sg13g2_buf_4`` beside it;
- each collar's cone, the fail flip-flop's D fan-in up to registers and
  macros less the gates that also load other logic, goes to the star-model
  optimum of its nets' pins in the fail flip-flop's channel (60 Jacobi
  steps, other cells fixed); it is legalized with every other cell locked
  into room freed from decap, its nets are routed again, and the antenna
  rounds follow. The round makes no timing repair.

First form (R6A, 534b554)
~~~~~~~~~~~~~~~~~~~~~~~~~

The first form let every pin of a cone's nets pull. On F16's round-5
database at 12 threads: 5 pins within the slew margin (2 drivers buffered),
907 gates moved, 3,998 decap cells out for room (decap 29.04% of the row
area), cone gates legalized 11.5 um from their places on average and
159.5 um at most (a gate placed in the 0.58 um gap between ``u_hist2`` and
``u_hist1``), global route overflow 0, detailed routing 9,847 markers to 0,
antenna rounds to 0. Taken through the final stage, the flow's extraction
read **-4.795 ns** (TNS -17.376) with hold +0.037: the clear signal's and
the functional loads' pins in the bands and other channels had drawn the
last gates before each fail flip-flop away from it. On ``u_hist3``'s path
``_205690_`` (``o21ai_1``) drove 0.264 pF and ``_205693_`` (``a21oi_1``)
0.234 pF into the flip-flop, 3.0 and 3.9 ns of delay. The run was stopped
before hand-off and sign-off.

Second form (48c4870): F17
~~~~~~~~~~~~~~~~~~~~~~~~~~

Only pins inside the fail flip-flop's channel (the column's width, between
the macros below and above it) pull, and a place inside a macro goes 6 um
out over the nearest edge with no macro within 5 um. Every place then lies
in the column (x 573 to 1,272 um, against 19 outside in the first form).

F17 is F16's build (fresh clone of 826c198, ``make signoff FLOW_CORES=12
JOBS=8``) through round 5, then round 6 and the final stage of 48c4870 at
12 threads, run by the direct make targets in the same clone (main's flow
is unchanged up to round 5). Round 6, read from its log:

.. list-table::
   :header-rows: 1

   * - Step
     - F17
   * - pins within 5% of the slew limit
     - 5, on 2 nets; ``_117611_`` (``nand4_1``) and ``_118755_``
       (``nand3_1``) each get a ``sg13g2_buf_4`` beside them
   * - cone gates moved
     - 907 (13 cones of 61 to 83)
   * - room
     - 3,810 decap cells out around 530 bins; decap 29.13% of the row area
   * - legalization
     - cone gates 8.9 um from their places on average, 29.5 um at most;
       913 cells added or moved
   * - routing
     - 1,926 nets routed again; global route overflow 0; detailed routing
       10,427 markers to 0 in five passes
   * - antenna rounds
     - 42, 4, 1 nets; **one net left** after the third round
       (``_017582_`` at ``_199933_/A1``, ratio 324.56 on Metal3 against
       200), which the round does not fail on

The final stage's extraction (flow/extract.tcl on 6_final) reads setup
**-0.098 ns**, TNS -0.098 ns, hold +0.034 ns. The five worst core
endpoints:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Slack (ns)
   * - ``u_cmc.u_hist1.u_collar.bist_fail`` D
     - -0.098
   * - ``u_cmc.stage5_step[7]`` D
     - +0.031
   * - ``u_env.context_carry_over[0]`` D
     - +0.044
   * - ``u_cmc.stage6_square_carry[31]`` D
     - +0.047
   * - ``u_cmc.stage6_square_partial[30]`` D
     - +0.062

The miss is no longer a compare path. It starts at ``u_bist.bist_clear``
and runs through the clear signal's shared buffers, which round 6 leaves
in place: ``fanout20715`` (``buf_1``) drives 0.427 pF at a 2.681 ns slew
and ``place17628`` (``buf_2``) 0.676 pF to 21 loads, some of them now in the
channels, into the moved ``a21oi_1`` before the fail flip-flop (1.557 ns).
Round 6 makes no timing repair, so nothing resized those buffers after
their loads moved.

S15: sign-off of F17
--------------------

``signoff run signoff/mpe.toml --record -j 8`` in the same clone (signoff
1.6d), beside the hand-off views and the own checks:

``SIGNOFF FAIL mpe (not signed off): 26 passed; failed: antenna,
electrical; open: drc, slack`` (S14: 27 passed; failed slack, electrical;
open drc).

.. list-table::
   :header-rows: 1

   * - Item
     - S15 (F17)
     - S14 (F16)
   * - setup at slow, func and bist
     - -0.0979 ns, 1 of 20,074 endpoints: ``u_bist.bist_clear`` to
       ``u_cmc.u_hist1.u_collar.bist_fail``
     - -0.0154 ns, 1 endpoint: ``u_loop.u_state_hi.rdata[43]`` to its
       collar's fail flip-flop
   * - slew at slow (2.507 ns)
     - 11 pins over, worst ``_190920_/A2`` 2.773 ns
     - 2 pins over, 2.514 ns at worst
   * - capacitance (300 fF)
     - 12 pins over at slow (8 at typ, 2 at fast), worst ``fanout20715/X``
       427.2 fF, then ``u_env.u_env1.rdata[42]`` Q 419.6 fF
     - none
   * - antenna
     - 1 net, ``_017582_`` at ``_199933_/A1``, 324.56 against 200
     - none
   * - hold (worst, fast)
     - +0.047 ns
     - +0.050 ns
   * - drc
     - NW.b1 518 (the 'tool:' row), first three at S13's coordinates
     - NW.b1 518
   * - ir, power
     - 0.81%, 105.28 mW
     - 0.81%, 105.09 mW
   * - gatesim, lvs, equiv, rtl, crossings, routing
     - pass (22 of 22, 11 of 11)
     - pass

S14's two slew pins and the compare-path setup miss are gone; what S15
fails on comes from round 6 itself. Moving the gates lengthened the nets
that they share with logic left in place (the clear signal's buffers, the
capture registers' outputs that also feed the bands), and the round reads
no timing after the move. Its slew step ran before the move, so it could
not see those nets either.

The own checks on F17 pass but for the clock tree: core insertion at
most 3.020 ns at slow (2.50), skew 1.036 ns (0.60), group spread 0.400 ns;
fast 1.419 ns (1.30), skew 0.518 ns (0.35), spread 0.262 ns (0.25).

Trial R7: a repair round after round 6
--------------------------------------

``runs/25-round-7-trial.diff`` (in the flow from 3356ee8) adds a round 7 to
flow/timing_eco.tcl: round 5's steps (port references read after the
parasitics, drivers within 5% of their capacitance limit buffered, pin
buffers, useful skew, sizing for setup, hold repair) with the slew drivers
before the repair. Run on F17's round-6 database (``5_2_route_eco6``) at
six threads, not the flow's twelve, so it is not what a fresh build would
give:

.. list-table::
   :header-rows: 1

   * - Step (from the round's log)
     - R7
   * - extracted slack of F17's round-6 database
     - -0.098 ns, hold +0.047 ns
   * - drivers buffered for capacitance (within 5% of the limit)
     - 16; slack then +0.019 ns
   * - pin buffers
     - 20 macro inputs, 0 clock pins
   * - slew drivers
     - none left within 5% of the limit after those buffers
   * - repair (sizing for setup, hold)
     - +0.054 ns, hold +0.053 ns, on parasitics estimated for the changed
       nets
   * - legalization
     - 44 cells added, resized or moved, 201 decap cells out, 37.6 um at
       most
   * - routing
     - 74 nets again; detailed routing 831 markers to 0; antenna round 1:
       4 nets

Its antenna rounds and the extraction of its result were still running
when this record was written, so R7 has no extracted slack here, and no
sign-off.

Two earlier tries stopped on EST-0104 at the first driver buffer, after
the slew step had resized four drivers (by odb, then by ``replace_cell``);
the slew step now inserts its buffers before its resizes, and the trial
calls it after the other insertions.
