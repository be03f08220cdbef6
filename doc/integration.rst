MPE integration notes
=====================

The ``mpe`` block is a flat hard macro in IHP SG13G2 with its signal pins on
the west, east and south edges and its supply taps on TopMetal1 inside the
outline. These notes give what the chip needs to place, supply, connect and
time it. The behaviour at the ports is in "MPE interface", and the design
behind the figures is in "MPE specification".

The figures come from layout F11 (RTL 2579e45), which one ``make signoff``
built from a clean checkout of commit 31ed2fc. It repeats F10 up to the
timing ECO and then runs the five rounds of timing ECO on its routed
database. Each figure names the run that made it:

- S13, the whole sign-off run on F11,
- "F11 own check", the project's own checks on F11's final layout
  (``make own-checks``),
- "F11 hand-off", the views that ``make handoff`` wrote from F11's final
  layout.

The block is not signed off. S13 ended SIGNOFF OPEN with 28 checks passing
and only drc open, on the NW.b1 markers at the SRAMs, which sign-off reports
because it checks the macros as black boxes. S13 did not compare the lock
(its lock check reads not applicable), because the checkout that it ran in
had no lock beside it. The release run R1 on the same layout compared the
lock and passed it, and ended SIGNOFF FAIL on the same NW.b1 markers,
because a release run leaves nothing open. The project's own clock-tree
check misses its targets (see `Insertion delay and skew`_). These are the
figures of release 1.0 (commit 31ed2fc). A later closing run will change
some of them (see `What a closing run can change`_).

A newer layout exists: F19, of the RTL with the BIST fail-bit fix
(826c198), built by the flow of commit e47a251, whose sign-off run S17
ended SIGNOFF OPEN with 29 checks passing and only the same NW.b1 markers
open. Its die is the same 1,757.28 x 2,283.12 um (S17); its pins and taps
were not compared here with F11's one by one, and the figures below were
not read again on F19; the README's
targets table gives S17's and the F19 own checks' figures.

Outline
-------

The outline is frozen in the floorplan as numbers. It was derived from the
synthesized netlist of the frozen RTL in "MPE specification", section
"Outline". The core holds standard cells and macros at 53% with every flop
counted as a scan flop, the die adds 30.24 um on each side, and the west
edge is 1.3 times the north edge.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - die (LEF ``SIZE``), origin at the lower left corner
     - 1,757.28 x 2,283.12 um (4,012,081 um2)
     - F11 hand-off
   * - core
     - 1,696.80 x 2,222.64 um, 30.24 um from each die edge
     - F11 own check
   * - utilization at the floorplan
     - 52.48%
     - F11 own check
   * - macros
     - 5 x RM_IHPSG13_1P_64x64_c2_bm_bist, 8 x RM_IHPSG13_1P_256x64_c2_bm_bist
     - F11 hand-off

Layers
~~~~~~

- Metal1 to Metal5 carry the block's signals and are obstructed over the
  whole outline in the LEF.
- TopMetal1 carries the block's power grid and its supply taps. It is
  obstructed over the whole outline, and the chip must not route on it over
  the block.
- TopMetal2 belongs to the chip. Over the block the chip may use it only
  inside the three keep-out lanes (see `TopMetal2 lanes`_), because the
  block's GDS carries floating TopMetal2 fill everywhere else. The LEF
  obstructs TopMetal2 outside the lanes.

Pins
----

All signal pins lie on the die boundary, each a 0.2 by 1 um rectangle. West
and east pins are on Metal3 and south pins on Metal2. The north edge has
none. The order below runs from north to south on the west and east edges
and from west to east on the south edge. The pin file of the hand-off
(``mpe_pins.txt``) gives every pin's layer and centre.

.. list-table:: Pin order (F11 hand-off)
   :header-rows: 1

   * - Edge
     - Pins in order
     - Span (um)
     - Pitch (um)
   * - west
     - ``dmp_data[0]`` to ``[143]`` (bins 0 to 2, lane 0)
     - y = 2,250.78 to 1,699.32
     - 3.78 and 4.20
   * - west
     - ``dmp_data[144]`` to ``[287]`` (bins 3 to 5, lane 1)
     - y = 1,695.54 to 1,197.42
     - 3.36 and 3.78
   * - west
     - ``dmp_valid``, ``dmp_ready``, ``dmp_data[576]`` to ``[607]`` (prompt,
       channel, tag)
     - y = 1,191.12 to 1,092.00
     - 2.94 and 3.36
   * - west
     - ``dmp_data[288]`` to ``[431]`` (bins 6 to 8, lane 2)
     - y = 1,085.70 to 587.58
     - 3.36 and 3.78
   * - west
     - ``dmp_data[432]`` to ``[575]`` (bins 9 to 11, lane 3)
     - y = 583.80 to 32.34
     - 3.78 and 4.20
   * - east
     - ``meas_valid``, ``meas_ready``, ``meas_data[0]`` to ``[95]``
     - y = 1,387.26 to 1,142.82
     - 2.52
   * - east
     - ``res_valid``, ``res_ready``, ``res_data[0]`` to ``[63]``
     - y = 1,140.30 to 976.50
     - 2.52
   * - south
     - ``ring_sdi``, ``ring_sdo``, ``ring_shift``, ``ring_capture``,
       ``ring_update``, ``test_tms``, ``test_tdi``, ``test_tdo``,
       ``test_mode``, ``test_se``, ``test_si[0]`` to ``[19]``,
       ``test_so[0]`` to ``[19]``, ``rst_ring_n``, ``rst_core_n``,
       ``clk_ring``, ``clk_core``
     - x = 238.56 to 505.44, about 20 um west of the macro column
     - 4.80 and 5.28

Each quarter of the west edge feeds the bin lane beside it, and the dump's
input window is short (see `Port budgets`_). The correlator bank's drivers
should reach each quarter by a direct route.

Supply taps
-----------

Each rail has five taps on TopMetal1, at 25% and 75% of the die width at 20%
and 80% of its height, and at the centre. A tap is a 5 by 20 um piece of a
vertical TopMetal1 strap of the block's grid, centred on its lane. The VSS
tap stands 10 um east of the VDD tap, centre to centre. These are the
block's only supply pins, and sign-off's IR analysis feeds the grid there.

.. list-table:: Tap rectangles in um from the lower left corner (F11 hand-off LEF)
   :header-rows: 1

   * - Position
     - VDD
     - VSS
   * - (25%, 20%)
     - 436.82, 446.625 to 441.82, 466.625
     - 446.82, 446.625 to 451.82, 466.625
   * - (75%, 20%)
     - 1,315.42, 446.625 to 1,320.42, 466.625
     - 1,325.42, 446.625 to 1,330.42, 466.625
   * - (50%, 50%)
     - 876.12, 1,131.56 to 881.12, 1,151.56
     - 886.12, 1,131.56 to 891.12, 1,151.56
   * - (25%, 80%)
     - 436.82, 1,816.495 to 441.82, 1,836.495
     - 446.82, 1,816.495 to 451.82, 1,836.495
   * - (75%, 80%)
     - 1,315.42, 1,816.495 to 1,320.42, 1,836.495
     - 1,325.42, 1,816.495 to 1,330.42, 1,836.495

The taps expect one VDD and one VSS strap of the chip on TopMetal2 in each
lane, running east to west across the block. Both straps cross both taps of
each position, and each strap drops TopVia2 only onto the taps of its own
net. The straps must stay at least 5 um inside the lane edges (see
`TopMetal2 lanes`_), which leaves a band of 20 um that the taps span, for
example two straps of 7.5 um with 5 um between them.

TopMetal2 lanes
---------------

The chip's TopMetal2 straps cross the block in three horizontal lanes, each
30 um high and centred at 20%, 50% and 80% of the die height. The block
draws no TopMetal2 inside them. Outside them it draws floating TopMetal2
fill that brings the block to the kit's 25% TopMetal2 density (TM2.c).

.. list-table:: Lanes in um from the lower edge (F11 hand-off LEF, F11 own check)
   :header-rows: 1

   * - Lane
     - Centre
     - From
     - To
   * - 20%
     - 456.624
     - 441.624
     - 471.624
   * - 50%
     - 1,141.560
     - 1,126.560
     - 1,156.560
   * - 80%
     - 1,826.496
     - 1,811.496
     - 1,841.496

The kit's TM2.bR asks for 5 um between TopMetal2 lines where one is wider than
5 um and they run side by side for over 50 um, and it applies between the
chip's straps and the block's fill. The block keeps its fill outside the
lanes, and the chip keeps its straps 5 um inside the lane edges. The kit's
deck checks that rule only on drawn TopMetal2 and among its recommended
rules, so the block's own check measures it on the filled GDS. On F11 it
found no TM2.bR gap, no fill inside the lanes and 35.7% TopMetal2 density
(F11 own check).

Power and IR drop
-----------------

Sign-off's power comes from the bench's workload run on the final netlist
(back-to-back bursts, all lanes busy, a history write every cycle), which is
the epoch-burst power. Its static IR analysis feeds the grid at the five
taps of each rail.

.. list-table:: S13, workload run in mode ``func`` at the typical corner
   :header-rows: 1

   * - Figure
     - VDD
     - VSS
   * - power on the workload
     - 106.98 mW, of which 41.21 mW in the clock network
     -
   * - worst static IR drop
     - 0.70% (8.46 mV)
     - 0.67% (7.99 mV)
   * - largest current in one grid segment
     - 10.9 mA
     - 11.8 mA

The specification's limit is 1.6% per rail at the workload's power
(19.2 mV), which is the requirements' 2% at 1.25 times the burst power. It
is the block's share from its taps down, and the chip's drop above the taps
adds to it. Against that limit the block leaves 0.90 points (10.7 mV) on VDD
and 0.93 points (11.2 mV) on VSS. Static drop is linear in current, so at
1.25 times the burst power the block takes 0.88% (10.6 mV) on VDD and 0.83%
(10.0 mV) on VSS. If the chip holds the sum from its supply to the block's
cells to the same 2%, it keeps 1.12 points (13.4 mV) on VDD and 1.17 points
(14.0 mV) on VSS for its own grid.

At S13's 106.98 mW the taps carry 89.2 mA a rail, and 111 mA at 1.25 times
that. Sign-off does not report the current per tap. Shared by area, as the
specification's IR estimate does (20.5% of the die for each outer tap, 18%
for the centre), an outer tap carries about 18 mA and the centre tap about
16 mA at the workload's power, and 23 and 20 mA at 1.25 times. These tap
currents are estimates.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Port
     - ``func`` and ``bist``
     - ``shift``
   * - ``clk_core``
     - 137.5 MHz (7.272 ns)
     - 25 MHz (40 ns)
   * - ``clk_ring``
     - 20 MHz (50 ns), asynchronous to ``clk_core``
     - 25 MHz (40 ns)

The block is timed with 0.22 ns of setup and 0.05 ns of hold uncertainty on
each clock and 5% OCV. The two clocks meet only in synchronizers and
qualified words, and every crossing is bounded by one core period.

Insertion delay and skew
~~~~~~~~~~~~~~~~~~~~~~~~

The figures below run from the clock port to the clock pins of the
registers, and of the macros in the own check, with spare flops left out.
Both runs drive the port through the SDC's ``sg13g2_buf_2``. An
``sg13g2_buf_16`` just inside the core now takes over the wire from the
pin, so ``clk_core`` presents 22.7 fF and the port's driver adds about
0.06 ns at slow.

S13 extracts each corner itself, and its figures are read from its table of
clock arrivals at every register clock pin. Its reference register for the
port budgets, the one nearest the mean, sees 2.151 ns at slow. The own check
reads the flow's extraction of the final layout at each corner and takes
the late arrival with the SDC's 5% derate, so its minimum and mean lie 5%
above S13's at both corners.

Until cf8364d the flow's fast extraction held only 0.88/1.12 of the nominal
capacitance (878.4 pF of wire on F10E3 against sign-off's 983.8 pF), and the
own check's fast figures lay only 1 to 3% above sign-off's. The cause was in
flow/extract.tcl. It extracted the layout once for each corner in one
session and scaled each extraction with ``adjust_rc``, which scales by the
new factor over the last one it applied. The slow corner ran first, so the
fast one came out at 0.88/1.12 of nominal. The script now extracts once and
scales for each corner. F11 was built with the fix from the start, and its
fast SPEF holds the same 982.2 pF as S13's.

The timing ECO delays the clock of 42 registers on purpose, with a buffer or
a delay cell at each clock pin, by up to about 0.6 ns at slow (useful skew,
see "MPE specification", section "Timing ECO after routing"). These
registers and the 13 SRAM clock pins count in every skew and largest
insertion below. The latest sink on F11 is the clock pin of
``u_cmc.u_hist6.u_sram`` (3.106 ns at slow), so leaving the 42 registers out
changes neither figure. The registers alone, without those 42 and the SRAMs,
span 1.897 to 2.749 ns at slow (skew 0.851 ns). These sink figures were
read on F11's final database and slow SPEF with the own check's arrivals in
``func``, because the check does not name its sinks.

.. list-table:: Core clock, ns
   :header-rows: 1

   * - Run
     - Corner
     - Insertion min / mean / max
     - Skew
     - Spread of gated groups' means
     - Port registers, farthest from their mean
   * - F11 own check
     - slow
     - 1.897 / 2.263 / 3.106
     - 1.209
     - 0.575
     - 0.094
   * - F11 own check
     - fast
     - 0.831 / 1.042 / 1.525
     - 0.694
     - 0.296
     - 0.090
   * - S13
     - slow
     - 1.807 / 2.154 / 2.729
     - 0.923
     -
     -
   * - S13
     - typ
     - 1.153 / 1.416 / 1.792
     - 0.639
     -
     -
   * - S13
     - fast
     - 0.792 / 0.992 / 1.286
     - 0.494
     -
     -
   * - target (specification)
     - slow / fast
     - at most 2.50 / 1.30
     - 0.60 / 0.35
     - 0.40 / 0.25
     - 0.40 / 0.25

.. list-table:: Ring clock, ns
   :header-rows: 1

   * - Run
     - Corner
     - Insertion min / mean / max
     - Skew
   * - F11 own check
     - slow
     - 1.216 / 1.393 / 1.769
     - 0.552
   * - F11 own check
     - fast
     - 0.578 / 0.660 / 0.882
     - 0.304
   * - S13
     - slow
     - 1.159 / 1.326 / 1.684
     - 0.526
   * - S13
     - typ
     - 0.774 / 0.883 / 1.152
     - 0.378
   * - S13
     - fast
     - 0.551 / 0.629 / 0.840
     - 0.289

The core clock misses its targets for insertion, skew and the spread of the
gated groups in every mode at both corners, and its port registers meet
theirs (F11 own check, open). On S13's paths at slow the clock leaves the
root buffer 0.20 ns after the port and reaches the register tree's root at
0.85 ns, behind four delay buffers that balance that tree against the gated
subtrees. Sign-off's own bar on the port registers passes. They lie within
0.344 ns of the mean core arrival at slow, 0.259 ns at typ and 0.199 ns at
fast, against 0.5 ns (S13). Clock-pin slew meets its 150 ps at typ on all
9,004 pins, the highest being 114.7 ps at ``u_cmc.u_hist3.rdata[29]`` (S13).

The Liberty views give the block's insertion from the pin without the
driving cell, which is the delay that the chip's clock tree balances
against. The largest figure covers every register and SRAM clock pin, the
42 delayed registers included. The chip's own clock driver must drive the
pin capacitance.

.. list-table:: Clock pins (F11 hand-off Liberty)
   :header-rows: 1

   * - Pin
     - Corner
     - Clock tree path, min / max (ns)
     - Pin capacitance (fF)
   * - ``clk_core``
     - slow
     - 1.704 / 2.899
     - 22.7
   * - ``clk_core``
     - fast
     - 0.755 / 1.441
     - 23.7
   * - ``clk_ring``
     - slow
     - 1.061 / 1.587
     - 21.8
   * - ``clk_ring``
     - fast
     - 0.515 / 0.806
     - 23.0

Resets
------

Both resets are active low, asserted asynchronously and released through a
two-flop synchronizer (``mpe_reset_sync``) in their own domain. The logic of
a domain acts first at the third rising edge of its clock after the pin
rises. With ``test_mode`` high the synchronizer passes the pin straight
through, so in scan test the pin drives the flops' resets directly and the
logic acts at the first edge after it rises.

- Each reset must be held low for at least 8 ``clk_ring`` cycles (400 ns,
  55 core cycles) with both clocks running ("MPE interface", section
  "Clocks and resets"). The bench applies exactly that length.
- Either reset may be asserted at any time, alone or with the other.
- While the core is in reset, ``dmp_ready``, ``meas_ready`` and
  ``res_valid`` are low. A core reset discards all core state and reloads
  the ring's configuration. The ports reopen within 40 ring cycles (2 us)
  of the end of the later reset.
- A ring reset alone keeps the core's state and sends the ring's defaults
  to the core by an ordinary transfer.
- ``test_mode`` and ``test_se`` are held low in functional use and in BIST.

The reset inputs are timed from the mean clock arrival with a zero input
delay, bounded by one core period and not checked for hold. In ``func`` and
``bist`` the synchronized release meets recovery with at least +1.965 ns at
slow (S13). In ``shift`` the pins drive the reset trees directly through the
bypass. There setup from ``rst_ring_n`` meets with +0.754 ns, and recovery
from ``rst_core_n`` meets with +0.053 ns at ``u_env.entry_current[30]``
(S13). The path starts at the reference register's clock arrival
(2.259 ns). The delay from the pin to the flop's reset pin is 4.633 ns at
slow, and the 7.272 ns bound less that start and the flop's recovery time
(0.327 ns) leaves 4.686 ns for it.

Ring, TAP, scan and BIST
------------------------

The register ring is a daisy chain on ``clk_ring``. ``ring_sdi`` comes from
the previous block on the ring and ``ring_sdo`` goes to the next, and the
block adds a 126-bit shift register to the chain. Its fields, commands and
the configuration transfer are in "MPE interface", sections "Register ring"
and "Configuration transfer".

The block has its own IEEE 1149.1 TAP on ``clk_ring`` with a 4-bit
instruction register and no test reset pin. ``rst_ring_n``, or five edges
with ``test_tms`` high, bring it to Test-Logic-Reset, after which
``BYPASS`` is selected. On a chip-level TAP chain it adds 4 instruction bits
and a 1-bit bypass register.

.. list-table:: TAP instructions
   :header-rows: 1

   * - Code
     - Name
     - Data register
   * - 1000
     - ``BIST_CTRL``
     - 1 bit, ``run``
   * - 1001
     - ``BIST_STATUS``
     - 15 bits: 13 fail bits, ``done``, ``run``
   * - others
     - ``BYPASS``
     - 1 bit

Setting ``run`` starts a March C- on all 13 macros in parallel at core
speed, which takes under 3,000 core cycles. The ports close within two ring
cycles of the Update-DR that sets ``run`` and reopen within 40 ring cycles
of the one that clears it. The bench's BIST run passes (S13). With a stuck
read bit planted in each macro in turn it sets exactly that macro's fail bit
(S13). Every macro's BIST inputs meet setup and hold in ``bist`` at all
corners, the closest being hold at ``u_cmc.u_hist3.u_sram/A_BIST_DIN[32]``
with +0.054 ns at fast (S13). Setup in ``bist`` meets everywhere, the
closest being the functional SRAM read of ``func`` with +0.029 ns at slow
(S13).

The 20 scan chains come out on ``test_si[19:0]`` and ``test_so[19:0]``.
Chains 0 to 18 shift on ``clk_core`` and hold 446 or 447 flops, and chain
19 shifts on ``clk_ring`` and holds the 305 ring flops (F11 own check).
Spare flops are outside the chains. In scan shift ``test_mode`` and
``test_se`` are high, every clock gate is open, and both clocks run at
40 ns. The hand-off's chain file (``mpe_scan_chains.txt``) lists each
chain's flops from ``test_si`` to ``test_so``. The scan shift simulation
passes all 20 chains of F11's final netlist, with 1,014 shifts (F11 own
check). The block has no constraint set for scan capture.

Port budgets
------------

The SDC of each mode (``constraints/mpe_func.sdc``, ``mpe_shift.sdc`` and
``mpe_bist.sdc``, with the budgets in ``mpe_ports.sdc``) counts every budget
from the mean clock arrival at the block's registers. The minimum delay on
every port is 0 ns, so an input may change right at that edge and an output
keeps its value at least until it. Each input is assumed to be driven by
``sg13g2_buf_2`` and each output to load 20 fF. The chip's side of each path
must fit in the outside budget. The slack column is read from S13's table of
the worst path at each endpoint, so it covers the endpoints whose worst path
starts or ends at these ports.

.. list-table::
   :header-rows: 1

   * - Ports
     - Outside budget in ``func`` and ``bist``
     - In ``shift``
     - Worst slack inside, slow / fast (S13, ``func``)
   * - ``dmp_valid``, ``dmp_data`` (in)
     - 4.7 ns of 7.272 ns
     - 20 ns of 40 ns
     - setup +0.469 / +1.628 ns, hold +0.623 / +0.218 ns
   * - ``dmp_ready`` (out)
     - 4.7 ns
     - 20 ns
     - +1.448 / +2.064 ns
   * - ``meas_valid``, ``meas_data`` (in)
     - 3.3 ns
     - 20 ns
     - setup +1.091 / +2.774 ns, hold +0.732 / +0.268 ns
   * - ``meas_ready`` (out)
     - 3.3 ns
     - 20 ns
     - +2.436 / +3.272 ns
   * - ``res_ready`` (in)
     - 2.9 ns
     - 20 ns
     - setup +0.152 / +2.549 ns
   * - ``res_valid``, ``res_data`` (out)
     - 2.9 ns
     - 20 ns
     - +2.535 / +3.556 ns
   * - ``ring_*``, ``test_tms``, ``test_tdi``, ``test_tdo``, ``test_si[19]``,
       ``test_so[19]``
     - 25 ns of the 50 ns ring period
     - 20 ns
     - setup over 18.0 ns, hold +0.413 / +0.116 ns
   * - ``test_si[18:0]``, ``test_so[18:0]``
     - 3.636 ns of the core period
     - 20 ns
     - ``test_so[14]`` +0.990 / +2.454 ns
   * - ``test_se``, ``test_mode``
     - held at 0
     - held at 1
     -
   * - ``rst_core_n``, ``rst_ring_n``
     - asynchronous (see `Resets`_)
     - asynchronous
     -

The Liberty views were written from F11 with ``mpe_func.sdc``, with the
clock source latency set to 0 and without the SDC's driving cells and
derate. They carry the block's real timing at its pins, referred to the
clock pin and including the block's insertion, not the budgets above. At
chip level the chip's timing must meet these arcs. The budgets are the share
of the cycle that the block was signed off against.

The clock-to-output tables are indexed by the whole capacitance on the
output net, the pin's own included, so a timer reads them at the pin
capacitance plus the chip's load. The figures below are read that way with
20 fF on each output, which is the load that the SDC assumes.

.. list-table:: Timing at the pins, ns (F11 hand-off Liberty, outputs loaded with 20 fF)
   :header-rows: 1

   * - Pins
     - Arc to the rising clock
     - Slow
     - Fast
   * - ``dmp_valid``, ``dmp_data``
     - setup / hold
     - -1.080 to -0.465 / 0.545 to 1.158
     - -0.551 to -0.367 / 0.395 to 0.582
   * - ``meas_valid``, ``meas_data``
     - setup / hold
     - -0.998 to 0.246 / 0.277 to 1.076
     - -0.509 to -0.125 / 0.319 to 0.539
   * - ``res_ready``
     - setup / hold
     - 0.726 to 0.805 / 1.111 to 1.206
     - 0.270 to 0.299 / 0.473 to 0.499
   * - ``dmp_ready``, ``meas_ready``
     - clock to output
     - 2.836 to 3.302
     - 1.201 to 1.411
   * - ``res_valid``, ``res_data``
     - clock to output
     - 2.574 to 3.588
     - 1.124 to 1.521
   * - ``test_si[18:0]``
     - setup / hold
     - -1.193 to -0.069 / 0.148 to 1.305
     - -0.674 to -0.156 / 0.184 to 0.714
   * - ``test_so[18:0]``
     - clock to output
     - 3.229 to 4.359
     - 1.376 to 1.870
   * - ring and TAP inputs, ``test_si[19]``
     - setup / hold, to ``clk_ring``
     - at most 5.052 / at most 0.672
     - at most 1.772 / at most 0.375
   * - ``ring_sdo``, ``test_tdo``, ``test_so[19]``
     - clock to output, from ``clk_ring``
     - 1.741 to 2.784
     - 0.792 to 1.263

Most pins present under 45 fF (F11 hand-off Liberty, slow). The
exceptions, which the chip's drivers and loads must allow for, are
``res_ready`` (329 fF), ``ring_sdi`` (263 fF), ``ring_update`` (238 fF),
``ring_shift`` (199 fF), ``dmp_data`` (up to 48 fF), ``ring_sdo`` (47 fF),
``meas_data`` (up to 47 fF), and the outputs ``res_valid`` and
``res_data``, which carry 284 fF and up to 420 fF of the block's own wire.

Hand-off views
--------------

``make handoff`` writes the views into ``build/handoff/`` from the flow's
final layout. The figures in these notes come from the views written from
F11. No top-level trial has used them yet.

The project's hand-off check (part of ``make own-checks``) reads the views
as the chip would. Every view must be present, and each mode's SDC must
load on the hand-off netlist without a message. The LEF's outline and pins
are held to the final stream, the netlist's ports and the pin order. Each
corner's Liberty arcs are compared with the block's own timing of its
netlist and SPEF under the same constraints, within 2 ps. On F11 all of
this passes, with 3,112 arcs compared at each corner (F11 own check).
On F9E the check had found the clock-to-output arcs 10 to 98 ps high at
slow, since the model counted the SDC's 20 fF on each output twice. Each
clock-to-output table is now shifted to give the block's arrival at the pin
capacitance plus that load.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Content
   * - GDS
     - ``mpe.gds``
     - the final stream with Activ and metal fill, the kit's SRAM layouts and
       TopMetal2 fill outside the lanes
   * - LEF
     - ``mpe.lef``
     - outline, signal pins, supply taps, obstructions on Metal1 to
       TopMetal1 and on TopMetal2 outside the lanes
   * - Liberty
     - ``mpe_slow.lib``, ``mpe_fast.lib``
     - timing model of the block at slow (1.08 V, 125 C) and fast (1.32 V,
       -40 C), each written in a session with only that corner loaded
   * - netlist
     - ``mpe.v``
     - the final netlist with scan chains and spare cells
   * - SPEF
     - ``mpe_slow.spef``, ``mpe_fast.spef``
     - parasitics of the final layout at each corner
   * - SDC
     - ``mpe_func.sdc``, ``mpe_shift.sdc``, ``mpe_bist.sdc``
     - the constraints of each mode as the timer read them on F11
   * - pin order
     - ``mpe_pins.txt``
     - edge, pin, layer and centre of every signal pin, in the order above
   * - scan chains
     - ``mpe_scan_chains.txt``
     - each chain's length and its flops from ``test_si`` to ``test_so``

These parts of the views rest on an estimate or on a choice of ours:

- The SPEF is the flow's own extraction (OpenRCX with the platform's rules
  for the kit and the technology LEF's via resistances), with coupling and
  ground capacitance scaled by 1.12 at slow and 0.88 at fast. Resistance is
  not scaled. Its total wire capacitance, 1,250.1 pF at slow and 982.2 pF
  at fast, and its total resistance equal those of S13's own extraction.
- The Liberty views rest on that SPEF. They hold only arcs at the pins, so
  the block's internal paths do not show in them (the closest, an SRAM read,
  meets setup with +0.029 ns in S13), and they carry no power data.
- The fast view joins the cells' model at -40 C with the kit's SRAM model at
  -55 C, the only fast model that the kit has for the macros. The macros
  have slow, typical and fast models, so no figure rests on a typical-only
  macro model.
- The SDC refers the port budgets to one register clock pin near the mean
  arrival at slow (``u_cmc.difference_channel[2]`` for the core clock,
  ``u_ring.held_data[17]`` for the ring clock), chosen in the hand-off
  session. S13 picks the same two registers. It serves timing of the
  block's own netlist and SPEF, not of the Liberty view.
- The power and IR figures come from S13's workload on the final netlist at
  the typical corner, and the tap currents above are shared by area.

What a closing run can change
-----------------------------

The outline, the pin order and positions, the supply taps and the TopMetal2
lanes are set by the frozen floorplan, and a closing run is not expected
to move them. Everything that depends on timing repair and antenna repair
after routing can change: the netlist, the SPEF, every Liberty arc and pin
capacitance, the clock insertion and skew (the delays of useful skew
included), the port slacks, power and IR drop. The scan chains are
stitched in groups by clock gate from F10 on, and they keep their count and
limit.

F11 is the rebuild from a clean checkout that followed the fix to the
flow's fast extraction (cf8364d). Its placement, clock tree, global routing,
detailed routing and route ECO repeat F10's, and its timing ECO read the
corrected fast parasitics.
