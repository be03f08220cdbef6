MPE integration notes
=====================

The ``mpe`` block is a flat hard macro in IHP SG13G2 with its signal pins on
the west, east and south edges and its supply taps on TopMetal1 inside the
outline. These notes give what the chip needs to place, supply, connect and
time it. The behaviour at the ports is in "MPE interface", and the design
behind the figures is in "MPE specification".

No layout exists yet beyond placement. The outline, tap positions and lane
positions below are estimates from our first size estimate, marked as such,
and they are replaced by the figures of the hand-off run.

Outline
-------

The block is a rectangle whose west edge is 1.3 times its north edge. The core
holds standard cells and macros at 53% utilization, with every flop counted as
a scan flop, and the die adds a margin of 30.24 um (30 um on the site and row
grid) on each side:

   core area = (standard-cell area + macro area) / 0.53

   (W - 60.48) x (1.3 W - 60.48) = core area

.. list-table::
   :header-rows: 1

   * - Figure
     - Estimate
     - Final
   * - standard cells, flops as scan flops
     - 0.65 mm2
     - from the netlist at RTL freeze
   * - macros (5 x 64x64, 8 x 256x64)
     - 0.998 mm2
     - 0.998 mm2
   * - core
     - 1,539.36 x 2,018.52 um
     - from the hand-off LEF
   * - die (block outline)
     - 1,599.84 x 2,079.00 um
     - from the hand-off LEF

The outline is fixed at RTL freeze from the synthesized netlist and does not
change after that. A count by unit in "MPE specification", section "Scan",
suggests the cell area will be nearer 0.75 mm2, which would make the outline
about 3% wider and taller than the estimate.

Layers
~~~~~~

- Metal1 to Metal5 carry the block's signals and are obstructed over the
  whole outline in the LEF.
- TopMetal1 carries the block's power grid and its supply taps. The chip
  must not route on it over the block.
- TopMetal2 belongs to the chip. Over the block the chip may use it only
  inside the three keep-out lanes (see `TopMetal2 lanes`_), because the
  block's GDS carries floating TopMetal2 fill everywhere else. The LEF
  obstructs TopMetal2 outside the lanes.

Pins
----

All signal pins lie on the die boundary. West and east pins are on Metal3,
south pins on Metal2, and the north edge has none. The order below is from
north to south on the west and east edges and from west to east on the south
edge. Coordinates come with the hand-off LEF.

.. list-table::
   :header-rows: 1

   * - Edge
     - Interface
     - Order
     - Pitch
   * - west
     - correlator dump (610 pins)
     - ``dmp_data[0]`` to ``[143]`` in the northern quarter, ``[144]`` to
       ``[287]`` in the second quarter, then at mid-height ``dmp_valid``,
       ``dmp_ready`` and ``dmp_data[576]`` to ``[607]``, then ``[288]`` to
       ``[431]`` and ``[432]`` to ``[575]`` in the southern quarters
     - 3.0 um at mid-height, 3.1 to 3.5 um elsewhere
   * - east
     - measurement (98 pins)
     - ``meas_valid``, ``meas_ready``, ``meas_data[0]`` to ``[95]``, ending at
       mid-height
     - 2.52 um
   * - east
     - results (66 pins)
     - ``res_valid``, ``res_ready``, ``res_data[0]`` to ``[63]``, starting at
       mid-height
     - 2.52 um
   * - south
     - ring, test, clocks and resets (54 pins)
     - ``ring_sdi``, ``ring_sdo``, ``ring_shift``, ``ring_capture``,
       ``ring_update``, ``test_tms``, ``test_tdi``, ``test_tdo``,
       ``test_mode``, ``test_se``, ``test_si[0]`` to ``[19]``,
       ``test_so[0]`` to ``[19]``, ``rst_ring_n``, ``rst_core_n``,
       ``clk_ring``, ``clk_core``, ending 20 um west of the macro column
     - 5.04 um

The dump pins of each quarter feed the bin lane beside them, and the block's
input window for them is short (see `Port budgets`_). The correlator bank's
drivers should be placed to reach each quarter with a direct route.

Supply taps
-----------

Each rail has five taps on TopMetal1, at 25%, 50% and 75% of the die width and
20%, 50% and 80% of its height. At each position the VDD tap lies on a 5 um
VDD strap of the block's grid and the VSS tap on the VSS strap beside it, 10 um
further east (centre to centre). A tap is a 20 um length of its strap,
centred on the lane's centre line. These are the block's only supply pins.

.. list-table:: Tap centres at the estimated outline (um from the lower left)
   :header-rows: 1

   * - Position
     - VDD
     - VSS
   * - (25%, 20%)
     - (399.96, 415.80)
     - (409.96, 415.80)
   * - (75%, 20%)
     - (1,199.88, 415.80)
     - (1,209.88, 415.80)
   * - (50%, 50%)
     - (799.92, 1,039.50)
     - (809.92, 1,039.50)
   * - (25%, 80%)
     - (399.96, 1,663.20)
     - (409.96, 1,663.20)
   * - (75%, 80%)
     - (1,199.88, 1,663.20)
     - (1,209.88, 1,663.20)

The chip's VDD and VSS straps in a lane both cross both taps of each position,
and each strap drops TopVia2 only onto the tap of its own net.

The block's static IR drop limit is 1.6% per rail at the workload's power,
measured from these taps down (2% at 1.25 times the epoch-burst power). The
chip's drop above the taps adds to it and is budgeted by the chip. Our
estimate of the workload is 70 to 90 mW, which at 90 mW is 75 mA a rail. Each
outer tap then carries about 15.4 mA and the centre tap about 13.7 mA. These
currents are estimates until the workload runs on the final netlist.

TopMetal2 lanes
---------------

The chip's TopMetal2 straps cross the block in three horizontal lanes, each
30 um high and centred at 20%, 50% and 80% of the die height. The block draws
no TopMetal2 inside them. Outside them it draws floating TopMetal2 fill that
brings the block to the kit's 25% TopMetal2 density (TM2.c).

.. list-table:: Lanes at the estimated outline (um from the lower edge)
   :header-rows: 1

   * - Lane
     - Centre
     - From
     - To
   * - 20%
     - 415.80
     - 400.80
     - 430.80
   * - 50%
     - 1,039.50
     - 1,024.50
     - 1,054.50
   * - 80%
     - 1,663.20
     - 1,648.20
     - 1,678.20

The kit's TM2.bR asks for 5 um between TopMetal2 lines where one is wider than
5 um and they run side by side for over 50 um, and it applies between the
chip's straps and the block's fill. The block keeps its fill outside the
lanes, and the chip keeps its straps at least 5 um inside the lane edges. That
leaves a band of 20 um in each lane for the two straps, which is where the
taps lie (for example two 7.5 um straps 5 um apart). The block's own check
holds its fill to TM2.bR on the filled GDS, because the kit's deck checks that
rule only on drawn TopMetal2.

Port budgets
------------

All budgets count from the mean clock arrival at the block's registers. The
minimum delay on every port is 0 ns. An input may therefore change right at
the clock edge, and an output keeps its value at least until the edge. Each
input is assumed driven by ``sg13g2_buf_2`` and each output loaded with 20 fF.
The chip's side of each path must fit in the outside budget.

.. list-table::
   :header-rows: 1

   * - Ports
     - ``func`` and ``bist``
     - ``shift``
   * - ``dmp_valid``, ``dmp_data`` (in), ``dmp_ready`` (out)
     - 4.7 ns of the 7.272 ns core period outside
     - 20 ns of 40 ns
   * - ``meas_valid``, ``meas_data`` (in), ``meas_ready`` (out)
     - 3.3 ns
     - 20 ns
   * - ``res_ready`` (in), ``res_valid``, ``res_data`` (out)
     - 2.9 ns
     - 20 ns
   * - ``ring_*``, ``test_tms``, ``test_tdi``, ``test_tdo``, ``test_si[19]``,
       ``test_so[19]``
     - 25 ns of the 50 ns ring period
     - 20 ns
   * - ``test_se``, ``test_mode``, ``test_si[18:0]``, ``test_so[18:0]``
     - 3.636 ns of the core period (static in these modes)
     - 20 ns
   * - ``rst_core_n``, ``rst_ring_n``
     - asynchronous
     - asynchronous

Clocks and resets
-----------------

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
each clock. Its clock insertion delay will be in its Liberty views.

- Each reset must be held low for at least 8 ``clk_ring`` cycles (400 ns, 55
  core cycles) with both clocks running. Either reset may be asserted at any
  time, alone or with the other, and is released inside the block through a
  synchronizer.
- While a domain is in reset its ports take nothing (``dmp_ready``,
  ``meas_ready`` and ``res_valid`` low). After a reset the ports reopen
  within 40 ring cycles of the end of the later reset, as given in "MPE
  interface", section "Core reset alone".
- ``test_mode`` and ``test_se`` are held low in functional use and in BIST.
  In scan shift both are high and both clocks run at 40 ns.

Ring, TAP and scan
------------------

The register ring is a daisy chain on ``clk_ring``. ``ring_sdi`` comes from
the previous block on the ring and ``ring_sdo`` goes to the next, and the
block adds a 126-bit shift register to the chain. Its fields, commands and
the configuration transfer are in "MPE interface", sections "Register ring"
and "Configuration transfer".

The block has its own IEEE 1149.1 TAP on ``clk_ring`` with a 4-bit instruction
register and no test reset pin. ``rst_ring_n``, or five edges with
``test_tms`` high, bring it to Test-Logic-Reset. On a chip-level TAP chain it
adds 4 instruction bits and a 1-bit bypass register. Memory BIST is started
and read through it, as given in "MPE interface", section "Test access port
and memory BIST".

The 20 scan chains come out on ``test_si[19:0]`` and ``test_so[19:0]``.
Chains 0 to 18 shift on ``clk_core`` and chain 19 on ``clk_ring``, each with
at most 450 flops. Until the chains are stitched in the layout, ``test_so``
is driven low.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - View
     - Content
     - State
   * - GDS
     - the filled layout, TopMetal2 fill outside the lanes
     - not produced
   * - LEF
     - outline, signal pins, supply taps, obstructions on Metal1 to TopMetal1
       and on TopMetal2 outside the lanes
     - not produced
   * - Liberty
     - slow (1.08 V, 125 C) and fast (1.32 V, -40 C, macros at -55 C), each
       written in a session of its own
     - not produced
   * - netlist
     - the final netlist with scan chains and spare cells
     - not produced
   * - SPEF
     - slow with maximum RC, fast with minimum RC
     - not produced
   * - SDC
     - one set for each mode (``func``, ``shift``, ``bist``)
     - written for the flow, handed off with the views
   * - pin order
     - the order above, with coordinates
     - order set by the floorplan step, coordinates from the LEF

Open items
----------

- The outline, tap coordinates and lane coordinates above are estimates until
  RTL freeze.
- The flow is set up through placement and a global-route trial. There is no
  clock tree, routed layout, fill or GDS yet, and none of the views above has
  been produced.
- The scan chains are not yet stitched, and ``test_so`` is driven low.
- The block's IR drop, power and tap currents are estimates, with no analysis
  on a routed layout yet.
- Sign-off, DRC, LVS and the BIST and scan simulations on the final netlist
  have not been run.
