Release 1.1 ECO
===============

A reading of the RTL after release 1.0 suggested that a ``CTRL.START`` whose
access phase ends just before ``apb_rst_n`` falls could start a run that the
APB reset never ends. The testbench was extended first, then the fault was
fixed by a patch to the frozen RTL and by an ECO on the routed database of
release 1.0 (Feale-DRE design review, section Resets across the crossings,
B1).

Reset sweep on release 1.0
--------------------------

``test=apb_reset``, ``test=core_reset`` and ``test=both_reset`` each end with
a sweep: the reset falls for the minimum 160 ns with its edge in each
``core_clk`` cycle around a transfer between the clocks, 99 points a run,
from a seed-driven start state. Offset +0 is the cycle that holds the
``apb_clk`` edge ending the transfer's access phase. The sweep is in
``eco/bench.patch``, and was run on the frozen RTL with only that patch
applied to ``tb/`` (sign-off's bench, 12 runs in 26.4 s, budget 40 s):

.. code-block:: text

   ERROR 24206.628 ns, cycle 35102: apb_reset START offset +0: run still busy 899 cycles
     after the release, rd_valid high 1131 cycles after the fall; with rd_ready released the
     run ended with STATUS 00000028 (DONE) (rd_valid from 11 to 1133 cycles after the fall,
     9 checks failed)
   SWEEP apb_reset START offsets -3..+10: fail at +0
   SWEEP apb_reset ABORT offsets -3..+10: pass
   SWEEP apb_reset CORE_CMD request offsets -3..+8: pass
   SWEEP apb_reset CORE_CMD acknowledge offsets +4..+34: pass
   SWEEP apb_reset SPARE_PUSH offsets -3..+10: pass
   SWEEP apb_reset EVENT_HI pop offsets -3..+10: pass

The six sweeps of ``test=core_reset`` and the six of ``test=both_reset`` pass
at every offset. On release 1.0, a START with the reset at offsets -3 to -1
is lost (the access is refused or has no effect), at +1 to +10 it starts a
run that the reset aborts, ending ``ABORTED``, and at +0 the start pulse and
the reset's abort pulse reach the engine in the same cycle. The engine is
idle, so it takes the start and drops the abort, and the run ends ``DONE``
after the reset. The four-state simulator shows the same failing line. In
silicon a late-resolving synchronizer could move the same case to +1.

Each new check was seen to fail on a doctored RTL copy: accesses not refused
during an APB reset or a core reset, the run state kept through a core reset,
the synchronizers released one edge late, the event read pointer kept through
a clear, a drain that does not set ``ABORTED``, and a bitmap write that
duplicates its low word.

The status bits are read after every point but were not swept as transfers
of their own.

The fix
-------

``eco/rtl.patch`` changes one line of ``dre_cdc_control``: the start pulse
register takes ``start_event & ~core_apb_in_reset``, so a start that the core
sees with the APB reset, or later, is lost with the APB registers. The
specification now states both outcomes (Feale-DRE interface, section APB
reset alone).

The ECO stage (``flow/eco.tcl``, ``make eco``) works on the routed database of
release 1.0. It finds the start pulse register and the last stages of the two
synchronizers that make ``core_apb_in_reset`` by their register names. Their
``QN`` outputs are the inverted levels, so one AND3 gate gives the new ``D``.
The gate goes into the nearest run of filler sites, the fillers under it are
taken out and the gap is filled again, and only the touched nets are routed
again.

.. list-table::
   :header-rows: 1

   * - ECO run 1
     - Figure
   * - cells added
     - 1 (``eco_start_reset_gate``, AND3x1 RVT, 0.76 um from the register),
       4 fillers taken out, no flip-flop added, no cell moved
   * - nets routed again
     - 4: the start event (with its other 7 loads), the two synchronizer
       outputs, and the new net to ``D``
   * - router
     - 0 violations in its first iteration, 0 antenna violations
   * - new path at the register
     - setup +345.2 ps at the slow corner (was +391.0 ps from the start
       synchronizer), hold +41.2 ps at the fast corner
   * - flow's slack over the design
     - setup +18.3 ps, hold +9.0 ps, before and after
   * - sign-off, ``--only routing,macros,grid,slack,electrical,frozen``
     - every group PASS. Setup +19.4 ps, hold +7.9 ps, as in release 1.0.
       ``frozen``: ports, pins, pin order, outline, placement and clock tree
       unchanged; ``cells_added`` 1, ``cells_removed`` 0, ``cells_moved`` 0,
       ``nets_rerouted`` 4
   * - equivalence, ECO netlist against the patched RTL
     - EQUIVALENT
   * - equivalence, release 1.0's routed netlist against the patched RTL
     - NOT-EQUIVALENT (first difference at a descriptor macro input, 2,043
       points differ), so the check sees the change

The own checks pass on the ECO's layout: floorplan and scan (16 chains,
22,107 scan flops, utilization 62.4%), grid share (0, 5.7, 10.1, 14.7% on M4
to M7), asynchronous clears (4), SLVT 5.3% of 96,707 logic cells, and the
clock report (core_clk at the slow corner: 281.7 ps mean, 47.5 ps skew,
SRAM pins at 243.4 ps, the same as release 1.0). The floorplan check first
failed on the ECO's layout at 96.1% utilization, because it counted the fill
of a routed design. Fill now takes no area in that count.

The mutant draw over the patched RTL with the sweeps is the same as on
release 1.0: 25 of 30 caught, the same five survivors, control 19 of 20
(sign-off's mutants, 535 s at 8 jobs). The reasons are in the pending row.

Not done
--------

The specification gaps that the sweep met are listed here and left open:
the latest cycle in which an APB reset's abort takes effect (the bench allows
12 ``core_clk`` cycles after the pin falls), whether a START lost to a core
reset sets ``RUN_END``, ``STATUS.BUSY`` and ``DRAINING`` while the core still
drains after an APB reset, when ``CORE_CMD.BUSY`` clears after a core reset
(the bench allows six ``apb_clk`` edges), and which word an interrupted bitmap
write leaves.
