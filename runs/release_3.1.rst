Release 3.1
===========

Release 3.1 is release 3.0 with one functional ECO on its routed database, by
which every ``STATUS`` read shows one state of the run (Feale-DRE interface,
Control and status). Its layout comes from commit 4ae7a97, and every figure
below comes from a build of commit 4cb8619 (the same flow, patches and
configuration, with the documents) from a clean checkout, with an empty
``build/`` and an empty home folder, unless a row says otherwise. The build
makes release 3.0 in ``build/speed``, whose routed DEF is that of release
3.0 byte for byte (sha256 ``fa424605...``), and the ECO in
``build/speed/status_eco``.

The fault
---------

The five run status bits (``stat_busy``, ``stat_draining``, ``stat_done``,
``stat_aborted``, ``stat_scan_done``) cross on synchronizers of their own, and
release 3.0's register file showed each as it arrived. ``BUSY`` was a start
not yet acknowledged or the synchronized ``stat_busy``, so a read in the
access right after an accepted ``START`` gave ``BUSY`` with the previous
run's ``DONE`` and ``SCAN_DONE`` (0x29), or with ``ABORTED`` (0x31), until the
cleared bits had crossed. At a run end the scanner drops ``stat_busy`` and
raises ``stat_done`` at one edge, and the constraints bound each path to one
core period, not to each other, so an ``apb_clk`` edge could take one bit's
new value and the other's old one: back-to-back reads of 0x21, 0x20, 0x28
(idle with no outcome) or 0x29 (busy with the outcome), and at a drain end
``BUSY`` without ``DRAINING``.

The mend
--------

``eco/rtl_3.1.patch`` changes ``rtl/dre_regs.v`` only. ``DONE``, ``ABORTED``
and ``SCAN_DONE`` read 0 while a start is pending or the core is seen in
reset. Two new registers, ``run_hold`` and ``drain_hold``, keep ``BUSY`` and
``DRAINING`` at 1 from the cycle the synchronized bit is 1 until ``DONE``,
``ABORTED`` or ``CORE_RESET`` is seen, and an outcome that is seen clears them
in the same read. The ``START`` refusal, the ``ABORT`` rule and the
``RUN_END`` and ``SPARE_LOW`` interrupts take the shown values. The first
version of the patch left out the core reset term, and its review found that
polling through a core reset then read 0x2C, 0x0C and 0x04 (``DONE`` without
``SCAN_DONE``), or 0x24 or 0x14 (Feale-DRE design review, Release 3.1 status
register, T1); the core reset term was added before the layout was signed
off.

Tests, seen failing
-------------------

``eco/bench_3.1.patch`` adds to the bench a check of every ``STATUS`` read
(no ``BUSY`` or ``DRAINING`` with ``DONE`` or ``ABORTED``, no idle read
without an outcome after ``BUSY``, no ``BUSY`` without ``DRAINING`` once
``DRAINING`` has shown) and, in ``test=abort``, a read in the access right
after each of its 16 accepted starts, which must read 0x01. It adds
``tb/status_crossing_tb.sv`` (``make status-crossing``), which drives the
register file and the control, status and reset crossings from a model of the
scanner's status registers with each bit delayed on its own within one core
period and the ``apb_clk`` phase swept: 4,096 cases, each a normal end, a
start after ``DONE`` with an abort, a start after ``ABORTED`` with an APB
reset that the drain outlasts, and core resets after ``DONE``, after
``ABORTED`` and during a run, with ``STATUS`` read back to back throughout.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Check
     - Release 3.0's RTL
     - Release 3.1's RTL
   * - sign-off ``bench`` group, 12 runs
     - FAIL, 12 of 16 items: ``abort``, ``core_reset``, ``apb_reset`` and
       ``both_reset``
     - PASS, 16 of 16
   * - ``make status-crossing`` (seed 1)
     - FAIL: 12,883 of 454,950 reads (7,501 after a ``START``, 961 outcome
       while busy, 183 ``BUSY`` without ``DRAINING``, 765 idle without
       outcome, 3,473 with ``CORE_RESET``)
     - PASS: 0 of 454,731 reads, 2.5 s
   * - the same with the first version of the patch
     - FAIL: 2,789 reads with ``CORE_RESET`` 1 other than 0x04 (0x2C, 0x34,
       0x0C, 0x24, 0x14)
     -

Bench lines on release 3.0's RTL (``test=abort``, seed 1)::

    ERROR 8931.628 ns, cycle 13845: STATUS 31 in the access right after an accepted START, expected 01 (last STATUS read before it 30)
    ERROR 17001.628 ns, cycle 26355: STATUS 29 in the access right after an accepted START, expected 01 (last STATUS read before it 28)

The crossing check on release 3.0's RTL::

    FAIL 304645.455 ns, run aborted by an apb reset: STATUS 21 busy without DRAINING after DRAINING showed (delays busy 0.6397 draining 0.3320 done 0.2170 aborted 0.5858 scan_done 0.1524)
    status-crossing-sim: 4096 cases of four runs and three core resets, 454950 STATUS reads, 12883 failures, 5710 us simulated

The ECO
-------

``flow/status_eco.tcl`` reads release 3.0's routed database and its
parasitics, finds the ``start_busy`` terms on the AO32 gate that the busy
bit drives, moves every functional load of the five second stages (9 pins)
to thirteen new gates and two ``SDFHx1`` scan flops, which start on the busy
bit's second stage and are legalized into filler sites around the routed
cells, set ``LOCKED``. The flops join the APB chain ahead of that second stage
and the chain list is written again. 28 nets were routed again with 0 router
markers and 0 antenna violations; every new cell lies within 2 um of
(225, 26) um. The flow's timing after extraction, each mode and corner in a
session of its own::

    status_eco: 15 cells added
    status_eco: 15 cells new, resized or moved, 107353 kept
    status_eco: 28 nets routed again
    status_eco: 0 router violations
    status_eco: func mode, slow corner, worst setup slack 18.1 ps, worst hold slack 23.9 ps
    status_eco: func mode, fast corner, worst setup slack 121.7 ps, worst hold slack 12.1 ps
    status_eco: shift mode, fast corner, worst setup slack 6935.0 ps, worst hold slack 12.1 ps

Release 3.0's routed database in the same sessions reads the same worst
slacks (18.7 ps setup and 12.1 ps hold with both corners loaded, before and
after), and the hold registers' own paths have 4.4 ns of setup and 54 to
62 ps of hold. The eqcheck job of ``make final-equivalence`` proves the
ECO's netlist equal to the patched RTL (``EQUIVALENT (exit 0)``).

What was run
------------

.. list-table::
   :header-rows: 1
   :widths: 34 14 52

   * - Command
     - Time
     - Result
   * - ``make signoff SIGNOFF_ARGS=--record`` (run 11) on a clean clone of
       4cb8619, beside the working build's ``make ci``, equivalence runs and
       DRC draws
     - 147 min 34 s
     - release 3.0's flow, ECO stage, GDS and views, release 3.1's ECO, GDS
       and views; the own checks (floorplan on three stages, grid share,
       asynchronous clears, SLVT share, clock report, views read-back and
       comparison with release 3.0's) and the scan shift, reset and status
       crossing simulations pass; whole sign-off run of
       signoff/feale_dre_3.1.toml ``SIGNOFF OPEN``: 28 groups pass,
       ``frozen``, ``equiv``, ``rtl``, ``crossings``, ``ir``, ``slack`` and
       ``goals`` (16 of 16) among them, and the mutant draw is open as
       signoff/pending lists. runs/signoff.csv is its record
   * - ``signoff run signoff/feale_dre_3.1.toml --release`` on run 11's
       build, -j 4, beside CI for its first 19 minutes
     - 114 min
     - ``SIGNOFF FAIL``: 29 groups pass and only the mutant draw fails,
       because at a release a pending row no longer stands; ``goals`` passes
       16 of 16 and ``record`` 18 of 18 against runs/signoff.csv
   * - ``signoff run signoff/feale_dre_3.1.toml --only drc --seed N`` for
       seeds 9 and 5, -j 4, on the working build's GDS (its DEF is run 11's
       byte for byte)
     - 36 and 32 min
     - ``PASS`` with 3 of 3 items and no judged marker each
   * - seeds 2 to 10 started and stopped once their 128 clips were written
     - 6 to 10 min each
     - the windows each draw takes, for the choice of seeds 9 and 5
   * - ``make ci`` through ``.ci/run`` on a clean clone of 1c3682e (the
       patches, flow, configuration and documents of this release), with an
       empty home folder, beside the ``--release`` run for its last 19
       minutes
     - 37 min 55 s
     - ``ci: every step passed``: lock, design, bench and coverage pass and
       the mutant draw is open as listed; release 3.0's flow and ECO stage,
       release 3.1's ECO and GDS with the floorplan, grid share, reset and
       SLVT checks; routing, macros, grid, slack, electrical and ``frozen``
       pass on its layout; early sign-off on its placed design; the final
       netlist ``EQUIVALENT`` to the patched RTL; scan shift, reset and
       status crossing simulations pass. The build took 6.3 GB
   * - ``make ci`` in the working build, twice
     - not timed
     - with the first version of the patch, stopped once the core reset
       term was added; with the second, every step passed up to
       ``final-equivalence``, which ended ``INCONCLUSIVE (exit 2)``: the
       working build had kept the first patch's netlist as the equivalence
       reference, because the patched RTL's synthesis was redone only when
       the design description changed. With the synthesis redone (483cafd)
       the job proved the ECO's netlist ``EQUIVALENT`` in about a minute

Summary lines of the whole run::

    PASS  crossings    11 of 11 items passed, 353 s
    PASS  equiv        6 of 6 items passed, 683 s
    PASS  frozen       7 of 7 items passed, 805 s
            note: clock_tree: frozen.except allows 2 changes
    PASS  bench        16 of 16 items passed, 1173 s
            note: the runs took 88 s in all; over 40 s makes gatesim and mutants slow
    PASS  slack        42 of 42 items passed, 2256 s
    PASS  rtl          7 of 7 items passed, 2707 s
    PASS  ir           2 of 2 items passed, 3760 s
    PASS  drc          3 of 3 items passed, 5791 s
    OPEN  mutants      1 of 2 items passed, 6174 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
    PASS  goals        16 of 16 items passed, 0 s
    figures: ... synth_cells=82233 ... power_mw=173.17 period_ns=0.6451 setup_slack_ns=0.017813 hold_slack_ns=0.011018 ...
    SIGNOFF OPEN feale_dre (not signed off): 28 passed; open: mutants; not applicable: antenna, rebuilt, levels, faults, record

The sixteen goals are release 3.0's four (the period, the block's drop share
and hold at FF in both modes), the slack at each corner in both modes within
2 ps of release 3.0's run 10, and at most 15 cells added.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.0 (run 10)
     - Release 3.1 (run 11)
   * - setup, func, SS / TT / FF (ps)
     - +13.9 / +83.9 / +115.4
     - +17.8 / +83.6 / +115.2
   * - hold, both modes, SS / TT / FF (ps)
     - +24.3 / +18.6 / +11.0
     - +24.3 / +18.6 / +11.0
   * - setup, shift, SS (ps)
     - +6,396.4
     - +6,395.8
   * - power (mW), drop VDD / VSS
     - 173.2, 1.12% / 0.95%
     - 173.2, 1.12% (7.83 mV) / 0.95% (6.64 mV)
   * - cells placed, SLVT share
     - 97,499, 11.1%
     - 97,514, 11.1%
   * - cells added, removed, resized, moved against release 3.0
     -
     - 15, 0, 0, 0
   * - core_clk at SS: mean, skew, port registers (ps)
     - 272.7, 29.7, 15.6
     - 272.7, 29.7, 15.6
   * - coverage, lines / branches
     - 98.85% / 97.88%
     - 98.85% / 97.88%
   * - mutants caught (control)
     - 25 of 30 (19 of 20)
     - 25 of 30 (19 of 20), the same survivors

The worst setup path is release 3.0's, ``snp_lba[34]`` into
``u_window.snoop_lba[322]``, and every ``snp_lba`` path reads 3.9 ps better
than on release 3.0. The path is untouched: the constraints time the core
ports against the register whose clock arrival is nearest the mean, chosen
at each timing run, and that register is ``u_datapath.u_egress.stage_lba_q[33]``
on release 3.1's layout and ``u_window.g_entry[105].g_used.lba[16]`` on
release 3.0's. Release 3.0's layout timed again by the same sign-off command
(``--only slack``, the working build) reads +13.9 ps as in run 10. Why the
choice moved, with the core clock tree and its mean arrival (272.7 ps at SS)
unchanged, was not found.

The views' comparison with release 3.0's finds the same timing arcs at every
corner; port windows move by at most 0.24 ps and clock-to-output by at most
6.98 ps (``apb_prdata[25]``, slow).

DRC windows
-----------

``runs/drc_windows.py`` with release 3.0's routed DEF as the layout before
finds 14 windows with metal that the ECO changed (32 signal nets whose routing
differs), in columns 22 to 27 and rows 1 to 5. Run 11's own draw took 5 of
them. Seeds 2 to 10 were started and stopped once their clips were written,
and seeds 9 and 5 were then run whole because together with run 11's draw they
take all 14::

    run 11 (whole run): 128 windows drawn, 5 of the 14 changed ones
    --seed 9: 128 windows drawn, 11 of the 14 changed ones
    --seed 5: 128 windows drawn, 7 of the 14 changed ones
    changed windows: 14 of 640 (32 signal nets routed again and the new supply metal)
    checked by the draws together: 14 of 14 (100%)
    not checked (column, row): none

The rest of the die is release 3.0's metal, whose draws are in
runs/release_3.0.rst (439 of 640 windows, listed short of four fifths).

What was not run or judged
--------------------------

What release 3.0's record lists still holds: the SRAMs are black boxes with
typical-only views, LVS is sign-off's own from the layout database, power is
at the typical corner without glitches, and crossings are checked for
structure only. The status crossing check drives a model of the scanner's
status registers and delays only the five status paths; that the start
acknowledge arrives after the cleared bits is reasoned, not simulated, and no
delay within one core period splits the sampling at a ``START`` (design
review, T3). The bench's twelve runs took 88 s in run 11 against the design
description's 40 s, beside other runs, and were not timed alone. The 1.45 GHz
bin was not timed on this layout, and ``make signoff-3.0`` was not made for
this record.
