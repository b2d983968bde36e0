Feale-DRE integration
=====================

``feale_dre`` is delivered as one flat hard block in ASAP7, routed on M1 to
M7 with no shape above M7. It has two asynchronous clocks, ``core_clk`` at
1.55 GHz (release 3.0's grade, which serves the 1.45 GHz bin too, and which
release 3.1 keeps) and
``apb_clk`` at 200 MHz, one supply pair, VDD and VSS, brought out
as M7 straps, and 16 scan chains. Its ports, registers and reset behaviour are
defined in Feale-DRE interface, and its internal structure in the Feale-DRE
specification.

Views
-----

The views are those of release 3.1, release 3.0's layout with the ECO of
the status register (section Release 3.1 below). Release 3.0 is the 1.55 GHz
grade (Feale-DRE specification, Speed grade), placed, clocked and routed again
on release 2.0's outline, pins, M7 straps and grid. The hand-off step of the
flow (``make views``) writes them from the routed database of release 3.1's
ECO into ``build/speed/status_eco/views``, ``make views RELEASE=3.0`` writes
release 3.0's into ``build/speed/speed_eco/views``, ``make views RELEASE=2.0``
writes release 2.0's into ``build/respin/respin_eco/views``, and
``RELEASE=1.2``, ``1.1`` and ``1.0`` the earlier ones. ``make check-views``
compares release 3.1's views with release 3.0's (section Release 3.1), and
``make check-views RELEASE=3.0`` release 3.0's with release 2.0's
(``scripts/compare_views.py``). The LEF keeps the size and every pin, signal
and supply, shape for shape, and its obstructions still cover the whole
outline on M1 to M7. The Liberty views change, per pin and table point
against release 2.0 at the slow corner: the port windows move by up to
268.5 ps (``apb_paddr[3]`` setup, inside its 2.48 ns share), the
clock-to-output delays by up to 279.3 ps (``out_data[63]``, at the table's
largest load) and the clock-tree paths by up to 32.3 ps (``apb_clk``).
``core_clk``'s insertion from the pin is 267.9 ps at the slow corner against
release 2.0's 270.0 ps. The chip must time the block again with these views,
at 645.1 ps for the 1.55 GHz bin or 689.6 ps for the 1.45 GHz one.
Each Liberty view is written
in a session of its own with only its corner loaded, because a timing model
made with several corners loaded mixes them.

.. list-table::
   :header-rows: 1
   :widths: 14 24 62

   * - View
     - File
     - Content and how it is built
   * - GDS
     - ``feale_dre.gds``
     - full layout with the kit cells and the SRAM macros merged by the GDS
       step, held there to layers up to M7
   * - LEF
     - ``feale_dre.lef``
     - abstract of the routed block: outline, signal pins on the edges, VDD
       and VSS pins on the M7 straps, and obstructions on M1 to M7 over the
       whole outline (occupied layers bloated to the outline)
   * - Liberty
     - ``feale_dre_slow.lib``, ``feale_dre_typical.lib``,
       ``feale_dre_fast.lib``
     - extracted timing model of the routed block with its parasitics, made
       with the ``func`` constraints less the input drivers, so that the
       chip's own drivers apply. Corners slow (SS, 0.63 V, 100 C), typical
       (TT, 0.70 V, 25 C) and fast (FF, 0.77 V, 0 C)
   * - netlist
     - ``feale_dre.v``
     - Verilog of the routed block with the scan chains stitched, without
       tap and filler cells
   * - SPEF
     - ``feale_dre.spef``
     - parasitics of the routed block. ASAP7 has one set of extraction
       rules, so the same file serves every corner
   * - SDC
     - ``feale_dre_func.sdc``, ``feale_dre_shift.sdc``
     - the block's constraints of each mode, written at the typical corner
       after the clock tree. Port delays name a register near the mean
       clock arrival as their reference pin (see Port timing)

Every input is captured by a register, and no output depends
combinationally on an input, so the Liberty views hold only setup and hold
checks on the inputs and clock-to-output arcs on the outputs.
``apb_pready`` is tied high and has no arc. Some inputs (``in_valid``, for
example) pass through logic before their register, which the setup times
below include.

The views are read back by ``scripts/check_views.tcl`` as the chip will read
them. For each corner it places the block from its LEF and Liberty in a
wrapper top and times it with the block's ``func`` SDC, and it links the
netlist with the SPEF against the cell Liberty to find the mean clock
arrival. It also checks the outline, the pins, the straps and the
obstructions of the LEF and calls the GDS layer check. The figures below
are from that read-back.

Outline and pins
----------------

.. list-table::
   :header-rows: 1

   * - Outline
     - Size
   * - die (LEF macro size)
     - 315.36 × 198.72 um, long side east-west
   * - core
     - 311.04 × 194.40 um at (2.16, 2.16), 2.16 um from the die on every
       side

Every signal pin is a single shape at the die edge. Positions are the pin
centres in die coordinates, along the edge (y on the west and east edges, x
on the north and south edges).

.. list-table::
   :header-rows: 1
   :widths: 10 20 8 14 26 22

   * - Edge
     - Ports
     - Pins
     - Layers
     - Position (um)
     - Peer
   * - West
     - ``in_``
     - 241
     - M4 (141), M6 (100)
     - y 58.38 to 192.20
     - decoders
   * - West
     - ``rd_``
     - 51
     - M4 (29), M6 (22)
     - y 2.19 to 58.28
     - decoders
   * - East
     - ``out_``
     - 279
     - M4 (160), M6 (119)
     - y 28.14 to 196.52
     - write path
   * - East
     - ``pg_``
     - 11
     - M4 (7), M6 (4)
     - y 191.89 to 194.99
     - write path
   * - North
     - ``snp_``
     - 37
     - M5
     - x 79.98 to 110.99
     - map manager
   * - North
     - ``map_``
     - 248
     - M5
     - x 169.07 to 195.37
     - map manager
   * - South
     - ``scan_``
     - 34
     - M5
     - x 122.03 to 159.37
     - tester
   * - South
     - ``irq``, ``core_rst_n``, ``apb_rst_n``, ``core_clk``
     - 4
     - M5
     - x 149.96, 153.52, 153.90, 157.69
     - control processor, clock and reset
   * - South
     - ``apb_``
     - 81
     - M5
     - x 135.66 to 232.81
     - control processor
   * - South
     - ``apb_clk``
     - 1
     - M5
     - x 198.92
     - clock

``core_clk`` is at the middle of the south edge. The ``map_`` pins reach
x = 195.37 um, 7.5 um east of the west end of the north-east macros
(x = 187.86 um), which the floorplan plans as the east limit of the north
pins. The read-back reports this as a miss.

The block uses every layer from M1 to M7 over its whole outline for its own
signals and grid, and the LEF obstructs M1 to M7 over the outline, so no chip
wire may cross it. The chip's wires must end on the pins at the edge.

Supply
------

The supply pins are VDD and VSS on M7, 30 straps each. The straps run
north-south over the whole core height (y = 2.16 to 196.56 um), 0.544 um
wide, with a pitch of 10.368 um for each net and the two nets half a pitch
(5.184 um) apart. M7 is uniform over the core, so every part of the block,
macros included, is fed from the strap above it through M6 and M5. The block
has one power domain and no power switch.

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
     - Pin
     - ``func``
     - ``shift``
     - Scan chains
   * - ``core_clk``
     - south edge, middle, M5
     - 645.1 ps (1.55 GHz), 689.6 ps (1.45 GHz)
     - 10 ns
     - 0 to 14
   * - ``apb_clk``
     - south edge, among the APB pins, M5
     - 5 ns
     - 10 ns
     - 15

The two clocks are asynchronous, and every crossing between them is inside
the block. Each clock has 20 ps of setup and 8 ps of hold uncertainty. The
crossings assume that ``core_clk`` runs more than twice as fast as
``apb_clk`` in functional operation, because the configuration snapshot is
taken without a synchronizer (Feale-DRE specification, Resets and crossings).
Four ``core_clk`` periods must be shorter than two ``apb_clk`` periods, with
the clock insertion delays taken off the margin.

The insertion delay is the mean arrival at the block's flip-flops, midway
between early and late, as the port budgets take it. It is given from the
clock pin, and also with the ``BUFx4_ASAP7_75t_R`` driver of the SDC on the
pin, as the budgets below were timed. The Liberty views carry the earliest
and the latest arrival over all clock sinks as their clock-tree path.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Insertion from the pin
     - With the SDC's driver
     - Liberty clock-tree path
   * - ``core_clk``
     - slow
     - 267.9 ps
     - 272.7 ps
     - 214.1 to 293.5 ps
   * - ``core_clk``
     - typical
     - 200.8 ps
     - 203.9 ps
     - 159.0 to 218.8 ps
   * - ``core_clk``
     - fast
     - 163.3 ps
     - 165.8 ps
     - 128.0 to 179.6 ps
   * - ``apb_clk``
     - slow
     - 111.3 ps
     - 132.3 ps
     - 106.8 to 118.5 ps
   * - ``apb_clk``
     - typical
     - 82.4 ps
     - 95.8 ps
     - 79.0 to 89.1 ps
   * - ``apb_clk``
     - fast
     - 66.5 ps
     - 76.0 ps
     - 63.9 to 73.4 ps

The figures are release 3.0's, from the read-back of its views. The port
registers lie within 30 ps of the mean (15.6 ps at the slow corner, where
release 2.0 had 28.7 ps). The chip must deliver each
clock to the block's pin earlier than to the peers' registers by the
insertion delay from the pin, so that the peers and the block's port
registers see the same edge. The ``apb_clk`` pin loads the SDC's driver
more than in release 2.0, so that the driver alone takes 21.0 ps of
``apb_clk`` at the slow corner, 13.4 ps at typical and 9.5 ps at fast (3 to
5 ps before). The chip's own driver on that pin sets the real figure.

Port timing
-----------

The budget is the external delay that the chip may take of the period, on
each side of the pin, as set in the specification's limits. It counts from
the mean clock arrival at the block's registers. An input arrives at most
that long after that edge, and an output must reach its peer's register in
that time. The minimum external delay is 0 on every port. The block is timed
with a ``BUFx4_ASAP7_75t_R`` driving every input and a 5 fF load on every
output. The block's share is the period less the setup uncertainty and the
budget, given at 645.1 ps with the 1.45 GHz share in parentheses.

.. list-table::
   :header-rows: 1
   :widths: 26 16 12 12 14 20

   * - Ports
     - Clock
     - Input
     - Output
     - Block's share
     - Mode
   * - ``in_*``, ``rd_*``
     - ``core_clk``
     - 260 ps
     - 260 ps
     - 365.1 ps (409.6 ps)
     - ``func``, ``shift``
   * - ``out_*``, ``pg_*``
     - ``core_clk``
     - 280 ps
     - 280 ps
     - 345.1 ps (389.6 ps)
     - ``func``, ``shift``
   * - ``map_*``
     - ``core_clk``
     - 375 ps
     - 375 ps
     - 250.1 ps (294.6 ps)
     - ``func``, ``shift``
   * - ``snp_*``
     - ``core_clk``
     - 345 ps
     - 
     - 280.1 ps (324.6 ps)
     - ``func``, ``shift``
   * - ``apb_p*``, ``irq``
     - ``apb_clk``
     - 2.5 ns
     - 2.5 ns
     - 2.48 ns
     - ``func``, ``shift``
   * - ``scan_in``, ``scan_out``
     - chains 0 to 14 ``core_clk``, chain 15 ``apb_clk``
     - 2.5 ns
     - 2.5 ns
     - 7.48 ns
     - ``shift``

In ``shift`` the functional ports keep their ``func`` budgets against the
10 ns clocks. In ``func`` the scan outputs are timed at a quarter of their
clock's period, only to keep them constrained. The Liberty views are made in
``func`` only.

In the Liberty views, setup and hold at an input and clock-to-output at an
output count from the block's clock pin. Referred to the mean arrival, an
input needs its setup at the pin plus the insertion delay, and an output
needs its clock-to-output less the insertion delay. Each must fit within the
block's share. The worst port of each edge, from the read-back:

.. list-table::
   :header-rows: 1
   :widths: 14 10 22 18 18 18

   * - Edge
     - Corner
     - Input setup, of the share
     - Input margin
     - Output, of the share
     - Output margin
   * - West
     - slow
     - 307.1 of 365.1 ps
     - 58.0 ps
     - 265.4 of 365.1 ps
     - 99.7 ps
   * - East
     - slow
     - 279.4 of 345.1 ps
     - 65.7 ps
     - 232.1 of 345.1 ps
     - 113.0 ps
   * - North
     - slow
     - 215.3 of 250.1 ps
     - 34.8 ps
     - 172.1 of 250.1 ps
     - 78.0 ps
   * - South
     - slow
     - 1,101.5 of 2,480 ps
     - 1,378.5 ps
     - 410.5 of 2,480 ps
     - 2,069.5 ps

These are release 3.0's views at 645.1 ps. The typical and fast corners
leave more setup margin on every edge (at least 95.0 ps and 125.7 ps, on the
north inputs). The tightest input is ``map_req_ready`` on the north edge,
with 34.8 ps (release 2.0: ``pg_valid`` on the east edge, with 47.1 ps at
689.6 ps). At 689.6 ps every share, and so every margin, is 44.5 ps larger.

Hold at the ports
~~~~~~~~~~~~~~~~~

An input's hold margin is the mean arrival less the hold time at the pin and
the 8 ps of hold uncertainty. An output's is its earliest clock-to-output
less the mean arrival and the uncertainty. Both are taken with a minimum
external delay of 0. Hold is tightest at the fast corner:

.. list-table::
   :header-rows: 1
   :widths: 14 22 20 22 22

   * - Edge
     - Input, Liberty
     - Input, flat
     - Output, Liberty
     - Output, flat
   * - West
     - 33.4 ps (``in_data``)
     - 24.0 ps
     - 86.5 ps
     - 83.1 ps
   * - East
     - 36.0 ps (``pg_tag``)
     - 26.6 ps
     - 44.3 ps (``out_lba``)
     - 42.9 ps
   * - North
     - 30.8 ps (``map_rsp_entry``)
     - 21.4 ps
     - 40.7 ps (``map_req_entry``)
     - 40.1 ps
   * - South
     - 17.0 ps (``apb_pwdata``)
     - 12.4 ps
     - 74.1 ps
     - 72.2 ps

The Liberty column is the margin that the chip sees when it times the block
by its Liberty view with the clock at the pin on time. The flat column is
the slack of the same port when the netlist is timed with its SPEF and the
block's SDC, against the early arrival of the reference register, with the
5% derates applied to the block's own clock tree, each for the port of the
Liberty column. The figures are release 3.0's, at the fast corner. Flat
timing takes about 9 to 10 ps of the ``core_clk`` input hold margin there and
5 ps on APB. The chip's own skew and derates between a peer register and the
block's clock pin may take at most the flat figure, 12.4 ps on the APB inputs
and 21.4 ps on the north inputs (release 2.0: 12.7 ps on the north inputs). A chip that times the block by
its Liberty view must still leave this much, because the view does not carry
the block's internal derate on the reference side.

Resets
------

``core_rst_n`` and ``apb_rst_n`` are active low and asynchronous. Each is
released through a two-flop synchronizer in its own domain, so the chip may
release them at any time relative to the clocks.

.. list-table::
   :header-rows: 1
   :widths: 16 20 20 44

   * - Pin
     - Domain
     - Minimum low time
     - Timing in the block
   * - ``core_rst_n``
     - ``core_clk``
     - 160 ns (32 ``apb_clk`` cycles)
     - within one ``core_clk`` period (689.6 ps) of the pin to both
       synchronizer clears, no removal check
   * - ``apb_rst_n``
     - ``apb_clk``
     - 160 ns (32 ``apb_clk`` cycles)
     - within one ``apb_clk`` period (5 ns) of the pin to both
       synchronizer clears, no removal check

The minimum covers both synchronizers, the clearing of the crossings and the
clock-gate hold. A shorter reset gives unspecified behaviour. The chip must
also meet these requirements:

* Both clocks run while either reset is asserted and when it is released.
* At power-up both pins are asserted, overlapping for at least 160 ns, so
  that both domains and the reset handshake between them start from a known
  state.
* The stream and map peers (decoders, write path and map manager) are reset
  with ``core_rst_n``, so that no answer to a request made before the reset
  arrives after it.

The order between the two domains is free. Either pin can be asserted or
released first, alone or with the other, and the block defines the outcome in
each case (Feale-DRE interface, Resets). The pins must be free of glitches.
In test mode the synchronizers are bypassed, and each pin drives the
synchronous reset of its whole domain, bounded in ``shift`` to one 10 ns
period.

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
   * - 0, 3, 7, 11
     - ``core_clk``
     - 1,391
   * - 1, 2, 4, 5, 6, 8, 9, 10, 12, 13, 14
     - ``core_clk``
     - 1,392
   * - 15
     - ``apb_clk``
     - 1,231

The 16 chains hold all 22,107 scan flip-flops of the netlist, and a shift
needs 1,392 cycles to load or unload every chain. The flow writes the order
of each chain, from ``scan_in`` to ``scan_out``, to
``build/place/scan_chains.txt``, one line per chain with its number and
length first.

Static drop
-----------

The static drop limit is 3% per rail. Drops in the chip grid and in the block
add, so the limit is shared between the two levels. The block's share runs
from the M7 straps, taken as held at the supply along their length, to the
cell and macro rails. The chip's share runs from its supply to every point
along the M7 straps. Sign-off measures the block's share at the typical
corner (0.70 V), with routed parasitics and the activity of the sustained
workload.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Rail
     - Block, straps to rails
     - Chip, supply to straps
   * - VDD
     - 1.12% (7.83 mV)
     - 1.88% (13.2 mV)
   * - VSS
     - 0.95% (6.64 mV)
     - 2.05% (14.4 mV)

The figures are those of release 3.0 at 1.55 GHz and 173.2 mW (whole
sign-off run 10). Release 2.0 dropped 0.92% (6.46 mV) on VDD and 0.89%
(6.24 mV) on VSS at 1.45 GHz and 163.1 mW (run 8). The block's share is 2.0%
on each rail, which would leave the chip 1.0%, and both rails keep well
under it at either grade. Release 1.2 took 2.77% of VDD (0.23% left to the chip) and 1.64%
of VSS. Release 2.0's denser M5 grid and the VDD M6 straps along the north
and south edges remove the free rail ends and the top-row band that set
release 1.2's drop, and the descriptor macros drop 6.1 mV (11.7 mV before).
The ``in_`` input buffers on the west edge drop 6.09 mV, since the VDD M6
straps there are fed over 7.6 um from the first VDD M7 strap. The chip may
take the rest of the 3%, so feed points along each M7 strap may stand about
twice as far apart as release 1.2 allowed.

What the re-spin means for the chip: the outline, pins, pin order and M7
straps are release 1.2's, so the floorplan, the supply connection and the
routing to the pins stay. The Liberty views, the clock insertion (above) and
the block's power change and must be taken again. The LEF obstructs M1 to
M7 over the whole outline, as before.

Speed grade
-----------

Release 3.0 is one layout for both bins. Its views and sign-off are timed at
645.1 ps (1.55 GHz). At 689.6 ps (1.45 GHz) every ``core_clk`` setup bound is
44.5 ps longer, the port budgets stay in ps and hold does not depend on the
period, so the figures below bound that bin too; it was not timed on its
own. The chip takes these figures against release 2.0:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Release 2.0, 1.45 GHz
     - Release 3.0, 1.55 GHz
     - Source
   * - ``core_clk`` period at SS
     - 689.6 ps
     - 645.1 ps
     - constraints, sign-off ``goals``
   * - Setup and hold slack inside the block (SS, FF)
     - +31.7 ps, +10.4 ps
     - +13.9 ps, +11.0 ps
     - sign-off ``slack``
   * - Power at the typical corner, sustained workload
     - 163.1 mW
     - 173.2 mW (118.9 mW in the macros)
     - sign-off ``power``
   * - Static drop, VDD and VSS
     - 0.92%, 0.89%
     - 1.12%, 0.95%
     - sign-off ``ir`` (Static drop)
   * - ``core_clk`` insertion from the pin, slow / typical / fast
     - 270.0 / 202.2 / 164.6 ps
     - 267.9 / 200.8 / 163.3 ps
     - views read-back (Clocks)
   * - Tightest port window at the slow corner
     - ``pg_valid``, 47.1 ps of margin
     - ``map_req_ready``, 34.8 ps of margin
     - views read-back (Port timing)

Power rises by 10.1 mW (6.2%) for 6.9% more clock. The supply connection,
pins and outline are unchanged, so only the views, the timing at the new
period and the power budget need to be taken again.

SRAM power and timing
---------------------

The block contains 20 single-port SRAM macros. Their kit views are typical
only (TT, 0.70 V, 25 C), so every figure that rests on them is an estimate.
Timing through them uses a 10% derate on the typical view at the slow and fast
corners. The specification's limits give each macro a power figure, listed
below, which the drop analysis uses.

The estimates are the block's internal slack on paths through a macro at
the slow and fast corners, its power and its static drop. The port windows
and the insertion delays in this document start and end at flip-flops, and
the insertion delay leaves the macro clock pins out. The clock-tree path of
the Liberty views covers every clock sink, so its earliest figure includes
the macros' early clock tap.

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

Sign-off's power analysis of release 2.0 (whole sign-off run 8), which takes
the macros' power from their Liberty views and these figures, at the typical
corner with the activity of the sustained workload (``test=workload``,
7.2 us), gives:

.. list-table::
   :header-rows: 1
   :widths: 50 20

   * - Part
     - Power
   * - whole block
     - 163.1 mW
   * - SRAM macros
     - 113.5 mW
   * - clock network
     - 11.0 mW
   * - registers
     - 26.1 mW
   * - combinational cells
     - 12.5 mW
   * - leakage, all cells
     - 2.7 mW

The activity comes from a simulation without cell delays, so glitch power is
left out. Power was analysed at the typical corner only.

Not checked
-----------

The read-back uses the open timer and database only, and no other reader
of the views. It does not check the following:

* the ``shift`` mode from the views. The Liberty views are made in
  ``func``, and the scan ports are timed in ``shift`` only by sign-off on the
  flat layout.
* that a chip router can reach every pin. The ``map_`` pins stand about
  0.1 um apart on M5 and the ``in_`` and ``out_`` pins alternate between M4
  and M6, which is legal but dense.
* the GDS against the LEF and the netlist. The GDS is checked only for
  shapes above M7 here, and its DRC and LVS belong to sign-off.
* the chip's own clock tree, derates and grid. The hold figures above leave
  them to the chip, and the static drop share assumes the feed rule in
  Supply.
* the scan order file against the netlist view, beyond the count of scan
  flip-flops.
* that no port path passes through a macro, which rests on the RTL's port
  registers.

Release 3.1
-----------

Release 3.1 is release 3.0's routed layout with thirteen gates and two
registers added in filler sites of the APB register file, so that every
``STATUS`` read shows one state of the run (Feale-DRE interface, Control and
status). No pin, M7 strap, placed cell or clock-tree cell moves, and the
figures above stand. Against release 3.0's views, the Liberty views keep
every timing arc, the port windows move by at most 0.24 ps and the
clock-to-output delays by at most 6.98 ps (``apb_prdata[25]`` at the slow
corner), and the LEF is the same. Firmware sees the change only in
``STATUS``: the read after an accepted ``START`` reads 0x01, ``BUSY`` falls
in the read in which ``DONE`` or ``ABORTED`` rises, and a read with
``CORE_RESET`` shows no outcome, so a poll of ``BUSY`` can take the outcome
from the same word.
