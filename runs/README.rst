Runs
====

Each row is a run that decided something; its record is the file named in
the first column. Slack is setup at the slow corner (SS, 0.63 V, 100 C) with
5% derates and 20 ps uncertainty. Figures before the clock tree use ideal
clocks, and all of them rest on the macros' typical-only timing, so they are
estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Cell area (um²)
   * - `First full-size placement <first_placement.rst>`_
     - detailed placement
     - -234.6
     - -45.9
     - not timed
     - not routed
     - not routed
     - 35,660 with macros
   * - `Placement closure at depth 192 <placement_closure.rst>`_
     - detailed placement
     - +14.2
     - 0.0
     - not timed
     - not routed
     - not routed
     - 37,124 with macros
   * - `Clock tree and SRAM clock taps <clock_tree.rst>`_
     - clock tree, setup and hold repair
     - +13.2
     - 0.0
     - +10.0 at FF
     - not routed
     - not routed
     - 37,382 with macros
   * - `First routed layouts, run 1 <first_route.rst>`_
     - global route; detailed route stopped on macro pins
     - +8.7
     - 0.0
     - +10.1 at FF
     - none (69 edges over the derated capacity)
     - not reached
     - 37,786 with macros
   * - `First routed layouts, run 3 <first_route.rst>`_
     - routed, fill, extraction
     - +4.4 (sign-off)
     - 0.0
     - -38.0 in shift (sign-off)
     - none
     - 0
     - 37,893 with macros
   * - `First routed layouts, run 6 <first_route.rst>`_
     - routed, fill, extraction, GDS, views
     - +12.6 (sign-off)
     - 0.0
     - +8.0 (sign-off)
     - none (91 edges over the derated capacity)
     - 0
     - 37,801 with macros
   * - `Whole sign-off, run 1 <whole_signoff.rst>`_
     - routed, whole sign-off (FAIL: gate-level bench, power, drop, DRC)
     - +12.6 (sign-off)
     - 0.0
     - +8.0 (sign-off)
     - none
     - 0 router, 2 deck (V0.M1.AUX.3)
     - 15,725 without macros
   * - `Whole sign-off, run 3 <whole_signoff.rst>`_
     - routed, whole sign-off (OPEN: mutants only)
     - +19.3 (sign-off)
     - 0.0
     - +4.8 (sign-off)
     - none
     - 0 router, 0 deck
     - 15,675 without macros
