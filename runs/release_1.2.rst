Release 1.2
===========

Release 1.2 is commit c3014e6: release 1.1 with the grid ECO of
runs/grid_eco.rst and the bench checks of runs/interface_gaps.rst. Every
figure in the README and in the integration notes comes from a build of that
commit from a clean checkout, with an empty ``build/`` and an empty home
folder. The build makes release 1.0's routed database, release 1.1's ECO on
it, and the grid ECO on that.

What was run
------------

.. list-table::
   :header-rows: 1
   :widths: 34 14 52

   * - Command
     - Time
     - Result
   * - ``make signoff SIGNOFF_ARGS=--record`` (run 7)
     - 75 min
     - flow to release 1.0's routed database, both ECOs, the GDS and views,
       own checks and simulations all pass; whole sign-off run of
       signoff/feale_dre_grid_eco.toml ``SIGNOFF OPEN``: 27 groups pass,
       ``frozen`` and ``ir`` among them, and the mutant draw and the goal on
       VDD's 2.0% share are open as signoff/pending lists.
       runs/signoff.csv is its record
   * - ``signoff run signoff/feale_dre_grid_eco.toml --release`` on that build
     - 64 min
     - ``SIGNOFF FAIL``: 28 groups pass, the mutant draw and the goal on
       ``ir_drop_pct`` fail, because at a release a pending row no longer
       stands; every figure equals the whole run's, and ``record`` passes
       18 of 18 against runs/signoff.csv. It ran beside four DRC draws
   * - ``make ci`` through ``.ci/run`` on a clean clone of 4027209 (c3014e6
       with the records and documents of this release), alone
     - 34 min 44 s
     - ``ci: every step passed``: lock, design, bench (16 of 16) and
       coverage pass and the mutant draw is open as listed; the flow to
       release 1.0's routed database, both ECOs and the GDS, with the
       floorplan, grid share, reset and SLVT checks on the grid ECO's
       layout; frozen, grid, macros, electrical, slack, routing and ``ir``
       (at the locked 3%) pass on it; early sign-off; the final netlist
       equivalent to the patched RTL; scan shift and reset simulations pass

Summary lines of the release run::

    PASS  frozen       11 of 11 items passed, 504 s
    PASS  ir           2 of 2 items passed, 2729 s
    FAIL  mutants      1 of 2 items passed, 3837 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
    FAIL  goals        20 of 21 items passed, 0 s
            fail ir_drop_pct: 2.765 (at most 2)
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF FAIL feale_dre (not signed off): 28 passed; failed: mutants, goals;
            not applicable: antenna, rebuilt, levels, faults

The pending row of the drop share said 7.7 mV for the top rows' M5 run in
these runs. The review's recomputation gives 7.0 mV, and the row now says so;
nothing else in the configuration changed.

The figures of the README's target table were compared with the report of
the whole run (build/signoff/feale_dre/report.json of that build) and with
the own checks' logs of the same make run, and agree with them.

Summary lines of the whole run::

    PASS  frozen       11 of 11 items passed
            note: layer/V6: frozen.except allows 1 changes
            note: layer/M7: frozen.except allows 1 changes
    PASS  ir           2 of 2 items passed
    PASS  slack        42 of 42 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 128 of the die's 640 windows; --seed draws others
    OPEN  mutants      1 of 2 items passed
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
    OPEN  goals        20 of 21 items passed
            fail ir_drop_pct: 2.765 (at most 2)
    SIGNOFF OPEN feale_dre (not signed off): 27 passed; open: mutants, goals;
            not applicable: antenna, rebuilt, levels, faults, record

Against release 1.1 (run 6):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - setup slack, func, SS / TT / FF (ps)
     - +19.4 / +91.8 / +130.1
     - +18.1 / +93.6 / +131.9
   * - hold slack, func, SS / TT / FF (ps)
     - +23.4 / +14.6 / +7.9
     - +23.4 / +14.6 / +8.0
   * - setup slack, shift, SS (ps)
     - +6,502.5
     - +6,502.5
   * - static drop VDD, VSS
     - 2.79%, 1.73%
     - 2.77%, 1.64%
   * - power
     - 163.3 mW
     - 163.3 mW
   * - core_clk at SS: mean arrival, skew, port registers
     - 280.8, 45.1, 17.0 ps
     - 280.8, 45.1, 17.1 ps
   * - wire length
     - 920,527 um
     - 920,529 um
   * - cells added, removed, moved, resized; nets routed again
     - 1, 0, 0, 0; 4
     - 0, 0, 0, 0; 565
   * - grid share M4, M5, M6, M7
     - 0, 5.7, 10.1, 14.7%
     - 0, 6.0, 10.1, 14.7%
   * - bench, 12 runs
     - 28.6 s
     - 27.9 s
   * - coverage, lines and branches
     - 98.96%, 98.02%
     - 98.96%, 98.02%
   * - mutants
     - 25 of 30, control 19 of 20
     - 25 of 30, control 19 of 20

The own checks of the same make run: floorplan and scan check pass on the
floorplan, the placed design and the grid ECO's layout; asynchronous clears
4, 0 failures; SLVT 5.3% of 96,707 logic cells; grid share as above; clock
report at slow, typical and fast with 0 failures; the views read back
(``check_views: pass``); scan shift through 16 chains of 22,107 flops with 0
failures; the four-state reset simulation of the RTL and of the grid ECO's
netlist with 0 failures.

DRC on the grid ECO's GDS: the whole run's draw and six more (``--seed 2``
to ``--seed 7``, ``--only drc``) are clean in the rules that sign-off judges.
Of the 238 windows that hold changed metal, the draws together checked 156
(66%), and 82 were not checked (runs/grid_eco.rst, DRC windows).
