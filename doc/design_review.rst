MPE design review
=================

The plan of the block was reviewed against the customer's requirements by
reviewers who had no part in writing it. They worked concrete cases through
it step by step and recomputed its budgets, and each fault below was shown
with the case that fails. Rows R1 to R14 come from that review, rows S1 to S5
from a second review of the fixed plan, and rows V1 to V11 from a review of
"MPE interface". Rows F1 to F27 are faults and weaknesses that the flow runs
and sign-off runs found later, including those found by reading their
reports or by reasoning. Each such run has its record in the project's run
table. Each row gives the failing case, its severity, the fix now
in "MPE interface", "MPE specification" or the flow, the test or run that
covers it, and its result on the latest design.

The newest layout is F19, of the RTL with row C1's fix (826c198), built by
the flow of commit e47a251 with its eight timing ECO rounds. Its whole
sign-off run S17 ended SIGNOFF OPEN with 29 checks passing and only drc
open, on the same NW.b1 markers as S13, and its own checks are named "F19
own check". The results below come from the release layout F11 unless a
row names F19 or S17.

The release layout is F11 (RTL 2579e45), which one ``make signoff``
built from a clean checkout of commit 31ed2fc. It repeats F10 up to the
timing ECO and then runs the five rounds of timing ECO on its routed
database. Its whole sign-off run is S13, which ended SIGNOFF OPEN with 28
checks passing and only drc open, on the NW.b1 markers of row F10. S13 did
not compare the lock (not applicable), because the checkout that it ran in
had no lock beside it. The release run R1 on the same layout compared the
lock and passed it, and ended SIGNOFF FAIL on the same markers, because a
release run leaves nothing open. The project's own clock-tree check still
misses its targets (F17). In S13 every one of the ten bench runs passed on
the RTL, and gatesim passed each of them on the synthesized and on the
final netlist from three random starts and from all ones. A row whose test
is a bench run (``test=NAME``) therefore reads "pass (S13)". The project's
own checks on F11's final layout (``make own-checks``) are named "F11 own
check". In S17 all eleven bench runs, ``test=bist_reset`` among them,
passed on the RTL and in gatesim on F19's synthesized and final netlists.
Timing figures are at the slow corner unless a corner is named. A
few results still come from an earlier layout or run, which the row names.
Where no test covers a finding, the row says so.

Review of the plan
------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 22 17 20

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result on F11 (run)
   * - R1
     - The die, not the core, was sized at 53%. With flops counted as scan
       flops, 0.65 mm2 of cells and 0.998 mm2 of macros need a 3.1 mm2 core,
       and the planned 2.9 mm2 core started at 56%.
     - high
     - Core sized at 53% with flops counted as scan flops, die = core plus
       30 um on each side. The outline is frozen as numbers.
     - Own utilization check at the floorplan, CI floorplan check (53 +- 1%)
     - 52.48% in the fixed core (F11 own check). CI8 passes.
   * - R2
     - One channel per macro gave about 50 um each and about 150 usable
       horizontal tracks, while a state or envelope macro alone needs about
       157 exits plus pin access. Stacked SRAMs with 40 um channels have failed
       global route.
     - high
     - Facing pairs share seven channels, about 110 um for state and envelope
       and 90 um for history. The history lane is selected inside its
       channel, and records cross over the macros on Metal5.
     - Global-route trial, then global and detailed routing, sign-off routing
     - 4 overflows after F10's first global route, 3 on Metal3 and 1 on
       Metal5 (G12, open). No router marker (R4). Routing 6 of 6 (S13).
       The global router gives no Metal5 track over the macros when Metal5
       is its top layer, so records leave through the channels' mouths
       (trial GR-C, not in the flow).
   * - R3
     - With nothing drawn on TopMetal2 the block fails the kit's minimum
       TopMetal2 density (TM2.c, 25%), so the density rules cannot pass.
     - high
     - Floating TopMetal2 fill outside three 30 um keep-out lanes at the
       chip's strap heights, with the lanes given to the chip.
     - Sign-off drc with density on the filled GDS, own TopMetal2 check
     - Density passes (S13). No TM2.bR gap, lanes clear, 35.7% (F11 own
       check).
   * - R4
     - Dumps accepted at edges 0, 3 and 7 put one channel's state write and
       another's state read on the same single-port macro at edge 8, and gaps
       of 5 collide on the envelope macros. A steady burst never shows it.
     - high
     - Dumps accepted only in the first cycle of a free-running slot of
       12/``LANES`` cycles, with fixed read and write phases per macro that
       never meet.
     - ``test=gaps`` (0 to 8 idle cycles between dumps)
     - pass (S13)
   * - R5
     - With dumps of channel 5 at edges 0 and 6, the second reads the state
       at edge 7, before the first writes it at edge 8. Nothing is in flight
       to forward from, and the first update is lost. The envelope had no
       forwarding.
     - high
     - Forwarding from every computed but unwritten result, write-launch
       registers included, in the loop and the envelope (widened by S1).
     - ``test=near`` (one channel back to back and one to three slots apart)
     - pass (S13)
   * - R6
     - The envelope addressed by (epoch parity, channel) with add-into-read
       makes epoch 2 add onto the totals of epoch 0.
     - high
     - A last tag per channel. A new tag starts from the last epoch's entry,
       and the same tag adds to this epoch's (widened by S4).
     - ``test=near`` (tags over several epochs, two dumps of one tag)
     - pass (S13)
   * - R7
     - All 32 channels change flags in one epoch. 32 CMC records and 10 or 11
       loop records compete for 32 port cycles with no queue, and about 11
       records are lost.
     - medium
     - A 32-bit pending vector, and one CMC record with the current flags sent
       round-robin whenever the port is free of loop records.
     - ``test=cmc`` (all windows fill together, thresholds change under
       traffic), ``test=backpressure``
     - pass (S13)
   * - R8
     - A stall decided from the channel in ``meas_data`` makes ``meas_ready``
       combinational, with 7.272 - 3.3 - 3.3 - 0.22 = 0.45 ns for about
       0.9 ns of logic.
     - high
     - ``meas_ready`` from a flop, with a holding register behind the port.
     - Sign-off timing of the port, ``test=cmc`` (same-macro measurements
       back to back on every history macro)
     - ``meas_ready`` leaves the flop ``u_cmc.meas_ready`` with +2.436 ns of
       output setup slack (S13). ``test=cmc`` pass (S13).
   * - R9
     - A ring update loaded at edge 2 of a dump makes the combine take bins 3
       and 6 for lanes ordered for bins 4 and 7, and a gain change between
       edges 5 and 7 mixes two sets of gains.
     - medium
     - A dump keeps the configuration it was accepted with, and a new one
       applies from the next accepted dump.
     - ``test=ring`` (updates until each offset 1 to 8 of a dump in flight
       is hit twice)
     - pass (S13)
   * - R10
     - With a toggle handshake a core reset alone after an even number of
       updates leaves the core on defaults while the ring holds programmed
       values, and after an odd number it reloads them.
     - high
     - Request and acknowledge handshake, and after either reset the core
       reloads the ring's configuration once before its ports open.
     - ``test=core_reset``, ``test=ring_reset`` (each reset alone in traffic
       at 8 ring cycles, both together released in either order, each reset
       at 12 offsets of a transfer), gatesim from random starts
     - pass (S13)
   * - R11
     - BIST under traffic leaves the CMC sums at twice the true value (mean
       2,000 for a steady 1,000) and lets ``A_MEN`` overlap an ``A_BIST_EN``
       change.
     - medium
     - BIST holds the functional logic in reset, and each collar keeps both
       memory enables low for a cycle around an ``A_BIST_EN`` change.
     - ``test=bist`` (run started with measurements in flight, then checked
       against the model). The enable rule has no test.
     - ``test=bist`` pass (S13). No test observes the enables at the macro
       pins, because the bench sees only the ports and the kit's model does
       not check the rule (see F25).
   * - R12
     - Gate simulation starts the macros with random contents, and the first
       dump of channel 7 after reset reads a random 128-bit state.
     - high
     - Per-channel valid bits in flops stand in for a clearing sweep, and the
       window keeps a sample count per channel.
     - Sign-off gatesim from random and all-ones starts
     - 20 of 20 (S13)
   * - R13
     - 16 chains of 450 hold 7,200 flops. ``LANES`` = 6 adds 150 to 250 and
       overflows them, and adding chains later changes the pin list.
     - medium
     - 20 chains (``test_si[19:0]``, ``test_so[19:0]``) of at most 450 flops,
       chain 19 for the ring domain.
     - Own scan shift simulation of the final netlist, CI floorplan check
     - 20 of 20 chains, 1,014 shifts (F11 own check). Chains of 446 and 447
       core flops and 305 ring flops. CI8 passes.
   * - R14
     - The cycle ending at edge 8 carried the accumulate, the merge and a 1.1
       to 1.3 mm crossing, about 5.5 of 7.05 ns, with no spare cycle for the
       8-cycle latency.
     - medium
     - Bins ``i`` and ``j`` first in every lane and ``e`` registered at
       ``A+3``, so the accumulate lands at ``A+6`` and the crossing has a
       cycle of its own, with the macro phases unchanged.
     - Goal ``bench_max_disc_latency``, placement and sign-off timing
     - Latency 8 cycles (S13). Placed -0.257 ns on F9 (P19, bound met). At
       sign-off the accumulate meets with +0.539 ns and the combine with
       +0.363 ns (S13).
   * - S1
     - With two dumps of one channel one slot apart, the later one reads at
       its ``A+2``, before the earlier one writes at its ``A+7``. By the later
       one's accumulate the earlier result is already written and gone from
       the pipeline, and its update is lost.
     - high
     - Forwarding from every older result whose write comes after the dump's
       read, newest first, matched on the macro address and held until the
       dump's own update, in the loop and the envelope.
     - ``test=near``
     - pass (S13)
   * - S2
     - One channel cannot be restarted without resetting all 32.
     - medium
     - A per-channel restart command (``restart``, one bit a channel) in the
       ring update register.
     - ``test=ring``, ``test=cmc``, ``test=transfer_records``
     - pass (S13)
   * - S3
     - Nothing stops dump intake while results are stalled, so loop records
       can be lost.
     - high
     - ``dmp_ready`` only while fewer than four loop records were outstanding
       just before the phase-0 cycle, at ``LANES`` = 4. The count for each
       ``LANES`` is in "MPE interface", section "Slots".
     - ``test=backpressure`` (fails if ``dmp_ready`` never closes on the
       credit)
     - pass (S13)
   * - S4
     - Envelope entries addressed by epoch parity are wrong after a skipped
       epoch, when the other entry holds an epoch two or more back.
     - high
     - A valid bit and tag per entry. The last epoch's entry is used only
       with a tag one less, otherwise the dump starts from zero and the last
       epoch reads as empty.
     - ``test=near`` (skipped epochs), ``test=cmc`` (tag of a cleared entry)
     - pass (S13)
   * - S5
     - A ring reset can change the configuration data while the core captures
       it.
     - medium
     - The held data has no asynchronous reset. Defaults are loaded
       synchronously after the ring reset while the request is low, then sent
       by the normal transfer.
     - ``test=ring_reset`` (ring reset at 12 offsets of a transfer)
     - pass (S13)

Review of the interface specification
-------------------------------------

"MPE interface" was read by a reviewer who had no part in writing it,
against the requirements and the plan, with concrete timelines. Each fault
below was fixed in the specification before the testbench was written.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 22 17 20

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result on F11 (run)
   * - V1
     - At ``LANES`` = 6 the credit "fewer than four, counting the new dump"
       accepts three dumps in ten cycles, so a burst takes 104 cycles.
     - high
     - Credit of 4 at ``LANES`` = 4 and 5 at ``LANES`` = 6, counted just
       before the phase-0 cycle.
     - ``test=workload`` (``bench_burst_cycles``) at ``LANES`` = 4
     - 96 cycles (S13). The credit of 5 at ``LANES`` = 6 was not run, since
       the block is built at 4.
   * - V2
     - At ``LANES`` = 4 the credit reached 96 cycles only with ``res_ready``
       in the ``dmp_ready`` path across the die.
     - low
     - The count is taken from registers only.
     - Sign-off timing of ``dmp_ready``
     - ``dmp_ready`` leaves its flop with +1.448 ns of output setup slack,
       and the flop's input keeps +3.615 ns (S13).
   * - V3
     - The moment of the envelope entry choice was not given, so a second
       dump of one epoch could start from zero and lose the first.
     - medium
     - Entry choice, tag and valid bit decided at acceptance, in order.
     - ``test=near``
     - pass (S13)
   * - V4
     - A second ring update could reach the core while an envelope request
       was still being applied.
     - medium
     - The core acknowledges only after the whole apply, so ``busy`` covers
       it.
     - ``test=ring`` (update while busy, a capture in each ring cycle of a
       transfer, restart and envelope request in one word)
     - pass (S13)
   * - V5
     - A core reset or BIST start during a transfer repeated or dropped its
       commands, depending on timing.
     - medium
     - A reload after a core reset or BIST applies configuration fields only.
     - ``test=core_reset`` (core reset at 12 offsets of a transfer, some with
       an envelope request, and in each core cycle of an apply, from the
       first edge that samples ``meas_ready`` low to the first envelope
       record, for an envelope request alone and with a restart of every
       channel and a threshold change), fault ``cfg_sync_env_request_reset``
       (the envelope request pulse kept through the reset). A BIST start
       during a transfer has no test.
     - Pass for a core reset (S13 at 12 offsets; the per-cycle sweeps in
       ``make check-function``, be18572, where the fault fails them, and
       on the synthesized netlist). Not run for a BIST start.
   * - V6
     - A ring reset during a capture: the outcome of the cut transfer was not
       given.
     - medium
     - The update register has no reset, a cut transfer applies completely or
       not at all, and the defaults follow.
     - ``test=ring_reset``
     - pass (S13)
   * - V7
     - The first ring access after a ring reset had no defined outcome.
     - medium
     - Logic acts first at the third edge. The defaults load there and
       commands count from the next edge.
     - ``test=ring_reset`` (commands held high through the reset and its
       three ending edges, then a shift and a capture)
     - pass (S13)
   * - V8
     - A core reset during BIST left ``done`` low for ever.
     - medium
     - With ``run`` still set, BIST starts again when the reset ends.
     - ``test=bist``
     - pass (S13)
   * - V9
     - The envelope text contradicted its pseudo-code, and the 3-bit tag
       aliases after a gap of exactly 8 epochs.
     - low
     - Text matched to the code. The alias is stated and the processor
       restarts a channel after a gap of 7 or more epochs.
     - No test. The alias is a stated limit, and the bench's model keeps the
       same 3-bit tag.
     - not run
   * - V10
     - The rule on ``A_BIST_EN`` changes cannot hold when a reset ends a run
       at once.
     - low
     - The rule is stated with that exception.
     - ``test=bist`` runs the cases (core reset with ``run`` set, ring reset
       during a run). No test observes the enables at the macro pins.
     - ``test=bist`` pass (S13). Not run for the rule itself.
   * - V11
     - The round-robin start after a reset was undefined.
     - low
     - The search starts at channel 0.
     - Partly. After a reset the bench's pass-over check, which fails a CMC
       record that skips a channel pending for over 100 cycles, counts from
       channel 0. The exact order is checked only after a transfer
       (``test=transfer_records``).
     - pass (S13)

Findings from the flow runs and sign-off
----------------------------------------

These faults were found by the flow runs and sign-off runs, or by reading
their reports, not by a reviewer. The floorplan change
of F1 has not had an independent review.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 22 17 20

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result on F11 (run)
   * - F1
     - The macros block Metal2 and Metal4 across the column's full width, so
       a net with pins in two channels has no vertical route inside the
       column. With the placer free to fill half of each channel, 1,793
       nets had pins in two channels and global routing stalled at about
       7,000 overflows (G2).
     - high
     - Each channel is an exclusive region for global placement that holds
       only its macros' wrappers, released before repair.
     - CI floorplan check (cells per channel), global and detailed routing
     - 4 overflows after F10's first global route (G12, open). No router
       marker (R4). Channels at 6.6 to 15.4% cells (CI5).
   * - F2
     - With no logic in the channels, the CMC history read gathered one
       16-bit lane from macros at four heights after a single select
       register and missed by 2.09 ns after the clock tree (C3).
     - high
     - Each macro has its own decoded lane select and picks its lane at its
       channel mouth, so only an OR of four pair lanes crosses the band.
     - Timing of the old-sample path
     - +1.402 ns into ``u_cmc.old_signed`` (S13).
   * - F3
     - The binary stage-5 channel number selected all 84 bits of the CMC's
       32:1 channel read through a 3.5 ns buffer tree (P2, -1.18 ns).
     - high
     - One-hot select registered at stage 5 and an AND-OR read.
     - Placement and sign-off timing
     - The stage-5 select into stage 6 meets with +0.088 ns at
       ``u_cmc.stage6_square_carry[31]`` (S13).
   * - F4
     - The area-oriented mapping turned every 64-bit sum into a carry chain
       of about 40 gates, which filled the loop's select cycle (P3, P6).
     - high
     - Kept Kogge-Stone adders (``mpe_prefix_add``), and the loop's select
       and ``N + R`` in cycles of their own (P7).
     - Placement and sign-off timing
     - Placed -0.257 ns on F9 (P19). The accumulate meets with +0.539 ns
       (S13). On F9 it had missed by 2.533 ns (S5), with 6.5 ns of the path in
       three cells driving 300 to 331 fF, not in the adder.
   * - F5
     - The RTL of e427691 had 9,091 flops, over 20 chains of 450.
     - high
     - Restructured RTL (P6, P7) and one RTL change since freeze that adds
       36 flops.
     - CI floorplan check, own scan shift simulation
     - Chains of 446 and 447 core flops and 305 ring flops, 20 of 20 shift
       (F11 own check). Only 3 or 4 places are left in each core chain.
   * - F6
     - With the fences, shared tie nets and cells on nets between channels
       overflowed the bands (966 in G3, 4,058 in G5), and the channel exits
       sent cells up to 790 um to the far mouth (-6.81 ns after the exits,
       G5).
     - high
     - Ties split into local groups, each moved cell sent to the nearer
       mouth and repaired after the move, bands 6 : 5, the strips above and
       below the column blocked (G4, G6).
     - Global routing
     - 4 overflows after F10's first global route, 3 on Metal3 and 1 on
       Metal5 (G12, open).
   * - F7
     - Placement and global-route parasitics disagree by 1.9 ns (G6), and the
       global-route estimate puts the register tree's launch at 4.2 ns against
       about 2.3 ns with extracted parasitics (G11, R3).
     - medium
     - Layer RC fitted to S5's extraction, used by the flow from F10, and a
       timing ECO after routing that repairs on extracted parasitics.
     - No test
     - Narrowed. Global route reads -0.753 ns after its repair (G12), the
       extraction of the routed layout -0.912 ns (R4). The final stage's
       extraction of F11 reads +0.029 ns, as S13 does.
   * - F8
     - The final netlist named bits of unpacked arrays beyond their width, so
       sign-off's rtl check paired the wrong registers (210 registers and 136
       macro inputs, S2 and S3).
     - medium
     - Synthesis maps these memories itself, without widening (flow
       74034c7).
     - Sign-off rtl
     - 7 of 7 (S13). One of 30,533 compare points
       (``u_cmc.stage8_cross[23]``) rests on 20,000 random cycles, not on a
       proof.
   * - F9
     - Metal1 to Metal5 fill left the global density under 35% (S3), and the
       first fill cut in the stream broke the filler width and space rules at
       about 650 places (S4).
     - high
     - Fill cut in the stream by ``flow/fill_gds.py``, with every piece under
       the filler width or space dropped (580 on F9).
     - Sign-off drc
     - Density and fill rules pass (S13).
   * - F10
     - NW.b1 markers at the SRAMs (3,114 in S3, 518 in S4 and S5). Sign-off
       checks the macros as black boxes and keeps their NWell without its
       contacts, so wells of one net read as different nets.
     - medium
     - NWell joints between abutting macros close the 0.58 um gaps. The rest
       is a fault of the sign-off command and stands in a 'tool:' row.
     - Own NWell check, the kit's NWell rules on the whole stream with the
       macro layouts
     - 518 markers (S13, open). No marker (F11 own check), and the check
       fails on a stream without the joints.
   * - F11
     - 32 supply pin shapes lay off the 5 nm grid (S3).
     - low
     - Tap height rounded, and off-grid pins moved in the final stage.
     - Sign-off drc
     - pass (S13)
   * - F12
     - Legalization after a repair with buffers undid it (P3 with repair:
       -0.211 to -0.632 ns, G8: -0.409 to -1.938 ns), and hold repair with
       global-route parasitics moved cells up to 277 um (G9: -14.195 ns).
     - high
     - Sizing without new buffers after placement and in the second repair
       at global route. No hold repair with global-route parasitics.
     - Placement and global-route timing
     - F10 read -1.584 ns placed before sizing (P22), -0.440 ns after the
       tree's repair (C10) and -0.753 ns after global route's repair, with
       hold -0.147 ns there (G12, open). The timing ECO after routing
       repairs what is left.
   * - F13
     - The antenna repair at global route cost 1.8 ns of setup and 1.4 ns of
       hold (G7 against G7b).
     - high
     - Antennas are repaired only in the route ECO stage, which now runs up
       to three more rounds of repair and routing.
     - Sign-off antenna
     - pass (S13). On F10 the stage's antenna rounds found 13, 1 and 0 nets
       (R4), and those of the timing ECO rounds ended at 0 nets (E7 to E10).
   * - F14
     - Hold is not repaired after global routing (-0.832 ns there in G10).
     - high
     - The timing ECO after routing repairs hold on extracted parasitics,
       also after the useful skew of its third round.
     - Sign-off slack
     - Hold met in every mode and corner, the closest +0.053 ns at fast on
       the scan input of ``u_cmc.gen_channel[10].epoch[0]`` (S13).
   * - F15
     - The route ECO stage stopped on a pin with no access point (DRT-1231)
       and did not converge on R2 (35,596 to 33,996 violations).
     - high
     - The stage unroutes that cell's nets and routes again.
     - Sign-off routing
     - No marker after the stage on F10 (R4). Routing 6 of 6 (S13).
   * - F16
     - The tools fail in repair and ECO sessions: EST-0104 after cells are
       created in a session (G7 tries), RSZ-0074, DRT-1010, DPL-0036 and a
       crash in ``addDirtyNet`` in the timing ECO (E1 to E3). S1 was killed
       for memory with other runs beside it.
     - high
     - Sessions split so that each tool starts from a saved database. The
       timing ECO clears the route guides before it repairs, repairs slew and
       capacitance before setup, and routes globally for fresh guides after
       legalization.
     - The stage's own trials
     - The timing ECO ran all five rounds to the end on F10 (E6 to E10) and
       on F11.
   * - F17
     - With buffers 100 um apart the register tree was 15 to 16 buffers deep,
       and G10's worst paths launched 4.8 to 5.2 ns after ``clk_core``.
     - high
     - Buffers 350 um apart (CT2), 6 to 7 levels. The flow now builds the
       core clock's top levels as an own trunk in the bands
       with a tap at each channel mouth, and the tap groups are balanced
       after the tree (trial t6, flow/clock_trunk.tcl and
       flow/clock_balance.tcl).
     - Own clock-tree check
     - Insertion 3.106 ns against 2.50 (slow), 1.525 against 1.30 (fast),
       skew 1.209 and 0.694 ns (F11 own check, open). The latest sink is
       the clock pin of ``u_cmc.u_hist6.u_sram`` (read on F11's final
       database), which the channel exits moved behind ten delay buffers
       sized for its leaf's old place (traced on F10E5, whose tree F11
       repeats). With the trunk, routed before any ECO (F12): 2.742 and
       1.364 ns, skew 0.703 and 0.424 ns, still open; the east band's full
       vertical Metal4 makes the trunk detour. Layout F19, finished by
       main's flow with the trunk: 3.020 and 1.419 ns, skew 1.039 and
       0.520 ns, gated groups' spread 0.400 (met) and 0.263 ns (F19 own
       check, open).
   * - F18
     - The ``clk_core`` pin drives 242 fF of wire from the south edge to the
       tree's root, so the clock reaches the first tree buffer 0.99 ns after
       the port.
     - high
     - An ``sg13g2_buf_16`` just inside the core at each clock pin takes the
       wire over once the tree is built (from F10).
     - Own clock-tree check
     - The pin presents 22.7 fF at slow (F11 hand-off), and S13's paths
       leave the root buffer 0.20 ns after the port. The insertion target is
       still missed (F17).
   * - F19
     - At the platform's target density of 0.65 the placer packed the CMC
       into the middle of the east band, and repairs there legalized 76 to
       277 um away (G9, G10).
     - medium
     - Target density 0.60 (P19). At 0.55 two placements read -0.864 and
       -0.886 ns (P20, P21).
     - Placement and global-route timing
     - Placed -0.257 ns on F9 (P19). F10, with the fitted layer RC, read
       -1.584 ns placed before sizing (P22) and -0.753 ns after global
       route's repair (G12).
   * - F20
     - P14 missed the placed bound at -0.625 ns. Synthesis merged the lanes'
       one-hot selects into a binary select, and the CMC squares used the
       generic multiplier.
     - high
     - RTL change 2579e45 (a kept select copy per 12-bit field, folded
       squares) and sizing after placement.
     - Placement and sign-off timing
     - Placed -0.257 ns on F9 (P19). Lanes +0.402 ns, CMC squares
       +0.636 ns (S13). Small netlist changes moved the worst placed path by
       up to 1 ns (P15, P16, P18), so one placement's figure is no margin.
   * - F21
     - The flow's constraints hold ``test_mode`` at 0, so the reset bypass of
       the shift mode is never timed, and placement's repair left five
       ``sg13g2_buf_1`` on the ``rst_core_n`` net, each driving 110 to 215 fF.
     - high
     - The flow's constraints leave ``test_mode`` free from F10 on, so
       placement and every repair time the bypass.
     - Sign-off slack in ``shift``
     - Recovery from ``rst_core_n`` meets with +0.053 ns at
       ``u_env.entry_current[30]`` (S13), since round 5 of the timing ECO
       reads the constraints after the extracted parasitics (from E10 on
       F10). Setup from ``rst_ring_n`` meets with +0.754 ns (S13).
   * - F22
     - No timing repair runs after routing, and weak cells drive long wires.
     - high
     - A timing ECO after routing in five rounds, each on a fresh
       extraction (E6 to E10 on F10). See "MPE specification", section
       "Timing ECO after routing".
     - Sign-off slack and electrical
     - Setup met in every mode and corner, the closest +0.029 ns at
       ``u_cmc.u_hist6.rdata[61]`` from its SRAM output in ``func`` and
       ``bist``. ``res_ready`` into ``u_results.res_data[10]`` meets with
       +0.152 ns. No slew, capacitance or fanout miss, the largest
       capacitance 59.79 fF against 64 fF at
       ``u_cmc.u_hist5.u_sram/A_DOUT[60]`` (S13).
   * - F23
     - Clock pins of ``u_cmc.u_hist1.rdata`` see 310.2 ps of slew at typ
       against 150 ps.
     - medium
     - The third timing ECO round puts a buffer beside each register clock
       pin with over 0.170 ns of slew at slow.
     - Sign-off clocks
     - No pin over, the highest 114.7 ps at ``u_cmc.u_hist3.rdata[29]``
       (S13). Port-register skew passes (0.344 ns, S13).
   * - F24
     - Every register behind a clock gate took its source's new value in the
       bench, because Verilator orders a clock written through a virtual
       interface after the registers that it triggers.
     - high
     - The bench's clocks toggle in module processes.
     - Sign-off bench and gatesim
     - pass (S13)
   * - F25
     - Mutant 13 (the BIST enable held high after a finished run until
       ``run`` is cleared) survives. It keeps ``A_BIST_EN`` high only while
       the core is in reset and the memory enables are low, so no port or
       macro content shows it. Sign-off set mutant 15 aside (a clock gate's
       test enable stuck at 0), since it shows only when ``test_se`` rises.
     - low
     - None.
     - No test for either. The scan shift simulation would exercise the test
       enable but runs only on the unmutated netlist.
     - 29 of 30 and 20 of 20 in control (S13).
   * - F26
     - In an RTL simulation that starts from random register values with the
       reset already low, a CMC channel whose clock gate stays closed keeps
       its random count, because the simulator sees neither a falling reset
       edge nor a clock edge at that register.
     - low
     - None. The count's reset is asynchronous, so silicon and the netlist
       models, which act on the reset's level, are not affected.
     - No test runs the RTL from random register values.
     - Gatesim from three random starts passes (S13).
   * - F27
     - The design is about 2.6 times the requirements' size estimate (76,715
       instances before routing against about 29,000). ``LANES`` = 6
       synthesizes larger.
     - low
     - None. ``LANES`` stays 4.
     - Sign-off size
     - 56,820 cells, buffers and ties aside, against the limit of 87,000
       (S13).
   * - F28
     - The flow's extraction wrote the fast corner at 0.88/1.12 of nominal
       capacitance, because ``adjust_rc`` scales by the new factor over the
       last one that it applied, also across a second extraction in the
       same session. The timing ECO's hold repair and the clock-tree check
       read that SPEF.
     - medium
     - flow/extract.tcl extracts once and scales each corner (cf8364d).
     - F10E4's SPEFs compared net by net with sign-off's, equal within
       0.001 fF at both corners after the fix. No project check compares
       them on every run.
     - F11 was rebuilt from a clean checkout with the fix, so its timing ECO
       read the corrected fast parasitics. Its SPEFs hold the same total
       capacitance (982.2 pF at fast) and resistance as S13's extraction.
   * - F29
     - ``report_check_types -max_capacitance -violators`` left out a
       capacitance miss of 0.17 fF on an SRAM output that the full listing
       shows, so round 4 of the timing ECO did not buffer it (S11).
     - low
     - Round 5 reads the full listing and buffers every driver above 95% of
       its limit.
     - Sign-off electrical
     - 28 of 28, the largest capacitance 59.79 fF of 64 (S13).
   * - F30
     - The first global route overflows in 4 gcells (F10, F11). Each lies in
       a full macro channel under a TopMetal1 strap, and the core mesh's
       Metal5 straps cross the channels although the grid plan keeps them
       out.
     - medium
     - The flow cuts the mesh's Metal5 straps and their TopVia1 arrays out
       of the channels (fd0375a), and the CI floorplan check holds it. A
       Metal3 adjustment of 0.3 was tried and is not in the flow.
     - Global route of F11, trials GR-A, GR-B1, GR-B2; rebuild F13
     - Open: overflow 4 (F11). From F11's prepared database GR-B2 has none
       and ends the stage at -0.816 ns (F11 -0.753); F13, the first layout
       with the cut, was not routed when this was written.
   * - F31
     - 319 of the 331 flip-flops of ``u_results``, 52 of the 64
       ``res_data`` bits among them, stand in the west band and drive their
       east-edge pins across the die, against the floorplan (F11).
     - low
     - None.
     - Sign-off slack (output budgets)
     - Open: output timing meets (S13); counted on F11's final database
       (run record "Channel straps in the flow, and Metal5 over the
       macros").

One more weakness shows in sign-off's path report of F21. S13's report
starts the reset at the clock's arrival at the reference register
(2.259 ns), because the reset's input delay refers to the mean clock
arrival, while its 7.272 ns bound ignores clock latency. The delay from the
pin to the reset pin itself is 4.633 ns against 6.945 ns available, so the
margin of 0.053 ns is set by that start. In S9 and S11 the same start left
the path 0.072 ns short. The flow did not see that miss, because it had
kept the global route's reference register, whose clock arrives 0.12 ns
earlier. Round 5 of the timing ECO (E10) now reads the constraints after
the extracted parasitics, as sign-off does. No test separates the two parts
beyond the sign-off timing that reported them.

Findings in the RTL after the layout
------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 22 17 20

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - C1
     - A core reset asserted up to two ring cycles before the Capture-DR
       edge of a ``BIST_STATUS`` read cleared the fail bits while the TAP's
       synchronized ``done`` still read 1, so a failing run read as passing,
       and the capture could see the fail bits change in its setup window.
     - high
     - The fail bits have no reset. A run clears them 46 core cycles after
       ``done`` falls.
     - ``test=bist_reset`` (core reset 3 to 97 ns before the capture, after
       a run with one faulty macro), fault ``collar_fail_reset``
     - Bench pass. Before the fix the test failed at all eight offsets.
       Layout F19 carries the fix; gatesim passes on its final netlist
       (S17), and S17 leaves only the NW.b1 'tool:' row open (README,
       "Status").

Findings without a covering test
--------------------------------

- The memory enables around an ``A_BIST_EN`` change (R11, V10).
- The credit of 5 at ``LANES`` = 6, which is not built (V1).
- A BIST start during a transfer (V5).
- The tag alias after exactly 8 epochs (V9).
- The exact round-robin order right after a reset (V11, in part).
- The remaining difference between the parasitic estimates (F7).
- The tool faults, beyond the trials that met them (F16).
- Mutant 13 and the set-aside mutant 15 (F25).
- The RTL started from random register values (F26).
