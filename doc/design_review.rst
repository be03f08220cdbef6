MPE design review
=================

The plan of the block was reviewed against the customer's requirements by
reviewers who had no part in writing it. They worked concrete cases through
it step by step and recomputed its budgets, and each fault below was shown
with the case that fails. Each row gives that case, its severity, the fix now
in "MPE interface" and "MPE specification", and the testbench run or flow run
that covers it. Rows R1 to R14 come from the first review and rows S1 to S5
from a second review of the fixed plan.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The die, not the core, was sized at 53%. With flops counted as scan
       flops, 0.65 mm2 of cells and 0.998 mm2 of macros need a 3.1 mm2 core,
       and the planned 2.9 mm2 core started at 56%.
     - high
     - Core sized at 53% with flops counted as scan flops, die = core plus
       30 um on each side.
     - CI floorplan check
   * - R2
     - One channel per macro gave about 50 um each and about 150 usable
       horizontal tracks, while a state or envelope macro alone needs about
       157 exits plus pin access. Stacked SRAMs with 40 um channels have failed
       global route.
     - high
     - Facing pairs share seven channels, about 110 um for state and envelope
       and 90 um for history. The history lane is selected inside its
       channel, and records cross over the macros on Metal5.
     - global-route trial
   * - R3
     - With nothing drawn on TopMetal2 the block fails the kit's minimum
       TopMetal2 density (TM2.c, 25%), so the density rules cannot pass.
     - high
     - Floating TopMetal2 fill outside three 30 um keep-out lanes at the
       chip's strap heights, with the lanes given to the chip.
     - signoff drc, own TopMetal2 spacing check
   * - R4
     - Dumps accepted at edges 0, 3 and 7 put one channel's state write and
       another's state read on the same single-port macro at edge 8, and gaps
       of 5 collide on the envelope macros. A steady burst never shows it.
     - high
     - Dumps accepted only in the first cycle of a free-running slot of
       12/``LANES`` cycles, with fixed read and write phases per macro that
       never meet.
     - testbench run test=gaps
   * - R5
     - With dumps of channel 5 at edges 0 and 6, the second reads the state
       at edge 7, before the first writes it at edge 8. Nothing is in flight
       to forward from, and the first update is lost. The envelope had no
       forwarding.
     - high
     - Forwarding from every computed but unwritten result, write-launch
       registers included, in the loop and the envelope (widened by S1).
     - testbench run test=near
   * - R6
     - The envelope addressed by (epoch parity, channel) with add-into-read
       makes epoch 2 add onto the totals of epoch 0.
     - high
     - A last tag per channel. A new tag starts from the last epoch's entry,
       and the same tag adds to this epoch's (widened by S4).
     - testbench run test=near
   * - R7
     - All 32 channels change flags in one epoch. 32 CMC records and 10 or 11
       loop records compete for 32 port cycles with no queue, and about 11
       records are lost.
     - medium
     - A 32-bit pending vector, and one CMC record with the current flags sent
       round-robin whenever the port is free of loop records.
     - testbench run test=cmc
   * - R8
     - A stall decided from the channel in ``meas_data`` makes ``meas_ready``
       combinational, with 7.272 - 3.3 - 3.3 - 0.22 = 0.45 ns for about
       0.9 ns of logic.
     - high
     - ``meas_ready`` from a flop, with a holding register behind the port.
     - signoff timing, testbench run test=cmc
   * - R9
     - A ring update loaded at edge 2 of a dump makes the combine take bins 3
       and 6 for lanes ordered for bins 4 and 7, and a gain change between
       edges 5 and 7 mixes two sets of gains.
     - medium
     - A dump keeps the configuration it was accepted with, and a new one
       applies from the next accepted dump.
     - testbench run test=ring
   * - R10
     - With a toggle handshake a core reset alone after an even number of
       updates leaves the core on defaults while the ring holds programmed
       values, and after an odd number it reloads them.
     - high
     - Request and acknowledge handshake, and after either reset the core
       reloads the ring's configuration once before its ports open.
     - testbench runs test=core_reset, test=ring_reset
   * - R11
     - BIST under traffic leaves the CMC sums at twice the true value (mean
       2,000 for a steady 1,000) and lets ``A_MEN`` overlap an ``A_BIST_EN``
       change.
     - medium
     - BIST holds the functional logic in reset, and each collar keeps both
       memory enables low for a cycle around an ``A_BIST_EN`` change.
     - testbench run test=bist
   * - R12
     - Gate simulation starts the macros with random contents, and the first
       dump of channel 7 after reset reads a random 128-bit state.
     - high
     - Per-channel valid bits in flops stand in for a clearing sweep, and the
       window keeps a sample count per channel.
     - signoff gatesim
   * - R13
     - 16 chains of 450 hold 7,200 flops. ``LANES`` = 6 adds 150 to 250 and
       overflows them, and adding chains later changes the pin list.
     - medium
     - 20 chains (``test_si[19:0]``, ``test_so[19:0]``) of at most 450 flops,
       chain 19 for the ring domain.
     - own scan shift simulation, CI floorplan check
   * - R14
     - The cycle ending at edge 8 carried the accumulate, the merge and a 1.1
       to 1.3 mm crossing, about 5.5 of 7.05 ns, with no spare cycle for the
       8-cycle latency.
     - medium
     - Bins ``i`` and ``j`` first in every lane and ``e`` registered at
       ``A+3``, so the accumulate lands at ``A+6`` and the crossing has a
       cycle of its own, with the macro phases unchanged.
     - placement timing, signoff timing, testbench run test=workload
   * - S1
     - With two dumps of one channel one slot apart, the later one reads at
       its ``A+2``, before the earlier one writes at its ``A+7``. By the later
       one's accumulate the earlier result is already written and gone from
       the pipeline, and its update is lost.
     - high
     - Forwarding from every older result whose write comes after the dump's
       read, newest first, matched on the macro address and held until the
       dump's own update, in the loop and the envelope.
     - testbench run test=near
   * - S2
     - One channel cannot be restarted without resetting all 32.
     - medium
     - A per-channel restart command (``restart``, one bit a channel) in the
       ring update register.
     - testbench run test=ring
   * - S3
     - Nothing stops dump intake while results are stalled, so loop records
       can be lost.
     - high
     - ``dmp_ready`` only while fewer than four loop records were outstanding
       just before the phase-0 cycle, at ``LANES`` = 4. The count for each
       ``LANES`` is in "MPE interface", section "Slots".
     - testbench run test=backpressure
   * - S4
     - Envelope entries addressed by epoch parity are wrong after a skipped
       epoch, when the other entry holds an epoch two or more back.
     - high
     - A valid bit and tag per entry. The last epoch's entry is used only
       with a tag one less, otherwise the dump starts from zero and the last
       epoch reads as empty.
     - testbench run test=near
   * - S5
     - A ring reset can change the configuration data while the core captures
       it.
     - medium
     - The held data has no asynchronous reset. Defaults are loaded
       synchronously after the ring reset while the request is low, then sent
       by the normal transfer.
     - testbench run test=ring_reset

Review of the interface specification
-------------------------------------

"MPE interface" was then read by a reviewer who had no part in writing it,
against the requirements and the plan, with concrete timelines. Each fault
below was fixed in the specification before the testbench was written.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - At ``LANES`` = 6 the credit "fewer than four, counting the new dump"
       accepts three dumps in ten cycles, so a burst takes 104 cycles.
     - high
     - Credit of 4 at ``LANES`` = 4 and 5 at ``LANES`` = 6, counted just
       before the phase-0 cycle.
     - testbench run test=workload (burst_cycles)
   * - V2
     - At ``LANES`` = 4 the credit reached 96 cycles only with ``res_ready``
       in the ``dmp_ready`` path across the die.
     - low
     - The count is taken from registers only.
     - placement timing
   * - V3
     - The moment of the envelope entry choice was not given, so a second
       dump of one epoch could start from zero and lose the first.
     - medium
     - Entry choice, tag and valid bit decided at acceptance, in order.
     - testbench run test=near
   * - V4
     - A second ring update could reach the core while an envelope request
       was still being applied.
     - medium
     - The core acknowledges only after the whole apply, so ``busy`` covers
       it.
     - testbench run test=ring
   * - V5
     - A core reset or BIST start during a transfer repeated or dropped its
       commands, depending on timing.
     - medium
     - A reload after a core reset or BIST applies configuration fields only.
     - testbench run test=core_reset
   * - V6
     - A ring reset during a capture: the outcome of the cut transfer was not
       given.
     - medium
     - The update register has no reset; a cut transfer applies completely or
       not at all, and the defaults follow.
     - testbench run test=ring_reset
   * - V7
     - The first ring access after a ring reset had no defined outcome.
     - medium
     - Logic acts first at the third edge; the defaults load there and
       commands count from the next edge.
     - testbench run test=ring_reset
   * - V8
     - A core reset during BIST left ``done`` low for ever.
     - medium
     - With ``run`` still set, BIST starts again when the reset ends.
     - testbench run test=bist
   * - V9
     - The envelope text contradicted its pseudo-code, and the 3-bit tag
       aliases after a gap of exactly 8 epochs.
     - low
     - Text matched to the code; the alias is stated and the processor
       restarts a channel after a gap of 7 or more epochs.
     - testbench run test=near
   * - V10
     - The rule on ``A_BIST_EN`` changes cannot hold when a reset ends a run
       at once.
     - low
     - The rule is stated with that exception.
     - testbench run test=bist
   * - V11
     - The round-robin start after a reset was undefined.
     - low
     - The search starts at channel 0.
     - testbench run test=cmc


Findings from the flow runs
---------------------------

These two faults were found by the flow runs recorded in runs/, not by a
reviewer. The floorplan change for F1 has not yet had an independent review.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The macros block Metal2 and Metal4 across the column's full width, so
       a net with pins in two channels has no vertical route inside the
       column. With the placer free to fill half of each channel, 1,793 nets
       had pins in two channels and global routing stalled at about 7,000
       overflows.
     - high
     - Each channel is an exclusive region for global placement that holds
       only its macros' wrappers. 214 such nets remain, and global routing
       still overflows (open).
     - runs G2 and G3, CI floorplan check (channel density)
   * - F2
     - With no logic in the channels, the CMC history read gathers one
       16-bit lane from macros at four heights across the die in one cycle
       after a single select register, and misses by 2.09 ns after the clock
       tree.
     - high
     - Each macro has its own decoded lane select and picks its lane at its
       channel mouth, so that only an OR of four pair lanes crosses the band
       (-0.11 ns after the tree). The block's setup is not yet met.
     - runs P10, C3, P12 and C5
