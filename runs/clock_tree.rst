Clock tree and SRAM clock taps
==============================

The clock tree stage (``make cts``) was tried three ways on the placed design
at ``WINDOW_DEPTH`` 192 before the version that is now in ``flow/cts.tcl``.
Every try builds a BUFx12-class LVT tree for ``core_clk`` with a 35 ps skew
bound and a 45 ps slew aim, estimates clock wires on M5, and then repairs
setup at the slow corner and hold at the fast corner with a 10 ps margin. The
tries differ only in how the 20 SRAM clock pins, taken off ``core_clk`` before
the tree, are hung on it afterwards. The RTL moved between the tries (about
20,000 to 20,900 registers), so the counts compare the method, not the last
cell.

Tries
-----

In the first try each SRAM clock pin was connected straight to the input net
of the leaf buffer nearest to it, one stage ahead of the registers. Hold
repair then needed 4,072 buffers, and the worst hold path before repair ended
on an SRAM input::

    u_commit.u_queue_low.u_macro/wd_in[15]   hold -59.2 ps (fast)
    clkbuf_6_55__f_core_clk/Y   164.3
    u_commit.u_queue_low.u_macro/clk   235.5   (71.2 ps of wire)

The 25 fF clock pin sat at the far end of a tree net up to 100 um long, so the
SRAM was clocked 69 ps after the register that fed it, not ahead of it. The
same try also hung page buffer bank 2 on a net behind a window entry's clock
gate (``u_window.g_entry[68]``), which would have stopped the bank whenever
that entry was idle. Candidate taps are now traced back to ``core_clk``
through tree buffers alone.

In the second try each SRAM got a BUFx4f of its own beside its clock pin, fed
from the nearest ungated tree net whose driver output was 65 ps ahead of the
registers' mean. The SRAMs then arrived only 3 ps ahead of the registers,
because the tap's trunk wire and the new stage added 85 ps, not the 25 ps
assumed. Hold repair took 2,907 buffers.

The third try, which the stage keeps, takes the arrival at each load pin of a
tree net as the tap point, places the buffers, measures the SRAM arrivals and
chooses each tap once more to correct the error. The SRAMs then led the
registers by 25 to 53 ps at the slow corner, and hold repair took 1,922
buffers.

.. list-table::
   :header-rows: 1

   * - Try
     - SRAM clock against registers (slow)
     - Hold buffers at the tree stage
     - Setup after repair (ps)
   * - pins on leaf inputs
     - 69 ps late (at fast)
     - 4,072
     - -6.6
   * - own buffer, tap by driver arrival
     - 3 ps early
     - 2,907
     - -25.0
   * - own buffer, tap by pin arrival, chosen twice
     - 25 to 53 ps early
     - 1,922
     - +13.2

Hold buffers on the routed design
---------------------------------

On the fourth run of the `first routed layouts <first_route.rst>`_, only 13
hold buffers drive an SRAM pin directly. Of the 5,159 hold buffers, 2,348
chains end on scan inputs (``SI``) between neighbouring flops of a chain, 548
on ``D`` pins and 1,832 buffers stand behind another hold buffer. About 2,900
of them were added by the hold repair on global-route parasitics, where the
10 ps margin is met again on the new clock arrivals.

Clock report
------------

``make clock-report`` on the last routed design and its SPEF gives, one session
for each corner (latency midway between early and late, registers only; the
SRAMs' mean is listed apart):

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Mean insertion (ps)
     - Skew (ps)
     - SRAM mean (ps)
     - Clock pin slew (ps)
     - Port register off mean (ps)
   * - core_clk
     - slow
     - 284.4
     - 28.9
     - 244.7
     - 44.7
     - 14.8
   * - core_clk
     - typical
     - 211.8
     - 23.4
     - 180.4
     - 33.2
     - 11.8
   * - core_clk
     - fast
     - 171.6
     - 21.0
     - 144.5
     - 28.0
     - 10.7
   * - apb_clk
     - slow
     - 134.0
     - 4.5
     - none
     - 40.5
     - 2.3
   * - apb_clk
     - typical
     - 96.8
     - 4.7
     - none
     - 29.4
     - 2.4
   * - apb_clk
     - fast
     - 76.5
     - 5.1
     - none
     - 24.0
     - 2.6

The port registers lie within 14.8 ps of the mean against the specification's
34.5 ps (5% of the period), and the typical clock pin slew is 33.2 ps against
60 ps. The SRAMs lead the registers by 40 ps at the slow corner and 27 ps at
the fast one. The 204 clock gates are reached at 152 to 224 ps (slow), ahead
of the registers behind them, which the tree builder reports as skew. The report was seen to fail on the placed
design, which has no tree (four misses, clock pin slew 52 ns at typical,
exit 1).

Not checked
-----------

The tree was judged on estimated and then extracted parasitics of the flow's
own extraction. Sign-off's clock check (``clocks``) was not run. The fast
corner's RVT XOR2 and XNOR2 arcs are passed by in the flow's two-corner
sessions (see ``tools/README.rst``).
