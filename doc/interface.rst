MPE interface
=============

The multipath estimation array (``mpe``) takes correlator dumps for 32
tracking channels, measures early-minus-late power in twelve spacing bins,
runs a strobe discriminator and each channel's code loop filter, keeps a
per-bin envelope and a 256-epoch code-minus-carrier (CMC) window, and returns
records to the tracking processor. This note gives what is seen at the ports
and in the ring registers, fully enough to verify the block from. All widths
are in bits and every signed value is two's complement.

We write ``A`` for the core clock edge at which a dump is accepted and
``A+n`` for the n-th core edge after it. ``sat16(x)`` clips ``x`` to
[-32768, 32767], and ``>>>`` is an arithmetic right shift.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk_core``
     - in
     - core clock, 137.5 MHz (7.272 ns)
   * - ``clk_ring``
     - in
     - ring and test clock, 20 MHz, asynchronous to ``clk_core``
   * - ``rst_core_n``
     - in
     - core domain reset, active low, asserted asynchronously, released through a synchronizer
   * - ``rst_ring_n``
     - in
     - ring domain reset (ring, TAP), active low, asserted asynchronously, released through a synchronizer

Each reset must be held low for at least 8 ``clk_ring`` cycles (400 ns,
which is 55 core cycles) with both clocks running. Either reset may be
asserted at any time, alone or together with the other.

Every signal port belongs to one domain: ``dmp_*``, ``meas_*`` and ``res_*``
to the core, ``ring_*`` and ``test_*`` to the ring clock. Inputs are sampled
and outputs change on rising edges of their domain's clock.

Each reset is released through a two-stage synchronizer in its own domain.
The logic of a domain acts first at the third rising edge of its clock after
the reset pin rises. We say that the reset ends at that edge.

Core reset alone
~~~~~~~~~~~~~~~~

While the core is in reset, ``dmp_ready``, ``meas_ready`` and ``res_valid``
are low. The reset discards all core state: loop state, envelope entries,
CMC windows, quality flags, pending flag changes, queued records and a BIST
run in progress. The macros are not cleared. Per-channel valid bits stand in
for a clearing sweep, so no macro word written before the reset can reach a
record.

After the reset ends, the core asks the ring for its configuration and
applies it as described under `Configuration transfer`_. The reload may
complete a transfer that the reset cut or follow it. Either applies the
configuration last written and no command (``restart``, ``env_request``), so
a command whose transfer was cut by the reset is lost.
The ports open only after the reload: ``meas_ready`` rises and ``dmp_ready``
can rise in the next phase-0 cycle. The time from the end of the reset (or
of a ring reset, whichever ends later) to open ports is at most 40
``clk_ring`` cycles (2 us). The ring keeps the configuration that was last
written, so the outcome does not depend on what happened before the reset.

Ring reset alone
~~~~~~~~~~~~~~~~

A ring reset clears the ring shift register, puts the TAP in
Test-Logic-Reset, ends a BIST run, and makes ``ring_sdo`` and ``test_tdo``
low. The update register has no reset and keeps its contents while the ring
is in reset, so a transfer that the core is taking meanwhile copies
consistent data. At the edge where the reset ends, the update register is
loaded with its defaults (table below) and ring commands are ignored.
Commands and ``test_tms`` are taken from the next edge on. The defaults are
then sent to the core as an ordinary configuration transfer. A transfer cut
by the ring reset is applied by the core completely or not at all (either is
allowed), and the defaults follow it. The core keeps its loop
state, envelope entries and CMC windows, and keeps working with its old
configuration until the transfer is applied. Ring commands are ignored while
the ring is in reset.

Because BIST holds the core logic in reset, a ring reset during a BIST run
is followed by the same restart as a core reset (state discarded,
configuration reloaded, ports reopened).

Test signals
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``test_mode``
     - in
     - 1 in scan test: the reset synchronizers pass the reset pins straight through. 0 in functional and BIST use.
   * - ``test_se``
     - in
     - scan enable, also the test enable of every clock gate. 0 in functional and BIST use.
   * - ``test_si[19:0]``
     - in
     - scan chain inputs, chain 19 for the ring domain
   * - ``test_so[19:0]``
     - out
     - scan chain outputs; driven low until the chains are stitched in the layout
   * - ``test_tms``, ``test_tdi``
     - in
     - TAP mode select and data in, sampled on the rising edge of ``clk_ring``
   * - ``test_tdo``
     - out
     - TAP data out, from a register clocked by the rising edge of ``clk_ring``

Correlator dump port
--------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``dmp_valid``
     - in
     - a dump is offered
   * - ``dmp_ready``
     - out
     - register output; the block can take a dump in this cycle
   * - ``dmp_data[607:0]``
     - in
     - the dump, fields below

.. list-table:: ``dmp_data`` fields
   :header-rows: 1

   * - Bits
     - Field
     - Format
   * - ``[48*b+11 : 48*b]``
     - EI of bin b (b = 0 to 11)
     - signed 12
   * - ``[48*b+23 : 48*b+12]``
     - EQ of bin b
     - signed 12
   * - ``[48*b+35 : 48*b+24]``
     - LI of bin b
     - signed 12
   * - ``[48*b+47 : 48*b+36]``
     - LQ of bin b
     - signed 12
   * - ``[587:576]``
     - PI, prompt in-phase
     - signed 12
   * - ``[599:588]``
     - PQ, prompt quadrature
     - signed 12
   * - ``[604:600]``
     - channel
     - unsigned 5
   * - ``[607:605]``
     - epoch tag
     - unsigned 3, counts modulo 8

A dump is accepted at a rising edge where ``dmp_valid`` and ``dmp_ready`` are
both high. ``dmp_data`` is sampled at that edge. The source may change or
withdraw an offer that has not been accepted.

Slots
~~~~~

The core counts a free-running slot of ``12/LANES`` cycles (3 cycles at
``LANES`` = 4). The first cycle of each slot is phase 0. The counter starts at
phase 0 in the first cycle after the core reset, or a BIST run, ends.
``dmp_ready`` is high exactly in the phase-0 cycles in which all of these
hold:

- the core is out of reset and not running BIST,
- the configuration has been loaded since the reset, and no configuration
  transfer is being applied,
- fewer than ``C`` loop records were outstanding just before the edge that
  starts this phase-0 cycle, where ``C`` is 4 at ``LANES`` = 4 and 5 at
  ``LANES`` = 6. A record is outstanding from its dump's acceptance until its
  transfer on ``res_*``.

A dump therefore never waits for results space after acceptance, and every
accepted dump delivers exactly one loop record. With ``res_ready`` held high
the block takes one dump in every slot, so a burst of 32 dumps takes 96
cycles from the first acceptance to the first acceptance of the next burst.

Bin power and discriminator
~~~~~~~~~~~~~~~~~~~~~~~~~~~

For each bin b the lanes form the early-minus-late power

``D(b) = EI^2 + EQ^2 - LI^2 - LQ^2`` (signed 25, exact).

Lane l handles bins ``l*P`` to ``l*P+P-1`` (``P = 12/LANES``), one bin per
cycle. The discriminator uses the configured bins ``i`` (spacing d) and ``j``
(spacing 2d):

``e = 2*D(i) - D(j)`` (signed 26, exact).

A bin field of 12 to 15 selects bin 11. ``i`` equal to ``j`` is allowed and
gives ``e = D(i)``.

Code loop filter
~~~~~~~~~~~~~~~~

Each channel has 128 bits of state: the rate ``R`` (signed 64, macro
``u_state_lo``) and the phase ``N`` (signed 64, macro ``u_state_hi``). A
channel's state is zero after a core reset, after BIST and after a channel
restart. For a dump of channel c with gains ``K1`` and ``K2`` (unsigned 16)
and output shift ``s`` (0 to 63):

.. code-block:: text

   p1 = e * K1                        signed 42, exact
   p2 = e * K2                        signed 42, exact
   R' = R + p2                        modulo 2^64
   N' = N + R' + p1                   modulo 2^64
   out = (N' >>> s)[26:0]

``R'`` and ``N'`` become the channel's state. Every dump of a channel sees the
state left by the channel's previous accepted dump, however close together
the two dumps are.

Envelope
~~~~~~~~

For each channel the envelope keeps two entries (entry 0 and entry 1), each
with a valid bit, an epoch tag and twelve signed 16-bit bin values. A dump
of channel c with tag T updates entry ``T mod 2``:

.. code-block:: text

   v(b) = sat16(D(b) >>> 8)
   if entry[T mod 2] is valid with tag T:
       start(b) = entry[T mod 2](b)                    same epoch, add on
   else if entry[(T+1) mod 2] is valid with tag (T-1) mod 8:
       start(b) = L(b) - (L(b) >>> 2)                  new epoch from the last, L = that entry
   else:
       start(b) = 0                                    no last epoch
   entry[T mod 2](b) = sat16(start(b) + v(b)), with tag T, valid

The choice of entry and start value, and the entry's new tag and valid bit,
are decided at the dump's acceptance edge in acceptance order, so a dump
always sees the entries of every dump of its channel accepted before it. A
dump whose tag has no valid entry of its own and whose last epoch's entry is
not valid with the tag before it starts from zero, so no entry carries over
from two or more epochs back. The tag counts modulo 8, so a channel that has
had no dump for exactly 8 epochs would add onto its old entry: the tracking
processor restarts a channel (see `Register ring`_) after a gap of 7 epochs
or more.
The channel's current entry is the one that its last dump wrote. Its last
epoch's entry is the other one, if that is valid with a tag one less than the
current entry's tag; otherwise the last epoch reads as empty.

Measurement port and CMC statistics
-----------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``meas_valid``
     - in
     - a measurement is offered
   * - ``meas_ready``
     - out
     - register output; the block can take a measurement in this cycle
   * - ``meas_data[95:0]``
     - in
     - the measurement, fields below

.. list-table:: ``meas_data`` fields
   :header-rows: 1

   * - Bits
     - Field
     - Format
   * - ``[10:0]``
     - epoch
     - unsigned 11, counts modulo 2048
   * - ``[15:11]``
     - channel
     - unsigned 5
   * - ``[55:16]``
     - carrier phase, in the same units as the code phase, with the integer ambiguity removed by the tracking processor
     - signed 40
   * - ``[95:56]``
     - code phase
     - signed 40

A measurement is accepted at a rising edge where ``meas_valid`` and
``meas_ready`` are both high. ``meas_ready`` is low while the core is in
reset, while BIST runs, before the configuration has been loaded, and while a
configuration transfer is applied. Otherwise it drops only to pace
measurements to the history macros and to form CMC records: the port takes
one measurement a cycle while consecutive measurements go to different
history macros (channel mod 8 differs), and one every two cycles otherwise,
and each CMC record that is formed takes one cycle from the port. Four
places behind ``meas_ready`` let the port take up to four measurements ahead
of this pace, so from an idle port it takes up to five in consecutive cycles
whatever their macros.

For a measurement of channel c at epoch E the sample is

``x = sat16(code - carrier)`` (the difference is formed at 41 bits).

Each channel has a sample count ``n`` (0 to 256), a sum ``S`` (signed 24), a
sum of squares ``Q`` (unsigned 40), the epoch of its last measurement, and a
256-entry sample history addressed by ``E mod 256``:

.. code-block:: text

   if n = 0 or E != (last epoch + 1) mod 2048:       window restarts
       S = x;  Q = x*x;  n = 1
   else:
       old = history[E mod 256] if n = 256 else 0
       S = S + x - old
       Q = Q + x*x - old*old
       n = min(n + 1, 256)
   history[E mod 256] = x;  last epoch = E

After each measurement the channel's statistics and quality flags are
formed from the new sums:

.. code-block:: text

   M = S >>> 8                                        signed 16, the mean
   V = min(floor((256*Q - S*S) / 65536), 2^27 - 1)    unsigned 27, the variance
   ready     = (n = 256)
   mean_high = ready and |M| > thr_mean
   var_high  = ready and V > thr_var
   flags     = {var_high, mean_high, ready}           flags[0] is ready

``thr_mean`` is unsigned 16 and ``thr_var`` unsigned 24. ``|M|`` is formed
at 17 bits, so M = -32768 gives 32768.

A channel's flags and statistics are all zero after a core reset, after BIST
and after a channel restart, and when its window restarts the flags are
formed again from the new sums. When a configuration transfer changes the
thresholds, every channel's flags are formed again from its stored ``M`` and
``V``.

Results port
------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``res_valid``
     - out
     - register output; a record is offered
   * - ``res_ready``
     - in
     - the processor takes the record
   * - ``res_data[63:0]``
     - out
     - register output; the record

A record is transferred at a rising edge where ``res_valid`` and
``res_ready`` are both high. Once ``res_valid`` is high it stays high, with
``res_data`` unchanged, until the transfer, unless a core reset or the start
of a BIST run discards the record. ``res_valid`` is low while the core is in
reset or runs BIST. Bits ``[63:62]`` give the record type.

.. list-table:: Loop record (type 01), one for every accepted dump
   :header-rows: 1

   * - Bits
     - Field
   * - ``[63:62]``
     - 01
   * - ``[61:57]``
     - channel
   * - ``[56:54]``
     - epoch tag of the dump
   * - ``[53:51]``
     - the channel's current quality flags
   * - ``[50:39]``
     - PQ of the dump
   * - ``[38:27]``
     - PI of the dump
   * - ``[26:0]``
     - ``out`` of the loop filter

.. list-table:: CMC record (type 10), sent when a channel's flags change
   :header-rows: 1

   * - Bits
     - Field
   * - ``[63:62]``
     - 10
   * - ``[61:57]``
     - channel
   * - ``[56:54]``
     - flags
   * - ``[53:43]``
     - epoch of the channel's last measurement (0 after a reset or restart)
   * - ``[42:27]``
     - ``M``
   * - ``[26:0]``
     - ``V``

.. list-table:: Envelope record (type 11), eight for each envelope request
   :header-rows: 1

   * - Bits
     - Field
   * - ``[63:62]``
     - 11
   * - ``[61:57]``
     - channel
   * - ``[56]``
     - 0 for the current entry, 1 for the last epoch's entry
   * - ``[55]``
     - entry valid (for the last epoch: valid with a tag one less than the current entry's)
   * - ``[54:52]``
     - the entry's tag, 0 if not valid
   * - ``[51:50]``
     - group g (0 to 3)
   * - ``[49:48]``
     - 00
   * - ``[47:0]``
     - bins ``3g`` (``[15:0]``), ``3g+1`` (``[31:16]``) and ``3g+2`` (``[47:32]``), all zero if not valid

Loop records
~~~~~~~~~~~~

Loop records leave in the order of their dumps. With ``res_ready`` high at
every edge from ``A+1`` to ``A+8``, a dump's loop record is transferred at
edge ``A+8`` at the latest. The flags in
a loop record include every measurement accepted 24 or more core cycles
before the dump and no measurement accepted at or after edge ``A``. For a
measurement in between, either is allowed.

CMC records
~~~~~~~~~~~

When a channel's flags, after a measurement, a window restart, a channel
restart or a threshold change, differ from the flags last reported in a CMC
record for that channel (zero after reset), the channel's bit is set in a
32-bit pending vector. A record is formed from the next pending channel
whether or not a loop record holds the port, with at most two formed records
waiting to be offered. Channels are taken in round-robin order after the
last one chosen (the search starts at channel 0 after a reset). The chosen
channel's bit is cleared, and the record carries its current flags, ``M``,
``V`` and last epoch. Its flags become the channel's last reported flags.
Changes of one channel merge until its record is formed, and none is lost.
If the flags return to the last reported value before the record is formed,
the record is still sent and repeats those flags. While records are pending,
no loop record is waiting and ``res_ready`` is high, a CMC record is formed at
least once every 16 core cycles. None is formed from the core's capture of a
configuration transfer until the end of its step 4. Once the flags stop
changing, the last record of every channel carries its final flags.

Priority
~~~~~~~~

A waiting loop record goes first, then a CMC record, then an envelope
record. A loop record is waiting from edge ``A+6`` of its dump until it is
offered. A record that has been offered on the port is never replaced.

Register ring
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``ring_sdi``
     - in
     - serial data in
   * - ``ring_sdo``
     - out
     - serial data out, bit 0 of the shift register
   * - ``ring_shift``
     - in
     - shift by one bit at this edge
   * - ``ring_capture``
     - in
     - load the shift register with the status at this edge
   * - ``ring_update``
     - in
     - load the update register from the shift register at this edge

All three commands act on the rising edge of ``clk_ring``. If more than one
is high, update wins over capture and capture over shift. The shift register
has 126 bits. A shift does ``sr = {ring_sdi, sr[125:1]}``, so after 126 shifts
the first bit shifted in is in bit 0, and ``ring_sdo`` shows ``sr[0]``, the
next bit to leave, after every edge.

.. list-table:: Shift register fields
   :header-rows: 1

   * - Bits
     - Field
     - Default
     - Use
   * - ``[3:0]``
     - ``bin_i``, discriminator bin at spacing d
     - 1
     - configuration
   * - ``[7:4]``
     - ``bin_j``, discriminator bin at spacing 2d
     - 3
     - configuration
   * - ``[23:8]``
     - ``gain_k1``
     - 0x0400
     - configuration
   * - ``[39:24]``
     - ``gain_k2``
     - 0x0040
     - configuration
   * - ``[45:40]``
     - ``out_shift``
     - 24
     - configuration
   * - ``[61:46]``
     - ``thr_mean``
     - 0x0100
     - configuration
   * - ``[85:62]``
     - ``thr_var``
     - 0x010000
     - configuration
   * - ``[117:86]``
     - ``restart``, bit c restarts channel c
     - 0
     - command, once per update
   * - ``[118]``
     - ``env_request``
     - 0
     - command, once per update
   * - ``[123:119]``
     - ``env_channel``
     - 0
     - with ``env_request``
   * - ``[124]``
     - ``busy`` (capture only)
     - 
     - status
   * - ``[125]``
     - ``core_open`` (capture only)
     - 
     - status

A capture loads bits ``[123:0]`` from the update register, bit 124 with
``busy`` and bit 125 with ``core_open``. ``busy`` is high from an accepted
update until the core has taken the update register's contents and the
handshake has returned to idle. With ``res_ready`` high, ``busy`` falls
within 40 ``clk_ring`` cycles of an accepted update. ``core_open`` is high
while the core's ports are open (the core is out of reset, not in BIST,
loaded and not applying a transfer), as seen through a two-flop
synchronizer, so a capture shows a change up to three ``clk_ring`` cycles
late. An update loads bits ``[123:0]`` into the update register and starts
a configuration transfer. An update while ``busy`` is high is ignored,
and it still wins over a capture or shift at that edge, so nothing happens
there. While the core is in reset or runs BIST, its request for a reload
keeps ``busy`` high until the core has taken the reload. ``busy`` is high
from at most six ``clk_ring`` cycles after a core reset asserts or after the
rising edge that enters the Update-DR setting ``run``. An update accepted in
between is applied by the reload, configuration fields only. After each
completed transfer the
command fields (``restart``, ``env_request``, ``env_channel``) of the update
register are cleared, so that a later reload repeats no command. A transfer
is complete when ``busy`` falls, so the command fields read as written in
every capture that shows ``busy`` high, and as zero once ``busy`` reads low.

Configuration transfer
~~~~~~~~~~~~~~~~~~~~~~

The update register is held data. The ring raises a request. The core sees
it through a synchronizer once it is idle, copies the update register,
applies the transfer (steps below) and then acknowledges. The ring lowers
the request when it sees the acknowledge, and the core lowers the
acknowledge when it sees the request low. The update register never changes
while the request or the acknowledge is high, except for the default load at
the end of a ring reset, which can only come after the core has copied it, and ``busy`` covers the whole
transfer, so a second update cannot reach the core during an apply. The ring starts a
transfer after an accepted update, after its own reset ends (with the
defaults), and when the core asks for a reload after a core reset or BIST.

``dmp_ready`` and ``meas_ready`` are low from at most six core cycles after
the ``clk_ring`` edge that starts a transfer, or after the end of an apply
then under way, until step 6. The core applies the transfer as follows:

1. Every dump and measurement accepted before is completed, and its records
   are queued, with the old configuration.
2. The new configuration replaces the old one.
3. Each channel whose ``restart`` bit is set is restarted: its loop state,
   both envelope entries, CMC count, sums, statistics and last epoch are
   cleared, and its flags are formed again (pending if they differ from the
   last reported).
4. If the thresholds changed, every channel's flags are formed again.
5. If ``env_request`` is set, the eight envelope records of ``env_channel``
   are queued, current entry groups 0 to 3 and then the last epoch's groups
   0 to 3, and the ports stay closed until all eight have been transferred.
6. The ports open.

A dump accepted before the transfer therefore uses the old bins and gains
for all of its results, and every dump accepted after it uses the new ones.

Test access port and memory BIST
--------------------------------

The TAP follows the IEEE 1149.1 state machine, clocked by ``clk_ring`` with
``test_tms`` and ``test_tdi`` sampled on the rising edge. It has no test
reset pin: ``rst_ring_n`` or five edges with ``test_tms`` high bring it to
Test-Logic-Reset. In Capture-IR the instruction register loads 0001. After an
edge that leaves the TAP in Shift-IR or Shift-DR, ``test_tdo`` shows bit 0 of
the selected shift register, and each shift edge presents the next bit.
Outside those two states ``test_tdo`` is 0. Shift registers shift towards bit
0, with ``test_tdi`` entering the top bit.

.. list-table:: Instructions (4 bits)
   :header-rows: 1

   * - Code
     - Name
     - Data register
   * - 1000
     - ``BIST_CTRL``
     - 1 bit, ``run``. Capture-DR loads the current ``run``, Update-DR sets it.
   * - 1001
     - ``BIST_STATUS``
     - 15 bits, read only, below
   * - others
     - ``BYPASS``
     - 1 bit, captures 0; selected after Test-Logic-Reset

.. list-table:: ``BIST_STATUS``
   :header-rows: 1

   * - Bits
     - Field
   * - ``[12:0]``
     - fail, one per macro: 0 ``u_state_lo``, 1 ``u_state_hi``, 2 to 4 ``u_env0`` to ``u_env2``, 5 to 12 ``u_hist0`` to ``u_hist7``
   * - ``[13]``
     - done
   * - ``[14]``
     - ``run``

Setting ``run`` starts a BIST run in the core. Writing 1 while ``run`` is 1
changes nothing. The ports close within two ``clk_ring`` cycles of the
Update-DR that sets ``run``, and reopen within 40 ``clk_ring`` cycles of the
Update-DR that clears it, as after a core reset. Both times are counted from
the rising edge of ``clk_ring`` that enters Update-DR. While ``run`` stays set, a
core reset ends the run, and a new run starts when the reset ends. While ``run`` is set, the core's
functional logic is held in reset, as under `Core reset alone`_. The sequencer
runs a March C- at core speed on all 13 macros in parallel through their BIST
ports, with all-zero and all-one data:

.. code-block:: text

   up (w0); up (r0, w1); up (r1, w0); down (r0, w1); down (r1, w0); down (r0)

Addresses run over 0 to 255; the 64-word macros take part for addresses 0 to
63 only. A macro's fail bit is set by any read that differs from the
expected word, and stays set. ``done`` is set when the last element ends. The
run takes less than 3,000 core cycles. ``done`` holds until the next run starts
or a core reset, and the fail bits until the next run starts. A ring reset
and clearing ``run`` leave ``done`` and the fail bits as they are. The fail bits cross to the ring clock
as held data, so ``BIST_STATUS`` reads them as 0 while ``done`` reads 0, and
for about three ring cycles after ``run`` is set the register can still show
the previous run. Test-Logic-Reset does not change ``run``: only an
Update-DR of ``BIST_CTRL`` or a ring reset does. Clearing ``run`` ends the run (at once if
it has not finished) and the core restarts as after a core reset. The BIST
enable of each macro changes only with both of its memory enables low for a
cycle on each side, except when a reset ends the run at once.

Macro slot schedule
-------------------

This is the timing inside the block that makes single-port macros safe. A
macro access at edge ``A+n`` means that the macro samples its inputs at that
edge.

.. list-table::
   :header-rows: 1

   * - Macros
     - Read
     - Write
     - Phases at ``LANES`` = 4 (slot 3)
     - Phases at ``LANES`` = 6 (slot 2)
   * - ``u_state_lo``, ``u_state_hi``
     - ``A+2`` (channel)
     - ``A+7`` (channel)
     - read 2, write 1
     - read 0, write 1
   * - ``u_env0`` to ``u_env2``
     - ``A+2`` (parity, channel)
     - ``A+7`` (parity, channel)
     - read 2, write 1
     - read 0, write 1
   * - ``u_hist0`` to ``u_hist7``
     - edge t
     - edge t+1
     - not slot-bound
     - not slot-bound

Reads and writes of one state or envelope macro fall on different slot
phases, so they never meet. A dump's read at ``A+2`` does not see the writes
of the dumps accepted in the slot before it (``LANES`` = 4, written at
``A+4``) or in the two slots before it (``LANES`` = 6). The loop and the
envelope therefore forward from every older result whose write comes after
the dump's read, newest first, matching on the macro address, and keep that
result until the dump's own update. A history macro is given to one
measurement for two cycles (read, then the masked write of the same word)
and the next measurement on it waits. Envelope requests and BIST use the
macros only while no dump is in flight.

Pipeline
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Step (``LANES`` = 4)
   * - ``A``
     - dump in the intake register
   * - ``A+1``
     - lane pass 0, squares summed; state and envelope addresses launched
   * - ``A+2``
     - pass 0 ``D``, pass 1 squares; state and envelope read
   * - ``A+3``
     - ``e`` registered from the lanes' pass-0 and pass-1 registers; read data captured
   * - ``A+4``
     - last pass ``D``; partial gain products
   * - ``A+5``
     - ``p1``, ``p2``; envelope ``v`` and start values
   * - ``A+6``
     - accumulate (``R'``, ``N'``) and envelope sums into the write-launch registers; loop record fields registered
   * - ``A+7``
     - state and envelope written; loop record, with ``out`` shifted from ``N'``, in the results unit
   * - ``A+8``
     - loop record transferred with ``res_ready`` high

Each lane orders its passes so that bin ``i`` comes first and bin ``j`` next,
so ``e`` is ready at ``A+3`` wherever the two bins lie.
