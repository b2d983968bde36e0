Release 1.0
===========

Release 1.0 is commit 81875b8. Every figure in the README and in the
integration notes comes from a build of that commit from a clean checkout,
with an empty ``build/`` and an empty home folder.

What was run
------------

.. list-table::
   :header-rows: 1
   :widths: 34 14 52

   * - Command
     - Time
     - Result
   * - ``make signoff SIGNOFF_ARGS=--record``
     - 73 min
     - flow from synthesis to the GDS and views, own checks and simulations
       all pass; whole sign-off run ``SIGNOFF OPEN``: 27 groups pass, the
       mutant draw is open as signoff/pending lists (run 5 in
       runs/closure.rst)
   * - ``signoff run signoff/feale_dre.toml --release`` on that build
     - 53 min
     - ``SIGNOFF FAIL``: 28 groups pass and the mutant draw fails, because at
       a release a pending row no longer stands (25 of 30 caught, 26
       needed); every figure equals the whole run's, and ``record`` passes
       18 of 18 against runs/signoff.csv
   * - ``signoff run ... --only drc --seed N``, N = 2, 3, on the same layout
     - 25 min each
     - both clean, with 53,104 and 52,913 markers in the rules that stock
       blocks also break
   * - ``make ci`` through ``.ci/run`` on a clean clone of 80452c9, alone
     - 24 min 46 s
     - ``ci: every step passed``: lock, design, bench and coverage pass and
       the mutant draw is open as listed; the flow to the GDS with the
       floorplan, grid, reset and SLVT checks; routing, macros, grid, slack
       and electrical pass on the routed design; early sign-off; routed
       netlist equivalent to the RTL; scan shift and reset simulations pass

The figures of the README's target table were compared with the report of
the whole run (build/signoff/feale_dre/report.json of that build) and with
the own checks' logs of the same make run, and agree with them.

Commit 80452c9 differs from the release commit only in documents and run
records, and the commit that adds this record changes nothing else.

Summary lines of the release run::

    FAIL  mutants      1 of 2 items passed, 3178 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF FAIL feale_dre (not signed off): 28 passed; failed: mutants;
            not applicable: frozen, antenna, rebuilt, levels, faults

Summary lines of the whole run::

    OPEN  mutants      1 of 2 items passed, 3641 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
    figures: bench_sector_cycles=256 bench_egress_latency_cycles=8 bench_rebuild_beat_cycles=2
             synth_cells=82123 die_area_um2=62668 core_area_um2=60466 cell_area_um2=15672
             wire_length_um=9.2052e+05 power_mw=163.26 period_ns=0.6896
             setup_slack_ns=0.019432 hold_slack_ns=0.00793
    SIGNOFF OPEN feale_dre (not signed off): 27 passed; open: mutants;
            not applicable: frozen, antenna, rebuilt, levels, faults, record

What passed
-----------

Function: design, bench (12 runs), coverage (98.96% of lines, 98.02% of
branches), the gate-level bench on the synthesized and routed netlists (24 of
24), equivalence and the RTL check, structure, crossings (11 of 11) and the
goals (256 cycles a sector, 2.0 cycles a member beat, 8 cycles of latency, die
62,668 um²). Layout: placement, macros, grid, routing (0 opens, shorts or
router markers), DRC on the drawn windows, LVS, parasitics, power (163.3 mW)
and static drop (2.79% VDD, 1.73% VSS). Timing: slack in both modes at the
three corners (setup +19.4 ps, hold +7.9 ps), corners, clocks, electrical,
constraints, unconstrained endpoints and exceptions. Own checks: floorplan
and scan, grid share, SLVT share, asynchronous clears, clock report, GDS
layers, views read-back, scan shift simulation and four-state reset
simulation.

What is open
------------

The mutant draw over all modules catches 25 of 30 mutants against 26
needed; the control draw catches 19 of 20. The pending row gives the reason
each of the five survivors is invisible at the ports. The design is therefore
not signed off.

What was not run or not judged
------------------------------

* The DRC deck runs on 128 of the die's 640 windows of 10 um in a run. The
  release run and the draws above cover at most three fifths of the windows,
  less where the draws overlap; the rest has not been checked by the deck.
  51,549 markers in 15 rules that stock blocks also break are not judged.
* The SRAMs are black boxes: DRC and LVS take them as their LEF pins, their
  timing views are typical only (slack on paths through them is an estimate,
  with a 10% derate), and their power is what their Liberty and the
  specification's figures state, so power and drop are estimates.
* ASAP7 has no LVS deck. Sign-off traced the GDS's metal and vias to the
  cells' pins and extracted no device.
* The RTL check is not a full proof: 240 of 69,106 compare points rest on
  20,000 random cycles (bits of the accumulator's CRC data register).
  Equivalence and the RTL check compare with the scan enable at 0, and not
  the ``scan_out`` ports, which the scan shift simulation covers.
* Power was analysed at the typical corner only, from a simulation without
  cell delays, so glitch power is left out. The drop is static, with the
  supply held along every M7 strap.
* Crossings are checked for structure only; Gray coding, pulse widths and
  data stability are left to the bench. The shift mode was not searched for
  crossings.
* The kit has no antenna rules, so antennas were not judged.
* The hand-off views' read-back uses the open timer and database only, and
  times the ``func`` mode from the Liberty views; ``shift`` is timed only by
  sign-off on the flat layout.
