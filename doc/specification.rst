MPE specification
=================

The multipath estimation array (``mpe``) is one flat block in IHP SG13G2 that
serves all 32 tracking channels of the receiver. It runs on a 137.5 MHz core
clock and a 20 MHz ring clock, holds 13 single-port SRAM macros and is planned
at about 29,000 instances as placed. What is seen at its ports, in the ring
registers and in its records is specified in "MPE interface". This document
describes how the block is built to meet it.

The sizes and budgets below were first derived from the kit's LEF and
Liberty files and from our first size estimate. Where a run has since
measured a figure, the text gives the measured one and names the run. The
release's layout is F11 (RTL 2579e45), its whole sign-off run is S13, and
the project's own checks on it are named "F11 own check". The newest
layout is F19, of the RTL with the BIST fail-bit fix (826c198), built by
the flow of e47a251; its sign-off run is S17 and its own checks are named
"F19 own check". Both meet setup and hold in every mode and corner at
sign-off, but the block is not signed off (see `Open points`_). The outline was fixed at RTL freeze from the
synthesized netlist, and the runs are recorded under runs/.

Design overview
---------------

A dump enters on the west edge, its twelve bins are reduced to
early-minus-late power in ``LANES`` bin lanes, and the strobe discriminator
feeds the channel's code loop filter and the envelope monitor. Measurements
enter on the east edge and feed the code-minus-carrier (CMC) statistics. Loop,
CMC and envelope records leave on the east edge. ``LANES`` in ``mpe_pkg`` is
4. A slot is then three cycles long and each lane owns three bins.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Function
   * - Dump intake
     - ``mpe_intake``
     - One 608-bit register along the west pins, loaded through a clock gate
       in phase-0 cycles while ``dmp_ready`` is high. ``dmp_ready`` is a flop
       output, and no logic lies between the pins and the register.
   * - Bin lanes (x4)
     - ``mpe_lane``
     - Lane l owns bins 3l to 3l+2 and forms ``D(b)`` for one bin a cycle in
       two register stages, taking bins ``i`` and ``j`` first.
   * - Discriminator
     - ``mpe_disc``
     - Selects ``D(i)`` and ``D(j)`` from the lanes and registers
       ``e = 2*D(i) - D(j)``.
   * - Code loop filter
     - ``mpe_loop``
     - Gain products, the one-cycle accumulate with forwarding, the state in
       ``u_state_lo`` and ``u_state_hi``, and the loop record.
   * - Envelope monitor
     - ``mpe_env``
     - Per-bin envelope in ``u_env0`` to ``u_env2``, with the valid bit and
       tag of each entry in flops.
   * - CMC statistics
     - ``mpe_cmc``
     - Measurement intake (input register, a register for the clipped
       code-minus-carrier sample, and a two-entry queue behind the
       flop-driven ``meas_ready``), the 256-epoch window in ``u_hist0`` to ``u_hist7``, and
       each channel's sums, count and flags in flops.
   * - Results
     - ``mpe_results``
     - Record queue, pending vector with round-robin CMC selection, and the
       priority merge into the ``res_data`` output register.
   * - Register ring
     - ``mpe_ring``, ``mpe_cfg_sync``
     - Ring shift and update registers in the ring domain, and the transfer
       of the configuration to the core by request and acknowledge.
   * - TAP and BIST
     - ``mpe_tap``, ``mpe_bist``, ``mpe_bist_collar`` (x13)
     - TAP on ``clk_ring``, the core-speed March C- sequencer, and one collar
       per macro that launches the pattern, compares the read data and keeps
       a sticky fail bit.
   * - Wrappers
     - ``mpe_sram_64x64``, ``mpe_sram_256x64``, ``mpe_clock_gate``,
       ``mpe_sync``, ``mpe_reset_sync``
     - The only modules that instantiate kit cells and macros. Each SRAM
       wrapper registers ``A_DOUT`` with no logic in between, holds the
       macro's collar and ties ``A_DLY`` to 1.

The data flow sets the floorplan. The 576 bin bits run from the west pins
straight into the intake register, and each lane sits beside the quarter of
the west edge that carries its bins. Prompt, channel and tag enter at
mid-height, where the discriminator, loop and envelope logic sit beside the
state and envelope macros. Their records cross the macro column on Metal5,
over the macros, to the results unit in the east band. The CMC and results
logic and their pins sit in the east band at mid-height, and the history
macros take both ends of the column with their channels opening east.

Pipeline and latency
--------------------

The edge-by-edge pipeline at ``LANES`` = 4 is given in "MPE interface",
section "Pipeline". A dump's loop record must be on ``res_*`` at ``A+8`` at
the latest (goal ``bench_max_disc_latency``, at most 8). We meet this with no
spare cycle. Each lane reduces bins ``i`` and ``j`` first, so ``e`` is
registered at ``A+3``, and the gain products take two cycles after it. The
accumulate then lands at ``A+6`` and the cycle from ``A+6`` to ``A+7`` carries
only the output shift, the record's crossing and the merge.

.. list-table::
   :header-rows: 1

   * - Cycle (edges)
     - Work
     - What bounds it
   * - to ``A``
     - pins to the intake register
     - 2.35 ns input window (see `Port budgets`_)
   * - ``A`` to ``A+1``
     - squares of pass 0, summed in pairs, and the state and envelope
       addresses launched
     - lane beside its pins
   * - ``A+1`` to ``A+2``
     - ``D`` of pass 0 and squares of pass 1, read address sampled by the
       macros
     -
   * - ``A+2`` to ``A+3``
     - ``D`` of pass 1, bin select and ``e``, read data captured
     - lanes up to about 750 um from the combine, ``A_DOUT`` at 5.46 ns
   * - ``A+3`` to ``A+4``
     - last pass, partial gain products, loop state selected from the read
       data or the forwarded result
     - state channel to the west band
   * - ``A+4`` to ``A+5``
     - ``p1`` and ``p2``, ``N + R``, envelope ``v`` and start values with
       forwarding
     - 64-bit add
   * - ``A+5`` to ``A+6``
     - ``R'`` and ``N'`` and the envelope sums into the write-launch
       registers, the record's fields into the record register
     - longest expected path
   * - ``A+6`` to ``A+7``
     - macros written, ``out`` shifted from ``N'``, record crosses the column
       into the ``res_data`` output register
     - 1.1 to 1.3 mm on Metal5
   * - ``A+7`` to ``A+8``
     - record on ``res_*``
     - 2.9 ns output budget

Each cycle has 7.272 - 0.22 = 7.05 ns. A scan flop's clock to output (about
0.45 ns at slow with the 5% derate) and setup (about 0.36 ns) leave about
6.2 ns for logic and wire. The three cycles we expect to be longest are these:

- The combine, which takes the pass-1 subtraction and the bin select from
  lanes up to about 750 um away at mid-height.
- The accumulate, which adds ``p2`` to ``R`` and ``p1 + p2`` to the
  registered ``N + R`` and drives up to 1 mm of wire to the write-launch
  registers.
- The crossing, with the output shift, 1.1 to 1.3 mm of wire and the
  priority merge.

The loop's state select and the sum ``N + R`` take a cycle each. At
``LANES`` = 4 the result of the slot before is in the forwarding window from
``A+3``, so the state is selected in the cycle after ``A+3`` and ``N + R`` is
formed in place in the cycle after ``A+4``. At ``LANES`` = 6 that result only
lands at ``A+4``, and the select and the sum share the cycle after it.

The output shift runs in the crossing cycle. The loop record register holds
the record's fields and its shift amount, and ``out`` is shifted from ``N'``
in the write-launch register, which holds until the next record as the
record register does. At placement P7 the crossing keeps 2.0 ns of slack
with the shift in it. No macro phase changes with it. Every path inside one
clock is single-cycle, and the design has no multicycle path.

The area-oriented mapping turns every adder into a carry chain of about two
gates a bit, whatever structure the RTL gives it, so a 64-bit sum from flops
alone fills the cycle (placement P6). The sums of the loop (``N + R``, the
accumulate and the gain products), of the CMC stage 7 and of the
discriminator therefore use ``mpe_prefix_add``, a Kogge-Stone adder whose
levels are kept as nets of their own so that the mapping cannot fold them.
Placement P3 read -0.51 ns with the select and ``N + R`` in one cycle. P7,
with the changes above, reads -0.01 ns at the slow corner, and its worst
path is the CMC sample square at stage 5. On F11 the combine meets with
+0.363 ns and the accumulate with +0.539 ns at sign-off (S13).

Throughput
~~~~~~~~~~

A dump is accepted only in a phase-0 cycle, and a slot is 12/``LANES``
cycles. At ``LANES`` = 4 the block takes one dump every three cycles, so a
32-dump burst takes 96 cycles (goal ``bench_burst_cycles``, at most 96). A
loop record is outstanding for eight cycles, from acceptance to its transfer.
Just before the edge that starts a phase-0 cycle, three records are then
outstanding (the dump of three slots back leaves at that edge), and the limit
of four in "MPE interface", section "Slots", admits a dump in every slot.
Intake does not wait while ``res_ready`` is high, and CMC and envelope records
use the two free port cycles of each slot.

``LANES`` is 4 or 6, whichever lands nearer 29,000 instances as placed. At
synthesis ``LANES`` = 4 gives 53,588 cells and ``LANES`` = 6 gives 60,775
(buffers and ties aside, macros included), so we keep 4; both counts are
well over the estimate (see the README and runs/). At 6 the slot is two cycles, four records are outstanding at that
point, the interface's limit is five, and a burst takes 64 cycles with one
free port cycle a slot. ``LANES`` = 3 gives 128 cycles and misses the goal, and the envelope schedule
is not built for it: the RTL supports 4 and 6 only.

The measurement port takes one measurement a cycle while consecutive
measurements go to different history macros, and one every two cycles
otherwise.

Memories
--------

All 13 macros are single-port IHP macros with a BIST port. The
RM_IHPSG13_1P_64x64_c2_bm_bist is 784.48 by 64.36 um and the
RM_IHPSG13_1P_256x64_c2_bm_bist is 784.48 by 118.78 um (kit LEF). Every
signal pin of either lies on one long edge (the south edge in R0) on Metal2,
and the supply pins ``VDD!``, ``VDDARRAY!`` and ``VSS!`` are Metal4 stripes
across the macro. Metal1 to Metal4 are blocked over the macro, and Metal5 is
free.

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Contents
     - Address
     - Word layout
   * - ``u_loop.u_state_lo.u_sram``
     - 64x64
     - rate ``R`` of each channel
     - channel (words 0 to 31, the rest unused)
     - ``R[63:0]``
   * - ``u_loop.u_state_hi.u_sram``
     - 64x64
     - phase ``N`` of each channel
     - channel
     - ``N[63:0]``
   * - ``u_env.u_envk.u_sram`` (k = 0 to 2)
     - 64x64
     - envelope bins 4k to 4k+3 of both entries of each channel
     - entry (tag mod 2) in bit 5, channel in bits 4 to 0
     - bin 4k+j in bits ``[16j+15:16j]``
   * - ``u_cmc.u_histm.u_sram`` (m = 0 to 7)
     - 256x64
     - CMC samples of channels m, m+8, m+16 and m+24
     - the measurement's epoch mod 256
     - channel m+8L in bits ``[16L+15:16L]``, written under the bit mask

The macros are not cleared, and their contents are random after power-up
and after a reset that cut an access short. Flops hold what makes a word
meaningful: a state valid bit for each channel (a channel without it reads a
zero state), the valid bit and tag of each envelope entry, and each channel's
CMC sample count, which lets a history word be read only once 256
consecutive epochs have been written in the current window. A core reset, a
BIST run and a channel restart clear these flops.

State and envelope macros are read at ``A+2`` and written at ``A+7``, on slot
phases 2 and 1 at ``LANES`` = 4, where a read and a write cannot meet. A
history macro is not slot-bound. One measurement holds it for two cycles
(read, then the masked write of the same word), and the next measurement on
that macro waits. Envelope requests and BIST use the macros only while no dump
is in flight. The cycle detail is in "MPE interface", section "Macro slot
schedule".

Because a dump reads at ``A+2`` and the dump of the slot before writes at its
own ``A+7`` (this dump's ``A+4``), the loop and the envelope forward. Each
keeps every older result whose write comes after the dump's read, matches on
the macro address, takes the newest, and holds it until the dump's own update
(row S1 of "MPE design review"). At ``LANES`` = 4 only the dump of the
previous slot can qualify. The forwarding copies stay in the west band, and
the write-launch registers in the channels are only written from the west,
which keeps their outputs inside the channels.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period in ``func`` and ``bist``
     - Period in ``shift``
     - Drives
   * - ``core``
     - ``clk_core``
     - 7.272 ns (137.5 MHz)
     - 40 ns
     - all units except the ring and TAP
   * - ``ring``
     - ``clk_ring``
     - 50 ns (20 MHz), asynchronous to ``core``
     - 40 ns
     - ring shift and update registers, TAP, BIST control register

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``test_se``
     - Use
   * - ``func``
     - 0
     - 0
     - the main mode, all functional paths
   * - ``shift``
     - 1
     - 1
     - scan shift through the 20 chains, every port at 50% of 40 ns
   * - ``bist``
     - 0
     - 0
     - the BIST engine drives the macros' BIST ports at core speed while the
       functional core logic is held in reset

Both resets are asserted asynchronously and released through
``mpe_reset_sync`` (two flops) in their own domain. With ``test_mode`` high
the synchronizer passes the pin straight through, and scan controls both
resets. Each reset is held at least 8 ring cycles. What each reset does alone,
and how the ports reopen, is in "MPE interface", section "Clocks and resets".

Clock gating
~~~~~~~~~~~~

The core clock is gated through ``mpe_clock_gate``, which wraps the latch-based
``sg13g2_slgcp_1`` with its test enable on ``test_se``. All gates are open
during shift. The gates and their enables are these:

- the intake register, enabled by the registered ``dmp_ready``,
- the lane pass registers, enabled while a pass is valid,
- each channel's CMC sums (32 gates), enabled when a measurement of that
  channel is applied (of the 2,048 sum flops, only one channel's 64 change in a
  cycle),
- the results buffers, enabled when a record is written.

Clock plan
~~~~~~~~~~

Both clocks enter on the south edge under the west band (see `Pins`_), the
core clock nearest the macro column. OpenROAD's tree builder builds an H-tree
for each clock from ``sg13g2_buf_16``, with the registers clustered in groups
of at most 8 within 50 um (the kit's fanout limit of 8 holds on clock nets
too) and a buffer every 350 um along the trunk and the branches. The clock
gates (``sg13g2_slgcp_1``, see `Clock gating`_) and the SRAMs hang on a
second tree from the same root, and each gated group gets a tree of its own
below its gate; the builder balances the gated subtrees against the
register tree with delay buffers on the register trunk.

Buffer spacing. A ``sg13g2_buf_16`` driving 350 um of clock wire at the
platform's clock-wire estimate (2.49 ohm and 0.145 fF per um, about 51 fF)
and the next buffer's input switches in 0.15 to 0.21 ns, with a slew of
about 50 ps at the slow corner (CT2's worst path); the slew limit of 150 ps at the clock pins
applies at the leaves, where each buffer drives at most 8 sinks within
50 um. On P18's placement (trials CT1 to CT3, placement estimates) the
register tree's depth and the core clock's insertion were:

.. list-table::
   :header-rows: 1

   * - Buffer spacing
     - Register tree depth
     - Mean / largest insertion (ns)
     - Skew (ns)
     - Worst setup after the tree's repair (ns)
   * - 100 um (C8)
     - 15 to 16
     - 3.599 / 3.910
     - 0.538
     - +0.010
   * - 200 um (CT1)
     - 10 to 11
     - 2.965 / 3.180
     - 0.422
     - +0.031
   * - 350 um (CT2)
     - 6 to 7
     - 2.661 / 2.912
     - 0.509
     - +0.009
   * - 500 um (CT3)
     - 5 to 6
     - 2.602 / 2.920
     - 0.587
     - +0.004

350 um stands. On CT2's worst path the clock reaches the register at
2.59 ns: 0.68 ns from the port to the first tree buffer (the port's driver
and about 0.13 pF of wire), 0.66 ns in the four delay buffers that balance
the gated subtrees and the register tree's root, and 1.26 ns in the seven
levels of the tree.

Root buffers. The tree builder leaves each clock port to drive the wire from
its pin to the first tree buffer, which is 1,450 um long for ``clk_core`` on
F9 (242 fF, 0.62 ns at slow behind the port budgets' ``sg13g2_buf_2``). Once
the tree is built, an ``sg13g2_buf_16`` is placed just inside the core at
each clock pin and takes that wire over (flow/clock_root.tcl). On F9's tree
this took the mean register clock arrival at slow from 2.68 to 2.40 ns with
placement parasitics. Placed before the tree, it led the builder to hang
108 loads on one delay net, so it stays a step after the tree.

Targets. The clock-tree check (``make check-clock-tree``, part of the
project's own checks) measures them on the final layout with extracted
parasitics, in a session for each corner, and fails over them:

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow
     - Fast
     - Derived from
   * - Largest insertion, register and macro clock pins
     - 2.50 ns
     - 1.30 ns
     - under half the 5 ns of the first trees (G10), so that the port budgets, which count from the mean arrival, keep their share of the cycle
   * - Skew over all sinks (spares aside)
     - 0.60 ns
     - 0.35 ns
     - hold on scan paths: a flop's clock to output at fast (about 0.15 ns) plus the shortest scan wire, less hold time, 5% OCV on the part not shared and the 0.05 ns uncertainty
   * - Spread of the gated groups' mean arrivals
     - 0.40 ns
     - 0.25 ns
     - the same hold budget between neighbours in different groups
   * - Port registers, farthest from their mean
     - 0.40 ns
     - 0.25 ns
     - the port-register bar of 3% of the period or 500 ps, less 0.1 ns for what routing adds

Core trunk in the bands. Built whole, the tree builder's trunk ran straight
through the macro column, where no route can take it, and the global-route
stage's channel exits then moved its drivers to the band mouths (141 on
F10), so that the latest sink, an SRAM clock pin, was clocked 3.115 ns
after the port. The core clock's top levels are therefore built in the bands
only (flow/clock_trunk.tcl, before the tree builder): a spine from the root
buffer up the column's west edge, one crossing over the macro nearest the
core's middle to the east band, a root and two half nodes in each band, a
tap for each band row, a tap at each channel mouth serving that half of the
channel, and a tap for each band's clock gates, all ``sg13g2_buf_16``. The
tree builder then runs on the tap nets, the gated nets and the ring clock
alone, with the macro leaves (SRAM clock pins and clock gates) clustered at
most 100 um across (it had clustered them up to 1,569 um apart). Since
nothing then balances the taps against each other, flow/clock_balance.tcl
groups the ungated sinks of each tap and the sinks behind each gate and
puts a chain of ``sg13g2_buf_2`` in front of each early group's tap or gate,
sized to the smaller miss at slow and fast against the group-spread
targets below. This tree (trial t6 of the run records) reads, routed before
any ECO (F12), 2.742 ns largest insertion and 0.703 ns skew at slow, against
3.076 and 1.176 ns for the builder's whole tree (F11); it still misses the
insertion and skew targets, because the east band's vertical Metal4 is full
and the trunk detours (with TopMetal1 open to clock nets, which this
specification does not allow, one global route read 2.604 and 0.510 ns).
On F19, the finished layout of this tree, it reads 3.020 ns and 1.039 ns
at slow with the final stage's extraction (F19 own check).

Scan order. Inside each chain the flops of one clock gate follow each other,
so that only the few steps between groups see the skew between two gated
branches (flow/scan_chains.tcl).

Crossings
~~~~~~~~~

The two domains meet only at the points below. Each crossing path is bounded
by one core period (``set_max_delay 7.272 -ignore_clock_latency`` with
``set_false_path -hold``), which is less than the time the qualifying
synchronizer takes.

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Scheme
   * - configuration (86 bits) and commands (38 bits)
     - ring to core
     - held data, stable while the request or acknowledge is high, qualified
       by the request through ``mpe_sync``; the commands are copied at
       capture and the configuration is loaded straight into the core's
       configuration register in the apply step
   * - request and acknowledge
     - both ways
     - one ``mpe_sync`` each
   * - reload request after a core reset or BIST
     - core to ring
     - level through ``mpe_sync``, answered by a transfer
   * - ``core_open``
     - core to ring
     - level through ``mpe_sync``
   * - BIST ``run``
     - ring to core
     - level through ``mpe_sync``
   * - BIST ``done`` and fail bits
     - core to ring
     - ``done`` through ``mpe_sync``, fail bits held and read as data
       qualified by ``done``
   * - ``rst_core_n``, ``rst_ring_n``
     - pin to each domain
     - ``mpe_reset_sync``

The held configuration has no asynchronous reset. After a ring reset the
update register loads its defaults synchronously while the request is low and
sends them by the normal transfer. The core therefore cannot capture data that
a reset is changing (row S5 of "MPE design review").

The core copies only the commands at capture (38 flops), since the restart
mask drives clock gate enables and the envelope request is used after the
sweep. The configuration fields are read from the held data in the apply
step. That is safe because a ring reset that cuts the transfer loads the
defaults at least 10 ring cycles (68 core cycles) after it asserts, while the
apply step follows capture within about 20 core cycles: the drain waits for
the dump and measurement pipelines only, never for the results port.

The BIST fail bits have no reset either. A core reset clears ``done`` at once,
but the TAP's synchronized copy reads 1 for up to two more ring edges, and a
capture then must still see the fail bits of the finished run. A run clears
them 46 core cycles (more than three ring cycles) after ``done`` falls.

Test
----

Scan
~~~~

The block has full scan with 20 chains (``test_si[19:0]``,
``test_so[19:0]``), at most 450 flops each. Chain 19 holds the ring-domain
flops (about 300) and chains 0 to 18 the core flops, so no chain mixes
clocks. Spare flops are kept out of the chains. The scan ports stand in the
RTL with ``test_so`` driven low and the chains are stitched by location after
global placement. No chain ends on the first stage of a synchronizer. Shift
runs both clocks at 40 ns.

The 19 core chains hold 8,550 flops. Above that the 450-flop limit cannot be
met with 20 chains, and since more chains change the pin list, that case goes
back to review. The synthesized netlist of placement P7 has 8,709 flops,
8,404 in the core domain and 305 in the ring domain. That leaves 146 core
places free (the 19 chains are 98.3% full) and fills chain 19 to 68%. The
history read of placement P12 adds 56 flops to ``u_cmc``, which leaves 8,460
in the core domain and 90 places free. On F11 chains 0 to 18 hold 446 or
447 flops and chain 19 holds 305 (F11 own check). We count
the flops of the netlist by the net on their clock pin, ``clk_ring`` for the
ring domain and the core clock or a clock gate's output for the core. The
counts per unit below are approximate, because synthesis merges equal flops
of different units into one.

.. list-table::
   :header-rows: 1

   * - Unit
     - e427691
     - P7
     - What changed
   * - ``u_cmc``
     - 4,996
     - 4,837
     - window decision a stage earlier, variance in one stage, sample and
       low epoch bits of stages 1 and 2 read back from the launch registers,
       one stage 7 sum register
   * - ``u_env``
     - 1,085
     - 1,090
     -
   * - ``u_loop``
     - 845
     - 826
     - the loop record keeps its shift amount instead of ``out``
   * - ``u_intake``
     - 613
     - 613
     -
   * - lanes
     - 487
     - 487
     -
   * - ``u_results``
     - 450
     - 327
     - three loop buffer entries behind the loop's record register, envelope
       records taken straight from the envelope unit
   * - ``u_cfg_sync``
     - 230
     - 144
     - configuration read from the held data in the apply step
   * - ``u_bist``, ``u_disc``, reset synchronizer
     - 80
     - 80
     -
   * - core domain
     - 8,786
     - 8,404
     -
   * - ring domain
     - 305
     - 305
     -

The storage alone comes to about 5,300 core flops: the intake register (609),
the SRAM read capture (832), the write-launch registers (about 590), the CMC
channel state (2,880) and the envelope valid bits and tags (256). The rest
are pipeline, queue and BIST flops.

TAP and BIST
~~~~~~~~~~~~

The TAP follows the IEEE 1149.1 state machine on ``clk_ring``, with the
instructions ``BIST_CTRL``, ``BIST_STATUS`` and ``BYPASS`` given in "MPE
interface", section "Test access port and memory BIST". Setting ``run``
starts a March C- on all 13 macros in parallel at core speed through their
BIST ports. At ten operations per address over 256 addresses the run takes
2,560 cycles (18.6 us) plus a few cycles to start and end. The 64-word macros
take part for addresses 0 to 63 only. Each collar compares the captured read
data with the expected word two cycles after the read and keeps a sticky fail
bit. It keeps both memory enables low for a cycle on each side of an
``A_BIST_EN`` change.

Floorplan
---------

Outline
~~~~~~~

Utilization is standard cells plus macros over the core, as OpenROAD's
``initialize_floorplan`` and sign-off count it, with each flop counted as the
scan flop it becomes (``sg13g2_sdfrbpq_1``, 16.80 by 3.78 um, 63.50 um2). The
core is sized for 53%. Our estimate is 0.65 mm2 of cells, of which 7,000 scan
flops make 0.445 mm2. The macros take

   5 x 784.48 x 64.36 + 8 x 784.48 x 118.78 = 252,446 + 745,444 = 997,890 um2,

and the core needs (0.650 + 0.998) / 0.53 = 3.109 mm2. The die is W wide and
1.3 W high, and the core is the die less 30 um on each side:

   (W - 60) x (1.3 W - 60) = 3.109 mm2, which gives W = 1,600 um.

On the site and row grid (0.48 and 3.78 um, with the margin rounded to
30.24 um) this gives a core of 1,539.36 by 2,018.52 um (534 rows) and a die of
1,599.84 by 2,079.00 um, at 53.0%.

For the frozen RTL (79c0285) the same derivation from the synthesized netlist
gives a core of 1,696.80 by 2,222.64 um (588 rows) and a die of 1,757.28 by
2,283.12 um (4,012,081 um2) at 53.04%, with the core margin of 30.24 um. The
estimate above counted 7,000 flops where F11's routed netlist has 8,795 in
its scan chains and 209 spare flops (F11 own check). This
outline is fixed: the floorplan step sets these numbers and no longer derives
them, so that a netlist change does not move the die (goal ``die_area_um2``,
at most 4,012,082 um2). It prints the utilization that the netlist gives in
the fixed core (52.48% for the netlist of 2579e45, whose CMC squares are
smaller, F11 own check), and the floorplan check holds the die, the core,
the 1.3 aspect and 53 +- 1% utilization.

Clock tree and repair add about 15 to 20% to the cell area, decap 4% of the
row area and spares about 0.01 mm2. All of them fit in the same outline, which
ends near 60% of the core and about 41% of the row area. On F11 the macros
and the standard cells other than decap fill 60.53% of the core (F11 own
check).

Placement density
~~~~~~~~~~~~~~~~~

Global placement spreads the cells to a target density. At the placement of
the frozen outline the cells fill the west band (497.8 um wide) to 49.4% and
the east band (414.6 um) to 50.2% (P19); the tree, repair, spares and decap
add 7 to 13 points later (G10: 56.6% and 64.0% before decap), the east band
the most, since the CMC's repair is there. The platform's target of 0.65 let
the placer pack the CMC into a cluster at 65% in the middle of the east band
and leave the band's ends nearly empty, so each repair there legalized far
(76 um in G10, 277 um in G9). The target is therefore set a few points above
the bands' mean: 0.60 (P19, -0.257 ns) fills the east band from end to end.
At 0.55 two placements read -0.864 and -0.886 ns (P20, P21) on deep logic
paths of the discriminator and the CMC, so 0.60 stands.

Macro column
~~~~~~~~~~~~

The macros stand in one column in facing pairs. The upper macro of a pair is
R0 with its pins south, the lower one MX with its pins north, and the channel
between them holds both macros' capture and launch registers and collars. The
non-pin edges of neighbouring pairs face each other across a gap of at least
1 um, because the kit's macro layout has Metal2 within 0.02 um of that edge
and Metal4 and NWell on it.

.. list-table::
   :header-rows: 1

   * - Group (from north)
     - Channel height
     - Channel opens
   * - ``u_hist0`` R0, ``u_hist1`` MX
     - 90.72 um (24 rows)
     - east
   * - ``u_hist2`` R0, ``u_hist3`` MX
     - 90.72 um
     - east
   * - ``u_state_lo`` R0, ``u_state_hi`` MX
     - 113.40 um (30 rows)
     - west
   * - ``u_env0`` R0, ``u_env1`` MX
     - 113.40 um
     - west
   * - ``u_env2`` R0, alone
     - 113.40 um
     - west
   * - ``u_hist4`` R0, ``u_hist5`` MX
     - 90.72 um
     - east
   * - ``u_hist6`` R0, ``u_hist7`` MX
     - 90.72 um
     - east

The macros stack to 5 x 64.36 + 8 x 118.78 = 1,272.04 um, which leaves
746.48 um of the core's height. One row per group (26.46 um) is held back to
align each pin edge with the rows, and the remaining 720.02 um is shared
between the channels in the ratio 110 : 90 in whole rows, which gives the
heights above (703.08 um in all). The last 17 um splits between the column's
two ends. The column divides the width beside it in the ratio 6 : 5 between
the west and east bands. The east band carries the CMC's vertical wiring to
all four history pairs, and in global routing at 440 : 270 it needed 1.7 times
the west band's vertical wiring per um beside the lower pairs. On the
synthesized outline of the frozen RTL (core 1,696.80 um wide) this gives a
west band of 497.8 um and an east band of 414.6 um.

Channel routing
~~~~~~~~~~~~~~~

A channel's nets leave it horizontally through its mouth on Metal3 and Metal5.
The technology LEF gives both a pitch of 0.42 um, which is 2.38 tracks per um
each. We count half of Metal3, since pin access to the macros' Metal2 pins and
the channel's cells take the rest, and 85% of Metal5 (the global router's
adjustment of 0.15). That makes 3.21 usable tracks per um of channel height.
The channels carry no Metal5 power straps (see `Grid`_). The platform's
default track script lays the horizontal tracks at 0.48 um, which would cut
this to 2.81 per um. Our flow lays them at 0.42.

.. list-table::
   :header-rows: 1

   * - Channel
     - Nets through the mouth
     - Needed height
     - Usable tracks at its height
     - Used
   * - ``u_state_lo``/``u_state_hi``
     - 292: read data 128, write data 128, addresses 10, enables 3, BIST bus
       17, scan, reset and clock 6
     - 91 um
     - 364
     - 80%
   * - ``u_env0``/``u_env1``
     - 294 (addresses 12)
     - 92 um
     - 364
     - 81%
   * - ``u_env2``
     - 165
     - 51 um
     - 364
     - 45%
   * - history pair
     - 113: per macro a 16-bit lane each way, address 8, enables 3, lane
       select 2, and the shared 23
     - 35 um
     - 291
     - 39%

The state and envelope channels are sized by these tracks, with about 20%
left. The history channels are not. They take the rest of the column's height
and hold two macros' capture registers, lane selects, collars and write hold
cells with pin access from both sides. If the global-route trial shows
overflow at a state or envelope mouth, height moves there from the history
channels. The cells of the fullest channel (state) come to about 25,000 um2,
28% of its area.

The macros block Metal2 and Metal4 across the whole column, so a net between
two channels must leave one channel, run vertically in a band and enter the
other. The global router does not find such detours: with the placer free to
fill each channel to half its area, 1,793 nets of the placement had pins in
two channels (mostly the CMC read gather, repair buffers and shared ties), and
global routing stalled on 10,000 overflows over the macros. The floorplan
therefore makes each channel an exclusive region for global placement that
holds only its macros' wrappers (read capture registers and BIST collars).
All other logic, the write-launch registers included, is placed in the bands,
and the regions are released before repair and legalization so that buffers
can still be placed on nets that run through a channel.

The CMC logic is therefore placed in the east band at mid-height, while the
history capture registers stay in their channels at about 220, 580, 1,700
and 2,050 um. A gather of the old sample beside ``stage4_old`` spanned the
die's height, with its binary select fanned out to all eight macros, and
missed setup by 2.09 ns after the clock tree (C3). We read the old sample in
two steps instead:

- Each macro has four select bits of its own, a one-hot decode of the stage
  2 channel registered at the edge where the operation enters stage 3.
  Channel m+8L sets bit L of macro m.
- Each macro picks its 16-bit lane beside its channel mouth, and the two
  lanes of a pair are ORed there.
- Only the OR of the four pair lanes (16 bits) crosses the band to
  ``stage4_old``.

The lane and pair nets are kept through synthesis, so that the mapping
cannot spread the gather over the macros again. The select bits need no keep
because each decodes a different channel.

Stage 3 also takes the measurement's sample from the write-launch registers,
now under one hit bit per macro. In C3 a 3-bit select drove the 192 sample
and address bits of all eight macros through a buffer tree, which left 0.09 ns
of slack. The low epoch bits are no longer read back from the address launch
registers. These are placed by the macros' address pins at the middle of the
column, and in P11 they went to the west band, so the full epoch is carried
through stages 1 and 2 and decremented there. The count, sums and last epoch are channel registers in the east
band, not macro reads, and keep their one-hot selects of stages 4 and 5.
Together these add 56 core flops (32 select bits, 8 hit bits and 16 epoch
bits).

After the clock tree of P12 (C5) the old-sample path reads -0.11 ns, the
sample and epoch reads keep over 3 ns of slack, and the worst path of the
block is the sample square of stage 5 at -0.47 ns.

Pins
~~~~

West and east pins are on Metal3 (0.42 um tracks) and south pins on Metal2
(0.48 um tracks). The north edge has no pins.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Placement
     - Pitch
   * - west
     - ``dmp_valid``, ``dmp_ready``, ``dmp_data[607:0]``
     - 610
     - bins of lane l on the l-th quarter from the north (504.6 um each),
       prompt, channel, tag and handshake at mid-height
     - 3.13 to 3.50 um in the quarters, 3.0 um at mid-height (7 to 8 tracks)
   * - east
     - ``meas_*`` (98) north of mid-height, ``res_*`` (66) south of it
     - 164
     - 413 um at mid-height
     - 2.52 um (6 tracks)
   * - south
     - ``ring_*`` (5), ``test_*`` (45), clocks and resets (4)
     - 54
     - 272 um under the west band, ending 20 um west of the column
     - 5.04 um (10 tracks)

The 610 west pins use 13% of the 4,806 Metal3 tracks along the core's
height, and the edge is not crowded. The limit on the dump is the input
window, which is why the intake register lies along the pins.

Timing budgets
--------------

Port budgets
~~~~~~~~~~~~

The budgets count from the mean clock arrival at the registers, and the
minimum delay of all ports is 0 ns. In ``func`` and ``bist`` the window left
inside the block is the period less the outside budget and the 0.22 ns setup
uncertainty.

.. list-table::
   :header-rows: 1

   * - Ports
     - Outside
     - Inside
   * - ``dmp_valid``, ``dmp_data`` in, ``dmp_ready`` out
     - 4.7 ns (65%)
     - 7.272 - 4.7 - 0.22 = 2.352 ns
   * - ``meas_valid``, ``meas_data`` in, ``meas_ready`` out
     - 3.3 ns (45%)
     - 3.752 ns
   * - ``res_valid``, ``res_data`` out, ``res_ready`` in
     - 2.9 ns (40%)
     - 4.152 ns
   * - ``ring_*``, ``test_tms``, ``test_tdi``, ``test_tdo``, chain 19
     - 25 ns (50% of the ring period)
     - 24.78 ns
   * - ``test_se``, ``test_mode``, chains 0 to 18
     - 3.636 ns (50% of the core period)
     - 3.416 ns
   * - every port in ``shift``
     - 20 ns (50% of 40 ns)
     - 19.78 ns

The dump window holds a short wire from the pin to the intake register (about
0.3 ns with its input buffer), the scan flop's setup (0.36 ns derated) and up
to 0.15 ns of clock arrival earlier than the mean, which leaves about 1.5 ns.
``dmp_ready`` comes from a flop beside its pin and spends about 0.8 ns of its
2.352 ns. Because the minimum input delay is 0 ns, an intake register whose
clock arrives later than the mean needs hold delay on its input. The tree
keeps the 608 intake flops close to the mean arrival to avoid that. A
``meas_ready`` decided from ``meas_data`` would have 7.272 - 3.3 - 3.3 - 0.22
= 0.45 ns for its logic, which is why it comes from a flop (row R8 of "MPE
design review").

Wire parasitics
~~~~~~~~~~~~~~~

The flow estimates wires with a resistance and capacitance per um for each
routing layer and corner that we fit to sign-off's extraction of a routed
layout of this block (``make layer-rc``, a least-squares fit over about
20,000 routed nets of F9 against S5's SPEF). The platform's own values give
Metal5 0.086 fF/um, while sign-off extracts 0.22 fF/um there, so a net that
crosses the macro column on Metal5 read half its load in the flow and was
neither buffered nor sized for it (S5: -2.533 ns on such a net).

.. list-table:: Fitted wire parasitics (F9, S5)
   :header-rows: 1

   * - Layer
     - Capacitance, slow (fF/um)
     - Capacitance, fast (fF/um)
     - Resistance (ohm/um, vias included)
   * - Metal2
     - 0.184
     - 0.145
     - 2.41
   * - Metal3
     - 0.179
     - 0.141
     - 1.19
   * - Metal4
     - 0.197
     - 0.155
     - 0.89
   * - Metal5
     - 0.220
     - 0.173
     - 0.80

The routed database is extracted by OpenRCX with the kit's rules, the
technology LEF's via resistances (20 ohm for Via1 to Via4, where the
platform's layer settings store 2 ohm) and the capacitance scaled by 1.12
at slow and 0.88 at fast. On F9 this reproduced sign-off's setup and hold
figures of S5 to the picosecond, so the timing ECO after routing repairs
against the same parasitics that sign-off reads.

Timing ECO after routing
~~~~~~~~~~~~~~~~~~~~~~~~

The route stage ends with eight rounds of repair on the routed database,
each on a fresh extraction of the round before (flow/timing_eco.tcl). Every
round legalizes only the cells that it added, resized or moved, with every other
cell locked, into room made by taking out decap cells around them (in 10 um
bins, up to 30 um away, twice the changed cells' area; decap stays far above
its 4% of the row area), takes the wires off the nets that changed, routes
globally for fresh guides and finishes with the detailed router and the
antenna rounds.

- Round 1 repairs slew and capacitance, then setup by sizing, hold, and
  setup with buffers.
- Round 2 removes every chain of three or more single-fanout buffers that
  the resizer's setup repair left (on F10 a chain of 39 put 7 ns in front
  of one XOR input) and repairs by sizing only.
- Round 3 treats what the resizer cannot see, since it estimates a net again
  from placement once it works on it. A register clock pin above 0.170 ns
  or an SRAM input above 0.500 ns at slow (macro limit 0.595 ns, sign-off's
  clock-pin bound 150 ps at typical) gets a buffer of its own beside the
  pin. Then each register that still misses setup, while its own paths have
  time to spare, gets its clock delayed by a cell at its clock pin, the
  first of ``sg13g2_buf_1`` and ``sg13g2_dlygate4sd1_1``, ``sd2`` and
  ``sd3`` that gives it 50 ps of setup and keeps hold and its own paths.
  On F10 every setup miss after round 2 was of this kind (35 registers in
  the CMC, 2.6 ns or more to spare after them).
- Round 4 puts a buffer after each driver over its capacitance limit on the
  routed wire (beside the pin of an SRAM output, halfway to the loads of a
  cell) and repeats round 3's steps. A delay cell may then leave hold up to
  150 ps short, which the hold repair that follows mends.
- Round 5 reads the constraints again after the extracted parasitics, so
  that each port budget counts from the register that sign-off picks as
  nearest the mean clock arrival on the routed layout. The global route's
  constraints keep the register picked on that stage's estimates, which for
  ``rst_core_n`` arrived 0.12 ns earlier. It buffers every driver within
  5% of its capacitance limit, then repeats round 4's steps.
- Round 6 (flow/collar_cones.tcl) gives every driver of a pin within 5% of
  its slew limit the next drive strength of its function, or a
  ``sg13g2_buf_4`` beside it where the library has none. It then moves each
  BIST collar's compare gates into its channel. Flat synthesis leaves them
  unnamed, so the channel regions, which keep the wrapper cells by path,
  leave them to the bands, while the capture registers and the fail
  flip-flop stand in the channel. The round takes the fail flip-flop's D
  fan-in up to registers and macros, keeps the gates that load nothing but
  the cone, and puts each at the mean of its nets' other pins in the fail
  flip-flop's channel, repeated 60 times with every other cell fixed. Pins
  in the bands and other channels do not pull (the clear signal's and the
  functional loads' pins drew a first form's last gates up to 500 um away).
  A place inside a macro goes 6 um out over the nearest edge where no macro
  lies within 5 um, since abutting macros leave gaps under a row high. It
  makes no timing repair, since the moved gates' nets keep their old
  parasitics until they are routed again.
- Round 7 repairs on the extraction of round 6's routes. The move
  lengthens the nets that the cone gates share with logic left in place
  (the BIST clear signal's buffers, capture register outputs that also
  feed the bands), so round 7 takes round 5's steps again and, before its
  sizing, gives the drivers of pins within 5% of their slew limit the same
  treatment as round 6.
- Round 8 mends what round 7's own wires leave: a net that round 7 routes
  again beside a driver near its limit adds coupling to it. On the
  extraction of round 7's routes it buffers every driver within 5% of its
  capacitance limit and steps up the drivers of pins within 5% of their
  slew limit, as round 7 does, and repairs timing only if that made a setup
  or hold miss.

SRAM read and write
~~~~~~~~~~~~~~~~~~~

The kit's slow Liberty gives 5.15 ns from ``A_CLK`` to ``A_DOUT`` at the
smallest load and slew, about 5.2 ns at the capture flop's load and a
realistic clock slew, and 5.46 ns with the 5% derate. The read then leaves

   7.05 - 5.46 - 0.36 (setup) - 0.10 (clock skew, estimate) - 0.05 (wire)
   = 1.08 ns.

``A_DOUT`` therefore goes into a register in the channel with no logic in
front of it. On F11 the closest read, ``u_cmc.u_hist6`` into
``rdata[61]``, meets with +0.029 ns at slow (S13). It is the block's worst
setup path, and that macro's clock pin is the latest core-clock sink (see
`Open points`_).

Writes have setup to spare (the ``A_DIN`` setup is negative at slow), but
``A_DIN`` and ``A_BM`` need 1.05 ns of hold at slow and 0.41 ns at fast, and
``A_ADDR`` 0.85 ns. Write data, masks and addresses are therefore launched
from registers in the channel, and hold is repaired at those roots. A
launch flop gives about 0.26 ns of clock to output at slow. A root then needs
about 0.9 ns more with uncertainty and skew. That is two
``sg13g2_dlygate4sd3_1`` (about 0.51 ns each at slow, derated early). With
about 550 roots (128 state, 192 envelope, 20 per history macro, and the
addresses) this adds about 1,100 delay cells to the instance count. A CMC
sample is launched once per macro and copied to all four lanes, and the bit
mask picks the lane. A history macro thus has 20 roots for its 128 data and
mask pins.

Power
-----

Grid
~~~~

The block's grid uses Metal5 and TopMetal1. The block draws nothing on
TopMetal2 except floating fill. Supply enters at five taps per rail on
TopMetal1, at (25%, 20%), (75%, 20%), (50%, 50%), (25%, 80%) and (75%, 80%) of
the die's width and height, with VSS beside VDD, under the chip's TopMetal2
straps. The taps are the block's only supply pins, and the IR analysis feeds
there.

- TopMetal1 carries vertical VDD and VSS straps, 5 um wide and 5 um apart,
  in pairs at a pitch that divides a quarter of the die width into whole steps
  near 80 um (80.0 um at the estimate). A VDD strap then runs at 25%, 50% and
  75% of the die width, where the taps go, with its VSS strap beside it.
- Metal5 carries horizontal VDD and VSS straps, 2 um wide, a pair every 40 um
  over the bands. Over each macro a finer Metal5 grid (15 um pitch) crosses
  its ``VSS!`` stripes and both kinds of VDD stripe: ``VDD!``, which reaches
  38.8 um from the pin edge, and ``VDDARRAY!``, which starts 45.5 um from it.
- The channels carry no Metal5 straps, since those would take about 15% of
  the channels' Metal5 tracks. Their rows, like all others, join TopMetal1
  through via stacks where the Metal1 rails cross it.

IR drop
~~~~~~~

The requirement is 2% per rail at 1.25 times the epoch-burst power. The
workload runs back-to-back bursts with all lanes busy and a history write
every cycle, which is the burst power. Static drop is linear in current, and
the requirement becomes 2% / 1.25 = 1.6% at the workload's power. That is the
specification's limit, 19.2 mV at 1.2 V. It is
the block's share from its taps down, and the chip's drop above the taps adds
to it.

Our estimate of the workload is 70 to 90 mW. At 90 mW each rail carries
75 mA. Each of the four outer taps feeds 20.5% of the die (15.4 mA), and its
farthest point is 738 um away, at the west edge at mid-height, where the
densest logic is. The straps above give 0.021 x 80 / 5 = 0.34 ohm a square
upward and 0.103 x 40 / 2 = 2.06 ohm a square across, 0.83 ohm a square as
their geometric mean. A disc fed at its centre then drops

   15.4 mA x 0.83 / (2 pi) x (ln(738 / 2.5) - 0.5) = 10.6 mV, or 0.88%,

and the rails and via stacks add well under 1 mV. This leaves the limit
about 1.8 times the estimate, for the uneven load and for a workload above
90 mW. Under the kit's limit of 15 mA per um a 5 um TopMetal1 strap may carry
75 mA, the whole rail, against about 15 mA from a tap.

On F11 sign-off's workload on the final netlist with extracted parasitics
draws 106.98 mW, above the estimate, and the worst static drop is 0.70%
(8.46 mV) on VDD and 0.67% (7.99 mV) on VSS (S13). The limit is about 2.3
times the larger drop.

Decap, spares and fill
~~~~~~~~~~~~~~~~~~~~~~

Decap fills at least 4% of the row area. The rows cover about the core less
the macros, 3.109 - 0.998 = 2.11 mm2, and decap takes about 0.084 mm2, some
6,600 ``sg13g2_decap_8``. It goes in before detailed routing. On F11 decap
covers 31.49% of the row area (70,648 cells, F11 own check).

A spare group is two NAND2, two NOR2, an inverter, a MUX2, an AOI and a scan
flop (125 um2), with inputs tied and kept out of the scan chains. The count
needed for 1% of 29,000 instances is 37 groups, but the distance rule asks for
more. On a grid of pitch px by py the farthest point from a group is at the
centre of a grid cell, sqrt((px/2)^2 + (py/2)^2) away. We place groups after
global placement on this grid:

- west band, 3 columns by 10 rows at 156.0 by 201.9 um, farthest point 128 um,
- east band, 2 columns by 10 rows at 143.5 by 201.9 um, farthest point 124 um,
- four groups along each of the seven channels, 196.1 um apart, farthest point
  113 um in the state and envelope channels.

That is 78 groups (624 cells, 2.2% of the instances, 0.01 mm2), with at least
22 um left for legalization against the 150 um rule. The placement check
measures the distance from every flop.

The flow (flow/spares.tcl) places the groups on a square grid instead, with
a pitch of 135 um that keeps every point within 135 um of a group measured
along x plus y, and adds a group at any flop beside the macros that the grid
leaves out of reach. On F11 that gives 209 groups (1,672 cells, 2.15% of
77,806 placed instances), and the farthest flop lies 96.1 um from a group
(F11 own check).

Active and metal fill are drawn into the final GDS after routing. TopMetal1
straps cover 12.5% of the die, and TopMetal1 fill makes up the kit's 25%
minimum.

Metal1 to Metal5 fill is cut from each layer's free area by slots along the
layer's routing direction (2 by 5 um on Metal2 and Metal3, 1.5 by 5 um on
the others), 0.5 um from the layer's shapes, and opened to 1 um. Where a
drawn shape cuts a slot in steps, that leaves a piece under the kit's filler
width (1 um) or two pieces under its filler space (0.42 um); every piece at
such a place is dropped (573 of them on S4's layout), which costs no
measurable density. The kit's own metal filler, run with its defaults (1 by
1 um and 3.5 by 3.5 um squares 1.5 to 2 um apart), gave only 24% on Metal2
and 23% on Metal3 (drawn and fill, against the kit's 35% minimum), and whole
slots placed by KLayout's fill function on a 0.45 um spacing gave 31% and
30%, because most of the free area between the bands' routes is narrower
than a whole slot. The slots above give 39% and 38%. On TopMetal2 the block draws floating fill outside three 30 um
keep-out lanes at 20%, 50% and 80% of the die height, where the chip's straps
cross. The lanes take 4.3% of the die, and the fill must cover at least 26.1%
of the rest to meet the kit's 25% (TM2.c). Fill lines keep 5 um from any
TopMetal2 line wider than 5 um that runs beside them for more than 50 um (the
kit's TM2.bR). The kit's deck checks TM2.bR only on drawn TopMetal2 and only
among its recommended rules. A check of ours measures it on the filled GDS.
The lanes and the chip's side of this rule are in "MPE integration notes".

Open points
-----------

- In F11, the core mesh's Metal5 straps (pairs every 37.8 um) also cross
  the macro channels, against `Grid`_, where the channels carry none. With
  the TopMetal1 straps' via stacks they take the channel tracks where the
  first global route overflows (4 gcells; run record "Where the global
  route's last overflow comes from"). The flow cuts them out of the
  channels from commit fd0375a on; from F11's prepared database the first
  route then has no overflow and the stage ends at -0.816 ns (F11:
  -0.753 ns) with a smaller TNS (trial GR-B2; run record "Channel straps
  in the flow, and Metal5 over the macros"). F16, the first finished
  layout with the cut, still left overflow 2 on Metal5 after its first
  route, which detailed routing cleared; F19, built on F16's route, signs
  off as S17 with only the NW.b1 'tool:' row open (run record "Timing ECO
  rounds 7 and 8: repair after the collar move"). The flow's ``Metal3`` adjustment of
  0.5 counts half the layer as this document does.
- The global router, with Metal5 as its top layer, gives no Metal5 track
  over any macro, so records cannot cross the column over the macros as
  planned (`Design overview`_) and leave through the channels' mouths
  instead. Given TopMetal1 as its top layer with no capacity, it opens
  Metal5 over the macros, but that trial (GR-C) ended 0.611 ns worse in
  setup than F11 at the global-route stage and is not in the flow (same
  run record).
- As built (F11), 319 of the 331 flip-flops of ``u_results``, among them 52
  of the 64 ``res_data`` bits, stand in the west band, and their output
  wires cross the die to the east pins, though the floorplan puts the
  results unit in the east band. The record thus crosses the column after
  the output register, not before it. Output timing meets (S13).
- The clock tree misses its targets on F19's final layout with the final
  stage's extraction (F19 own check): insertion 3.020 ns at slow and
  1.419 ns at fast, skew 1.039 and 0.520 ns, gated groups' spread 0.400
  ns (met) and 0.263 ns. F19's tree has the own trunk in the bands (see
  `Clock plan`_ for its cause). Before the trunk, on F11 (F11 own
  check), insertion reached 3.106 ns at slow
  against 2.50 ns and 1.525 ns at fast against 1.30 ns, and the skew is
  1.209 ns against 0.60 ns and 0.694 ns against 0.35 ns. The latest sink
  is the clock pin of ``u_cmc.u_hist6.u_sram`` (read on F11's final
  database): the global-route stage's channel exits moved its macro-tree
  leaf 400 um after the tree had been balanced. The 42 registers whose
  clocks the timing ECO delays on purpose do not set either figure.
  The gated groups' mean arrivals spread over 0.575 ns against 0.40 ns at
  slow and 0.296 ns against 0.25 ns at fast.
- The reset bypass of the shift mode is timed by the flow from F10 on.
  Recovery from ``rst_core_n`` meets there at sign-off with +0.197 ns on
  F19 (S17) and +0.053 ns on F11 (S13).
- The timing ECO after routing runs eight rounds (`Timing ECO after
  routing`_), and F19 meets setup (+0.0381 ns) and hold (+0.0533 ns) at
  sign-off (S17); F11, built by the five rounds of its day, met them with
  +0.029 and +0.053 ns (S13).
- Sign-off's drc check keeps 518 NW.b1 markers at the SRAMs (S17, as in
  S13), because it checks the macros as black boxes. The kit's NWell rules
  on the whole stream with the macro layouts find no marker (F19 and F11
  own checks).
