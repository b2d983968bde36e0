First full-size placement
=========================

The first run of the whole flow through detailed placement on the full RTL
(commit 2a56937) at ``WINDOW_DEPTH`` 160. ``make ci-flow`` ran with 8 threads.

.. image:: placement.png

The picture shows the macros and the placement density after detailed
placement.

Run times
---------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
   * - technology
     - 1.4
   * - synthesis
     - 13.9
   * - floorplan
     - 2.0
   * - power grid
     - 1.1
   * - scan swap
     - 2.2
   * - placement with scan stitch
     - 15.6

Size
----

Synthesis gave 74,929 cells (19,262 registers, 32,864.8 um² with the
macros). The same RTL at other depths gave:

.. list-table::
   :header-rows: 1

   * - ``WINDOW_DEPTH``
     - Cells
     - Registers
   * - 128
     - 70,466
     - 17,891
   * - 160
     - 74,929
     - 19,262
   * - 192
     - 80,040
     - 20,603

The depth that comes nearest 80,000 cells is 192, the top of the range. The
floorplan then adds 2,015 tap cells and 7,664 end caps, and placement 301
buffers.

Floorplan and grid
------------------

The die is 310.61 × 194.13 um (1.600:1), the core 306.29 × 189.81 um, at
57.81% starting utilization (11,537.8 um² of cells and 21,789.5 um² of
macros). The bank row leaves 33.9 um free at each end. After scan swap and
repair the utilization is 61.4%. Grid track share:

.. list-table::
   :header-rows: 1

   * - Layer
     - Over the bank row
     - Elsewhere
   * - M4
     - 0.0%
     - 0.0%
   * - M5
     - 5.8%
     - 5.8%
   * - M6
     - 10.7%
     - 9.9%
   * - M7
     - 14.8%
     - 14.8%

The M5 pair pitch is 9.936 um rather than the 10.368 um of the
specification's grid table. A bank pair is four M5 pitches wide, with the
channel widened from 6.0 to 6.304 um, so that one VDD and VSS pair lies in
every bank channel. The channel rows have no other supply.

The grid check was seen to fail on a scratch grid with M7 at a 4.16 um pitch
(M7 at 35.3% over the bank row, exit 1). The floorplan check was seen to
fail on a copy of this DEF with one accumulator bank turned to R270 (six
checks missed, exit 1).

Scan
----

19,258 flops became SDFH scan flops. Chains 0 to 14 hold 1,201 or 1,202
core_clk flops, chain 15 holds the 1,231 apb_clk flops. 32 synchronizer
first stages were found, and no chain ends on one. The four reset
synchronizer flops, which have an asynchronous clear, stay off the chains.
The scan enable tree has at most 46 loads a net.

Timing
------

Placement ended at -234.6 ps worst slack and -45.9 ns total, on 1,494
endpoints. Setup is short on these paths:

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Slack (ps)
   * - ``rd_ready`` (input)
     - ``u_scanner.rd_ppa[16]``
     - -234.6
   * - ``core_rst_n`` (input, 689.6 ps bound)
     - ``u_window.lba_stage[85]``
     - -193.0
   * - egress registers
     - ``u_datapath.u_egress.out_guard[55]``
     - -144.1
   * - ``u_datapath.u_ingress`` beat register
     - ``u_datapath.u_ingress.u_crc.high_q[11]``
     - -122.2
   * - ``u_window.snoop_lba[23]``
     - ``u_window.g_entry[116].g_used.hit``
     - -64.8
   * - ``u_core_reset_sync.stage2``
     - ``u_cdc_event.evt_ready``
     - -58.9

The ``core_rst_n`` paths pass the scan-mode bypass of the reset synchronizer.
Synthesis merges that multiplexer into the logic behind it, so the case
analysis of ``scan_mode`` no longer cuts the path, and the port's 689.6 ps
bound reaches every register with a synchronous reset. The register
endpoints by unit: ``u_cdc_event`` 437, egress 321, window 266, scanner 101,
descriptors 91, ingress CRC 68.

The global router's estimate in placement put the top 1% of the die at 1.044
of the target, 0.910 horizontal and 0.841 vertical over the top 5%.

Equivalence
-----------

The placed netlist, scan chains stitched and tap cells left out, was proved
equal to the RTL with the scan enable held at 0 (equivalence check:
EQUIVALENT, 20 s, the 20 macros compared at their pins).

Not checked
-----------

Hold, clock tree, routing, parasitics from extraction and the drop analysis
were not run. The extraction rules file of the kit was not derived for seven
layers, because no stage through placement reads it.
