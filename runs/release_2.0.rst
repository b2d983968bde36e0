Release 2.0
===========

Release 2.0 is commit 3e0778b: the re-spin of runs/grid_2.0.rst on new base
layers, built by the whole flow from release 1.1's patched RTL with release
1.2's bench, pins and M7 straps. Every figure in the README and in the
integration notes comes from a build of that commit from a clean checkout,
with an empty ``build/`` and an empty home folder. The build makes release
1.0's routed database, the ECOs of releases 1.1 and 1.2 on it, release 1.2's
views, and release 2.0 in ``build/respin``.

What was run
------------

.. list-table::
   :header-rows: 1
   :widths: 34 14 52

   * - Command
     - Time
     - Result
   * - ``make signoff SIGNOFF_ARGS=--record`` (run 8)
     - 93 min
     - releases 1.0 to 1.2 with release 1.2's views, release 2.0's flow, ECO
       stage, GDS and views, the own checks (floorplan on three stages,
       grid share, asynchronous clears, SLVT share, clock report, views
       read-back and comparison with release 1.2's) and both simulations
       pass; whole sign-off run of signoff/feale_dre_2.0.toml
       ``SIGNOFF OPEN``: 28 groups pass, ``frozen``, ``ir`` and ``goals``
       among them, and the mutant draw is open as signoff/pending lists.
       runs/signoff.csv is its record. It ran beside two DRC draws
   * - ``signoff run signoff/feale_dre_2.0.toml --release`` on that build
     - 68 min
     - ``SIGNOFF FAIL``: 29 groups pass, only the mutant draw fails, because at
       a release a pending row no longer stands; ``goals`` passes 17 of 17,
       and ``record`` passes 18 of 18 against runs/signoff.csv. It ran beside
       two DRC draws
   * - ``make ci`` through ``.ci/run`` on a clean clone of db3231c (3e0778b with the records and documents of
       this release), beside the last two DRC draws for its first minutes
     - 39 min 43 s
     - ``ci: every step passed``: lock, design, bench and coverage pass and
       the mutant draw is open as listed; release 2.0's flow, ECO stage and
       GDS with the floorplan, grid share, reset and SLVT checks; release
       1.2's layout; routing, macros, grid, slack, electrical, ``frozen`` and
       ``ir`` pass on release 2.0's layout; early sign-off on its placed
       design; the final netlist equivalent to the patched RTL; scan shift
       and reset simulations pass

Summary lines of the whole run::

    PASS  frozen       4 of 4 items passed, 437 s
    PASS  slack        42 of 42 items passed, 971 s
    PASS  ir           2 of 2 items passed, 3150 s
            note: static, with ideal supplies: VDD over its 30 pin shapes on M7; VSS over its 30 pin shapes on M7
    PASS  drc          3 of 3 items passed, 3773 s
            note: the deck ran on 128 of the die's 640 windows; --seed draws others
    OPEN  mutants      1 of 2 items passed, 4155 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
    PASS  goals        17 of 17 items passed, 0 s
    SIGNOFF OPEN feale_dre (not signed off): 28 passed; open: mutants;
            not applicable: antenna, rebuilt, levels, faults, record

The mutant draw has the same five survivors as in releases 1.0 to 1.2. The
row of release 1.2's drop share is keyed to the name of release 1.2's
configuration (``feale_dre-1.2``), so release 2.0's run, which meets the
share, does not take it.

The DEFs of the clean build and of the working build are equal byte for
byte (release 2.0's routed and ECO stages). The GDS files differ only in the
stream's date field (byte 18 on), so the DRC draws below, made on the
working build's GDS, check the released layout.

Against release 1.2 (run 7):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 2.0
   * - setup slack, func, SS / TT / FF (ps)
     - +18.1 / +93.6 / +131.9
     - +31.7 / +111.7 / +147.1
   * - setup slack, shift, SS / TT / FF (ps)
     - +6,502.5 / +6,820.3 / +6,996.0
     - +6,592.7 / +6,875.7 / +7,031.8
   * - hold slack, both modes, SS / TT / FF (ps)
     - +23.4 / +14.6 / +8.0
     - +33.7 / +21.4 / +10.4
   * - static drop VDD, VSS
     - 2.77% (19.4 mV), 1.64% (11.5 mV)
     - 0.92% (6.46 mV), 0.89% (6.24 mV)
   * - power
     - 163.3 mW
     - 163.1 mW
   * - core_clk at SS: mean arrival, skew, port registers
     - 280.8, 45.1, 17.1 ps
     - 277.8, 47.4, 28.7 ps
   * - wire length
     - 920,529 um
     - 950,179 um
   * - placed logic cells, cell area
     - 96,707, 15,672 um²
     - 96,464, 15,624 um²
   * - grid share M4, M5, M6, M7
     - 0, 6.0, 10.1, 14.7%
     - 0, 11.6, 10.7, 14.7%
   * - coverage, lines and branches
     - 98.96%, 98.02%
     - 98.96%, 98.02%
   * - mutants, all and control
     - 25 of 30, 19 of 20
     - 25 of 30, 19 of 20

The port registers now lie within 28.7 ps of the mean arrival at the slow
corner, inside the 30 ps that the clock target allows but with less room
than release 1.2's 17.1 ps.

DRC draws
---------

The deck checks 128 of the die's 640 windows in a run, and every base layer
of release 2.0 is new, so every window counts. ``runs/drc_windows.py`` with
``-`` as the layout before finds which windows each draw checked:

.. code-block:: text

    run 8 (whole run): 128 windows drawn, 128 of the 640 changed ones
    release run: 128 windows drawn, 128 of the 640 changed ones
    --seed 2: 128 windows drawn, 128 of the 640 changed ones
    --seed 3: 128 windows drawn, 128 of the 640 changed ones
    --seed 4: 128 windows drawn, 128 of the 640 changed ones
    --seed 5: 128 windows drawn, 128 of the 640 changed ones
    --seed 6: 128 windows drawn, 128 of the 640 changed ones
    --seed 7: 128 windows drawn, 128 of the 640 changed ones
    --seed 8: 128 windows drawn, 128 of the 640 changed ones
    --seed 9: 128 windows drawn, 128 of the 640 changed ones
    --seed 10: 128 windows drawn, 128 of the 640 changed ones
    --seed 11: 128 windows drawn, 128 of the 640 changed ones
    --seed 12: 128 windows drawn, 128 of the 640 changed ones
    --seed 13: 128 windows drawn, 128 of the 640 changed ones
    --seed 14: 128 windows drawn, 128 of the 640 changed ones
    --seed 15: 128 windows drawn, 128 of the 640 changed ones
    --seed 16: 128 windows drawn, 128 of the 640 changed ones
    --seed 17: 128 windows drawn, 128 of the 640 changed ones
    --seed 18: 128 windows drawn, 128 of the 640 changed ones
    --seed 19: 128 windows drawn, 128 of the 640 changed ones
    --seed 20: 128 windows drawn, 128 of the 640 changed ones
    --seed 21: 128 windows drawn, 128 of the 640 changed ones
    changed windows: 640 of 640 (99733 signal nets routed again and the new supply metal)
    checked by the draws together: 476 of 640 (74%)

The draws do not spread evenly: over release 1.2's and 2.0's draws alike,
windows that lie wholly over a macro were seldom drawn, so each further draw
adds fewer new windows. Twenty-two draws (run 8's, the release run's and
``--seed 2`` to ``--seed 21``), all clean in the rules that sign-off judges,
checked 476 of the 640 windows (74%), short of the four fifths (512) asked
for. The 164 windows left are mostly over the macros, which the draws seldom
take. The count stays open (README), and further seeds can be run on the same
GDS with ``signoff run signoff/feale_dre_2.0.toml --only drc --seed N``.

Not run or not checked
----------------------

The earlier releases' whole sign-off runs were not repeated for this
release; their configurations are unchanged but for release 1.2's name.
