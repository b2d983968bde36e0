Feale-DRE design review
=======================

Each row gives a case that broke the plan, worked through step by step, with
its severity, the fix now in the Feale-DRE specification and the test or run
that covers it. R1 to R11 come from the review of the first plan and cases 1
to 5 from the review of the plan with those fixes.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 38 9 27 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A commit write waits in the ``map_req`` output register with
       ``map_req_ready`` low when a host update for its LBA is shown in T.
       In T+1 only the window and the write being prepared are compared, so
       the held write is accepted in T+2, after the newer host write.
     - serious
     - The registered snoop is also compared with every commit stage holding
       a write, the output register included. A match withdraws the write at
       the end of T+1 whatever ``map_req_ready`` is, and the sector is logged
       as superseded.
     - ``test=races`` (offsets T-2 to T+2 with ready stalls), pipeline model
       in ``make model``
   * - R2
     - The macros have no write mask. Egress writing the new address zeroes
       the source fields of the descriptor, so every commit compares against
       a wrong old address. A 32-bit APB bitmap write overwrites the other
       half of the 64-bit word.
     - serious
     - Descriptor updates after the first write are read-modify-writes. APB
       reaches a bitmap word through an address register and a 64-bit data
       pair, and each core access moves one whole word.
     - ``test=workload`` (every sector commits with its true old address),
       ``test=apb`` (64-bit write and read-back with the scanner running)
   * - R3
     - A primary that failed decode or CRC brings a corrupted ``in_lba``.
       Written into the window, it is matched by the snoop for the whole
       rebuild and later used by the commit.
     - serious
     - The window LBA is made valid only on a CRC match. A rebuilt sector's
       LBA is written and made valid, with the hit flag cleared, when the
       rebuilt guard matches and before egress. Commit uses only that LBA.
     - ``test=mixed`` (garbage ``in_lba``, host updates to the garbage and
       to the true LBA during the rebuild)
   * - R4
     - A rebuilt sector starts egress in the 8-cycle gap after a clean
       sector's last beat and holds ``out_`` for 256 cycles, so the clean
       sector leaves about 260 cycles late.
     - serious
     - A rebuilt sector starts only when egress is idle and no primary lies
       between its first accepted beat and its first egress beat.
     - ``test=mixed``, ``test=stalls``, ``FIGURE egress_latency_cycles``
   * - R5
     - ``out_ready`` drops for 3 cycles in back-to-back clean traffic. Ingress
       and egress both run at one beat per cycle, so every later sector of
       the burst leaves 11 cycles after its last beat.
     - serious
     - Ingress repays every cycle of egress stall by holding ``in_ready``
       low. The rule was moved ahead of the last beat by case 3.
     - ``test=stalls``, ``FIGURE egress_latency_cycles``
   * - R6
     - A reset of one domain clears its side of a crossing while the other
       side learns of it later. An APB reset drops the spare FIFO write
       pointer from Gray 111 to 000 and the core takes a false, used block.
       The event FIFO and the bitmap handshake fail the same way.
     - serious
     - Crossings are cleared in a defined order with holding registers
       unreset. The scheme was changed by case 2.
     - ``test=core_reset``, ``test=apb_reset``, ``test=both_reset``
   * - R7
     - After an abort or APB reset, member reads 7 to 15 of a rebuild are
       never issued, the rebuild never ends and the drain never completes,
       so every later start is refused.
     - serious
     - An aborted rebuild ends when as many members have arrived as were
       accepted. An entry whose read was never accepted is freed at once.
       The drain's end is defined and a start is accepted only after it.
     - ``test=abort``, ``test=apb_reset`` (abort in mid-rebuild and with
       reads waiting on ``rd_ready``, then a full run)
   * - R8
     - Twelve banks with 10 um channels take 261 of the 290 um core and leave
       about 15 um at each end, while ingress with the CRC needs 1,600 to
       2,100 um² at 58%.
     - serious
     - 6 um channels with pair backs abutted (26.7 um free at each end), the
       north-west corner free of macros, the map-update queue and
       descriptors at the north-east.
     - floorplan run in runs/ (density map, distance of ingress cells from
       the ``in_`` pins), floorplan check script
   * - R9
     - Over the bank row M1 to M4 are blocked and M5 and M7 run north-south,
       so every east-west bus wire is on M6. Thinning M7 there frees nothing,
       and without M6 straps the banks are fed through M5 alone (about 38 mV
       at mid-row against 21 mV).
     - serious
     - M7 uniform over the core, buses budgeted on M6 alone, an M6 strap
       pair at least every 28 um over the row, the bank select built as a
       chain along the row.
     - grid track share script per layer and region, global-route
       congestion on M6 over the row, static drop in sign-off (2.39% in
       the whole sign-off run 3)
   * - R10
     - The 8-cycle latency rests on shared stages that the plan did not
       state, and a skid register loaded before the CRC result collides with
       the last ingress writes on the single-port bank.
     - minor
     - Shared stages stated and the count derived stage by stage. No skid
       register, and beat 0's ``out_valid`` is gated by the CRC match.
     - ``test=workload``, ``FIGURE egress_latency_cycles``
   * - R11
     - Window flip-flops behind clock gates that are enabled only on a write
       never see the synchronous reset. After release an entry's state is
       unknown, and the free list loses entries or the run hangs.
     - serious
     - The clock-gate wrapper holds its enable on during the core reset, and
       the minimum reset length counts it.
     - ``make reset-sim`` (four-state, on the RTL and the routed netlist:
       no control output unknown, and on the RTL every window entry free
       and known, after each reset), ``test=core_reset`` followed by a full
       run at full window depth

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 38 9 27 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Snoop during the hit-flag check. A host update for a committing LBA is
       shown in T while the commit stage reads the entry's hit flag in T+1.
       The flag is set only at the end of T+1, so the stage reads it clear,
       and with the R1 compare limited to the write being prepared and the
       output register, the write is presented in T+2.
     - serious
     - In T+1 the registered snoop is compared with every commit stage from
       the one that reads the hit flag through the ``map_req`` output
       register. No write for the LBA is presented in T+2 or later.
     - ``test=races`` (every offset against the map response and the
       write), pipeline model in ``make model``
   * - 2
     - Asynchronous crossing clear. With the R6 fix a reset of one domain
       clears crossing flip-flops asynchronously while the other domain's
       logic reads them, so that logic can capture a changing pointer or
       flag and take a false entry or a repeated pop.
     - serious
     - No crossing flip-flop that feeds running logic in the other domain is
       cleared asynchronously. A domain that sees the other's reset through
       a synchronizer blocks the crossing's outputs, then clears its own
       side synchronously. Pointers move only in Gray-safe steps. Minimum
       reset 32 ``apb_clk`` cycles.
     - ``test=core_reset``, ``test=apb_reset``, ``test=both_reset`` (in each
       cycle of a crossing transfer), four-state reset simulation
   * - 3
     - Stall repaid too late. ``out_ready`` stalls while sector n is on
       egress and sector n+1 is arriving. The R5 repayment falls at the
       boundary after n+1, so n+1's last beat is accepted with egress behind
       and n+1 leaves late by the stall.
     - serious
     - Before it accepts beat 255 of a primary, ingress holds ``in_ready``
       low until egress, with ``out_ready`` high from then on, will be free 8
       cycles later.
     - ``test=stalls`` (back-to-back clean traffic and behind rebuilt
       sectors), ``FIGURE egress_latency_cycles``
   * - 4
     - No spare address. The scanner issues reads while the spare FIFO is
       empty, and a sector reaches egress with no address, which stalls
       ``out_`` and every clean sector behind it.
     - serious
     - The scanner reserves an address before each read from a counter of
       addresses held and not reserved. Egress holds at most its block and
       one more, so a sector always finds an address when it is ready.
     - ``test=spare`` (spare starvation)
   * - 5
     - Ownership of a partly used spare block. After an abort or reset the
       engine keeps the rest of its block for the next run while firmware,
       which saw the block popped, treats it as used or reuses it, so two
       owners write the same pages.
     - serious
     - Every block popped in a run belongs to that run. At every run end the
       rest of the block in use and the block held beyond it are discarded.
       The next run starts at offset 0 of a newly popped block.
     - ``test=spare`` (block ownership), ``test=abort``,
       ``test=core_reset``

Commit-protocol models
----------------------

.. list-table::
   :header-rows: 1
   :widths: 6 38 9 27 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - A host update shown on ``snp_`` before an entry's LBA is valid, or in
       the cycle it is written, sets no hit flag, so only the old-address
       compare stops the commit. That holds only if the map manager answers
       a later read with the update applied.
     - serious
     - Rule C6 of the map port: a read accepted in T+2 or later returns the
       entry with the update shown in T applied. The map manager must meet
       it, and the bench's map manager model does.
     - ``make model-broken`` (variant stale), ``test=races`` scenario S3
   * - M2
     - Responses are always accepted but writes can be held by
       ``map_req_ready``, so with credits returned at the response the write
       queue overflows.
     - serious
     - Rule C7: each entry holds its read credit until its write is accepted
       or dropped, and the write queue holds four.
     - ``make model``, ``make model-broken`` (variant credit), ``test=races``
       scenario S4
   * - M3
     - Comparing only window entries, or only stages that already hold a
       write, lets a write reach ``map_req`` in T+2 or later.
     - serious
     - Every commit stage from the hit-flag check through the ``map_req``
       register compares the registered snoop (same fix as R1 and second
       review case 1).
     - ``make model-broken`` (variants check, window and register),
       ``test=races`` scenarios S1 and S2

Page-buffer rotation
--------------------

The change that takes page-buffer banks in rotation, and the rule that a
rebuild counts its member answers, were reviewed against the requirements and
the changed specification alone. The review worked through bank occupancy
under back-pressure, west and east bank transitions, banks returned in one
cycle, aborts and resets in mid-sector, and wrong member counts. The
8-cycle count across west and east banks, the rotation's choice when two banks
return in one cycle, and the state after each reset held. The cases below did
not. A7 was found afterwards by the testbench.

.. list-table::
   :header-rows: 1
   :widths: 6 38 9 27 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - A1
     - A primary with ``in_fail`` set and a matching CRC. The specification
       returned a bank only on a CRC failure and gated beat 0 on the CRC
       match alone, so the bank would never return and eight such primaries
       would stop ingress.
     - serious
     - One ingress result, clean when ``in_fail`` is 0 and the CRC matches,
       gates beat 0 and returns the bank when it is not clean. The design
       already used it; the specification now says so.
     - ``test=mixed`` (nine or more decode-failed primaries with matching
       guards in one run: one sector per tag, run end)
   * - A2
     - A stripe of 14 or 16 members. The specification both promised an
       unrecoverable record through a guard mismatch and said the rebuild
       ends only after 15 answers, while the linear CRC matches for any count
       and 14 answers never make 15.
     - serious
     - A rebuild ends when every member read it issued is answered. A stripe
       with other than 15 members is logged unrecoverable by its count, and
       nothing is sent. An answer beyond the reads issued is a peer error.
     - ``test=mixed`` (14 and 16 members: reads per failed primary,
       unrecoverable record, nothing sent, normal run end), ``test=rebuild``
       (a withheld answer holds the rebuild and a drain until it arrives)
   * - A3
     - A rebuilt sector waiting while a clean primary's beat 255 is accepted
       with egress idle. Read literally, the start rule let the rebuilt sector
       take egress in the next cycle and delay the clean sector by 256.
     - minor
     - A rebuilt sector starts only when egress is idle with no clean sector
       staged and no primary lies between its first beat and its ingress
       result. This is what the design does.
     - ``test=stalls``, ``test=mixed``, ``FIGURE egress_latency_cycles``
   * - A4
     - Primaries arriving in an abort drain with ``out_ready`` low. The
       specification did not say whether the stall rule holds in a drain or
       when a dropped sector returns its bank.
     - minor
     - In a drain the stall rule still applies and egress drops each clean
       arrival at its ingress result, which returns its bank, so the bound of
       three holds.
     - ``test=abort`` (``out_ready`` low across the abort while more than
       eight primaries arrive, drain end)
   * - A5
     - ``in_ready`` low while no bank is free can never happen under the
       bound, and the egress restart time after a stall is not given, so the
       exact cycle in which beat 255 is taken cannot be predicted.
     - clarification
     - The specification states that the no-free-bank case does not arise
       in operation. The restart time stays unspecified; the bench checks the
       8-cycle count after every stall instead of ``in_ready`` cycle by cycle.
     - ``test=stalls``, ``FIGURE egress_latency_cycles``
   * - A6
     - Alternating clean and failed primaries use only the even banks for
       sectors that are sent, so the claim that a bank fault shows within
       eight sectors was too broad.
     - clarification
     - The claim now counts eight consecutive clean sectors.
     - ``test=workload`` (every bank takes a sector)
   * - A7
     - A clean sector waits for a stalled egress while a primary with
       ``in_fail`` set arrives in full, since the stall rule does not hold
       its beat 255, and the next primary starts before its ingress result.
       Four banks hold a sector for about five cycles, against the stated
       bound of three.
     - minor
     - The design is right not to hold a sector that will not be sent. The
       specification now states the exemption and a bound of four banks.
     - ``test=stalls`` (the case itself), occupancy bound checked in every
       run

Resets across the crossings
---------------------------

After release 1.0, each reset alone and both together were swept across every
transfer between the clocks: ``apb_rst_n``, ``core_rst_n`` or both fall for
the minimum 160 ns with the falling edge placed in each ``core_clk`` cycle
from three before to ten after the ``apb_clk`` edge that ends the transfer's
access phase, from a random start state. The transfers are START, ABORT, the
core-register access (its request, and its acknowledge from 4 to 34 cycles
after the ``CORE_CMD`` write), a spare push and an event pop, 297 points in
all. Each point checks that a run ends, that no access is accepted while the
logic behind it is in reset, and the first access allowed after the release.
Every point passed on release 1.0 but one, B1. ``STATUS`` is read after each
point, but its bits were not swept as transfers of their own.

.. list-table::
   :header-rows: 1
   :widths: 6 38 9 27 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - A ``CTRL.START`` whose access phase ends just before ``apb_rst_n``
       falls. The start and the APB reset reach the core in the same cycle,
       so the start pulse and the reset's abort pulse are raised together.
       The engine is still idle, so it takes the start and drops the abort,
       which it accepts only while running, and the run goes on through the
       APB reset and ends ``DONE``. Only the falling edge in the same
       ``core_clk`` cycle as the access phase's end fails.
     - serious
     - Release 1.1 takes a start only while the core sees the APB domain out
       of reset, so this start is lost with the APB registers. One gate at
       the start pulse register, added by ECO.
     - ``test=apb_reset`` (START sweep, offset +0)
   * - B2
     - The specification did not say whether a start that meets an APB
       reset starts a run and is aborted, or is lost.
     - clarification
     - The interface now gives both outcomes by the cycle in which the start
       reaches the core, and the pin timing at which either can occur.
     - ``test=apb_reset``, ``test=core_reset``, ``test=both_reset`` (START
       sweeps)

Release 1.2 power grid
----------------------

The grid change of release 1.2 (Feale-DRE specification, Power grid, Release
1.2 straps) was reviewed against the requirements from the two routed
databases and sign-off's node drops before and after. The cases were the drop
recomputed by hand at the worst points, the track shares by the plan's rule,
the bus wires over the bank row and the snoop and map pin wires, the new vias
on the macros' M4 supply pins, and M7 compared shape by shape. The via stacks
all land on rails of their own net, no new strap comes within 0.3 um of
another, every strap piece has a V5 via, no metal was added over the bank row
or the snoop pins, no clock net changed, and every macro pin via lies on an
M4 pin of its own net. The faults found:

.. list-table::
   :header-rows: 1
   :widths: 6 38 9 27 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The worst VDD node, (196.16, 193.59) um in the top rows west of
       descriptor bank 0, barely moves (19.50 to 19.36 mV). Of its drop,
       8.6 mV lies along its rail, 7.73 um from the only strap that feeds
       it, 7.0 mV in the M5 strap from the last VDD M6 strap (y = 190.08 um)
       up to the row, and about 2.1 mV in the via stack. The ECO's strap at
       the rails' end stops at y = 191.59 um at an M5 jog of an M7-routed
       net, and its part above that has no V5 via. The plan's estimate of
       7.7 mV for the M5 run was high, and a VDD M6 strap along the north
       edge would leave about 14.4 mV, still over 14.0 mV.
     - serious
     - Left open, with the 2.0% share a listed miss. Every remedy changes
       M7 or an M7-routed or clock net: V6 vias to a north-edge M6 strap, or
       routing the M7 net's jog and two clock leaves again. A second M5
       strap beside each VDD strap over the top rows and two straps at each
       rail end took VDD to 2.52%, but cost 3.6 ps of setup slack and moved
       seven more M7 vias of neighbouring nets, so it was not taken (run
       record Grid ECO). The plan now gives the measured split.
     - ``ir`` and the goal on ``ir_drop_pct`` (signoff/pending)
   * - G2
     - Many rails still end far from a strap: 193 VDD and 94 VSS rails keep
       a free end. East of the bitmaps (119.7, 43.5) um is unchanged at
       13.9 mV because the strap piece there feeds no rail, and the queue's
       east end and the gap at y = 153.8 to 157.1 um are fed in part only.
       The west core edge (12.7 mV) is not treated, since no VDD M6 strap
       reaches west of x = 9.52 um.
     - minor
     - The plan lists the ends left fed from one side and their drops. A
       later grid change can extend the rails 0.16 um under the VDD straps
       that stop 26 nm short of them, at x = 118.876 and 277.852 um.
     - drop maps of release 1.2
   * - G3
     - M7 changed on one signal net: the router moved the M6-M7 via of
       ``_012851_`` 64 nm north, to clear a net routed again beside it. The
       router also changed 19 nets that had not lost their wires.
     - minor
     - The frozen table names the net as its one exception, with the reason.
       A detailed route with M6 as its top layer routed every M7 net again
       (4,428 nets), so the nets routed again are held below M7 by a per-net
       layer range instead. The figure ``nets_rerouted`` counts what changed.
     - ``frozen`` (layer/M7, layer/V6)
   * - G4
     - The plan's share table was out of date: M5 pairs repeat every
       9.936 um, an M5 strap takes 6 tracks and an M7 strap 12, because
       they lie off the track grid, so M7 takes 14.8%, not 13.6%.
     - minor
     - Table corrected. All shares stay under 20% (M5 6.0%, M6 10.1%, M7
       14.8%).
     - ``make grid-share``
   * - G5
     - Sign-off takes each macro at its workload power from Liberty plus the
       specification's figure (6.0, 5.2 and 4.8 mW each, 113.5 mW in all),
       not at the specification's 2.0, 1.2 and 0.8 mW alone. The cells draw
       49.8 mW against the plan's 60 mW estimate.
     - clarification
     - The plan states that the 2.0% share is judged at sign-off's loads.
     - ``power``, ``ir``
   * - G6
     - The second VSS strap over descriptor bank 0 feeds 27 of its 28 pins:
       the bottom pin (y = 175.008 um) lies inside the strap's 0.1 um end
       margin. The strap takes 3.7 mV off the macro, not about 5.
     - minor
     - Left in release 1.2. The plan says 27 of 28; a later change takes the
       macro straps over the macro's full height.
     - drop maps of release 1.2
   * - G7
     - The VDD strap west of the bitmaps (x = 35.93 um) went where the
       worst drop was 1.35 mV, and displaced about 26 nets for 0.35 mV.
     - minor
     - Left in release 1.2. A later change skips rail ends whose rows hold
       few cells (tried: cells fill 0% of that end).
     - run record Grid ECO
   * - G8
     - The plan mixed die coordinates (the new straps) with core coordinates
       (regions and pins).
     - clarification
     - The plan says which each figure uses.
     -

The interface gaps of the release 1.1 sweeps were stated and checked in the
same release (run record Interface gaps). One case is a freedom rather than a
fault:

.. list-table::
   :header-rows: 1
   :widths: 6 38 9 27 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B3
     - A ``CTRL.START`` whose access phase ends 5 to 20 ns after
       ``core_rst_n`` falls can be taken without an error and then be lost
       with no ``RUN_END``, because the core's reset request reaches the APB
       side only after the start has left it. Only ``STATUS.CORE_RESET``
       shows it.
     - clarification
     - The interface states the three outcomes by the access phase's time
       from the fall, and that firmware which starts a run near a core reset
       reads ``STATUS.CORE_RESET``. No RTL change.
     - ``test=core_reset`` (START sweep, offsets -30 to +10)

Release 2.0 grid
----------------

The grid of release 2.0 (Feale-DRE specification, Power grid, Release 2.0
grid, and Pins) was reviewed against the requirements from the grid stage's
and the first routed layout's DEFs, release 1.2's routed DEF and sign-off's
node drops of release 1.2, by hand and with the open solver on the routed
layout at release 1.2's per-cell loads. The cases were the drop recomputed at
release 1.2's worst points, the track shares, the bus, snoop and map pin
escapes, the vias on every macro supply pin, M7 shape by shape, and the bound
on free rail ends. No fault was found in the strap positions that the section
gives, the M7 straps and pins (identical to release 1.2's), the macro pins
(every M4 supply pin of the 20 macros, end pins included, has three or four
V4 vias, against one or two before) or the bound (the longest free end is
3.73 um, the longest span 4.968 um, and no rail segment lacks a stack). The
snoop tree uses no M7 and 5 um of M6, so the grid takes nothing from it. The
faults found:

.. list-table::
   :header-rows: 1
   :widths: 6 38 9 27 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The hand estimate took the M2 to M5 stack as single cuts (46 ohm), the
       V5 array as about 2 ohm and the V6 array as 0.46 ohm. The grid's arrays
       are three V2, two V3 and two V4 cuts (20.2 ohm), two V5 bar cuts
       (0.74 ohm as the solver models them) and 28 V6 cuts (0.29 ohm). The
       busiest rows come to 13.3 mV on release 1.2's grid and 7.3 mV on
       2.0's, not 17.1 and 9.4 mV.
     - minor
     - The plan's resistances and both tables are corrected. The errors lay
       on the safe side.
     - ``ir``
   * - R2
     - The estimate left out the west core edge. No VDD M7 strap lies west of
       x = 12.53 um, so each VDD M6 strap carries the strip x = 2.16 to
       12.4 um over 7.6 um fed from one end. At the busiest density that path
       comes to 14.3 mV (9.0 mV in M6), over the 14.0 mV share, and the
       plan's bound does not hold there. At the strip's own load it gives
       about 8.4 mV by hand and 4.1 mV in the solver.
     - serious
     - M7 must stay as release 1.2's, so the plan states the edge strips (VDD
       west, VSS west and east) as bounded by their placement, with the
       estimate at the strip's own density (5.4 mV). Sign-off measured
       6.09 mV there (run record Release 2.0 grid).
     - ``ir``, drop maps of release 2.0
   * - R3
     - Release 1.2's worst points, by hand on the 2.0 grid at 1.2's loads:
       4.4 mV at the top rows west of descriptor bank 0, 8.2 mV at descriptor
       bank 1, 4.5 mV east of the bitmaps and 8.4 mV at the west edge. The
       solver gave 2.99, 6.11, 2.68 and 4.10 mV, worst 6.14 mV on VDD and
       6.24 mV on VSS.
     - none
     - The plan gives the figures as 2.0's placement with 1.2's loads, not a
       sign-off run.
     - ``ir``
   * - R4
     - The shares are as stated (M4 0.00, M5 11.65, M6 10.73, M7 14.69%), but
       4.968 um is 103.5 M5 tracks, so the rule that pitches are whole
       numbers of tracks does not hold for 2.0's M5, and the M4 share leaves
       out the M4 pads of the stacks (28,067 against 15,270).
     - clarification
     - The plan gives the straps' track phases (6 and 18 nm off track) and the
       pad count.
     - ``make grid-share``
   * - R5
     - The plan's wire counts over the bank row and in the north band came
       from the first 2.0 layout, which was replaced (186, 17 and 35 wires;
       the next layout routed 165, 15 and 32).
     - minor
     - The counts are taken from the released layout and stand in the run
       record, with the layout named.
     - ``runs/cut_tracks.py``
   * - R6
     - The map pins stand at x = 169.07 to 195.37 um on a 96 nm pitch, two M5
       tracks a pin, not over x = 108.9 to 193.3 um at 0.46 um as the Pins
       table said, and the snoop pins at x = 79.98 to 110.99 um. The
       section's cut over the whole pin span left out 22 map pins. Over the
       map pins' own window release 2.0 leaves 492 of 554 M5 tracks
       (1.2: 530), and 27 map pins lie on a track that a strap blocks
       (1.2: 15). The layout routed with no marker.
     - minor
     - The Pins table gives the regions and the placed spans and pitches,
       and the plan takes the north capacity over the pins' own windows.
       The pins cannot move, since they are release 1.2's.
     - ``routing``, ``frozen``
   * - R7
     - V6 gains 60 VDD arrays under the M7 straps, where they cross the two
       VDD edge straps. Their M7 enclosure lies inside the straps, so M7 and
       the pins do not change, but release 1.2's rule that V6 stays does not
       hold.
     - clarification
     - The plan says that M7 keeps every shape and that V6 gains 60 arrays.
     - ``frozen`` (pins), ``make check-views``
   * - R8
     - The VDD edge straps share M6 tracks with five pins on the west and
       east edges (``rd_ppa[24]``, ``rd_ppa[26]``, ``rd_ppa[29]``,
       ``out_lba[1]``, ``out_lba[18]``), besides the 25 that already shared
       tracks with the regular straps. They routed clean.
     - minor
     - The plan names them. The pins are release 1.2's and stay.
     - ``routing``

Release 3.0 speed grade
-----------------------

The section Speed grade of the Feale-DRE specification (with Path classes,
Class budgets, Clock latency, Hold and Result) was reviewed against the requirements
of the 1.55 GHz grade. The data read were the path-class
listings of release 2.0's layout and of release 3.0's layout at 645.1 ps, the
sign-off slack group on release 2.0's layout at 645.1 ps and on release 3.0's
layout (figures and the setup and hold reports of every corner in both modes),
the flow's own timing reports of release 3.0's ECO stage, the threshold shares
of both releases, the clock reports of both releases at the three corners, the
read-back of release 3.0's Liberty views, the ECO stage and its settings, the
clock tree script and the port-delay procedure that the functional
constraints source. The bounds table, the "to gain" column and the SLVT total
were recomputed by hand. The worst setup path to each of the 487 endpoints was
timed again with the open timer at SS with sign-off's parasitics (four
threads), on release 2.0's layout to count the cells on those paths, and on
release 3.0's layout for the same endpoints to count the SLVT cells there.
The two-corner ECO run that the Hold subsection describes was not repeated,
and neither were the extraction, the trees or any repair. The per-macro SRAM
clock arrival was read only from the tree stage's estimates, not at TT or FF.
Every count and worst slack in the class table matches the listings, apart
from the two merges below, and the period, the port budgets, the hold figures
and the SLVT total are right. The faults found:

.. list-table::
   :header-rows: 1
   :widths: 6 38 9 27 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The row "Other register-to-register paths", 31 endpoints at +15.3 ps,
       takes in the 5 port inputs from ``snp_lba`` to ``u_commit`` (+16.5 ps,
       67 to 83 ps of hold buffers). The register-to-register paths are 26
       (commit 4, window 12, descriptors 5, scanner 2, scanner to window 1,
       scanner to egress 2). The run record already counts 98 snoop and 26
       other endpoints.
     - The snoop row covers ``snp_lba`` into ``u_window`` and ``u_commit`` (98
       endpoints, +0.7 ps), and the register row gives 26 endpoints.
     - The snoop row covers ``snp_lba`` into ``u_window`` and ``u_commit``
       (98 endpoints, +0.7 ps), and the register row gives 26 endpoints.
     - path-class listing of release 2.0 at 645.1 ps
   * - S2
     - The row "Ingress and accumulator CRC", 46 endpoints, includes 9 of
       the ingress unit's bank-rotation endpoints (``bank_free_q``,
       ``beat_bank_q`` from ``last_bank_q`` and ``bank_free_q``, 11 to 13
       levels, fanout 16, worst +7.8 ps). The CRC cause does not describe
       them. The CRC paths themselves are 37 (15 ingress, 22 accumulator),
       with drivers at 60 to 133 ps of slew into full adders, which is close
       to the stated 80 to 90 ps.
     - The bank rotation has a row of its own (9, +7.8 ps), and the CRC row
       gives 37 endpoints.
     - A row of its own for the bank rotation, and 37 endpoints in the CRC
       row.
     - path-class listing of release 2.0 at 645.1 ps
   * - S3
     - "Wire is about 2% of their delay". Over the 487 paths wire is 4.1% of
       the data delay (median 4.7% a path): 1.4% on the register paths and
       6.4% on the port inputs, with 13 to 15% on ``rd_ready``, ``in_valid``
       and ``out_ready``. The conclusion that placement is a minor lever still
       holds. "No ... crossing path comes within 30 ps" is right for the
       max-delay crossings (at least 178 ps), but the list then shows the
       event crossing's Gray decode, which is a ``core_clk`` register path
       inside the crossing unit.
     - The section gives both wire shares and says that the crossing class is a
       ``core_clk`` path inside the crossing unit.
     - The section gives the two wire shares and says that the crossing
       class is a register path within the crossing.
     - path-class listing of release 2.0 at 645.1 ps
   * - S4
     - "Port inputs lose 43 to 53 ps of skew on every path". By path the
       range is 38.7 to 58.2 ps (both ends on ``snp_lba`` into the window,
       40.9 ps on ``map_rsp_valid``), and the paths from ``out_ready`` to the
       clock gates lose 121 to 185 ps because the gates' clock is early. The
       28 ps of derate is 10% of the 277.8 ps mean insertion, as stated.
     - The section gives the classes' typical skew and names the clock gates'
       paths apart.
     - The range is given as the classes' typical skew (40.9 to 52.8 ps),
       and the gate paths are excluded by name.
     - path-class listing of release 2.0 at 645.1 ps
   * - S5
     - The ``rd_ready`` and ``in_valid`` cause names a fanout of 41. The
       largest load count on their paths is 24 (``rd_ready``) and 13
       (``in_valid``), and the input buffer of ``rd_ready`` drives one load. The class
       stands at +12.9 ps, 2.1 ps short of the section's own 15 ps aim, but
       its "to gain" reads "none".
     - The fanout reads 24, and the row gives 2 ps to gain, accepted because
       the class is wire-bound.
     - The fanout is taken from the listing, and the row either gives 2 ps to
       gain or says the class is accepted below the aim because it is
       wire-bound.
     - path-class listing of release 2.0 at 645.1 ps
   * - S6
     - The fix given for ``snp_lba`` and ``map_rsp_*`` (14 and 5 ps to gain)
       is hold repair that sees each corner alone, "so that it adds no more
       buffering than hold at FF needs". The fast corner alone read less hold
       slack, not more (+7.1 against +12.1 ps on ``map_rsp_entry[17]``, +2.4 ps
       on the routed design), so the one-corner pass added cells (136 resized
       or added) and cannot take any buffering out. On release 3.0 the classes
       still carry 139 to 147 ps (``map_rsp_*``) and a median 83 ps (``snp_lba``
       into the window, 81 ps on release 2.0) of hold buffers at SS, while the
       map port's inputs keep 21.4 ps of hold at FF in the views, 9 ps over
       the ECO's 12 ps margin. The classes met their aim (+13.9 and +19.2 ps)
       by other means. The worst endpoint of the grade, ``snp_lba[34]`` at
       +13.9 ps with 97 ps of hold buffers, lies in this class, and the run
       record itself lists the setup-aware hold repair as not done.
     - The row gives what closed the two classes, as measured, and names the
       lever left (hold repair with a setup margin, or taking out the
       hold buffering that FF does not need) as not in the flow. The run
       record lists it under what was not done.
     - The row gives what closed the two classes, as measured, and names the
       remaining lever (hold repair with a setup margin, or removal of the
       surplus hold buffers on the map and snoop inputs) without claiming it
       is in place.
     - sign-off slack, path-class listing of release 3.0, ``make
       check-views``
   * - S7
     - "The flow aims at about 15 ps" has no setting behind it. The ECO's
       setup margin is 5 ps, and the earlier repairs use none. Release 3.0
       reached +18.1 ps in the flow with nothing for the ECO to repair. With
       sign-off reading 4.2 ps less than the flow on this layout, a path
       repaired to the 5 ps margin would come to about +0.8 ps. The 1.7 ps
       figure for release 2.0 is from its own period (flow +30.0 ps, sign-off
       +31.7 ps at 689.6 ps, run 8), which the sentence does not say. The
       "to gain" figures are right against 15 ps (27.8, 18.6, 19.8, 14.3, 5.1
       and 6.0 ps).
     - The section states the flow's aims (0 ps, the ECO's 5 ps) and names the
       run of the 1.7 ps figure.
     - The ECO's setup margin is set to the aim, or the section states the
       5 ps margin. The 1.7 ps figure names its period and run.
     - sign-off slack, the flow's timing reports
   * - S8
     - The SLVT total is right (5.3 + 0.3 + 9.4 = 15.0%, 20 points under 35%),
       and release 3.0 uses 11.1% (10,817 of 97,499 logic cells, 5.8 points
       over release 2.0's 5,119 of 96,464). The per-class split is not
       derived. The 1,632 cells on the 487 paths (recounted exactly) include
       470 hold buffers, so of the 1,070 non-SLVT drivers only 600 are
       candidates for SLVT. The 9.4 points for the register classes is the
       remainder to 15%, not an estimate. On release 3.0 the worst paths to
       the same 487 endpoints hold 831 SLVT cells (0.9 points), so most of the
       5.8 points went to paths outside the window, which no run attributes
       by class.
     - The register classes' figure is stated as an allowance, with release
       3.0's use against it, and the section says that no run splits
       SLVT by class.
     - The section states the register-class figure as an allowance and gives
       release 3.0's use against it. The per-class split is not checked by
       any run.
     - ``make vt-share`` (total only)
   * - S9
     - The fix given for ``pg_valid`` and ``map_req_ready`` ("SLVT on the
       adder chain, a wider ready tree, about 200 cells") is half borne out.
       ``pg_valid`` now meets with +43.6 ps through one SLVT full adder. The
       ``map_req_ready`` class gained mainly by losing its hold buffer (median
       29.8 ps to none) and by SLVT (151 of the 184 cells on its paths). The
       worst path's largest fanout rose from 23 to 37, so the ready tree is
       not wider, and no run counts the 200 cells.
     - The row says what the run did for each class and drops the cell count.
     - The row says what the run did for each class and drops the cell count
       or takes it from a run.
     - path-class listings of both releases
   * - S10
     - Result lists the 177 endpoints as ``snp_lba`` into the window, the map
       port into the commit unit and ``rd_ready``. It leaves out ``snp_lba``
       into ``u_commit`` (4 endpoints, +24.4 ps) and ``snp_valid`` into
       ``u_window`` (1, +29.9 ps). The sum 50 + 69 + 47 + 4 + 4 + 2 + 1 = 177
       and the other figures (+13.9 ps setup, +11.0 ps hold, 11.1% SLVT of
       97,499) are right.
     - Result names all seven classes.
     - Both are named.
     - path-class listing of release 3.0, sign-off slack
   * - S11
     - Hold goal. Sign-off reads +24.3, +18.6 and +11.0 ps at SS, TT and FF,
       the same in ``func`` and ``shift`` (the worst paths end on scan inputs,
       which both modes time), against at least +7.4 ps at FF. The flow reads
       +23.9, +18.3 and +12.1 ps, again in both modes. The Hold subsection and
       Result state only the FF figure and not that it holds in both modes.
     - Result gives the three corners in both modes.
     - Result gives the three corners in both modes.
     - sign-off slack, the flow's timing reports
   * - S12
     - The Hold subsection says that with both corners loaded "the port
       delays ... take the slow corner's arrival at the fast corner too". The
       port-delay procedure that the functional constraints source picks one
       reference register, the one with the smallest worst gap to the mean
       over every loaded corner, and the timer then takes that register's own
       arrival at each corner. The hidden 5 ps comes from a reference register
       chosen for two corners, which can lie a few ps from the fast corner's
       mean, not from a slow arrival. One-corner ECO passes match sign-off,
       which times one corner at a time, so the fix is sound. The clock tree
       and global-route stages still repair hold with the slow and fast
       corners loaded together, and the release 3.0 settings describe the
       hold margin as applied "at every corner" although the pass is at FF
       only.
     - The section and the ECO stage's comment give the reference register as
       the mechanism, and the settings' comment says FF.
     - The section and the ECO's comment state the mechanism as the choice of
       reference register, and the settings comment says FF only. The
       two-corner case was not repeated here.
     - sign-off slack (one corner at a time)
   * - S13
     - "The SRAMs keep release 2.0's early taps ... about 40 ps at SS" while
       the next sentence says the taps are chosen again for the new tree, which
       is what the flow does. The mean lead is 38.1, 29.0 and 23.9 ps at SS, TT
       and FF on release 3.0 against 27.6, 22.7 and 20.3 ps on release 2.0.
       The tree stage's estimates spread it per macro from 21.5 to 56.6 ps
       (release 2.0: 14.2 to 61.3 ps). SRAM hold still gives about 50 ps. No
       SRAM path is within 30 ps on either layout, and sign-off times them at
       every corner as estimates from typical-only views, but the clock report
       gives only the mean macro arrival, so no run shows each tap at TT and
       FF.
     - The section says that the taps are chosen again with the 40 ps target,
       and gives the mean lead at each corner and the spread by macro.
     - The section says that the taps are chosen again with the 40 ps target
       and gives the mean lead at each corner and the spread by macro. SRAM
       hold's 50 ps is brought in line with the setting.
     - sign-off slack, ``make clock-report``
   * - S14
     - Clock gates. No constraint or flow step sets a latency for them. The
       tree builder places them, at 122.4 to 220.2 ps at SS (release 2.0:
       120.4 to 216.8 ps), so their early clock is not an adjustment that
       needs a reason. The ``out_ready`` class that depends on it left the
       window on release 3.0. "Stay as release 2.0's" is loose, since the tree
       is new.
     - The row says that the gates' clock is where the tree builder places
       them.
     - The row says "as the tree builder places them".
     - ``make clock-report``, sign-off slack
   * - S15
     - "A later clock on ``pg_ready`` or the map request registers, which have
       65 to 205 ps on their own outgoing paths" is not backed by a run. On
       release 2.0's layout at 645.1 ps sign-off reads +55.1 ps from
       ``u_commit.map_req_valid`` to its pin (release 3.0: +83.9 ps on
       ``map_req_lba[27]``).
     - The clause is dropped.
     - The range is taken from a named run or the clause is dropped. No
       adjustment was made, so nothing else changes.
     - sign-off slack
   * - S16
     - The clock report's port-register bar is the larger of 5% of the period
       and 30 ps, so 32.3 ps at 645.1 ps (34.5 ps at 689.6 ps), looser than the
       specification's 30 ps. Release 3.0's port registers lie within 15.6,
       12.7 and 12.3 ps at SS, TT and FF, and release 2.0's 28.7 ps (27.6 ps in
       its clock report), so both pass 30 ps. The section's 30 ps and 4.7% are
       right (5% is 32.3 ps).
     - The clock report holds port registers to the smaller of 30 ps and 5% of
       the period, which is 30 ps at both grades
       (``scripts/clock_report.tcl``).
     - The clock report holds to 30 ps, the smaller of the two. The design is
       unchanged.
     - ``make clock-report``
   * - S17
     - Bounds table. 1 / 1.55 GHz = 645.16 ps, and 645.1 - 20 - 260, 280, 375
       and 345 give 365.1, 345.1, 250.1 and 280.1 ps. A quarter period is
       161.3 ps, and the reset and crossing bounds follow the period in the
       constraints. The views' read-back uses the same inside figures and
       passes at every corner, worst setup margin 34.8 ps (``map_req_ready``,
       SS) and worst hold margin 17.0 ps (``apb_pwdata[22]``, FF). APB's
       2.48 ns is unchanged and not in the table.
     - none
     -
     - ``make check-views``

Release 3.1 status register
---------------------------

The mend of ``STATUS`` (``eco/rtl_3.1.patch``) was reviewed against the
interface's Control and status, Interrupt and Resets sections, the
specification's Start, abort and status section and the crossings' sign-off
reason. The patched register file, the control, status and reset crossings
and a model of the scanner's run control were simulated in four states with
each status bit delayed by up to one core period and each first synchronizer
stage resolving one cycle late when its input changed within 150 ps of the
edge, under random back-to-back APB traffic with starts, aborts and both
resets (11 seeds, about 4,000 normal and 1,300 aborted runs each). The ECO
script was read only. Not examined: the project's bench, the real scanner in
simulation, the 689.6 ps grade, clock latency between the registers that
launch the status bits and the acknowledge, and the ECO netlist's timing,
scan and equivalence, which its own runs cover. No read at a start, a normal
end, either kind of drain end, an abort written while a start is pending or a
run that ends before the acknowledge crosses showed a mixed state. The
findings:

.. list-table::
   :header-rows: 1
   :widths: 6 38 9 27 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - At a core reset ``DONE``, ``ABORTED`` and ``SCAN_DONE`` clear at one
       core edge and cross on their own, so polling through the reset after
       a run reads 0x28, 0x2C, 0x0C, 0x04 (or 0x24, 0x14): ``DONE`` without
       ``SCAN_DONE`` while the core is in reset.
     - minor
     - The three bits also read 0 while ``CORE_RESET`` is 1, so every read
       with ``CORE_RESET`` 1 is 0x04 (one OR3 gate for each bit and one NAND2
       in the ECO). A pending start's ``BUSY`` can show with it for one read
       (0x05), as the interface states.
     - status crossing check, core reset after ``DONE``, after ``ABORTED``
       and during a run (fails on the first version of the mend with 2,789
       reads such as 0x0C)
   * - T2
     - An idle read with no outcome and no ``CORE_RESET`` at a core reset
       needs both synchronizers of ``CORE_RESET`` to resolve late while a
       status bit resolves early. ``core_rst_n`` reaches both of them no
       later than the status bits change, so it cannot happen with one late
       resolution.
     - note
     - none
     - status crossing check (reads before ``CORE_RESET`` shows keep the
       state before the reset)
   * - T3
     - The pending start's extra ``apb_clk`` cycle covers exactly one late
       resolution of the acknowledge against the cleared outcome bits. That
       is the synchronizers' model, and no run ends within it.
     - note
     - none
     - none: the status crossing check's delays, all within one core
       period, never split the sampling at a ``START``
   * - T4
     - The specification said the holds take ``BUSY`` once it reads 1, which
       a pending start's ``BUSY`` does not load, and that ``RUN_END`` comes
       when ``CORE_RESET`` becomes readable, which does not hold for an idle
       core reset. The interface's ``ABORT`` rule did not say that an abort
       reaching the core after the run ended is ignored there.
     - minor
     - The texts now say that the holds load the synchronized
       ``stat_busy`` and ``stat_draining``, that ``RUN_END`` comes with the
       outcome at a run's end, and that the late abort leaves ``DONE``.
     -
   * - T5
     - ``START`` can now be accepted one cycle earlier after a run, ``ABORT``
       is refused in the one cycle where the run had ended but its outcome
       had not crossed (it was accepted and ignored before), and
       ``SPARE_LOW`` can be set one or two cycles before ``DONE`` shows. Each
       matches the interface. The two hold registers are unknown until the
       third ``apb_clk`` edge after ``core_rst_n`` falls, and no unknown
       reaches an output, given that both resets are asserted at power-up.
     - note
     - none
     - reset simulation (four states, RTL and netlist)
