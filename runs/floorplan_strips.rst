Sparse strips at the east end and in the south-west corner
==========================================================

The placement density picture of whole sign-off run 3 showed a nearly empty
strip along the east edge, about a tenth of the die's width, and a nearly
empty corner west of the valid bitmaps, while the west end of the bank row
was dense. These runs found what the areas hold and tried moving the macros
into them. Each ran from the floorplan to global route at 4 threads on the
rotation RTL (commit 11d8540) with the outline fixed, and was judged there.

What the areas hold
-------------------

Cells by module in each area of the baseline placement (core coordinates,
density is cell area over row area):

.. code-block:: text

   region east_end   x  276.9- 313.2 y    2.2- 196.6 rows   6923.9 um2 cells   1207.2 um2 density  17.4%
       u_cdc_control                               164.4
       u_regs                                      154.9
       u_cdc_spare                                 107.2
       u_datapath.u_egress                          98.4
   region east_row   x  276.9- 313.2 y   58.3- 142.3 rows   2962.0 um2 cells    361.4 um2 density  12.2%
   region sw_corner  x    2.2-  38.4 y    2.2-  58.3 rows   1994.2 um2 cells     38.4 um2 density   1.9%
   region west_end   x    2.2-  38.4 y   58.3- 142.3 rows   2962.0 um2 cells   1659.1 um2 density  56.0%

The back of page buffer 7 carries no pins, so the east end beside the row
holds only the ``out_`` and ``pg_`` port registers, part of egress and the
spare-address crossing. The ``rd_`` outputs are driven from rebuild and
scanner registers through their arbitration, so the corner west of the
bitmaps holds only the pins and tap cells. The west end is filled by the part
of the window that does not fit north of the row, at the placement density
target, not beyond it. The worst setup paths (commit to ``map_req_lba`` from
``map_req_ready``, the event record, the accumulator CRC and the window's
snoop register) do not pass through the west end. 56 of the 96 tracks over
the derated capacity after repair lie in the 14.16 um strip between the
bitmaps and the accumulators.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Overflow (first / after repair)
     - Setup (ps)
     - Hold (ps)
     - Hold buffers
     - Wirelength
   * - 0
     - baseline, row centred, bitmaps under the accumulators
     - 121 / 96
     - +10.3
     - +10.1
     - 5,367
     - 1.125 m
   * - 1
     - row and north-east macros 15.12 um east, bitmaps with the row
     - 117 / 102
     - +4.0
     - +10.3
     - 4,630
     - +2.4%
   * - 2
     - bitmaps 27.6 um west, APB pins following them
     - 184 / 155
     - +19.1
     - +10.0
     - 6,017
     - +7.7%
   * - 3
     - bitmaps 27.6 um west, APB pins held
     - 140 / 91
     - +10.3
     - +10.5
     - 4,669
     - +4.9%

Slack is the flow's own at global route. Overflow counts tracks over the
derated capacity at the end of the router's first pass and after the repair
that follows; every run ended with no gcell edge short of tracks.

Result
------

Run 1 lengthened the paths from commit to the ``pg_`` pins and from rebuild
to the ``rd_`` pins and lost 6 ps of setup. Run 2 gained setup but raised the
overflow and the hold buffers. Run 3 only moved the congestion under the page
buffers, for 4.9% more wire. The cells take about 15,700 um² of the
38,000 um² of rows, so about 40% of the rows stay empty wherever the macros
stand, and the east end and the ``rd_`` corner are where empty rows cost
least. The floorplan is unchanged, and the specification's floorplan section
states why the strips stay, with the corrected positions and pin spans.

Not checked: each configuration ran once, so the run-to-run spread of
placement is not measured, and the hold-buffer counts, which swung by 1,400
between runs, are read only as a rough figure.
