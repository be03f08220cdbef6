Core reset in each cycle of an envelope request's apply
=======================================================

The fault
---------

The configuration handshake raises ``env_request`` for one core cycle,
when the apply leaves the sweep state for the envelope state, and the
envelope unit starts its eight reads when it samples the pulse at the next
edge. The fault ``cfg_sync_env_request_reset``
(``tests/faults/cfg_sync_env_request_reset.patch``) removes the core
reset's clear of that pulse. A core reset asserted inside the pulse's cycle
then keeps it at 1 through the reset, and at the edge that ends the reset
the envelope unit, now out of reset, takes it and sends the eight envelope
records of a command that the reset cut. "MPE interface" (Core reset alone)
says that the reset discards queued records and that such a command is
lost, and no record may be offered before the ports reopen.

With the fault in place, sign-off's bench check of c73321a's bench passed
15 of 15 items on this machine (the test before d0240b0).
``test=core_reset`` cut its resets into a transfer at 12 offsets 25 ns
apart, with a random extra of up to 7 ns, counted from the ring edge of
the update; the pulse is one core cycle (7.272 ns) long, and none of the
four offsets with an envelope request landed in it.

The test
--------

``test=core_reset`` now ends its transfer part with two sweeps, each with
no traffic. A sweep first sends an envelope request with no reset and
counts the core edges from the first that samples ``meas_ready`` low to
the first that samples an envelope record on ``res_data`` with
``res_valid`` high. It then repeats the request once for each of those
cycles, 0 to the count, and asserts the core reset at a random point
inside that cycle (at least 1 ns clear of each core edge and 0.3 ns of
each ring edge). With no traffic and the same kind of word, every apply
takes the same number of cycles from the capture on, so the cycles of the
apply's one-cycle commands are among them. The bench's standing checks
judge the outcome: a record offered before the ports reopen after a reset,
an envelope record with no request, envelope records of an applied
request that never arrive, or a CMC record that the model does not
expect.

- The first sweep (from d0240b0) sends the envelope request alone, with
  the configuration unchanged: the first record comes 10 edges after
  ``meas_ready`` is first sampled low, so the reset falls in cycles 0 to
  10.
- The second sweep (from be18572) also restarts every channel and raises
  both thresholds by one, so that the reset falls in the cycle of the
  restart and threshold-sweep pulses too: 52 edges, cycles 0 to 52.

Runs
----

``make check-function`` on the working tree of d0240b0 (Verilator 5.046,
signoff 1.6d, 8 jobs), excerpt::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        15 of 15 items passed, 45 s
    PASS  coverage     3 of 3 items passed, 53 s
    PASS  mutants      2 of 2 items passed, 226 s
            note: survivor 13 (all): rtl/mpe_bist.sv:156: 'wait_count == FINISH_WAIT - 6'd1' stuck at 0 as the condition of 'bist_en <= 1'b0;', in the logic of u_bist.bist_en
    PASS  faults       3 of 3 items passed, 63 s
    SIGNOFF PARTIAL mpe (not signed off): 6 passed; not run: gatesim, ...

The faults check's item for the new fault::

    caught by bench:run/test=core_reset: BENCH FAIL (16 errors), after:
    ERROR at 349541.385 ns, core cycle 48067: record offered before the
    ports opened after a reset

The 16 errors are the eight envelope records, each offered before the
ports reopened and each with no request. The bench prints::

    core reset in an envelope request: first record 10 edges after meas_ready low, reset cut into cycles 0 to 10

Coverage stays at 100% of 1,069 lines and 435 branches. Sign-off's figure
``rtl_simulation_s`` reads 14.7 s; the eleven runs' logs sum to 14.9 s of
wall time, ``test=core_reset`` 2.1 s of it. A bench run of c73321a on this
machine earlier in the session summed to 12.5 s, ``test=core_reset``
0.8 s.

The ``test=core_reset`` run was also repeated by hand from the bench
binaries that sign-off built, with other seeds (``+verilator+seed+N``):

.. list-table::
   :header-rows: 1

   * - RTL
     - Seeds
     - Result
   * - with the fault
     - 1 (sign-off's run) and 2 to 9
     - BENCH FAIL at every seed, 16 errors, all from one reset offset
   * - 826c198 (unchanged)
     - 1 (sign-off's run) and 2 to 6
     - BENCH PASS, count 10 at every seed
   * - 826c198, variables from random values (``+verilator+rand+reset+2``)
     - 2 and 3
     - BENCH PASS

``make check-function`` on the working tree of be18572 (both sweeps),
excerpt::

    PASS  bench        15 of 15 items passed, 45 s
    PASS  coverage     3 of 3 items passed, 55 s
    PASS  mutants      2 of 2 items passed, 221 s
            note: survivor 13 (all): rtl/mpe_bist.sv:156: ...
    PASS  faults       3 of 3 items passed, 64 s

    caught by bench:run/test=core_reset: BENCH FAIL (25 errors), after:
    ERROR at 349541.385 ns, core cycle 48067: record offered before the
    ports opened after a reset

and the bench prints::

    core reset in an envelope request: first record 10 edges after meas_ready low, reset cut into cycles 0 to 10
    core reset in an envelope request with a restart and a threshold change: first record 52 edges after meas_ready low, reset cut into cycles 0 to 52

Coverage stays at 100% of 1,069 lines and 435 branches.
``rtl_simulation_s`` reads 19.2 s; the eleven runs' logs sum to 19.4 s of
wall time, ``test=core_reset`` 6.3 s of it.

Three lost resets that no port shows
------------------------------------

Besides ``env_request``, the handshake's reset branch clears the other
one-cycle commands of the apply, ``thr_sweep`` and ``restart_valid``, and
``record_hold``, which holds CMC records back from the capture to the
sweep state. The same one-line fault was planted in copies of the project
for each of the three, with a display of the output's value at the
reset's end added to the copy's RTL (probe copies, not committed). With
the bench of be18572, each copy passes sign-off's bench check (15 of 15).
The same fault on ``core_open``, tried with d0240b0's bench, fails
``test=core_reset``, ``test=ring_reset`` and ``test=bist``.

.. list-table::
   :header-rows: 1

   * - Reset removed from
     - Kept through a reset (seen by the display)
     - Bench
   * - ``thr_sweep``
     - once in the second sweep, at seeds 1 to 4
     - pass at each seed
   * - ``restart_valid``
     - once in the second sweep, at seeds 1 to 4
     - pass at each seed
   * - ``record_hold``
     - 7 times at seed 1 (three resets of the transfer part, both sweeps)
     - pass

Why no port can show them (read from the RTL, not proved):

- ``restart_valid``: at the first edge after the reset, the restart
  clears the restarted channels' valid bits in the loop and the envelope
  unit, and their CMC counts and flags, all of which the reset has just
  cleared. It sets a CMC pending bit only where the last reported flags
  are not zero, and the reset zeroes them. It writes no macro word. The
  state after that edge is the reset state.
- ``thr_sweep``: the flag sweep forms the flags of all 32 channels again.
  Each flag is gated by the window's ready bit, which is low with a CMC
  count of zero, so the flags come out zero, equal to the last reported
  flags that the reset leaves, and no change becomes pending. The sweep
  keeps ``cmc_busy`` high while it passes through the CMC pipeline, which
  could only delay the reload's apply; the reload's request comes later
  than that in the runs here, and the time to open ports has a bound (40
  ring cycles), not a fixed value.
- ``record_hold``: it only holds back CMC records. After the reset no
  change is pending until the reload forms flags, and the reload's own
  capture sets ``record_hold`` and its sweep state clears it before any
  flag is formed, as in the design without the fault.

Limits of the test
------------------

- The per-cycle sweeps run with no traffic, where the apply's length is
  fixed. With traffic the apply waits for the pipelines, and a reset in
  such an apply keeps only the 12 offsets of the transfer part.

Gate level
----------

Sign-off's gatesim check ran on the synthesized netlist that the CI run
below made from 826c198's RTL (``signoff run signoff/mpe.toml --only
gatesim -D flow=<the CI clone's build/flow>``). It ends
``ERROR gatesim 11 of 12 items passed``: every bench run, ``test=core_reset``
with the new part among them, passes on the synthesized netlist from
seeds 1 to 3 and from all ones, and each ``test=core_reset`` start prints
the count 10, as the RTL does. The twelfth item, the final netlist, is an
error, since that build has no routed layout (``there is no file
.../6_final.odb``). That run used d0240b0's bench; the same command with
be18572's bench ends the same way (11 of 12), and each ``test=core_reset``
start prints the counts 10 and 52 and passes.

Not run
-------

- The new part on a final netlist: no routed layout of 826c198 is on this
  machine, and no layout was built or signed off for this change. S17 ran
  the bench of c73321a on F19's netlists.

CI
--

``.ci/run`` on a fresh clone of 4e743db (the documentation commit after
d0240b0), with an empty home folder, ended with exit status 0 after 22
minutes 19 seconds: lock, design, bench (15 of 15), coverage, mutants and
faults (3 of 3) pass, and beside them the flow through placement, the
early check (lock, constrained, exceptions, sdc pass; placement not
applicable) and the floorplan check of the placed design pass.

``.ci/run`` on a fresh clone of 0923a0b (both sweeps), in the same way:
exit status 0 after 24 minutes 28 seconds, with the same checks passing
(bench 15 of 15, faults 3 of 3).
