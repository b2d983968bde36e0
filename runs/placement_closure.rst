Placement timing closure at WINDOW_DEPTH 192
=============================================

The first full-size placement (commit 2a56937, depth 160) missed the core
clock by 234.6 ps. The window depth was then set to 192, the depth whose first
synthesis comes nearest 80,000 cells (80,040, against 74,929 at 160), and the
paths were worked down until placed timing met the period. Every figure below
is setup at the slow corner with ideal clocks, scan flops, clock gates, 5%
derates and 20 ps uncertainty, from ``make place``. Macro timing comes from
the kit's typical-only views with the 10% derate, so these are estimates.

Causes and fixes
----------------

The worst paths at depth 192 started at the reset synchronizer. One reset net
of about 20,000 loads crossed the core and was merged into the D logic of
every synchronously reset flop (``u_window.lba_stage`` at -177.8 ps). Each core
unit now takes the reset through a register of its own (commit ce5d4d6), and
pure data registers lost their reset in the units' own fixes.

``core_rst_n`` also reached synchronously reset flops directly. Synthesis had
merged the scan bypass multiplexer of the reset synchronizer into an OA222
with a consensus term, which case analysis on ``scan_mode`` could not cut.
Keeping the module as a hierarchy did not help. The bypass is now one kit
AOI22 cell (ce5d4d6).

The datapath's worst paths came from ``out_ready`` driving the hold
multiplexer of about 280 port flops, the ``out_`` load select, and the CRC
state loop (each state bit fed by up to 44 others). The ``out_`` register bank
is now held by four clock gates, the select is computed a cycle ahead, and the
CRC state is kept in a basis where the 128-bit step is a shift (commits
38d7ad7 to ebf0dec). The control units' worst paths were the map response
check, the snoop compare into the hit flags, the LBA read select and the
``rd_`` port flops, which also fed internal logic (commits cc68667, 262c09c).

The placer put port registers up to 200 um from their pins. A placement step
now moves each pure port register next to its pin (28b6120). Moving every
flop on a port net was tried first and gave -262 ps, because register copies
that exist to sit near their loads were dragged to the edge. Finally, setup
repair by sizing and buffering runs at placement (14d2d7f).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - WNS (ps)
     - TNS (ns)
   * - 2a56937
     - first placement, depth 160
     - -234.6
     - -45.9
   * - aa44614
     - depth 192
     - -177.8
     - -24.4
   * - ce5d4d6
     - unit reset copies, bypass as one cell
     - -132.1
     - -8.6
   * - 28b6120
     - port registers at their pins, unit fixes so far
     - -81.5
     - -2.65
   * - a8113dd
     - setup repair at placement, all unit fixes
     - +14.2
     - 0.0

The last row is a clean export of a8113dd (``make ci-flow THREADS=4``): 82,479
synthesized cells, die 316.22 x 197.64 um (1.600:1), 57.85% starting and
61.6% placed utilization, 22,104 scan flops on 16 chains (15 core chains of
1,391 or 1,392), SLVT 3.5% of cells, grid share 0, 5.8, 10.1 and 14.8% on M4
to M7. Lines from ``build/place/setup.rpt``::

   worst slack max 14.2
   tns max 0.0

Not checked here: clock tree, hold, routing, and the macros at any corner but
their typical view. The first attempt at this run failed ``check_floorplan``,
whose chain trace stopped at the inverter pairs that setup repair puts on long
scan nets (8,909 of 22,104 flops found). The trace now follows inverters.
