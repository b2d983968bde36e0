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
``-`` as the layout before finds which windows each draw checked.

At the release, 22 draws (run 8's, the release run's and ``--seed 2`` to
``--seed 21``), all clean in the rules that sign-off judges, had checked 476
of the 640 windows (74%). Run 8 and the release run take the same seed and
drew the same 128 windows. The draws do not spread evenly: windows wholly over
a macro are seldom drawn, so each further seed adds few new windows.

After the release, ten further draws were run whole on the same GDS, each
``signoff run signoff/feale_dre_2.0.toml --only drc --seed N -j 6`` (15 to 18
minutes each): seeds 22, 23, 24, 25, 27, 36, 37, 47, 48 and 49, all ``PASS``,
3 of 3 items, 0 markers in the judged rules. They were chosen as follows. A
draw writes its 128 window clips in its first two minutes, before the deck
runs, and the draw for a seed is fixed. Seeds 22 to 37 and 46 to 52 were each
started and stopped once their clips were written, and read with the same
window lookup. The ten seeds that added the most windows not yet checked (3 to
6 each) were then run whole. To count all draws in one lookup, seeds 2 to 21
were started again and stopped once their clips were written. Their windows
together with run 8's came to the same 476 as the draws had checked. Those
runs checked nothing new. The lookup over all 32 draws:

.. code-block:: text

    run 8 (whole run): 128 windows drawn, 128 of the 640 changed ones
    release run: 128 windows drawn, 128 of the 640 changed ones
    --seed 2 (clips): 128 windows drawn, 128 of the 640 changed ones
    --seed 3 (clips): 128 windows drawn, 128 of the 640 changed ones
    --seed 4 (clips): 128 windows drawn, 128 of the 640 changed ones
    --seed 5 (clips): 128 windows drawn, 128 of the 640 changed ones
    --seed 6 (clips): 128 windows drawn, 128 of the 640 changed ones
    --seed 7 (clips): 128 windows drawn, 128 of the 640 changed ones
    --seed 8 (clips): 128 windows drawn, 128 of the 640 changed ones
    --seed 9 (clips): 128 windows drawn, 128 of the 640 changed ones
    --seed 10 (clips): 128 windows drawn, 128 of the 640 changed ones
    --seed 11 (clips): 128 windows drawn, 128 of the 640 changed ones
    --seed 12 (clips): 128 windows drawn, 128 of the 640 changed ones
    --seed 13 (clips): 128 windows drawn, 128 of the 640 changed ones
    --seed 14 (clips): 128 windows drawn, 128 of the 640 changed ones
    --seed 15 (clips): 128 windows drawn, 128 of the 640 changed ones
    --seed 16 (clips): 128 windows drawn, 128 of the 640 changed ones
    --seed 17 (clips): 128 windows drawn, 128 of the 640 changed ones
    --seed 18 (clips): 128 windows drawn, 128 of the 640 changed ones
    --seed 19 (clips): 128 windows drawn, 128 of the 640 changed ones
    --seed 20 (clips): 128 windows drawn, 128 of the 640 changed ones
    --seed 21 (clips): 128 windows drawn, 128 of the 640 changed ones
    --seed 22: 128 windows drawn, 128 of the 640 changed ones
    --seed 23: 128 windows drawn, 128 of the 640 changed ones
    --seed 24: 128 windows drawn, 128 of the 640 changed ones
    --seed 25: 128 windows drawn, 128 of the 640 changed ones
    --seed 27: 128 windows drawn, 128 of the 640 changed ones
    --seed 36: 128 windows drawn, 128 of the 640 changed ones
    --seed 37: 128 windows drawn, 128 of the 640 changed ones
    --seed 47: 128 windows drawn, 128 of the 640 changed ones
    --seed 48: 128 windows drawn, 128 of the 640 changed ones
    --seed 49: 128 windows drawn, 128 of the 640 changed ones
    changed windows: 640 of 640 (99733 signal nets routed again and the new supply metal)
    checked by the draws together: 514 of 640 (80%)
    not checked (column, row): 0,1 0,2 0,3 0,4 1,0 1,1 1,3 1,4 1,5 2,0 2,1 2,3 3,0 3,1 3,2 3,3 4,0 4,1 4,2 4,3 4,5 4,6 4,7 4,8 4,9 4,12 5,6 7,0 7,3 7,6 7,8 7,9 7,10 7,11 7,12 7,13 8,0 8,1 8,2 8,6 8,7 8,9 8,11 8,13 9,9 9,19 10,9 11,0 11,1 11,2 11,9 11,10 11,12 11,13 12,6 12,7 12,9 12,11 12,13 15,6 15,7 15,8 15,10 15,12 15,13 16,6 16,7 16,9 16,10 16,11 16,12 17,6 17,8 18,7 18,8 19,7 19,9 19,10 19,13 20,9 20,10 20,12 20,18 20,19 23,9 23,10 23,11 23,12 23,18 24,0 24,7 24,9 24,10 24,11 24,12 24,13 24,16 24,19 25,17 26,0 27,7 27,8 27,11 27,12 27,13 27,14 27,15 27,19 28,12 29,11 29,18 30,0 30,8 30,9 30,12 30,17 30,18 31,0 31,1 31,2 31,6 31,7 31,9 31,11 31,14 31,16

The 32 draws, all clean, have checked 514 of the die's 640 windows (80%),
over the four fifths (512) asked for. Of the 126 windows left, 67 lie wholly
over a macro (the die has 110 such windows), 27 partly and 32 clear of the
macros. Most are over the page-buffer and accumulator banks of the bank row
(49 and 25 windows touch them).

After the release
-----------------

CI on 186d3b7 (the release with its records) ended part-way through the
routed-design sign-off in a stack trace, after 1,640 s. The output shown of
it stopped at the first line of that trace. A clean-clone run on a disk with
145 MB free stopped earlier, in release 1.2's ECO stage, with "cannot write the
database: No space left on device". ``.ci/run`` (75bf31c) now checks that
20 GB are free for ``build/`` before the flows start (seen failing when the
bound was raised over the free space). On a failure it prints the free space
and the last lines of the run. The full build and the routed-design sign-off
take about 11 GB.

.. list-table::
   :header-rows: 1
   :widths: 34 14 52

   * - Command
     - Time
     - Result
   * - ``make ci`` through ``.ci/run`` on a clean clone of 75bf31c, beside
       one DRC lane of 6 threads throughout
     - 41 min 50 s
     - ``ci: 83 GB free for build/``, then ``ci: every step passed``, with the
       same steps and results as on db3231c above
   * - ``make ci`` through ``.ci/run`` on a clean clone of d6121d2 (these
       records), alone
     - 42 min 53 s
     - ``ci: 86 GB free for build/``, then ``ci: every step passed``; the
       mutant draw open under the row keyed ``feale_dre*``, ``frozen`` and
       ``ir`` pass
   * - ``make signoff-1.2 SIGNOFF_ARGS=--record`` (run 9) on the working build
       at 75bf31c, beside the DRC draws
     - 88 min
     - release 1.2's whole sign-off under its own name ``feale_dre-1.2``:
       ``SIGNOFF FAIL``, 27 groups pass (``frozen``, ``ir``, ``drc`` and
       ``lvs`` among them), ``goals`` open on VDD's 2.765% under the narrowed
       row ``feale_dre-1.2:goals:ir_drop_pct`` (20 of 21 goals pass), and
       ``mutants`` failing (25 of 30, the same five survivors) because the
       mutant row was keyed ``feale_dre`` and release 2.0 had given release
       1.2's configuration its own name. Setup +18.1 ps, hold +8.0 ps, power
       163.3 mW, as in run 7. It recorded release 1.2's figures into
       runs/signoff.csv under ``feale_dre-1.2`` and left release 2.0's rows
       as they were, so ``make signoff-1.2`` now has a record of its own to
       compare with

The mutant row is now keyed ``feale_dre*:mutants:all``, which covers both
names. ``signoff run ... --only mutants`` on both configurations with that row
gives ``OPEN  mutants`` (25 of 30 caught, the same survivors) for
``feale_dre-1.2`` and for ``feale_dre`` alike.

Not run or not checked
----------------------

The earlier releases' whole sign-off runs were not repeated for release 2.0
but for release 1.2's run 9 above; release 1.0's and 1.1's configurations
are unchanged.
