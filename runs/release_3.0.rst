Release 3.0
===========

Release 3.0 is the 1.55 GHz grade of runs/speed_3.0.rst, built by the whole
flow at 645.1 ps from release 1.1's patched RTL with release 1.2's bench and
release 2.0's outline, pins, M7 straps and grid. Its layout comes from
commit c069b58. Every figure in the README and in the integration notes comes
from a build of that commit from a clean checkout, with an empty ``build/``
and an empty home folder. The build makes release 2.0 in ``build/respin``,
whose routed DEF the ``frozen`` check and the views' comparison read, and
release 3.0 in ``build/speed``. The later commits change documents, own checks,
the CI target and comments. The working build, rebuilt at 7caf9e0, gives release 3.0's
routed DEF byte for byte (sha256 ``fa424605...``), and release 2.0's
rebuilt DEF equals the one released at 3e0778b (``bc6286a7...``).

What was run
------------

.. list-table::
   :header-rows: 1
   :widths: 34 14 52

   * - Command
     - Time
     - Result
   * - ``make signoff SIGNOFF_ARGS=--record`` (run 10) on a clean clone of
       c069b58, beside DRC draws of 6 and 12 threads
     - 104 min 32 s
     - release 2.0's flow and views, release 3.0's flow, ECO stage, GDS and
       views, the own checks (floorplan on three stages, grid share,
       asynchronous clears, SLVT share, clock report, views read-back and
       comparison with release 2.0's) and both simulations pass; whole
       sign-off run of signoff/feale_dre_3.0.toml ``SIGNOFF OPEN``: 28
       groups pass, ``frozen``, ``ir``, ``slack`` and ``goals`` (8 of 8)
       among them, and the mutant draw is open as signoff/pending lists.
       runs/signoff.csv is its record
   * - ``signoff run signoff/feale_dre_3.0.toml --release`` on that build,
       -j 4, beside two DRC draws, five seed probes and release 1.2's rebuild
     - 26 min
     - stopped by the machine's memory limit (the command's own process held
       20.8 GB), with 16 groups passed and none failed
   * - the same at -j 8, alone
     - 40 min 12 s
     - ``SIGNOFF FAIL``: 29 groups pass and only the mutant draw fails,
       because at a release a pending row no longer stands; ``goals`` passes
       8 of 8, and ``record`` passes 18 of 18 against runs/signoff.csv. Its
       DRC draw is run 10's, window for window
   * - ``make ci`` through ``.ci/run`` on a clean clone of 7caf9e0 (the
       documents and records of this release), beside the end of run 10
       for its first 8 minutes, a DRC draw of 6 threads for about 20 and the
       ``--release`` run for its last 11
     - 28 min 19 s
     - ``ci: every step passed``: lock, design, bench and coverage pass and
       the mutant draw is open as listed (10 min, beside the flow);
       release 3.0's flow, ECO stage and GDS with the floorplan, grid share,
       reset and SLVT checks; routing, macros, grid, slack and electrical
       pass on its layout (the routing group 14 min); early sign-off on its
       placed design; the final netlist equivalent to the patched RTL; scan
       shift and reset simulations pass

Summary lines of the whole run::

    PASS  frozen       4 of 4 items passed, 387 s
    PASS  bench        16 of 16 items passed, 1043 s
    PASS  slack        42 of 42 items passed, 1185 s
            note: paths that touch fakeram7_128x64, fakeram_256x128, fakeram_256x64 are estimates: the timing views are typical only
    PASS  clocks       16 of 16 items passed, 2552 s
    PASS  ir           2 of 2 items passed, 2966 s
            note: static, with ideal supplies: VDD over its 30 pin shapes on M7; VSS over its 30 pin shapes on M7
    PASS  drc          3 of 3 items passed, 4376 s
            note: the deck ran on 128 of the die's 640 windows; --seed draws others
    OPEN  mutants      1 of 2 items passed, 4840 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
    PASS  goals        8 of 8 items passed, 0 s
    figures: ... power_mw=173.17 period_ns=0.6451 setup_slack_ns=0.01394 hold_slack_ns=0.011018 ...
    SIGNOFF OPEN feale_dre (not signed off): 28 passed; open: mutants; not applicable: antenna, rebuilt, levels, faults, record

The eight goals are the period (at most 0.6451 ns), the block's drop share
(at most 2.0%), hold at FF in both modes (at least +7.4 ps) and the locked
file's own. The locked bench passes unchanged at 645.1 ps, with its cycle
goals (256, 8 and 2 cycles).

Against release 2.0 (run 8):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 at 689.6 ps
     - Release 3.0 at 645.1 ps
   * - setup slack, func, SS / TT / FF (ps)
     - +31.7 / +111.7 / +147.1
     - +13.9 / +83.9 / +115.4
   * - setup slack, shift, SS / TT / FF (ps)
     - +6,592.7 / +6,875.7 / +7,031.8
     - +6,396.4 / +6,748.1 / +6,946.4
   * - hold slack, both modes, SS / TT / FF (ps)
     - +33.7 / +21.4 / +10.4
     - +24.3 / +18.6 / +11.0
   * - static drop VDD, VSS
     - 0.92% (6.46 mV), 0.89% (6.24 mV)
     - 1.12% (7.83 mV), 0.95% (6.64 mV)
   * - power (typical corner, sustained workload)
     - 163.1 mW
     - 173.2 mW (macros 118.9, clock 12.5, leakage 2.7)
   * - core_clk at SS: mean arrival, skew, port registers
     - 277.8, 47.4, 28.7 ps
     - 272.7, 29.7, 15.6 ps
   * - wire length
     - 950,179 um
     - 947,792 um
   * - placed logic cells, cell area, SLVT
     - 96,464, 15,624 um², 5.3%
     - 97,499, 15,793 um², 11.1%
   * - synthesized cells
     - 82,438
     - 82,908
   * - grid share M4, M5, M6, M7
     - 0, 11.6, 10.7, 14.7%
     - 0, 11.6, 10.7, 14.7%
   * - coverage, lines and branches
     - 98.96%, 98.02%
     - 98.85%, 97.88%
   * - mutants, all and control
     - 25 of 30, 19 of 20
     - 25 of 30, 19 of 20

The own checks of run 10, with the views read-back at c069b58: every check
passed, and the read-back took the ports' shares from the limits' 689.6 ps.
The read-back at 4db60d2 and later takes them from the views' own 645.1 ps,
and on the same layout it passes at every corner, with 34.8 ps of setup
margin on ``map_req_ready`` at the slow corner the least (Feale-DRE
integration, Port timing).

DRC draws
---------

The deck checks 128 of the die's 640 windows in a run, and every base layer
of release 3.0 is new, so every window counts. ``runs/drc_windows.py`` with
``-`` as the layout before finds which windows each draw checked.

Twelve draws were run on release 3.0's GDS, all ``PASS`` with 3 of 3 items
and no marker in the judged rules: run 10's own draw, and
``signoff run signoff/feale_dre_3.0.toml --only drc --seed N`` for seeds 2 to
8, 21, 22, 24 and 27 (-j 12 for seed 2, -j 6 for the rest, 10 to 17 minutes
each). Seeds 2 to 8 ran on the working build's GDS, the others on a copy of
it (``-D build``), so that the working build could be rebuilt; its DEF is
run 10's byte for byte. Seeds 21 to 36 were first started and stopped once
their 128 clips were written (a draw writes its clips before the deck runs,
and the draw for a seed is fixed), and 21, 22, 24 and 27 were then run whole
because they added the most windows not yet checked (19, 12, 8 and 10). The
release run's draw takes run 10's seed and adds nothing. The lookup over the
twelve draws::

    run 10 (whole run): 128 windows drawn, 128 of the 640 changed ones
    --seed 2: 128 windows drawn, 128 of the 640 changed ones
    --seed 3: 128 windows drawn, 128 of the 640 changed ones
    --seed 4: 128 windows drawn, 128 of the 640 changed ones
    --seed 5: 128 windows drawn, 128 of the 640 changed ones
    --seed 6: 128 windows drawn, 128 of the 640 changed ones
    --seed 7: 128 windows drawn, 128 of the 640 changed ones
    --seed 8: 128 windows drawn, 128 of the 640 changed ones
    --seed 21: 128 windows drawn, 128 of the 640 changed ones
    --seed 22: 128 windows drawn, 128 of the 640 changed ones
    --seed 24: 128 windows drawn, 128 of the 640 changed ones
    --seed 27: 128 windows drawn, 128 of the 640 changed ones
    changed windows: 640 of 640 (100869 signal nets routed again and the new supply metal)
    checked by the draws together: 439 of 640 (69%)
    not checked (column, row): 0,1 0,2 0,3 0,4 0,5 0,16 0,17 0,19 1,0 1,1 1,3 1,4 1,5 1,6 1,17 1,18 1,19 2,0 2,1 2,2 2,3 2,19 3,0 3,1 3,2 3,3 4,0 4,1 4,2 4,3 4,5 4,6 4,7 4,8 4,9 4,10 4,12 5,2 5,5 5,6 5,7 5,8 6,3 6,8 6,11 6,13 7,0 7,1 7,3 7,6 7,8 7,9 7,10 7,11 7,12 7,13 8,0 8,1 8,2 8,3 8,6 8,7 8,9 8,11 8,12 8,13 8,19 9,9 10,9 10,10 10,11 10,19 11,0 11,1 11,2 11,3 11,7 11,8 11,9 11,10 11,11 11,12 11,13 11,15 12,1 12,6 12,7 12,9 12,11 12,13 13,12 14,7 14,10 15,6 15,7 15,8 15,9 15,10 15,11 15,12 15,13 15,19 16,6 16,7 16,8 16,9 16,10 16,11 16,12 16,18 16,19 17,6 17,8 17,9 17,12 17,13 17,15 18,6 18,8 18,9 19,6 19,7 19,8 19,9 19,10 19,11 19,13 20,9 20,10 20,12 20,18 20,19 21,18 23,6 23,9 23,10 23,11 23,12 23,18 24,6 24,7 24,9 24,10 24,11 24,12 24,13 24,16 24,19 25,8 25,17 26,0 26,10 27,7 27,8 27,10 27,11 27,12 27,13 27,14 27,15 27,18 27,19 28,9 28,10 28,12 29,9 29,10 29,11 29,16 29,17 29,18 29,19 30,0 30,2 30,4 30,6 30,8 30,9 30,11 30,12 30,13 30,15 30,16 30,17 30,18 30,19 31,0 31,1 31,2 31,3 31,4 31,6 31,7 31,8 31,9 31,10 31,11 31,14 31,15 31,16 31,18

The twelve draws checked 439 of the 640 windows (69%), short of the four
fifths (512) asked for. As on release 2.0, the draws do not spread evenly,
and each further seed adds fewer windows: the best of the 16 probed seeds
added 19, the sixth 7. Release 2.0 needed 32 draws for 514 windows. The rest
of the draws were not run for time: a draw takes 10 to 17 minutes of 6 to 12
threads, and the ``--release`` run was stopped once by the machine's memory
limit while five probes and two draws ran beside it. The shortfall is listed
in signoff/pending under the key ``drc_coverage``.

Not run or not checked
----------------------

- Release 2.0's whole sign-off under its new name (``make signoff-2.0``) was
  not run; its layout was rebuilt and equals the release's.
- Releases 1.0 to 1.2 were rebuilt in the working build at 7caf9e0
  (``make RELEASE=1.2 layout``: release 1.0's synthesis and every stage of its
  flow, release 1.1's ECO and release 1.2's grid ECO ran again), and their
  routed DEFs equal the ones built before this release byte for byte. Their
  whole sign-off runs (``make signoff-1.2`` and the others) were not run
  again.
- The 1.45 GHz bin was not timed on release 3.0's layout; every ``core_clk``
  bound is 44.5 ps longer there.
