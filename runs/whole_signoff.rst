Whole sign-off runs
===================

These are the first runs of every sign-off check on the routed design, in
both modes, with the workload's power, static drop, the kit's DRC deck, LVS
and the gate-level bench. Macro timing and power rest on the SRAMs'
typical-only views, so slack, power and drop are estimates.

Run 1, commit 1c7fe48
---------------------

``signoff run signoff/feale_dre.toml -j 4 --record`` on the layout of
commit 1c7fe48 took 62 minutes, beside two other jobs of 4 threads. 23
groups passed, mutants stayed open, and four failed::

    FAIL  gatesim      11 of 22 items passed
            fail final/test=apb: fails from seed1, seed2, seed3, ones: BENCH FAIL,
            after: ERROR 1.724 ns, cycle 3: scan_out not zero in functional mode
    ERROR power        0 of 1 items passed
            error run: the workload test=workload fails on the final netlist
    ERROR ir           0 of 1 items passed
    FAIL  drc          3 of 4 items passed
            fail rule/V0.M1.AUX.3: 2 of 'V0 must exactly be the same width as M1 along
            the direction perpendicular to the M1 length' at (63.37, 185.36),
            (123.34, 39.28); stock blocks have none

Every run of the bench passed on the synthesized netlist, and every run
failed on the routed one in its third cycle. The stitch step had replaced
the RTL's tie cell on each ``scan_out`` with a buffer from the last flip-flop
of the chain, so ``scan_out`` followed that flip-flop in functional operation,
while Feale-DRE interface requires it to be 0 there. The power and drop
checks run the workload on the routed netlist and stopped on the same
failure. Each ``scan_out`` is now driven by an AND gate of the chain's last
flip-flop and ``scan_mode``, and the floorplan check traces the chains
through it.

Both DRC markers lie on M1 pins of cells (an XOR2x2 and an OR2x2) where the
router had added M1 patch shapes beside the pin. The patch widens M1 over
the cell's V0 cut, which the deck requires to be exactly as wide as the M1
above it. The detailed router reached M1 because the route stage gave it
M1 as its bottom layer, unlike the global router and the clock tree. It
now routes on M2 to M7, and M1 holds only the cells' pins. The router then
finished with no marker and 0 um of M1 wiring, against 2,306 um before.

Run 2, the fixes alone
----------------------

The groups that had failed, with routing, slack and LVS, were run on a
separate build of the fixed flow (``--only gatesim,power,ir,drc,routing,slack,lvs``
with ``-D build=build/next``). DRC, LVS, routing, slack, power and drop
passed. One gate-level run still failed: ``test=apb`` had gained a bitmap
write with ``scan_mode`` high, and in test mode the chains now reach
``scan_out`` through the gate. The bench checks ``scan_out`` only while
``scan_mode`` is low.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 1
     - Run 2
   * - setup slack, SS
     - +12.6 ps
     - +36.3 ps
   * - hold slack, FF
     - +8.0 ps
     - +4.6 ps
   * - DRC markers in judged rules (128 of 640 windows)
     - 2
     - 0
   * - M1 signal wiring
     - 2,306 um
     - 0
   * - gate-level runs failing
     - 11 of 11 on the routed netlist
     - 1 of 12
   * - power at the workload
     - not run
     - 164.4 mW (113.5 mW in the macros)
   * - static drop, worst rail
     - not run
     - 2.64% (18.5 mV)

Not judged by these runs: the DRC deck checks 128 of the die's 640 windows
of 10 um, drawn at random, and the macros are black boxes taken as their LEF
pins. The deck's markers in the 16 rules that stock blocks also break
(51,773 in run 2) are not judged by sign-off.

The stitch step then also needed a port buffer after each ``scan_out``
gate, because sign-off wants a buffer at every port that switches::

    fail port_buffers: 16 ports meet logic with no buffer or pad between: scan_out[0], ...

Run 3, commit 6bf5554
---------------------

``make signoff SIGNOFF_ARGS=--record`` rebuilt the flow from synthesis at
8 threads, ran the own checks and both simulations, and then the whole
sign-off run at ``-j 4``, in 70 minutes beside a CI run on a clean clone.
Every group passed except the mutant draw, which stays open in
signoff/pending::

    OPEN  mutants      1 of 2 items passed
            fail all: 76.667 % (at least 85), 23 of 30 caught (1 others proved equivalent)
    PASS  drc          3 of 3 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  ir           2 of 2 items passed
    SIGNOFF OPEN feale_dre (not signed off): 27 passed; open: mutants;
            not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 3
   * - setup slack, SS, func (shift)
     - +19.3 ps (+6,382 ps)
   * - hold slack, FF, both modes
     - +4.8 ps
   * - clock latency, skew, port skew (SS)
     - 269.6 ps, 36.3 ps, 23.4 ps
   * - clock-pin slew, typical
     - 32.7 ps
   * - power at the workload
     - 164.4 mW (113.5 mW in the macros, 2.7 mW leakage)
   * - static drop, worst rail
     - 2.39% (16.7 mV)
   * - DRC markers in judged rules (128 of 640 windows)
     - 0 (51,400 in rules that stock blocks also break)
   * - LVS, routing, gate-level bench
     - pass, 0 router markers, 24 of 24 runs
   * - coverage, lines and branches
     - 98.96%, 98.01%
   * - placed cells, cell area, utilization
     - 96,984, 15,675 um² without macros, 62.4%

The own checks of the same make run gave: the floorplan check passes on the
floorplan and the placed design, grid share 0, 5.7, 10.1 and 14.7% on M4 to
M7, SLVT 5.7% of 96,984 logic cells, four live asynchronous clear pins (the
reset synchronizers), no shape above M7 in the GDS, 16 chains with all
22,104 scan flip-flops shifting a random stream through in 1,492 cycles, and
the four-state reset simulation with no unknown control output on the RTL
and the routed netlist. The clock report per corner:

.. list-table::
   :header-rows: 1

   * - Corner
     - ``core_clk`` mean, skew
     - SRAM clock pins
     - Register slew
     - Port registers from the mean
   * - slow
     - 269.0 ps, 34.3 ps
     - 234.6 ps
     - 46.6 ps
     - 20.4 ps
   * - typical
     - 200.0 ps, 27.6 ps
     - 174.2 ps
     - 33.8 ps
     - 15.0 ps
   * - fast
     - 162.3 ps, 27.7 ps
     - 141.2 ps
     - 28.7 ps
     - 14.4 ps

Open after this run: the mutant draw (23 of 30 caught, 26 needed), whose
seven survivors change nothing at the ports, and the page-buffer sizing,
which leaves five banks without traffic. Hold at the fast corner has 4.8 ps
left, which a top level must not take from.

The DRC deck sees 128 of the die's 640 windows of 10 um in each run, drawn at
random. Three more draws on the same GDS (``signoff run ... --only drc --seed
N`` for N = 2, 3 and 4) were clean too, with 53,172, 50,758 and 52,540
markers in the rules that stock blocks also break, so about three fifths of
the die has been checked. The rest has not.
