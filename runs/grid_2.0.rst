Release 2.0 grid
================

Release 2.0 takes new base layers with the grid of the specification's
Power grid, Release 2.0 grid: one M5 strap of each net every 4.968 um, VDD
and VSS evenly interleaved, and a VDD M6 strap three rows inside the core's
north and south edges. The design is placed, clocked and routed again by the
whole flow from release 1.1's patched RTL, with release 1.2's pins and M7
straps, and a scripted ECO stage (``flow/respin_eco.tcl``) takes the last
misses against release 1.2's slack. The figures below are from sign-off runs
with ``--only`` and their own output folders on the layouts named, unless a
line says the flow's own estimate.

Estimate and sign-off
---------------------

The flow's own static drop estimate (``make ir-estimate``,
``flow/ir_estimate.tcl``) feeds each rail along every M7 strap, takes the
cells at the typical corner's default activity and each macro at the
specification's figure. It reads the macros about twice as high as sign-off
and the busiest cells lower, so it judged grids against each other, not the
share.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Layout
     - Estimate VDD
     - Estimate VSS
     - Sign-off VDD
     - Sign-off VSS
   * - release 1.0 and 1.1 grid (1.0's routed database)
     - 5.84%
     - 3.30%
     - 2.79% (1.1)
     - 1.73% (1.1)
   * - release 1.2 (grid ECO)
     - 3.71%
     - 2.11%
     - 2.77%
     - 1.64%
   * - release 2.0 grid, placed
     - 1.21%
     - 1.20%
     -
     -
   * - release 2.0, routed, after the ECO stage
     - 1.21%
     - 1.21%
     - 0.92% (6.46 mV)
     - 0.89% (6.24 mV)

The drop maps of release 2.0 (``runs/drop_map_2.0_VDD.png``,
``runs/drop_map_2.0_VSS.png``, drawn by ``runs/drop_map.py`` from sign-off's
node voltages on the same 0 to 21 mV scale as release 1.2's) show no free rail
end and no top-row band any more. The worst VDD nodes are a clock leaf buffer
in the channel of the last page-buffer pair (6.46 mV), the descriptor macros
(6.10 and 5.61 mV) and the ``in_`` input buffers on the west edge (6.09 mV),
where the VDD M6 straps are fed from one end over 7.6 um. VSS peaks at
descriptor bank 0 (6.24 mV).

.. code-block:: text

    VDD: worst drop 6.46 mV (0.92% of 0.7 V) at (255.53, 74.79) um, 821211 nodes
     drop mV     x um     y um   stack  to M6  to M7  instance
        6.46   255.53    74.79    2.66   2.97   4.54  clkbuf_leaf_22_core_clk
        6.11   255.53   168.21    2.66   4.05   4.54  clkbuf_leaf_211_core_clk
        6.10   228.81   185.76     nan   4.32   1.45  u_descriptors.u_bank1.u_macro
        6.09     2.43    64.53    2.35   4.05  10.10  input13519
    VSS: worst drop 6.24 mV (0.89% of 0.7 V) at (205.78, 185.38) um, 821211 nodes
        6.24   205.78   185.38    9.63   0.38   1.45  u_descriptors.u_bank0.u_macro
        6.03    99.90    43.74    3.08   3.78   0.76  FILLER_153_1809

Plan against measurement
------------------------

The plan's hand estimates take the busiest rows everywhere, so they bound the
measurement from above. Release 1.2's worst points, measured again on release
2.0 (largest node drop within 3 um):

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Point
     - 1.2 VDD
     - 2.0 VDD
     - 2.0 plan
     - 2.0 VSS
   * - top rows west of descriptor bank 0 (196.16, 193.59)
     - 19.36 mV
     - 3.43 mV
     - 7.3 to 9.3 mV
     - 3.49 mV
   * - east of the bitmaps (119.8, 43.5)
     - 13.89 mV
     - 2.31 mV
     - 7.3 to 9.3 mV
     - 2.32 mV
   * - west core edge (2.43, 63.5)
     - 12.74 mV
     - 6.09 mV
     - 5.4 mV at its density
     - 3.55 mV
   * - descriptor bank 1
     - 11.72 mV
     - 6.10 mV
     - 8.2 mV
     - 5.77 mV
   * - descriptor bank 0
     - 10.54 mV
     - 5.61 mV
     - 8.2 mV
     - 6.24 mV

The west edge came out 0.7 mV above the plan's figure at its own density.
Its input buffers draw more than the strip's mean, and the M6 run from the
first VDD M7 strap is the largest segment there, as the review found (Feale-DRE
design review, section Release 2.0 grid, R2). It stays 7.9 mV under the share.

Attempts
--------

.. list-table::
   :header-rows: 1
   :widths: 22 42 36

   * - Layout
     - Result
     - Decision
   * - 2.0 grid, pins from the flow's pin placer
     - routed with 0 router markers; flow slack +15.9 ps setup, +7.6 ps hold;
       sign-off ``frozen`` failed: 923 pins and 727 pin-order places differ
       from release 1.2, since the placer chose them afresh for this netlist
     - the grid stage places release 1.2's pins from a list generated from
       its routed DEF (``flow/pins_1.2.txt``); run stopped
   * - 2.0 grid with 1.2's pins, no ECO stage
     - 0 router markers; sign-off ``ir`` VDD 0.92%, VSS 0.89%; ``frozen``,
       ``grid``, ``routing``, ``slack`` pass; setup +27.8 ps at SS; but shift
       setup at SS 6,355.6 ps (1.2: 6,502.5), at TT 6,731.7 (6,820.3), at FF
       6,941.4 (6,996.0), and hold at SS 11.5 ps (23.4) and at TT 11.1 ps
       (14.6), outside the 3 ps goals
     - the shift misses are APB paths (``apb_paddr`` to ``apb_prdata``
       registers, 1.23 ns), which the functional period leaves 1.4 ns in
       hand, so repair never touched them; the hold misses are 7 ends at SS
       and 40 at TT under 22 ps. A scripted ECO stage takes both
   * - ECO stage, hold repair at 23 ps without ``-hold_missed_only``
     - 2,347 hold buffers, 5,052 nets routed again, setup fell to +18.7 ps
       in the flow
     - the repair padded every end near the margin; run again with padding
       only for ends under it
   * - ECO stage as released
     - APB ports tightened by 1,540 ps: 23 ends repaired by 47 resized cells
       (39 to a faster threshold); hold at SS and TT to 23 ps with 55 hold
       buffers; 101 cells new or resized, 266 nets routed again, 0 router
       markers; sign-off slack (table below), ``ir`` 0.92% and 0.89%, grid
       share M4 0, M5 11.6, M6 10.7, M7 14.7%
     - released

Slack of the ECO stage's layout at sign-off, against release 1.2 (whole
sign-off run 7) and the goals of at most 3 ps less:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18

   * - Mode, check, corner
     - Release 1.2
     - Release 2.0
     - Goal
   * - func setup SS / TT / FF
     - 18.1 / 93.6 / 131.9 ps
     - 31.7 / 111.7 / 147.1 ps
     - 15.1 / 90.6 / 128.9 ps
   * - shift setup SS / TT / FF
     - 6,502.5 / 6,820.3 / 6,996.0 ps
     - 6,592.7 / 6,875.7 / 7,031.8 ps
     - 6,499.5 / 6,817.3 / 6,993.0 ps
   * - hold SS / TT / FF, both modes
     - 23.4 / 14.6 / 8.0 ps
     - 33.7 / 21.4 / 10.4 ps
     - 20.4 / 11.6 / 5.0 ps

Tracks
------

``runs/cut_tracks.py`` counts the free tracks and the signal wires that cross
a cut line of a routed DEF. Release 1.2 against release 2.0 after its ECO
stage:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Cut
     - Tracks
     - 1.2 free, wires
     - 2.0 free, wires
   * - M6 across the bank row's middle (x = 157.68, y = 58.32 to 142.32)
     - 1,312
     - 1,179, 186
     - 1,179, 165
   * - M5 under the map pins (y = 196.0, x = 168.9 to 195.5)
     - 554
     - 530, 79
     - 492, 84
   * - M5 under the snoop pins (y = 196.0, x = 79.8 to 111.2)
     - 654
     - 618, 39
     - 582, 25
   * - M6 in the north band (x = 130, y = 186.56 to 196.56)
     - 156
     - 141, 45
     - 134, 15
   * - M4 in the north band (same)
     - 208
     - 208, 56
     - 208, 32

The grid picture ``runs/grid_2.0.png`` (``runs/grid_diff.py``) draws release
2.0's straps over release 1.2's: every M5 strap is new (green; release 1.2's,
red, lay 0.24 um away), the M6 straps keep their lines (grey) with the two
VDD edge straps added (magenta), and M7 is unchanged (brown).

Views
-----

``scripts/compare_views.py`` compares release 2.0's views with release
1.2's: the LEF's size and all 989 pins, signal and supply, are equal shape for
shape, and the Liberty pins and arcs are the same. It was seen to fail on a
copy of the 2.0 views whose LEF had one pin (``map_req_lba[10]``) moved by
one M5 track::

    FAIL  LEF pins and supply straps as the reference's, shape for shape (1 differ) ['map_req_lba[10]']
    compare_views: FAIL, 1 misses

Not checked
-----------

Electromigration was not judged, since the kit gives no current limits. The
estimate's macro model was not reconciled with sign-off's. The whole sign-off
run, the release run, CI and the DRC draws of release 2.0 are recorded in
runs/release_2.0.rst.
