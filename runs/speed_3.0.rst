Release 3.0 speed grade
=======================

Release 3.0 runs ``core_clk`` at 645.1 ps (1.55 GHz) on release 2.0's
outline, pins, supply straps and grid, from the same patched RTL and bench
(Feale-DRE specification, Speed grade). Its flow is release 2.0's, in
``build/speed``, with synthesis against the new period and an ECO stage of
its own. One layout attempt was made, and it met the period.

Paths at 645.1 ps on release 2.0's layout
-----------------------------------------

The sign-off command's slack group on release 2.0's routed layout, with the
constraints of the 1.55 GHz grade (``signoff run ... --only slack`` on a
configuration that names release 2.0's files and 3.0's modes), gave -12.8 ps
at SS::

    Startpoint: pg_valid (input port clocked by core_clk)
    Endpoint: u_commit.pg_ready$_DFF_P_
    ...
                                       -0.0128   slack (VIOLATED)

``scripts/path_classes.tcl`` read the same layout with sign-off's SS
parasitics and listed the worst path to each endpoint within 30 ps:
487 endpoints, 8 of them failing, the same set and slacks as sign-off's
own endpoint list to 0.005 ps. ``runs/path_classes.py`` grouped them into
the classes of ``path_classes_2.0.rst`` (generated). Only port inputs and
register-to-register paths are within 30 ps. Wire is about 2% of their
delay, and 470 of the 1,632 cells that drive them are hold buffers.

Attempt 1: release 2.0's flow at the new period
-----------------------------------------------

The first run kept every setting of release 2.0's flow and changed the period
alone, which synthesis, placement, the tree and routing all read. Synthesis
against 645.1 ps gave 82,928 cells (82,438 at 689.6 ps). The flow's own
timing at SS:

.. list-table::
   :header-rows: 1

   * - Stage
     - Release 2.0 at 689.6 ps
     - Release 3.0 at 645.1 ps
   * - placement (ideal clocks)
     - +14.6 ps, TNS 0
     - -16.8 ps, TNS -0.26 ns
   * - clock tree and repair
     - +1.5 ps, hold +10.0 ps
     - +0.5 ps, hold +10.1 ps
   * - global route and repair
     - +17.0 ps, 156 tracks over on 149 edges
     - +6.9 ps, 158 tracks over on 155 edges
   * - detailed route
     - +30.0 ps, 0 markers
     - +18.8 ps, 0 markers
   * - cell area with macros
     - 37,696 um²
     - 37,869 um²

The placed misses ran from the descriptor table's read register
(``u_descriptors.u_bank1.rdata``) to the lookup and rebuild-queue registers,
with ideal clocks. Setup repair after the clock tree closed them. The overflow after global
routing is about release 2.0's (on M2, M4 and M6, at most four tracks on an
edge), and detailed routing cleared it with no marker, as on release 2.0.

The ECO stage first repaired setup and hold with the slow, typical and fast
corners in one session, as release 2.0's stage does. It read +12.1 ps of hold
at FF, but the same layout timed with the fast corner alone read +7.1 ps on
``map_rsp_entry[17]`` to ``u_commit.response_entry[17]``, which sign-off,
reading one corner at a time, would see. The port delays count from the
clock's mean arrival, and with several corners loaded that arrival is the
slow corner's. The stage now runs two passes of one corner each: setup at SS
on the routed database (nothing to repair at +18.2 ps), then hold at FF with
a 12 ps margin. The routed design read +2.4 ps at FF alone. The hold pass
resized or added 136 cells and routed 299 nets again, with no marker, and the
flow then read +12.1 ps at FF and +18.1 ps of setup at SS.

Sign-off's slack group on the result:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0, run 8, at 689.6 ps
     - Release 2.0's layout at 645.1 ps
     - Release 3.0, attempt 1
   * - setup, func, SS / TT / FF (ps)
     - +31.7 / +111.7 / +147.1
     - -12.8 at SS
     - +13.9 / +83.9 / +115.4
   * - hold, both modes, SS / TT / FF (ps)
     - +33.7 / +21.4 / +10.4
     - not run
     - +24.3 / +18.6 / +11.0
   * - setup, shift, SS / TT / FF (ps)
     - +6,592.7 / +6,875.7 / +7,031.8
     - not run
     - +6,396.4 / +6,748.1 / +6,946.4
   * - endpoints within 30 ps at SS
     - not run
     - 487, 8 failing
     - 177, none failing
   * - SLVT share
     - 5.3% of 96,464 logic cells
     -
     - 11.1% of 97,499
   * - core_clk at SS: mean insertion, skew, port registers
     - 277.8, 47.4, 28.7 ps
     -
     - 272.7, 29.7, 15.6 ps

Before and after, by class
--------------------------

Endpoints within 30 ps at SS and the worst slack of each class, from
``path_classes_2.0.rst`` and ``path_classes_3.0.rst``:

.. list-table::
   :header-rows: 1

   * - Class
     - Release 2.0's layout at 645.1 ps
     - Release 3.0
   * - ``pg_valid`` to ``u_commit``
     - 8, -12.8 ps
     - none
   * - ``map_req_ready`` to ``u_commit``
     - 144, -3.6 ps
     - 69, +17.4 ps
   * - egress issue slots to ``soon_q``
     - 1, -4.8 ps
     - none
   * - ingress and accumulator CRC
     - 46, -2.5 ps
     - none
   * - event crossing's Gray decode
     - 1, -2.5 ps
     - none
   * - ``snp_lba`` and ``snp_valid`` to ``u_window`` and ``u_commit``
     - 98, +0.7 ps
     - 55, +13.9 ps
   * - rebuild job to read address
     - 33, +2.5 ps
     - none
   * - ``out_ready`` to the egress clock gates
     - 3, +9.0 ps
     - none
   * - ``map_rsp_*`` to ``u_commit``
     - 100, +9.9 ps
     - 51, +19.2 ps
   * - ``rd_ready`` and ``in_valid``
     - 27, +12.9 ps
     - 2, +28.8 ps
   * - other register-to-register
     - 26, +15.3 ps
     - none

Every register-to-register class left the window: synthesis against the new
period and setup repair sized them and took SLVT where they needed it, from
5.3% to 11.1% of cells. The port inputs that remain are the map and snoop
ports, whose paths are short and carry hold buffers, and whose 43 to 53 ps of
port skew (the derated mean arrival against the early capture clock) counts
in full.

What was not done
-----------------

No region, bound, group or clock latency adjustment was tried, since the
first attempt met the period. Hold at FF was not repaired with a setup
margin on the snoop and map response paths, which would shorten their hold
buffering. The path classes were listed at SS for setup only.
