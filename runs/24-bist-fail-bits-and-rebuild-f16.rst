BIST fail bits through a core reset, and the rebuild F16
========================================================

The fault
---------

A BIST run that fails on a macro leaves ``done`` and that macro's fail bit
set. The TAP reads the fail bits as held data, qualified by ``done`` taken
through the two-flop ``mpe_sync`` on ``clk_ring``. Each collar's fail flop
was reset by the core reset, together with ``done``. A core reset asserted
up to two ring cycles before the Capture-DR edge of a ``BIST_STATUS`` read
therefore cleared the fail bits while the synchronized ``done`` still read 1,
and the capture loaded done with no fail bit. A reset just before the edge
also changed the fail bits inside the capture flops' setup window.

The fix (826c198) takes the reset off the fail flop. It changes only at the
clear of the next run, 46 core cycles after ``done`` falls (more than three
ring cycles), and during that run's reads, while ``done`` is low. The
ring's update register into the core is the other held-data crossing. It
already has no reset and loads its defaults only while the request is low,
so it keeps its data while the core may copy it.

The test
--------

``test=bist_reset`` runs a BIST with a stuck read bit planted in one macro
(``u_hist3`` first, then a random one for each offset), clears ``run``,
selects ``BIST_STATUS`` and asserts the core reset at eight offsets before
the Capture-DR edge. It fails on done with fail bits other than the run's,
or on fail bits without done, and expects a zero status once the reset has
crossed. The fault ``collar_fail_reset`` puts the old reset back and must
fail this test in sign-off's faults check.

.. list-table::
   :header-rows: 1

   * - Offset before Capture-DR (ns)
     - 3.1
     - 16.7
     - 33.3
     - 48.9
     - 51.3
     - 67.9
     - 84.1
     - 97.3
   * - RTL of 9c24f7e (fail flop on the core reset)
     - fail
     - fail
     - fail
     - fail
     - fail
     - fail
     - fail
     - fail
   * - RTL of 826c198
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass

Every failure read ``010000000000000`` (done 1, run 0, fail bits 0), for
example::

   ERROR at 56876.974 ns, core cycle 7821: BIST_STATUS captured 3.1 ns after a
   core reset asserted, after a run with u_hist3 faulty: 010000000000000

On 826c198, sign-off's lock, design, bench (11 runs, 15 items), coverage,
mutants (2 of 2, survivor 13 as before) and faults (2 of 2) checks pass
(``make check-function``). Sign-off's gatesim on F16's synthesized netlist
passes all 11 runs from three random starts and from all ones; its final
netlist part could not run, since F16 had no final database then, so the
check as a whole reads ERROR there. RTL simulation shows the functional
outcome only. The setup-window hazard is removed by construction (the fail
bits no longer move when the reset asserts), and no simulation can show
metastability.

F16: the rebuild with the fix
-----------------------------

The machine was replaced before this session, and every build under
``/var/cache`` was lost with it: F14, F15 (in detailed routing at the last
stop) and the r1nobuf trial. F16 is a fresh clone of 826c198, the first
commit with the fix, running ``make signoff FLOW_CORES=12 JOBS=8`` from
14:38 with nothing else on the machine beyond short checks. Its flow is
main's (channel straps, t6 tree, ECO antenna and room fixes), as F15's was.
