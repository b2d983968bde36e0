Interface gaps of the reset sweeps
==================================

The reset sweeps of release 1.1 met five points that the interface left open
(record of the release 1.1 ECO, section Not done). Each was settled by reading the RTL as release 1.1
ships it (``rtl/`` with ``eco/rtl.patch``) and by simulation, and is now stated
in the Feale-DRE interface, sections Run control and Resets. The RTL does not
change. The checks are in ``eco/bench_1.2.patch``, which applies with
``patch -p1`` after ``eco/bench.patch``:

.. code-block:: text

   make grid-eco    # applies eco/rtl.patch, eco/bench.patch and eco/bench_1.2.patch to build/grid_eco/source

The status bits, which cross to APB through ``dre_cdc_status`` with no reset
and no block, are now swept as transfers of their own.

What was stated
---------------

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Gap
     - Stated as
     - Bound and its source
   * - Latest cycle of an APB reset's abort
     - the engine enters the drain (edge D) by the fifth ``core_clk`` edge
       after ``apb_rst_n`` falls. From the outputs of D+1 no primary read
       or map request is newly presented and waiting ones are withdrawn,
       from D+2 no member read, from D+6 no sector starts on ``out_``
     - two-flop synchronizer (three edges with late resolution), the
       ``abort_pulse`` register and the scanner's run state. The port lags
       are the ``rd_`` and ``map_req`` registers, the rebuild's read
       register and the four egress stages in flight
   * - ``RUN_END`` for a start lost to a core reset
     - set when ``STATUS.BUSY`` reads 1 for one ``apb_clk`` cycle before it
       falls. At the pins: refused if the access phase ends 20 ns or more
       after the fall, ``RUN_END`` if it ends less than 5 ns after or before
       the fall, any of refused, lost, or lost with ``RUN_END`` between
     - ``CORE_RESET`` is seen within three ``apb_clk`` edges; the core's
       reset request, raised at its first edge after the fall, is seen no
       earlier than the second ``apb_clk`` edge after it
   * - ``BUSY`` and ``DRAINING`` while the core drains after an APB reset
     - both read 1 and fall together when the drain end is seen (one read
       can show one of them, since each has its own synchronizer).
       ``RUN_END`` is set exactly when the first ``STATUS`` read at the edge
       that the APB logic leaves reset shows ``BUSY``
     - ``IRQ_STATUS`` and the ``BUSY`` history are reset with the APB
       logic, the status synchronizers are not
   * - ``CORE_CMD.BUSY`` after a core reset
     - 0 from a read whose setup phase ends at the fifth ``apb_clk`` edge
       after the fall, and after the release; ``CORE_DATA`` not loaded
     - the core's reset request, seen within three ``apb_clk`` edges, and
       it can cross one edge after the fall
   * - Word left by an interrupted bitmap write
     - whole, old or new. Core reset: old if the pin falls before the fourth
       ``core_clk`` edge after the ``CORE_CMD`` access phase, new if after
       the fifth. APB reset: new if the access phase ended before the fall
     - request synchronizer, the ``acc_req`` register and two scanner
       stages; the scanner takes its reset one edge late through its own
       register. Under an APB reset the core is blocked only after the APB
       side's request crosses
   * - ``STATUS`` in a core reset
     - reads 0x04 from a read whose setup phase ends at the fifth
       ``apb_clk`` edge after the fall
     - status bits cleared at the second ``core_clk`` edge, then three
       ``apb_clk`` edges of synchronizer

Checks
------

The mid-traffic APB reset and the sweeps check ``rd_`` and ``map_req`` at the
bound (``abort_port_from`` seven bench cycles after the fall, member reads
eight). ``out_`` keeps the twelve of release 1.1, which is already that bound.
``test=core_reset`` reads ``STATUS`` or ``CORE_CMD`` at the fifth edge of every
sweep point, its START sweep reaches back to 30 cycles before the access
ends, and every write point of the core access sweeps is held to the offset
bounds (offsets 0 to 5 of the request sweep are always writes). After an APB
reset, the first ``STATUS`` read gives ``BUSY``, ``DRAINING`` and the expected
``RUN_END``. Two new sweeps per reset kind place the reset in each
``core_clk`` cycle of the crossings at a run end (an empty slot, whose run ends
198 cycles after START, offsets +190 to +212) and at an abort's drain end
(offsets -3 to +23), and check ``STATUS`` and ``RUN_END`` afterwards.

.. code-block:: text

   SWEEP core_reset START offsets -30..+10: pass (refused -30..-22, lost -21..-8, RUN_END -7..+10)
   SWEEP apb_reset STATUS at the run end offsets +190..+212: pass (ABORTED +190..+194, DONE +195..+212)
   SWEEP apb_reset STATUS at the drain end offsets -3..+23: pass
   SWEEP both_reset STATUS at the run end offsets +190..+212: pass

All 24 sweeps pass. Each new check was seen to fail on a copy of the RTL with
one line changed (under the build folder):

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Change
     - First failing line
   * - the core sees the APB reset only through the handshake request
       (``dre_cdc_reset_side``, ``other_in_reset``)
     - ``read 0702406805 tag 000 presented after the abort took effect``
       (at offset +0, 11 cycles after the fall); the run-end sweep then
       gives ``the window does not hold the run end (DONE +190..+212)``
   * - ``RUN_END`` not set while the core is seen in reset
     - ``core_reset START offset -7: no RUN_END for a START whose access
       phase ended 4.78 ns after core_rst_n fell``
   * - START not refused while ``CORE_RESET`` is 1
     - ``core_reset START offset -30: ... START accepted though its access
       phase ended 20.64 ns after core_rst_n fell``
   * - ``busy_last`` reset to 1
     - ``apb_reset START offset -3: RUN_END 1 after the drain, first STATUS
       after the apb reset 00000028``
   * - ``busy_last`` cleared while draining
     - ``no RUN_END at the end of a drain that outlasted the apb reset``
   * - ``DRAINING`` read through ``IRQ_ENABLE`` bit 0
     - ``STATUS 00000021 in the drain after the apb reset, then 00000021``
   * - ``CORE_CMD`` reads ``BUSY`` or ``CORE_RESET``
     - ``core_reset CORE_CMD request offset -3: CORE_CMD 00000001 pslverr 0
       in the read that ends at the fifth apb_clk edge of the core reset``
   * - scanner reset register fed one edge later
     - ``core_reset CORE_CMD request offset +3: bitmap word 101 written
       though the core reset fell before the fourth core_clk edge``
   * - access crossing blocked by the raw APB reset
     - ``apb_reset CORE_CMD request offset +0: bitmap word 101 not written
       though the apb reset fell after the access phase``
   * - ``stat_done`` kept over a core reset
     - ``core_reset START offset -21: STATUS 0000000c pslverr 0 in the read
       that ends at the fifth apb_clk edge of the core reset``
   * - run end not held off by ``abort_pulse``
     - ``apb_reset STATUS at the run end offset +194: STATUS 00000038 after
       the apb reset`` (``DONE`` and ``ABORTED`` together)

Bench time
----------

Sign-off's bench (``--only bench -j 8``), runs of each release taken in turn
on the same machine. The per-run figures are the simulator's wall time in the
quietest pair, and the total is sign-off's ``rtl_simulation_s``.

.. list-table::
   :header-rows: 1

   * - Run
     - Release 1.1 (s)
     - With bench 1.2 (s)
   * - ``test=workload``
     - 0.23
     - 0.24
   * - ``test=rebuild``
     - 2.67
     - 2.42
   * - ``test=mixed,seed=1``
     - 3.54
     - 3.40
   * - ``test=races``
     - 0.64
     - 0.72
   * - ``test=abort``
     - 1.25
     - 1.06
   * - ``test=core_reset,seed=1``
     - 2.29
     - 3.80
   * - ``test=apb_reset,seed=1``
     - 2.91
     - 3.58
   * - ``test=both_reset,seed=1``
     - 3.57
     - 4.40
   * - ``test=apb``
     - 3.34
     - 3.55
   * - ``test=spare``
     - 0.39
     - 0.34
   * - ``test=stalls,seed=1``
     - 1.56
     - 1.64
   * - ``test=window``
     - 1.56
     - 1.56
   * - all twelve
     - 24.0 (23.8 to 29.2 over four)
     - 26.6 (26.6 to 30.6 over four)

Simulated time grows from 73, 90 and 117 us to 113, 110 and 137 us in the
three reset runs, and the other runs are unchanged, so the twelve runs
simulate 798 us against 718 us, 11% more. Scaled from the 28.6 s of the
release 1.1 record that is about 32 s, within the 40 s of the bench. A last
pair taken while other jobs held 14 of the 15 cores gave 33.3 and 39.7 s for
release 1.1 and 41.8 and 45.5 s with the new patch, so the margin is thin on
a loaded machine.

With the new patch, ``--only bench,coverage`` passes with lines at 98.96%
(1,716 of 1,734) and branches at 98.02% (692 of 706). ``--only mutants``
(8 jobs, 465 s) draws as in release 1.1: 25 of 30 caught, survivors 8, 18,
23, 27 and 28, control 19 of 20 (survivor 91). The new checks catch none of
the five, so the pending row stands as it is.

Not checked
-----------

Simulation resolves every synchronizer at once, so each bound is met one
synchronizer cycle early and a doctored copy has to move by more than that to
fail. The member-read and ``map_req`` lags of the abort, the monotonic switch
of the run-end sweep back from ``DONE``, and the branch of the word check for
a core reset after the fifth edge were not seen failing on their own. No run
shows beat 0 of a sector after the abort has taken effect, so the five-edge
egress lag rests on the reading of ``dre_egress``. By that reading a clean
primary whose check passed before edge D is sent even when ``out_ready`` holds
its beat 0 past D+5, which the specification does not state and no run
exercises. The exact ``RUN_END`` rule after an APB reset is only met with the
first read showing ``BUSY`` 0. A drain that outlasts the reset is met in the
ABORT sweep and in the mid-traffic run, which check that ``RUN_END`` follows.
