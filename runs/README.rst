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
