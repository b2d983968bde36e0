First routed layouts
====================

These runs took the placed design at ``WINDOW_DEPTH`` 192 (about 80,300
cells from synthesis, 20,875 clocked registers, 20 SRAMs) through the clock
tree, global route, detailed route, fill and extraction, with
``make route gds BUILD_DIR=build/flow2 THREADS=8``. Each run followed the fix
of the one before it, and the RTL moved under them, so cell counts differ a
little from run to run. Setup is at the slow corner and hold at the fast
corner, on the flow's extraction with the seven-layer rules unless sign-off
is named. Macro timing rests on the SRAMs' typical-only views with the 10%
derate, so every slack here is an estimate.

.. image:: routed.png

The picture shows the macros and the signal and clock wiring on M6 and M7.

Run times
---------

On 8 threads, from the placed database: clock tree and its repair 50 s,
global route with repair 20 s, detailed route, fill and extraction 22 s (the
router took five iterations from about 11,600 markers to none), GDS stream
and layer check 99 s. The whole flow from RTL to GDS takes under 5 minutes.
Sign-off's ``slack,electrical`` groups took 10 minutes, with four timing
sessions of 2.3 GB each.

Runs
----

The first detailed route stopped before its first iteration::

    [ERROR DRT-0073] No access point for u_descriptors.u_bank1.u_macro/rd_out[0] (fakeram7_128x64).
    3758 pins of blocks lie on no track of their layer

The SRAM pins are M4 shapes 24 nm high whose centres lie on the 48 nm M4
track grid only if the macro's origin does. The floorplan had snapped the
bank row to the 0.27 um rows, which put it 12 nm off. Macros now stand on the
2.16 um grid where rows and M4 tracks meet, and the core is a whole number of
those steps high, so that the queue and descriptor macros flush with its north
edge stand on it too (die 315.36 × 198.72 um, 57.69% starting utilization).

The second run routed clean and stopped at fill (``No fillers found for
SLVTN``): the filler list named only the RVT fillers. Fillers of all three
flavours are now placed.

The third run completed. The route stage first printed -28.9 ps of hold,
because the router's extraction does not reach the timer until its SPEF is
read back; with the SPEF read it gave +8.8 ps setup and +10.1 ps hold.
Sign-off's ``slack`` and ``electrical`` groups then failed::

    fail hold/shift/SS: -0.037995 ns, scan_in[4] to u_scanner.u_bitmap1.rdata[25]$_DFFE_PP_/SI; 13 of 46581 endpoints miss
    fail port_buffers: 41 ports meet logic with no buffer or pad between: apb_paddr[0], ...

The scan inputs are held at 0 in the functional constraints, so no repair saw
the chain heads, which sign-off times in shift mode against the mean clock
arrival. The flow now frees ``scan_in`` and gives it a zero minimum input
delay on the chain's clock, so hold repair covers the heads. The clock tree
stage also buffers every input port first.

In the fourth run sign-off's slack passed (+19.0 ps setup, +6.8 ps hold), but
``in_valid`` had lost its port buffer to setup repair, and four scan enable
pins were over the 320 ps slew limit at SS (330 ps). Port buffers are now
kept from later repairs, and the electrical repair at global route keeps 10%
of each slew limit in hand.

The fifth run still had three pins at up to 328.5 ps. Their net is part of the
scan enable and test mode tree, which case analysis holds constant, and the
router's timer reads 131.9 ps there where OpenROAD reads 342.6 ps on the same
SPEF. The global route stage now frees ``scan_en`` and ``scan_mode`` for its
electrical repair, which then buffered the tree (three nets over the margin).
In the sixth run both of sign-off's groups passed::

    PASS  electrical   13 of 13 items passed, 608 s
    PASS  slack        42 of 42 items passed, 610 s
    figures: period_ns=0.6896 setup_slack_ns=0.012622 hold_slack_ns=0.007959

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Setup (ps)
     - Hold (ps)
     - Fix that followed
   * - 1
     - DRT-0073, 3,758 macro pins off the tracks
     - +8.7 at global route
     - +10.1 at global route
     - macros on the 2.16 um grid
   * - 2
     - 0 router markers, fill stopped
     - not timed
     - not timed
     - fillers of all flavours
   * - 3
     - routed; sign-off slack and electrical fail
     - +4.4 (sign-off)
     - -38.0 (sign-off, shift)
     - scan inputs timed, port buffers
   * - 4
     - sign-off slack passes; 4 slew pins, 1 bare port
     - +19.0 (sign-off)
     - +6.8 (sign-off)
     - port buffers kept, 10% slew margin
   * - 5
     - sign-off slack passes; 3 slew pins
     - +11.8 (sign-off)
     - +8.2 (sign-off)
     - test ports freed for the electrical repair
   * - 6
     - sign-off slack and electrical pass
     - +12.6 (sign-off), +19.5 (flow)
     - +8.0 (sign-off), +4.5 (flow)
     - none

Global route
------------

In the last run, the router's 25% capacity derate leaves 91 gcell edges over
the derated capacity after the repair (124 before it), each with free tracks,
so no edge overflows. Of the congested edges, 64 lie in the 12 um strip between
the bitmap macros and the bank row (x 88 to 127 um), which has no rows and
carries the scanner's and accumulators' horizontal wiring, 8 lie over the bank
row and 15 further south. The tightest spot reads 105% of what detailed
routing can fill. Use by layer:

.. list-table::
   :header-rows: 1

   * - Layer
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
   * - Use
     - 18.2%
     - 22.7%
     - 36.1%
     - 13.2%
     - 36.5%
     - 16.1%

M6 carries the buses over the bank row at 36.5% of its derated capacity and
did not overflow there. Detailed routing used 936,688 um of wire (M6
190,696 um, M7 51,886 um) and 1,027,897 vias, with no wire above M7.

Extraction rules
----------------

The kit's extraction rules were cut to seven levels by removal. On the fourth
run's routed design they gave worst slacks within 0.1 ps of the kit's ten-level rules
(+25.75 against +25.68 ps setup, +0.89 against +0.94 ps hold), since no shape
lies above M7. Single nets differ by up to 0.7% in capacitance, where the
ten-level tables count the empty layers above M7.

GDS
---

``make gds`` streams the routed DEF with KLayout on the seven-layer map and
merges the cells' GDS; the SRAMs stay empty cells, as the kit ships no layout
for them. ``scripts/check_gds_layers.py`` found no shape above M7 in it. The
check was seen to fail on a GDS made in ``build/`` with one shape each on M7,
M8 and M9 (two layers above M7, exit 1).

Layout checks
-------------

Sign-off's layout groups were then run on the sixth run's DEF, in 25 minutes::

    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 74 s
    PASS  grid         7 of 7 items passed, 131 s
    PASS  macros       15 of 15 items passed, 437 s
    PASS  routing      6 of 6 items passed, 943 s
    PASS  clocks       16 of 16 items passed, 1504 s

Not checked
-----------

DRC with the flow's KLayout deck, LVS, power and IR drop were not run, nor
were the function, equivalence and constraint groups on this netlist. The kit's
LEF gives no antenna rules, so the flow's antenna check finds nothing by
construction. The hand-off views were written (``make views``) but
not read back at a top.
