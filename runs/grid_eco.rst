Grid ECO of release 1.2
=======================

Release 1.1 dropped 2.79% (19.5 mV) on VDD and 1.73% (12.1 mV) on VSS in
whole sign-off run 6, which left the chip 0.21% of the 3% on VDD. Release 1.2
adds M5 straps and via stacks to release 1.1's routed database so that the
block keeps to 2.0% per rail (Feale-DRE specification, Power grid, Release
1.2 straps). It does not get there on VDD: the top rows west of the
descriptor macros stay at 2.77%, and the share is a listed miss.

Drop maps
---------

The maps colour each 1 um square by its worst node, from 0 (blue) to 21 mV
(red, 3%). Macros are black, with their one node each as a dot.
``runs/drop_map.py IR_DIR NET 0.70 OUT.png`` draws them from sign-off's
``ir`` folder and prints the worst points with their distance along the rail
to the nearest via stack and to the nearest M6 and M7 strap.

.. list-table::
   :header-rows: 1

   * - Rail
     - Release 1.1 (``--only ir`` on the 1.1 build)
     - Release 1.2 (whole sign-off run 7)
   * - VDD
     - ``drop_map_1.1_VDD.png``, 19.50 mV
     - ``drop_map_1.2_VDD.png``, 19.36 mV
   * - VSS
     - ``drop_map_1.1_VSS.png``, 12.08 mV
     - ``drop_map_1.2_VSS.png``, 11.48 mV

Release 1.1's worst VDD points, with their free rail length ("stack"), the
cause and the drop after release 1.2:

.. code-block:: text

    drop mV     x um     y um   stack  to M6  to M7  instance                    1.2 mV
      19.50   196.16   193.59    7.78   3.51   3.00  load_slew11844               19.36
      16.71   228.81   185.76       -   4.32   1.45  u_descriptors.u_bank1.u_macro 11.72
      15.57   191.13   193.59    2.75   3.51   2.35  hold20276                    15.42
      13.90   119.77    43.47    8.94   0.27   3.56  FILLER_153_2177              13.89
      13.68    36.83   132.03    7.43   2.43   3.56  clkbuf_leaf_4_core_clk        4.91
      13.24   278.53   154.71    9.15   0.81   3.56  clkbuf_leaf_255_core_clk      4.70
      12.80     2.46    63.45    7.07   2.97  10.07  hold15462                    12.74
      12.80   278.53   140.13    9.15   1.89   3.56  clkbuf_5_20__f_core_clk       3.27
      12.13    36.88    60.75    7.48   0.27   3.62  FILLER_216_642                3.67

VDD and VSS differ for two reasons of geometry. The M5 pairs put VSS 2 um
west of VDD, so at a macro's west edge the VSS strap lands on the rails' end
and VDD's last strap is 7.97 um back. At a macro's east edge the rows start
1.03 um past the macro and the VDD strap there stops 26 nm short of them, so
the rails run 9.85 um to the next VDD strap and 7.85 um to the next VSS one.
And the last VDD M6 strap is 6.3 um below the core's top edge against 2.0 um
for VSS, so VDD's top rows are fed up 6.3 um of 0.12 um M5.

Attempts
--------

Each attempt ran the stage on release 1.1's database and read the result at
the flow's own extraction. Slack is worst setup at the slow corner and worst
hold at the fast corner (release 1.1 in the flow: +18.3 and +9.0 ps).

.. list-table::
   :header-rows: 1
   :widths: 26 12 12 14 36

   * - Attempt
     - Straps, nets routed again
     - Slack (ps)
     - Drop
     - What it decided
   * - straps at every rail end over 5 um, wires within 80 nm ripped, clocks
       included, router up to M6
     - 19, 898
     - +7.8 / -3.9
     - not read
     - 30 clock nets were routed again and the trunk buffers' loads changed
       (``clkbuf_1_0__f_core_clk`` 28 to 41 ps at the fast corner), so clock
       wires are held: new metal keeps 80 nm from them
   * - clocks held, detailed route with M6 on top
     - 28, 725 (5,080 changed)
     - +7.2 / +2.2
     - not read
     - the router routed again every net with M7 wires; with M7 on top the
       nets routed again took up M7 (222 nets changed on M7), so nets with
       M7 wires are held as well
   * - M7 nets held, M7 tracks taken out for the route
     - 25, 696
     - -
     - -
     - 43,491 markers; dropped
   * - M7 nets held, per-net layer range M2 to M6 on the nets routed again
     - 25, 696 (565 changed)
     - +18.4 / +9.0
     - VDD 2.77%, VSS 1.64%
     - taken as release 1.2 (below)
   * - as above, up to three straps at each rail end
     - 58, 1,269
     - +16.7 / +9.1
     - not read
     - 13 top rails west of the descriptors still unfed
   * - as above, two straps at each end, a second M5 strap beside each strap
       over the top rows, timing-critical nets held
     - 74, 1,342
     - +18.2 / +9.1 (sign-off +15.8 / +7.9)
     - VDD 2.52%, VSS 1.63%
     - sign-off's setup slack 3.6 ps under 1.1's and seven more M7 vias of
       neighbouring nets moved, so not taken

The release's stage (``make grid-eco``) adds 25 strap pieces: 695 rail
stacks, 64 V5 vias and 55 V4 vias on the descriptor macros' pins. It holds
4,799 nets clear (clock nets and nets with M7 wires) and routes 696 nets
again, with 0 router violations and 0 antenna violations.

.. code-block:: text

    grid_eco: added 25 straps, 695 rail stacks, 64 M5-M6 vias, 55 macro pin vias, held clear of 4799 nets
    grid_eco: 696 signal nets lose their wires
    grid_eco: 0 router violations
    grid_eco: release 1.2 worst setup slack 18.4 ps, worst hold slack 9.0 ps

Sign-off's frozen check against release 1.1's DEF keeps ports, pins, pin
order, outline, placement, clock tree, netlist, base layers, V6 and M7, with
one net excepted: the router moved the M6-M7 via of ``_012851_`` 64 nm to
clear a net routed again beside it. ``cells_added``, ``cells_removed``,
``cells_moved`` and ``cells_resized`` are 0, and ``nets_rerouted`` is 565,
the nets whose wiring differs (a few of the 696 came back as they were, and
the router changed 19 others). M2 to M6 and their vias change, and M1 counts
the new V1 vias of the nets routed again. Grid share: M4 0%, M5 6.0% (5.7%),
M6 10.1%, M7 14.7%.

DRC windows
-----------

The deck checks 128 of the die's 640 windows in a run. The new supply metal
and the nets whose wiring changed (563 by the DEF's text) touch 238 windows.
``runs/drc_windows.py`` finds which of them each draw checked, from the
window clips that the run leaves:

.. code-block:: text

    run 7 (whole run): 128 windows drawn, 53 of the 238 changed ones
    --seed 2: 128 windows drawn, 55 of the 238 changed ones
    --seed 3: 128 windows drawn, 45 of the 238 changed ones
    --seed 4: 128 windows drawn, 51 of the 238 changed ones
    --seed 5: 128 windows drawn, 55 of the 238 changed ones
    --seed 6: 128 windows drawn, 51 of the 238 changed ones
    --seed 7: 128 windows drawn, 55 of the 238 changed ones
    changed windows: 238 of 640 (563 signal nets routed again and the new supply metal)
    checked by the draws together: 156 of 238 (66%)

The whole run 7's draw and the draws of ``--only drc --seed 2`` to
``--seed 7`` on the same GDS were clean in the rules that sign-off judges.
82 of the changed windows were not checked by any draw.
