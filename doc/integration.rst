Feale-DRE integration
=====================

``feale_dre`` is delivered as one flat hard block in ASAP7, routed on M1 to
M7 with no shape above M7. It has two asynchronous clocks, ``core_clk`` at
1.45 GHz and ``apb_clk`` at 200 MHz, one supply pair, VDD and VSS, brought out
as M7 straps, and 16 scan chains. Its ports, registers and reset behaviour are
defined in Feale-DRE interface, and its internal structure in the Feale-DRE
specification.

Views
-----

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - View
     - Content
     - Corners or modes
   * - GDS
     - full layout with the kit cells and the SRAM macros merged, layers up
       to M7 only
     - 
   * - LEF
     - outline, signal pins on the edges, VDD and VSS pins on the M7 straps,
       routing obstructions on M1 to M7
     - 
   * - Liberty
     - port timing of the routed block
     - slow (SS, 0.63 V, 100 C), typical (TT, 0.70 V, 25 C), fast (FF,
       0.77 V, 0 C)
   * - netlist
     - Verilog of the routed block with the scan chains stitched
     - 
   * - SPEF
     - parasitics of the routed block
     - slow, typical and fast
   * - SDC
     - ``func.sdc`` and ``shift.sdc``
     - ``func``, ``shift``

**Placeholder:** the views are written by the hand-off step of the flow from
the first routed database, and their file names are entered here then.

Every port is registered at the block edge and no output depends
combinationally on an input, so the Liberty views hold only setup and hold
checks on the inputs and clock-to-output arcs on the outputs. No port path
passes through a macro, so these arcs do not rest on the typical-only macro
views. Internal paths through the macros do, and their slow and fast timing
is an estimate (see SRAM power and timing).

Outline and pins
----------------

The outline is a rectangle with the long side east-west, 1.6:1, with a
2.16 um margin between the die and the core on every side. The plan gives a
core of about 290 × 182 um. **Placeholder:** the outline is fixed at RTL
freeze and entered here from the LEF of that floorplan.

.. list-table::
   :header-rows: 1
   :widths: 10 46 10 16 18

   * - Edge
     - Ports
     - Pins
     - Layers
     - Peer
   * - West
     - ``in_`` (north part), ``rd_`` (south part)
     - 292
     - M4, M6
     - decoders
   * - East
     - ``out_``, ``pg_``
     - 290
     - M4, M6
     - write path
   * - North
     - ``snp_`` over the window, ``map_`` east of it, both west of the
       north-east macros
     - 285
     - M5
     - map manager
   * - South
     - APB, ``irq``, ``core_clk``, ``apb_clk``, ``core_rst_n``,
       ``apb_rst_n``, scan
     - 120
     - M5
     - control processor, tester

**Placeholder:** the pin coordinates are taken from the LEF written from the
first routed database.

The block uses every layer from M1 to M7 over its whole outline for its own
signals and grid, so no chip wire may cross it. The chip's wires must end on
the pins at the edge.

Supply
------

The supply pins are VDD and VSS on M7. The straps run north-south over the
whole core height, 0.544 um wide, in VDD and VSS pairs every 10.368 um with
the two nets half a pitch (5.184 um) apart. M7 is uniform over the core, so
every part of the block, macros included, is fed from the strap above it
through M6 and M5. The block has one power domain and no power switch.

The chip must connect to every strap along its length, not only at its ends.
Fed at both ends only, a strap drops about 88 mV over the 182 um core height
at the plan's current density, more than four times the whole limit. See
Static drop for the share that this connection must stay within.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 30 18 18 18

   * - Clock
     - Entry
     - ``func``
     - ``shift``
     - Scan chains
   * - ``core_clk``
     - south edge, middle, M5
     - 689.6 ps
     - 10 ns
     - 0 to 14
   * - ``apb_clk``
     - south edge, with the APB pins, M5
     - 5 ns
     - 10 ns
     - 15

The two clocks are asynchronous, and every crossing between them is inside
the block. Each clock has 20 ps of setup and 8 ps of hold uncertainty. The
crossings assume that ``core_clk`` runs at least twice as fast as
``apb_clk`` in functional operation, because the configuration snapshot is
taken without a synchronizer (Feale-DRE specification, Resets and crossings).

Port budgets are taken against the mean arrival of each clock at the block's
port registers, which lie within 30 ps of that mean. The chip must therefore
deliver the clock to the block's pin earlier than to the peers' registers by
the block's insertion delay. **Placeholder:** the insertion delay of each
clock at the slow and fast corners is entered from the first clock-tree run.

Resets
------

``core_rst_n`` and ``apb_rst_n`` are active low and asynchronous. Each is
released through a two-flop synchronizer in its own domain, so the chip may
release them at any time relative to the clocks. The chip must meet these
requirements:

* Each pin is held low for at least 160 ns (32 ``apb_clk`` cycles).
* Both clocks run while either reset is asserted and when it is released.
* At power-up both pins are asserted, overlapping for at least 160 ns, so
  that both domains and the reset handshake between them start from a known
  state.
* The stream and map peers (decoders, write path and map manager) are reset
  with ``core_rst_n``, so that no answer to a request made before the reset
  arrives after it.

The order between the two domains is free. Either pin can be asserted or
released first, alone or with the other, and the block defines the outcome in
each case. The pins must be free of glitches. In test mode the synchronizers
are bypassed, and each pin drives the synchronous reset of its whole domain.

Scan and test modes
-------------------

.. list-table::
   :header-rows: 1
   :widths: 16 10 74

   * - Port
     - Width
     - Use
   * - ``scan_mode``
     - 1
     - test mode: SRAM chip enables held low, reset synchronizers bypassed so
       that the reset pins reach the flip-flops directly, clock gates open
   * - ``scan_en``
     - 1
     - shift enable
   * - ``scan_in``
     - 16
     - chain inputs
   * - ``scan_out``
     - 16
     - chain outputs

The block is timed in two modes. In ``func`` the chip holds ``scan_mode``,
``scan_en`` and ``scan_in`` at 0, and ``scan_out`` is 0, because each chain
reaches its port through an AND gate with ``scan_mode``. In
``shift`` both ``scan_mode`` and ``scan_en`` are 1 and both clocks run at
10 ns. Capture (``scan_mode`` 1, ``scan_en`` 0) has no timed mode of its own.
Because the chip enables are held low in test mode, the SRAM macros are not
exercised by scan, and the block has no memory test of its own.
The chains are stitched by location after placement. Every scan flip-flop
has only an inverted output, so a chain of odd length inverts its stream.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flip-flops each
   * - 0, 2, 4, 6, 8, 10, 12
     - ``core_clk``
     - 1,391
   * - 1, 3, 5, 7, 9, 11, 13, 14
     - ``core_clk``
     - 1,392
   * - 15
     - ``apb_clk``
     - 1,231

A shift therefore needs 1,392 cycles to load or unload every chain. The
flow writes the order of each chain to ``build/place/scan_chains.txt``.

Port timing
-----------

The budget is the external delay that the chip may take of the period, on
each side of the pin, as set in the specification's limits. An input arrives
at most that long after the clock edge, and an output must reach its peer's
register in that time. The minimum external delay is 0 on every port. The
block is timed with a ``BUFx4_ASAP7_75t_R`` driving every input and a 5 fF
load on every output.

.. list-table::
   :header-rows: 1
   :widths: 30 16 14 14 26

   * - Ports
     - Clock
     - Input
     - Output
     - Mode
   * - ``in_*``, ``rd_*``
     - ``core_clk``
     - 260 ps
     - 260 ps
     - ``func``, ``shift``
   * - ``out_*``, ``pg_*``
     - ``core_clk``
     - 280 ps
     - 280 ps
     - ``func``, ``shift``
   * - ``map_*``
     - ``core_clk``
     - 375 ps
     - 375 ps
     - ``func``, ``shift``
   * - ``snp_*``
     - ``core_clk``
     - 345 ps
     - 
     - ``func``, ``shift``
   * - ``apb_p*``, ``irq``
     - ``apb_clk``
     - 2.5 ns
     - 2.5 ns
     - ``func``, ``shift``
   * - ``scan_in``, ``scan_out``
     - chains 0 to 14 ``core_clk``, chain 15 ``apb_clk``
     - 2.5 ns
     - 2.5 ns
     - ``shift``

In ``func`` the scan outputs are timed at a quarter of their clock's period,
only to keep them constrained.

Static drop
-----------

The static drop limit is 3% per rail, 18.9 mV at the 0.63 V slow supply.
Drops in the chip grid and in the block add, so the limit is shared between
the two levels. The block's share runs from the M7 straps, taken as held at
the supply along their length, to the cell and macro rails. The chip's share
runs from its supply to every point along the M7 straps.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Level
     - Share
     - Of 0.63 V
     - Basis
   * - block, straps to rails
     - 9.7 mV
     - 1.5%
     - plan estimate at three times mean current density
   * - chip, supply to straps
     - 9.2 mV
     - 1.5%
     - the rest of 18.9 mV

Because the drop along a strap grows with the square of the distance between
its feed points, feed points 59 um apart along each strap would spend the
chip's whole share on M7 alone, so the chip must feed them more closely than
that.

Sign-off of the block alone checks the 3% limit with the supply held at
the M7 straps, so it does not hold the block to its share. **Placeholder:**
the block's static drop from sign-off, with routed parasitics and the
workload's activity, replaces the 9.7 mV estimate here, and the chip's share
is what remains of 18.9 mV.

SRAM power and timing
---------------------

The block contains 20 single-port SRAM macros. Their kit views are typical
only (TT, 0.70 V, 25 C), so every figure that rests on them is an estimate.
Timing through them uses a 10% derate on the typical view at the slow and fast
corners. Power is taken at a fixed figure for each macro in every analysis.

.. list-table::
   :header-rows: 1
   :widths: 26 10 20 20

   * - Macro
     - Count
     - Power each
     - Power total
   * - ``fakeram_256x128``
     - 12
     - 2.0 mW
     - 24.0 mW
   * - ``fakeram_256x64``
     - 6
     - 1.2 mW
     - 7.2 mW
   * - ``fakeram7_128x64``
     - 2
     - 0.8 mW
     - 1.6 mW

The macros take 32.8 mW together. The cells are estimated at 60 mW.
**Placeholder:** the block's power at each corner, from sign-off's power
analysis with the activity of the sustained workload run, is entered here
from the first routed sign-off.
