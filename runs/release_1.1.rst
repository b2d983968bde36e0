Release 1.1
===========

Release 1.1 is commit 7458992: release 1.0 with the ECO of runs/eco.rst.
Every figure in the README and in the integration notes comes from a build of
that commit from a clean checkout, with an empty ``build/`` and an empty home
folder. The build makes release 1.0's routed database first and the ECO on
it.

What was run
------------

.. list-table::
   :header-rows: 1
   :widths: 34 14 52

   * - Command
     - Time
     - Result
   * - ``make signoff SIGNOFF_ARGS=--record`` (run 6)
     - 83 min
     - flow from synthesis to release 1.0's routed database, the ECO, its
       GDS and views, own checks and simulations all pass; whole sign-off
       run of signoff/feale_dre_eco.toml ``SIGNOFF OPEN``: 28 groups pass,
       ``frozen`` and the ECO's goals among them, and the mutant draw is
       open as signoff/pending lists. runs/signoff.csv is its record
   * - ``signoff run signoff/feale_dre_eco.toml --release`` on that build
     - 76 min
     - ``SIGNOFF FAIL``: 29 groups pass and the mutant draw fails, because at
       a release a pending row no longer stands (25 of 30 caught, 26
       needed); every figure equals the whole run's, and ``record`` passes
       18 of 18 against runs/signoff.csv
   * - ``make ci`` through ``.ci/run`` on a clean clone of 7458992
     - 35 min 16 s
     - ``ci: every step passed``: lock, design, bench (with the sweeps) and
       coverage pass and the mutant draw is open as listed; the flow to
       release 1.0's routed database, the ECO and its GDS, with the
       floorplan, grid, reset and SLVT checks on the ECO's layout; routing,
       macros, grid, slack, electrical and frozen pass on it; early
       sign-off; the ECO's netlist equivalent to the patched RTL; scan shift
       and reset simulations pass. Its first 9 minutes ran beside the end of
       the release run, so the time is above the 30 minutes aimed at, and
       was not measured alone

The figures of the README's target table were compared with the report of
the whole run (build/signoff/feale_dre/report.json of that build) and with
the own checks' logs of the same make run, and agree with them.

Summary lines of the release run::

    PASS  frozen       6 of 6 items passed, 397 s
    FAIL  mutants      1 of 2 items passed, 4489 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
    PASS  goals        17 of 17 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF FAIL feale_dre (not signed off): 29 passed; failed: mutants;
            not applicable: antenna, rebuilt, levels, faults

Summary lines of the whole run::

    PASS  frozen       6 of 6 items passed, 380 s
    PASS  equiv        6 of 6 items passed, 404 s
    PASS  goals        17 of 17 items passed, 0 s
    OPEN  mutants      1 of 2 items passed, 4075 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
    figures: bench_sector_cycles=256 bench_egress_latency_cycles=8 bench_rebuild_beat_cycles=2
             synth_cells=82438 die_area_um2=62668 core_area_um2=60466 cell_area_um2=15672
             wire_length_um=9.2053e+05 power_mw=163.26 period_ns=0.6896
             setup_slack_ns=0.019432 hold_slack_ns=0.00793
    SIGNOFF OPEN feale_dre (not signed off): 28 passed; open: mutants;
            not applicable: antenna, rebuilt, levels, faults, record

Against release 1.0
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 5)
     - Release 1.1 (run 6)
   * - setup, slow corner, func / shift
     - +19.4 / +6,502.5 ps
     - +19.4 / +6,502.5 ps
   * - hold, fast corner
     - +7.9 ps
     - +7.9 ps
   * - core_clk latency, skew, port registers (sign-off, slow)
     - 280.8, 45.1, 17.0 ps
     - 280.8, 45.1, 17.0 ps
   * - power, drop VDD / VSS
     - 163.3 mW, 2.79% / 1.73%
     - 163.3 mW, 2.79% / 1.73%
   * - placed logic cells, cell area
     - 96,706, 15,671.7 um²
     - 96,707, 15,671.8 um²
   * - wire length
     - 920,516 um
     - 920,527 um
   * - synthesized cells (equivalence reference)
     - 82,123
     - 82,438 (the patched RTL)
   * - bench, 12 runs (sign-off's simulator time)
     - 19.4 s
     - 28.6 s, with the reset sweeps
   * - coverage, lines / branches
     - 98.96% / 98.02%
     - 98.96% / 98.02%
   * - mutants, all / control
     - 25 of 30 / 19 of 20
     - 25 of 30 / 19 of 20, the same survivors
   * - ECO (``frozen``)
     - not applicable
     - 1 cell added, 0 removed, moved or resized, 4 nets routed again

The synthesized cell count moves because the patched RTL is synthesized
afresh as the equivalence reference. The layout is release 1.0's with one
gate added.

What was not run or judged
--------------------------

What release 1.0's record lists still holds: the DRC deck ran on 128 of the
die's 640 windows in this run, the SRAMs are black boxes with typical-only
views, LVS is sign-off's own from the layout database, power is at the
typical corner without glitches, and crossings are checked for structure
only. The ECO's DRC rests on this run's draw of windows. The window that
holds the new gate (near x = 233 um, y = 29 um) was not looked up in the
draw.
