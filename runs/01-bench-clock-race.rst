Bench: gated registers raced the bench's clock
==============================================

Run: ``signoff run signoff/mpe.toml --only design,bench`` on the first full
RTL (before commit 8049eb2).

What failed
-----------

Every bench run stopped at 25 errors. The first ones were loop records with a
wrong ``out`` field, then CMC records that never came and envelope requests
that returned seven of eight records::

    ERROR at 13545.897 ns, core cycle 1863: loop record of the dump accepted at
    cycle 1855: got 4244d39f1000020d (... out 000020d), expected 4244d39f17fffe54
    (... out 7fffe54)

Diagnosis
---------

The model was checked first: the expected values were recomputed from the
raw ``dmp_data`` bits by hand arithmetic and agreed with it. The RTL's values
matched ``e = 2*D(0) - D(4)`` instead of ``2*D(1) - D(3)``, so each lane pass
squared the next pass's bin. A probe in a copy of signoff's own build showed
why: every register behind a clock gate (lane pass registers, the 32 CMC
channel registers, the results envelope slot) took the value that its source
register received at the same edge. A minimal case (flop, clock gate, flop)
showed the same with the clock written from a class through a virtual
interface, and the correct order with the clock toggled in a module process.
Verilator schedules a clock written through a virtual interface after the
registers that it triggers. The RTL was not at fault.

Fix
---

The bench's two clocks now toggle in module processes of ``mpe_tb``. Two
bookkeeping errors of the bench were fixed on the way (the expected slot
phase after a core reset that restarts BIST, and the command fields of the
update register after an envelope request that did not wait for idle).

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After
   * - bench runs passing
     - 0 of 9
     - 9 of 9
   * - bench_burst_cycles
     - not reached
     - 96
   * - bench_disc_latency
     - not reached
     - 8

Not checked by this run: gate-level simulation, which uses the same bench
and is run later on the synthesized and final netlists.
