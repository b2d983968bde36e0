Closure after the page-buffer rotation
======================================

The page buffer took its banks lowest-first, so under the stall rule only
banks 0 to 2 ever held a sector. Commit 11d8540 takes them in rotation,
after the review recorded in Feale-DRE design review, section Page-buffer
rotation. These runs took the changed RTL from synthesis to a whole sign-off
run. The outline is fixed in the flow's settings from commit 7c0e8f6, and the
flow is otherwise unchanged, so every build below gives the same routed
layout: the routed DEFs of the three builds (the working build, run 4 and
run 5) are identical apart from their date lines.

Flow from synthesis
-------------------

Synthesis gave 82,123 cells (82,459 before the change). The flow reached the
GDS in 3 minutes 46 seconds at 8 threads, with these figures from its own
reports:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ps)
     - Hold (ps)
     - Notes
   * - placement
     - +9.0
     - not timed
     - 61% utilization
   * - clock tree
     - +2.1
     - +10.0
     - 2,762 hold buffers
   * - global route
     - +10.3
     - +10.1
     - 121 tracks over the derated capacity, no edge short of tracks
   * - detailed route
     - +18.3
     - +9.0
     - 0 router markers

Sign-off's routing, macros, grid, slack and electrical groups on the routed
design passed, with setup +19.4 ps and hold +7.9 ps, against +19.3 ps and
+4.8 ps in whole sign-off run 3. The own checks passed: the floorplan check
on the fixed outline, grid share 0, 5.7, 10.1 and 14.7% on M4 to M7, SLVT
5.3% of 96,706 logic cells, four live asynchronous clears, and the early
sign-off on the placed design.

Run 4, commit 325ffa7
---------------------

``make signoff`` on a clean clone of 325ffa7 (the rotation RTL with the bench
as it stood then) ran every group but the mutant draw, which was stopped
after 54 minutes to give its memory to run 5. 28 groups passed, DRC, LVS,
gate-level bench, power and drop among them::

    PASS  gatesim      24 of 24 items passed, 2533 s
    PASS  drc          3 of 3 items passed, 2961 s
            note: the deck ran on 128 of the die's 640 windows; --seed draws others
            note: 51549 markers lie in 15 rules that stock blocks break too, and are not judged
    PASS  ir           2 of 2 items passed, 1647 s

Its static drop was 19.5 mV (2.79%) on VDD, against 16.7 mV (2.39%) in run 3.
The worst points are cells at the east ends of the top rows, just west of the
descriptor macros at the north edge (x = 193 to 196 um, y = 193.6 um), under
the dense commit logic beside the ``map_`` pins. Their M1 and M2 rails end at
the macro, about 8 um past the last M5 strap, so they are fed from one side
only. The drop passes, but it leaves the chip's grid 0.21% of the 3%. With
the straps on whole M3 and M5 tracks and sites and a pair in every bank
channel, the next finer M5 pitch would be 1.728 um, so the next fix is M5
straps at the macros' edges. Nothing was changed for this release.

Run 5, commit 81875b8 (release 1.0)
-----------------------------------

``make signoff SIGNOFF_ARGS=--record`` on a clean clone of 81875b8, with an
empty ``build/`` and an empty home folder, rebuilt the flow from synthesis,
the views and their read-back, ran the own checks and both simulations, and
then the whole sign-off run at ``-j 4``, in 73 minutes. The bench by then had
its final tests (the stripe counts, the decode-failed primaries with
matching guards, the drain under back-pressure and the four-bank case).
Every group passed except the mutant draw, which stays open in
signoff/pending::

    OPEN  mutants      1 of 2 items passed, 3641 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
    PASS  gatesim      24 of 24 items passed, 2755 s
    PASS  drc          3 of 3 items passed, 3307 s
    PASS  ir           2 of 2 items passed, 1900 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF OPEN feale_dre (not signed off): 27 passed; open: mutants;
            not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 3 (6bf5554)
     - Run 5 (81875b8)
   * - setup slack, SS, func (shift)
     - +19.3 ps (+6,382 ps)
     - +19.4 ps (+6,502 ps)
   * - hold slack, FF, both modes
     - +4.8 ps
     - +7.9 ps
   * - clock latency, skew, port skew (SS)
     - 269.6 ps, 36.3 ps, 23.4 ps
     - 280.8 ps, 45.1 ps, 17.0 ps
   * - clock-pin slew, typical
     - 32.7 ps
     - 33.0 ps
   * - power at the workload
     - 164.4 mW
     - 163.3 mW (113.5 mW in the macros, 2.7 mW leakage)
   * - static drop, VDD and VSS
     - 2.39%, 1.72%
     - 2.79% (19.5 mV), 1.73% (12.1 mV)
   * - DRC markers in judged rules (128 of 640 windows)
     - 0
     - 0 (51,549 in rules that stock blocks also break)
   * - LVS, routing, gate-level bench
     - pass, 0, 24 of 24
     - pass, 0, 24 of 24
   * - coverage, lines and branches
     - 98.96%, 98.01%
     - 98.96%, 98.02%
   * - mutants, all and control
     - 23 of 30, 19 of 20
     - 25 of 30, 19 of 20
   * - synthesized cells, placed cells, cell area
     - 82,459, 96,984, 15,675 um²
     - 82,123, 96,706, 15,672 um²
   * - die area (goal at most 62,669 um²)
     - 62,668 um², not yet a goal
     - 62,668 um², pass

The own checks of the same make run passed: the floorplan check on the
floorplan and the placed design, grid share 0, 5.7, 10.1 and 14.7%, SLVT 5.3%,
four live asynchronous clears, no shape above M7 in the GDS, the views
read-back, 16 chains with all 22,107 scan flip-flops shifting through in
1,492 cycles, and the four-state reset simulation on the RTL and the routed
netlist. The clock report per corner:

.. list-table::
   :header-rows: 1

   * - Corner
     - ``core_clk`` mean, skew
     - SRAM clock pins
     - Register slew
     - Port registers from the mean
   * - slow
     - 281.7 ps, 47.5 ps
     - 243.4 ps
     - 44.9 ps
     - 28.5 ps
   * - typical
     - 209.5 ps, 41.1 ps
     - 180.2 ps
     - 34.0 ps
     - 25.8 ps
   * - fast
     - 169.7 ps, 37.6 ps
     - 145.4 ps
     - 29.7 ps
     - 23.3 ps

The skew over all registers grew from 34.3 to 47.5 ps at the slow corner,
while the port registers, which the budgets count from, came closer to the
mean (17.0 ps in sign-off's measure, against 23.4 ps). Sign-off judges only
the port registers and the clock-pin slew, and both pass.

Two more DRC draws on the same layout (``--only drc --seed 2`` and
``--seed 3``) were also clean, with 53,104 and 52,913 markers in the rules
that stock blocks also break. The three draws cover at most three fifths of
the die's windows, less where they overlap, and the rest of the die has not
been checked by the deck.
