Feale-DRE specification
=======================

Feale-DRE is the die-retirement migration engine of an enterprise SSD
controller. When firmware retires a NAND die, the engine reads every valid
4 KB sector of that die, checks it or rebuilds it from its stripe, sends it to
the write path with a new address, and commits the new address to the
logical-to-physical map once it is programmed. It is one flat block,
``feale_dre``, in ASAP7 with routing on M1 to M7, clocked at 1.45 GHz
(689.6 ps) at the slow corner, and from release 3.0 on at 1.55 GHz
(645.1 ps) as a speed grade of the same block (Speed grade). Ports, formats,
registers and the ordering rules are given in Feale-DRE interface.

Design overview
---------------

A sector moves through the engine in six steps.

1. The scanner reads the valid bitmaps one 64-bit word at a time. For each set
   bit it takes a free window entry and a spare-address reservation, writes
   the entry's descriptor and issues a read on ``rd_``.
2. The decoded sector returns on ``in_`` as 256 beats of 128 bits. Ingress
   computes its CRC-64 at one beat per cycle and writes it into a free
   page-buffer bank. When the CRC matches the guard, the sector's LBA is
   written into its window entry and made valid, with the hit flag cleared.
3. A primary that failed decode or CRC is rebuilt. The rebuild controller
   takes a free accumulator and reads the 15 other members of the stripe,
   which are XORed into the accumulator at one beat every two cycles, with
   their LBA and guard fields XORed in registers. When the rebuilt guard
   matches, the rebuilt LBA is written into the window, and only then is the
   sector offered to egress.
4. Egress reads a staged sector from its bank and sends it on ``out_`` with
   the next spare address, which it also writes into the descriptor by a
   read-modify-write.
5. After a good program report on ``pg_``, the sector joins the map-update
   queue. Commit reads the L2P entry on ``map_``, compares its address with
   the old address, checks the hit flag and any live snoop, and writes the new
   address only if all pass. The entry is then freed.
6. Host updates on ``snp_`` are compared with every valid window LBA in the
   cycle after they are registered, and set the hit flag of a match.

The relocation window with the commit hazard is the hardest unit, and the
CRC engine is next.

Units
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 20 58

   * - Unit
     - Module
     - Job
   * - APB register file
     - ``dre_regs``
     - control, status, run configuration, core access, event log, interrupt
   * - Crossings
     - ``dre_cdc_*``
     - start and abort with the configuration snapshot, spare-block FIFO,
       event FIFO, core access handshake, status
   * - Scanner
     - ``dre_scanner``
     - run control, bitmap walk, entry allocation, reservations, ``rd_``
       port register, core access to bitmaps
   * - Relocation window
     - ``dre_window``
     - per-entry state, LBA match array, hit flags, free list
   * - Commit
     - ``dre_commit``
     - map-update queue, map reads and writes, event merge, counters,
       ``map_`` and ``pg_`` ports
   * - Descriptor table
     - ``dre_descriptors``
     - per-entry source slot and sector, new address, flags
   * - Ingress
     - ``dre_ingress``
     - ``in_`` port, tag decode, page-buffer and accumulator writes, stall
       rule
   * - CRC
     - ``dre_crc64``
     - 128 bits per cycle in two stages, used for ingress and rebuild
   * - Page buffer
     - ``dre_page_buffer``
     - eight one-sector banks
   * - Accumulator
     - ``dre_accumulator``
     - four one-sector banks with XOR read-modify-write
   * - Rebuild control
     - ``dre_rebuild``
     - accumulator allocation, member reads, rebuilt guard and LBA
   * - Egress
     - ``dre_egress``
     - egress order, bank reads, ``out_`` port, spare allocator
   * - Wrappers
     - ``dre_sram_*``, ``dre_clock_gate``, ``dre_sync``, ``dre_reset_sync``
     - macros, clock gates, synchronizers

The core units are split into two groups with fixed signals between them. The
control group (scanner, window, commit, descriptors) and the datapath group
(ingress, CRC, page buffer, accumulator, rebuild, egress) meet at the read
arbitration, the ingress and rebuild results, the egress start and drop
reports and the spare reservation. Every such signal is registered at its
source.

Read issue
~~~~~~~~~~

The scanner decides an allocation in one cycle and registers it. In the next
cycle the window marks the entry as reading, the descriptors write its slot
and sector, and the ``rd_`` port register takes the read, which is on the
pins from the cycle after. An allocation that finds the abort in effect in
that cycle is cancelled instead, so its entry is freed and its read is never
presented. After an allocation the scanner waits one cycle, and the window
hides its free-list candidate for the next two, because the candidate lags
the entry states by two stages. The scanner therefore allocates at most one
entry every four cycles.

The ``rd_`` port register keeps its read until ``rd_ready``. When it is free
it takes a registered scanner allocation before a member read. The scanner
allocates nothing while a member read is offered, so a member read waits
behind at most the allocation registered in the cycle before it was offered.
The scanner's own logic reads copies of the port register, so that the port
flip-flops drive only the pins.

Sizing parameter
----------------

``WINDOW_DEPTH`` sets the number of window entries. It is planned at 160 and
accepted from 32 to 192. Entry indices and tags are 8 bits at every depth. The
migration rate is depth × 4 KB per program-and-commit time, 327.7 MB/s at 160
entries and 2 ms.

Each entry holds in flip-flops its LBA (36 bits), the LBA valid bit, the hit
flag and a four-bit state, with one 36-bit comparator. At 160 entries that is
6,720 flip-flops and 5,760 comparator bits, the largest single share of the
cells. Everything else about an entry is in the descriptor table and the
map-update queue.

The first synthesis at ``WINDOW_DEPTH`` 160 gave 74,929 cells. The depth was
then set to 192, whose first synthesis came nearest 80,000 instances with
80,040 cells (run record Placement timing closure at WINDOW_DEPTH 192).

Memories
--------

All memories are single-port kit macros behind ``dre_sram_*`` wrappers. Each
has a 218 ps clock-to-output and 50 ps setup and hold from a typical-only
view, so it is timed with a 10% derate and figures that rest on it are
estimates. Read data is registered next to every macro. The macros have no
write mask, so every descriptor update after the first write is a
read-modify-write, and a core access moves one whole bitmap word. The project
uses its own simulation models of the three macros with a plain write.

.. list-table::
   :header-rows: 1
   :widths: 18 16 6 14 46

   * - Group
     - Macro
     - Count
     - Size (um)
     - Use
   * - Valid bitmaps
     - fakeram_256x64
     - 4
     - 16.72 × 42.0
     - 32 blocks of 2,048 sectors. Word ``32s + w`` is in macro
       ``(32s + w)[9:8]`` at address ``[7:0]``
   * - Page buffer
     - fakeram_256x128
     - 8
     - 16.72 × 84.0
     - one sector per bank, beat ``i`` at word ``i``
   * - Accumulator
     - fakeram_256x128
     - 4
     - 16.72 × 84.0
     - one rebuild per bank
   * - Map-update queue
     - fakeram_256x64
     - 2
     - 16.72 × 42.0
     - side by side as 256 × 128 bits, one record per programmed sector
   * - Descriptor table
     - fakeram7_128x64
     - 2
     - 16.72 × 21.6
     - 256 × 64 bits, entry ``e`` in bank ``e[0]`` at word ``e[7:1]``

The 20 macros cover 21,790 um²: 16,854 for the 256x128 banks, 4,213 for the
256x64 macros and 722 for the descriptors.

Pipeline and latency
--------------------

A clean sector's first egress beat leaves exactly 8 cycles after its last
ingress beat was accepted, against a limit of 10. The count uses shared
stages: the ``in_`` port register is the west end of the write bus, the bank
is first read in the cycle after its last write, and the ``out_`` port
register is the last stage of the bank select. There is no skid register.
Beat 0's ``out_valid`` is gated by the ingress result, which is clean when
``in_fail`` is 0 and the CRC matches the guard.

In the table, a register loaded at the end of cycle ``k`` drives its output in
cycle ``k+1``. Cycle 0 is the cycle in which beat 255 is accepted. The west
banks are the accumulators and page buffers 0 and 1 (pairs 0 to 2), and the
east banks are page buffers 2 to 7 (pairs 3 to 5).

.. list-table::
   :header-rows: 1
   :widths: 8 62 30

   * - Cycle
     - Stage
     - Place
   * - 0
     - beat 255 accepted at the pins, loaded into the ``in_`` port register
       and into its copy for the CRC
     - west edge
   * - 1
     - ``in_`` port register drives the write bus to the mid-row write
       register. CRC stage 1 registers the data term of the beat
     - west end of the row, channel of pair 2, CRC beside ingress
   * - 2
     - mid-row write register loads the pair input register of the bank.
       CRC stage 2 loads the final state, and the guard is registered in the
       CRC's basis. Egress takes a slot and loads the read sequencer with
       beat 0
     - pair channel, CRC, egress
   * - 3
     - pair input register writes beat 255 into the macro. The CRC state is
       compared with the guard and the result registered. The read of beat 0
       goes into the pair input register of a west bank or into the east
       command register
     - bank, CRC, pair channel
   * - 4
     - west bank: first read, in the cycle after the last write. East bank:
       the read goes into its pair input register. Egress registers the CRC
       result
     - bank, egress
   * - 5
     - west: macro output. East: first read. Egress confirms the slot and
       assigns the new address
     - bank, egress
   * - 6
     - west: read data register in the wrapper, then pairs 0 to 2 merged into
       the middle chain register. East: macro output. Egress registers the
       ``out_`` load select for beat 0
     - pair channel, channel of pair 2, egress
   * - 7
     - middle chain register (west) or wrapper read data register (east),
       then pairs 3 to 5 merged into the ``out_`` port register
     - east half of the row, east edge
   * - 8
     - ``out_valid`` high with beat 0
     - pins

The shared stages alone give 7 cycles (``out_valid`` in cycle 7). The added
stage is the pair input register: every macro input (chip enable, write
enable, address and write data) comes from a register in its pair channel,
because the write bus and the read commands fan out over the 237 um row to
macros with 50 ps setup. The CRC takes two stages because a one-stage update
did not fit the cycle, and the second stage costs nothing because egress first
needs the match in cycle 5. The east banks enter the chain after the middle
chain register, so their read passes through an east command register and
reaches the bank one cycle later. Their data then meets the west data as it
leaves the middle register, and the count is the same for every bank.

Under back-pressure the count is kept by the ingress stall rule. Before beat
255 of a primary with ``in_fail`` at 0 is accepted, ``in_ready`` is held low
until egress, with ``out_ready`` high from then on, will be free 8 cycles
later. It is also held low for up to three cycles after any cycle in which
``out_valid`` is high and ``out_ready`` low, because a stalled egress drops
the beats in flight and restarts its bank reads. A primary with ``in_fail``
set is not held, because it will not be sent. A rebuilt sector starts egress
only when egress is idle and no primary lies between its first accepted beat
and its ingress result, and a
rebuild reports its end at least 2 cycles before it offers its sector, so that
the window write lands first.

Page-buffer banks
~~~~~~~~~~~~~~~~~

A primary takes a page-buffer bank when its beat 0 is accepted. Banks are
taken in rotation: the first free bank after the one taken last, wrapping from
bank 7 to bank 0, with bank 0 first after a core reset. A bank is returned in
the cycle after egress sends the sector's beat 255, when egress drops the
sector in an abort drain, or when the primary's ingress result is not clean
(``in_fail`` set or a CRC mismatch).
A return and a new allocation can fall in the same cycle, and egress and the
CRC check can return two banks in one cycle. Returning a bank does not move
the rotation.

The stall rule bounds the occupancy. A clean primary's beat 255 is accepted
only when egress will be free 8 cycles later, so when it is accepted at most
one older sector is still on egress, and the next primary can start in the
following cycle. In traffic of primaries with ``in_fail`` at 0, at most three
banks therefore hold a sector at once: the sector finishing on egress, the
sector that has just arrived, and the primary arriving behind it. A primary
that fails only its CRC is held by the stall rule like a clean one and
returns its bank at its ingress result, about five cycles after its beat 255.
A primary with ``in_fail`` set is not held by the stall rule, so while a
clean sector waits for a stalled egress it can arrive in full and hold a
fourth bank for those five cycles while the next primary starts. At most four
banks therefore hold a sector at once. A rebuilt sector is sent from its
accumulator and holds no bank. With ``out_ready`` low the bound still holds,
because ingress then waits before the beat 255 of the next primary with
``in_fail`` at 0. In an abort drain the stall rule still applies and egress
drops each clean arrival at its ingress result, which returns its bank, so
the bound holds there too. A primary therefore always finds a free bank, and
the interface's clause for ``in_ready`` low while no bank is free never
applies in operation.

The latency rule leaves the capacity of four of the eight banks unused. The
requirements fix eight banks, and the rotation puts every bank into service:
eight consecutive clean primaries use all eight and send each one out, so a
fault in any bank shows within eight clean sectors of a run. A failed
primary's bank is written and never read. The latency count is the same for every bank (see the
table above), so the rotation changes no figure at the ports.

CRC engine
~~~~~~~~~~

Both CRC instances take 128 bits per cycle in two stages. Stage 1 registers
the data term of the beat in four 32-bit quarters. Stage 2 adds the quarters
to the stepped state, and a clock gate holds the state between beats. The
state is kept in a transformed basis, in which the 128-bit step is a
Galois-form shift over bits 62:0 with feedback from bit 62 while bit 63 keeps
its value. Each state bit then depends on at most two state bits and the four
quarters, against up to 44 state bits in the standard form. The guard is
mapped into the same basis and registered in the cycle before the compare,
which is made in that basis, so the standard CRC value is never formed. The
first beat of a sector restarts the state through a mask on the state inputs.
The feedback taps, the data rows and the guard rows are generated from the
polynomial by ``scripts/crc_basis.py``.

Ingress feeds its instance from a second copy of the ``in_data`` port
register. The rebuild's instance, in the accumulator, takes each rebuilt word
from the bank row through two registers, and the second of them also takes
the stripe guard of the accumulator being checked. The rebuild reports its end
once this check is in, and no figure at the ports depends on that cycle.

Snoop path
~~~~~~~~~~

The snoop must resolve in the cycle after it is registered. The window
registers the snoop port once for every 16 entries (10 copies at
``WINDOW_DEPTH`` 160, 12 at 192), and each copy drives the comparators of its
own 16 entries. Commit has two copies of its own, one for its four slots and
one for the write stage and ``map_req``, whose match clears the whole request.

.. list-table::
   :header-rows: 1
   :widths: 10 62 28

   * - Cycle
     - Stage
     - Place
   * - T
     - ``snp_valid`` and ``snp_lba`` registered at the port into every copy
       (345 ps outside)
     - window and commit, under the ``snp_`` and ``map_`` pins
   * - T+1
     - each window copy drives the 36-bit comparators of its 16 entries, and
       a match with a valid LBA sets the hit flag
     - window
   * - T+1
     - the slot copy is compared with every busy commit slot. A match sets the
       slot's cancel flag, or drops its write at the head of the write queue
     - commit
   * - T+1
     - the request copy is compared with the write stage, which drops its
       write on a match, and with ``map_req``, which withdraws its write
       unless ``map_req_ready`` is high
     - commit

At placement at ``WINDOW_DEPTH`` 192 with ideal clocks at the slow corner, the
worst path from a window copy to a hit flag met with 1.6 ps of slack, the
commit compares with 50.7 ps and the input paths from the ``snp_`` pins to the
copies with 46.9 ps. These figures are before the clock tree.

SRAM hold
~~~~~~~~~

The macro clock pins are taken off the main tree and hung on an early tap, so
that each macro sees its clock about 50 ps before the flip-flops that feed it.
The 50 ps hold (55 ps with the derate) plus 8 ps of uncertainty is then met by
the clock-to-output of the launching flip-flop with few or no hold buffers.
The early clock costs 50 ps of setup on the write and address inputs, which
leaves about 510 ps for those paths, and gives the same 50 ps to the read
data paths, which start with the 240 ps derated clock-to-output.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 20 30 25 25

   * - Clock
     - Port
     - ``func``
     - ``shift``
   * - ``core_clk``
     - ``core_clk``
     - 689.6 ps
     - 10 ns
   * - ``apb_clk``
     - ``apb_clk``, asynchronous
     - 5 ns
     - 10 ns

Setup uncertainty is 20 ps and hold uncertainty 8 ps on every clock, with 5%
OCV. Hold is also checked at the fast corner. ``core_clk`` enters at the middle
of the south edge. Port registers must lie within 30 ps (under 5% of the
period) of the mean clock arrival. SLVT cells are at most 35% of cells.

In ``shift`` both ``scan_mode`` and ``scan_en`` are 1, every clock gate is
enabled through its test pin, the SRAM chip enables are held low and the reset
synchronizer outputs follow their pins. Scan is inserted after synthesis as
16 chains: chains 0 to 14 on ``core_clk`` and chain 15 on ``apb_clk``. In the
RTL, ``scan_out`` is tied low and ``scan_in`` and ``scan_en`` are unused.

Clock gates come from the ``dre_clock_gate`` wrapper around the kit's ICG. The
wrapper holds its enable on while the core reset is asserted, so that the
synchronous reset reaches every gated flip-flop. The gated groups are the LBA
register of each window entry, the state of each CRC, the accumulator's pair
write registers and stripe LBA and guard registers, and the ``out_`` port
register.

The ``out_`` port register is split over four clock gates enabled by
``out_ready | ~out_valid``, which hold the beat while ``out_ready`` is low.
The ``out_ready`` pin then drives four gate enables instead of a hold
multiplexer on each of the 278 port flip-flops. The enable arrives 280 ps into
the cycle and the gate sees its clock earlier than the flip-flops it drives,
so its setup is checked once the clock tree is built.

Resets and crossings
~~~~~~~~~~~~~~~~~~~~

Each reset pin goes to a ``dre_reset_sync`` in its own domain
(``u_core_reset_sync``, ``u_apb_reset_sync``): two flip-flops with
asynchronous clear, so the reset is asserted at once and released on the
second clock edge that samples the pin high. These four flip-flops are the
only ones in the block with an asynchronous clear. In ``scan_mode`` the output
follows the pin. The core logic uses the synchronous active-high ``core_rst``
from its synchronizer, so every core flip-flop is a plain D flip-flop that
scan can replace. Each core unit (scanner, window, descriptors, commit,
datapath) takes ``core_rst`` through a register of its own, so the unit's
reset tree starts near its loads and no single reset net spans the core. A
unit therefore enters and leaves reset one ``core_clk`` edge after the
synchronizer output. APB logic uses ``apb_rst`` directly.

Both clocks run during reset. Each pin must stay low for at least 32
``apb_clk`` cycles (160 ns), which is far more than 32 ``core_clk`` cycles.
The length covers the clear sequence of the crossings (at most 28 ns, below)
and the clock-gate hold, which needs one ``core_clk`` edge with ``core_rst``
asserted.

While a domain is in reset its ports accept nothing. ``in_ready``,
``pg_ready`` and every valid output are low and snoop updates are ignored. APB
accesses to core-bound registers get ``apb_pslverr`` while the core is seen in
reset. A reset of either domain ends a run: ``apb_rst_n`` alone aborts and
drains it, and ``core_rst_n`` clears the engine together with its stream and
map peers.

Reset handshake
^^^^^^^^^^^^^^^

APB and core logic meet only in the ``dre_cdc_*`` units, and no crossing
flip-flop that feeds running logic in the other domain is ever cleared
asynchronously. Instead ``dre_cdc_reset`` runs a handshake with one
``dre_cdc_reset_side`` per domain (``u_cdc_reset.u_core_side`` and
``u_cdc_reset.u_apb_side``). Each side has a ``request`` and an
``acknowledge`` register, and sees the other domain's raw reset (the
``stage2`` flip-flop of its reset synchronizer), request and acknowledge
through two-flop synchronizers (``u_sync_other_rst``,
``u_sync_other_request``, ``u_sync_other_acknowledge``). Each side gives its
domain three levels.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Level
     - High while
   * - ``block``
     - the domain's own reset is asserted, the side waits for the
       acknowledge (state WAIT), or the other side's request is seen
   * - ``clear``
     - the other side's request is seen, or the side is in WAIT with the
       acknowledge seen, or in HOLD
   * - ``other_in_reset``
     - the other domain's reset or request is seen. On the APB side this is
       ``STATUS.CORE_RESET``. On the core side its rising edge starts the
       abort of an APB reset (``abort_pulse``)

A blocked side takes nothing new from the other side. A cleared side returns
its crossing flip-flops to zero, and clear wins over any transfer in the same
cycle. A reset of one domain alone runs in six steps:

1. The resetting side blocks at once and raises ``request`` at its next clock
   edge (IDLE to WAIT).
2. The other side sees ``request``, and in that cycle blocks and clears its
   own side. It raises ``acknowledge`` at its next edge and goes on clearing
   for as long as it sees ``request``.
3. The resetting side sees ``acknowledge`` and clears its own side from that
   cycle (WAIT to HOLD) for as long as its reset is asserted.
4. When the reset is released, the side stops blocking at once, clears once
   more and drops ``request`` at the next edge (HOLD to RELEASE).
5. The other side sees ``request`` fall, stops blocking and clearing, and
   drops ``acknowledge``.
6. The resetting side returns to IDLE when it sees ``acknowledge`` fall. A new
   exchange can only start from IDLE.

A side whose own reset is asserted while it sees the other domain's raw reset
goes straight to HOLD. With both resets asserted this replaces the exchange,
and it also brings the handshake to a known state at power-up, because the
state, ``request`` and ``acknowledge`` registers have no reset.

Every jump of a crossing register by more than one step, a pointer or toggle
cleared to zero, therefore happens while the domain that reads it is blocked,
and that domain stays blocked until the cleared value has passed its
synchronizer. Outside a clear a FIFO pointer moves one Gray step at a time and
a toggle changes once per transfer. A transfer already under way when a side
becomes blocked can still take its one step (an APB access phase that began
before the reset, or a pop of the registered spare head), which the other
side sees as an ordinary transfer.

.. list-table::
   :header-rows: 1
   :widths: 16 26 26 32

   * - Unit
     - Cleared on the APB side
     - Cleared on the core side
     - While blocked
   * - ``dre_cdc_control``
     - ``start_toggle``, ``abort_toggle``, ``start_acknowledge_hold``
     - ``start_seen``, ``abort_seen``, ``start_acknowledge``,
       ``start_waiting``
     - APB: ``start_busy`` is 0. Core: no start or abort is taken
   * - ``dre_cdc_spare``
     - write pointer (``write_binary``, ``write_gray``), and a push in that
       cycle is not stored
     - read pointer (``read_binary``, ``read_gray``)
     - APB: ``SPARE_LEVEL`` reads 0. Core: ``spare_valid`` is low from
       the next edge
   * - ``dre_cdc_event``
     - read pointer (``read_binary``, ``read_gray``)
     - write pointer (``write_binary``, ``write_gray``)
     - APB: ``EVENT_LEVEL`` and the head read 0. Core: records are dropped,
       with ``evt_ready`` high except in the core's own reset
   * - ``dre_cdc_access``
     - ``request_toggle``, ``busy_last``
     - ``request_seen``, ``acknowledge_toggle``, ``active``
     - APB: ``CORE_CMD.BUSY`` reads 0 and no read word is taken. Core: no
       request is taken and ``acc_req`` is low
   * - ``dre_cdc_status``
     - nothing
     - nothing (the ``stat_*`` registers are cleared by ``core_rst``)
     - not blocked

The holding registers have no reset: the spare and event FIFO storage, the
configuration snapshot (``u_cdc_control.cfg_*``), the core access words
(``u_regs.core_address``, ``u_regs.core_data_low``, ``u_regs.core_data_high``,
``u_regs.access_write``, ``u_cdc_access.acc_*``) and the read word
(``u_cdc_access.read_hold``). The synchronizer stages have no reset either.

Clear times
^^^^^^^^^^^

With ``Tc`` = 689.6 ps and ``Ta`` = 5 ns, a synchronizer sees a level within
three edges of its clock (one to sample, one more if the first stage resolves
late, and the second stage). Times are counted from the pin falling.

.. list-table::
   :header-rows: 1
   :widths: 20 58 22

   * - Reset
     - Sequence
     - Both sides cleared
   * - ``core_rst_n`` alone
     - request after 1 ``Tc``, seen by APB within 3 ``Ta`` and cleared there,
       acknowledge 1 ``Ta`` later, seen by the core within 3 ``Tc``, core side
       cleared at the next edge
     - 4 ``Ta`` + 5 ``Tc`` = 23.5 ns
   * - ``apb_rst_n`` alone
     - the same with the clocks swapped
     - 4 ``Tc`` + 5 ``Ta`` = 27.8 ns
   * - both
     - each side goes to HOLD at the edge after it sees the other's raw
       reset, counted from the later of the two assertions
     - 4 ``Ta`` = 20 ns

The 160 ns minimum covers the longest sequence more than five times. A shorter
reset still completes the exchange, but its domain then leaves reset while
still blocked, which the interface does not define.

Release is counted from the pin rising:

* ``core_rst_n``: ``core_rst`` falls after the second ``core_clk`` edge that
  samples the pin high, and the core side drops ``request`` at the next edge,
  at most 4 ``Tc`` (2.8 ns) after the pin. The APB side stops blocking and
  ``STATUS.CORE_RESET`` falls after at most the fourth ``apb_clk`` edge after
  the pin, so a core-bound access whose setup phase starts at that edge or
  later is taken.
* ``apb_rst_n``: ``apb_rst`` falls after the second ``apb_clk`` edge that
  samples the pin high. An access whose setup phase starts at that edge is
  taken, and its write lands two edges later, when the APB side has left
  HOLD. The core stops blocking within 3 ``Tc`` of the third edge, well before
  that write.

A core reset sets ``STATUS.CORE_RESET`` within three ``apb_clk`` edges of the
pin falling, because it is the synchronized raw reset.

Crossings
^^^^^^^^^

The source registers below are the names that the sign-off crossing check
uses.

.. list-table::
   :header-rows: 1
   :widths: 14 10 34 28 14

   * - Crossing
     - Direction
     - Source registers
     - Received by
     - Scheme
   * - reset handshake
     - both
     - ``u_core_reset_sync.stage2``, ``u_apb_reset_sync.stage2``,
       ``u_cdc_reset.u_core_side.request``,
       ``u_cdc_reset.u_core_side.acknowledge``,
       ``u_cdc_reset.u_apb_side.request``,
       ``u_cdc_reset.u_apb_side.acknowledge``
     - ``u_sync_other_rst``, ``u_sync_other_request`` and
       ``u_sync_other_acknowledge`` of the other side
     - levels
   * - start
     - APB to core
     - ``u_cdc_control.start_toggle``, and back
       ``u_cdc_control.start_acknowledge``
     - ``u_cdc_control.u_sync_start_toggle``,
       ``u_cdc_control.u_sync_start_acknowledge``
     - toggle with acknowledge
   * - abort
     - APB to core
     - ``u_cdc_control.abort_toggle``
     - ``u_cdc_control.u_sync_abort_toggle``
     - toggle
   * - configuration snapshot
     - APB to core
     - ``u_regs.run_blocks``, ``u_regs.retire_die``, ``u_regs.log_done``,
       ``u_regs.stripe_die_word``, ``u_regs.block_table_entry``
     - ``u_cdc_control.cfg_*``
     - qualified by the start toggle
   * - spare FIFO, 8 × 29 bits
     - APB to core
     - ``u_cdc_spare.write_gray``, ``u_cdc_spare.storage``, and back
       ``u_cdc_spare.read_gray``
     - ``u_cdc_spare.u_sync_write_gray``, ``spare_block``, and
       ``u_cdc_spare.u_sync_read_gray``
     - Gray pointers, qualified words
   * - event FIFO, 16 × 64 bits
     - core to APB
     - ``u_cdc_event.write_gray``, ``u_cdc_event.storage``, and back
       ``u_cdc_event.read_gray``
     - ``u_cdc_event.u_sync_write_gray``, ``u_regs.apb_prdata``, and
       ``u_cdc_event.u_sync_read_gray``
     - Gray pointers, qualified words
   * - status
     - core to APB
     - ``u_scanner.stat_busy``, ``stat_draining``, ``stat_done``,
       ``stat_aborted``, ``stat_scan_done``
     - ``u_cdc_status.u_sync_status``
     - independent levels
   * - core access
     - both
     - ``u_cdc_access.request_toggle`` with ``u_regs.core_address``,
       ``u_regs.core_data_low``, ``u_regs.core_data_high``,
       ``u_regs.access_write``, and back ``u_cdc_access.acknowledge_toggle``
       with ``u_cdc_access.read_hold``
     - ``u_cdc_access.u_sync_request`` and ``u_cdc_access.acc_*``,
       ``u_cdc_access.u_sync_acknowledge`` and ``u_regs.core_data_*``
     - toggle with acknowledge, qualified words

A qualified word is never read while it can change:

* A FIFO word is written at the edge that advances the write pointer, and the
  reader takes it only once its synchronized copy of that pointer shows it,
  at least two of its own edges later. The writer's full test uses the
  reader's pointer as synchronized, which lags, so a word is never overwritten
  while it can still be read.
* The core access words are written by APB only while ``CORE_CMD.BUSY`` is 0,
  since writes while busy are refused, and are loaded in the core when it sees
  the request toggle. The core loads the read word at the edge that toggles
  the acknowledge, and APB copies it into ``CORE_DATA`` in the cycle after it
  sees the acknowledge, while the word cannot change until the next request.
* The configuration snapshot is described below.

Start, abort and status
^^^^^^^^^^^^^^^^^^^^^^^

A ``START`` write toggles ``start_toggle`` at the ``apb_clk`` edge that ends
its access phase. The core sees the toggle after its second or third edge,
loads the snapshot and ``start_pulse`` at the next edge, and the scanner takes
the pulse at the edge after that, the fifth ``core_clk`` edge at the latest.
The core then waits for ``stat_busy`` or ``stat_run_end`` and toggles
``start_acknowledge``. A start is pending in APB until the synchronized
acknowledge matches the toggle, held one more ``apb_clk`` cycle because the
acknowledge and ``stat_busy`` synchronizers can resolve one cycle apart. An
``ABORT`` write reaches the scanner through ``abort_toggle`` in the same time,
and the core also pulses ``abort_pulse`` when it first sees the APB domain in
reset. Two ``CTRL`` writes are at least two ``apb_clk`` cycles apart, so an
abort always arrives after the start written before it.

The five status bits cross on synchronizers of their own, and the register
file combines them so that every ``STATUS`` read shows one state of the run.
While a start is pending or ``CORE_RESET`` is 1, ``DONE``, ``ABORTED`` and
``SCAN_DONE`` read 0, and a pending start reads ``BUSY``. The extra cycle of
the pending start also covers the clearing of those three bits, which the
scanner does at the edge at which it raises ``stat_busy``. Once the
synchronized ``stat_busy`` or ``stat_draining`` is 1, a register of its own
(``u_regs.run_hold``, ``u_regs.drain_hold``) keeps ``BUSY`` or ``DRAINING`` at
1 until ``DONE`` or ``ABORTED`` is seen or ``CORE_RESET`` rises, and a
``DONE`` or ``ABORTED`` that is seen clears both in the same read. ``BUSY``
therefore falls in the read in which the outcome rises, at a normal end and at
the end of either kind of drain. ``DRAINING`` rises only when the core's copy,
set at the abort's effect, has crossed. The ``ABORT`` rule (taken while
``BUSY`` and not ``DRAINING``), ``RUN_END`` (``BUSY`` falling) and
``SPARE_LOW`` use these shown values, so at a run's end ``RUN_END`` is set in
the cycle in which ``DONE`` or ``ABORTED`` becomes readable. The two hold
registers have no reset, because ``CORE_RESET`` clears them, and a core reset
comes with every power-up.

The snapshot registers take the APB configuration registers without a
synchronizer. This is safe because those registers cannot change within two
``apb_clk`` cycles (10 ns) of the edge that ends the ``START`` access, since
the next write needs a setup and an access phase, and the core loads the
snapshot by the fourth ``core_clk`` edge after that edge (2.8 ns). The scheme
therefore assumes that four ``core_clk`` periods are shorter than two
``apb_clk`` periods, that is, ``core_clk`` more than twice as fast as
``apb_clk``, with the clock insertion delays taken off the 7.2 ns margin. In
``shift`` both clocks run at 10 ns and the assumption does not hold, which is
harmless because no run is started while shifting.

Spare FIFO and event log
^^^^^^^^^^^^^^^^^^^^^^^^

The core keeps the head of the spare FIFO in a register. ``spare_valid`` and
``spare_block`` are registered, a ``spare_pop`` in a cycle with
``spare_valid`` high takes the head, and the next head shows one cycle later.
``SPARE_LEVEL`` is the APB write pointer minus the synchronized read pointer,
so it shows a pop two or three ``apb_clk`` cycles late.

``evt_ready`` is registered and low when the event FIFO will be full after
this cycle's write. While the core is blocked by an APB reset, ``evt_ready``
is high and records are dropped, so that a drain can end.

Core access
^^^^^^^^^^^

A ``CORE_CMD`` write with bits 1:0 at 1 or 2 toggles ``request_toggle``. The
core loads the command, address and data into its own registers and pulses
``acc_req`` at the next edge. The scanner answers with one ``acc_ack`` pulse
and ``acc_rdata`` in that cycle, also for an address that is neither a bitmap
word nor a counter. The core loads the read word and toggles
``acknowledge_toggle``. ``CORE_CMD.BUSY`` is the request toggle differing from
the synchronized acknowledge. A reset of either domain abandons an access in
flight and clears ``BUSY``.

Floorplan
---------

The outline is a rectangle with the long side east-west, 1.6:1, at 58%
starting utilization (cells, taps and macros over the core). The macros take
21,790 um² and the cells about 9,000 um² at the planned count, so the core
needs (21,790 + 9,000) / 0.58 = 53,090 um². At 1.6:1 this is a core of about
290 × 182 um. At exactly that size the cells can take 8,820 um² at 58%. The
outline is fixed at RTL freeze from the first-synthesis area. Coordinates
below are from the south-west corner of the core.

RTL freeze
~~~~~~~~~~

The RTL was first frozen at commit 262c09c, and the outline below was fixed
with it. It is frozen again at commit 11d8540, whose one change takes the
page-buffer banks in rotation (see Page-buffer banks) because the stall rule
left five banks without traffic. The change was reviewed first (Feale-DRE
design review, section Page-buffer rotation). The outline did not move. From
the freeze on, an RTL change needs a reason from a report, a review finding or
a failing test.

The outline was set from the first-synthesis area at ``WINDOW_DEPTH`` 192
(82,479 cells, 12,805 um² of cells, 21,790 um² of macros and about 290 um² of
taps and end caps) at 58% starting utilization, so the core needed
34,885 / 0.58 = 60,147 um². At 1.6:1 with a 2.16 um margin on every side,
that is a die about 198.3 um high. The core height is rounded to a whole
number of 2.16 um macro grid steps (90 steps, 194.40 um), so that the macros
flush with its north edge stand on the grid. The width would then restore the
core area, but it is held within 0.8% of 1.6:1 and rounded down to whole
0.054 um sites: 5,760 sites, 311.04 um. The die and core boxes are fixed
numbers in the flow's settings, and the floorplan check holds every
floorplanned and placed design to them.

.. list-table::
   :header-rows: 1

   * - Outline
     - Size
   * - die
     - 315.36 × 198.72 um (1.587:1), 62,669 um²
   * - core
     - 311.04 × 194.40 um, 2.16 um margin on every side
   * - starting utilization
     - 57.69% at the first freeze (cells, taps and macros over the core)

The die is 0.8% short of 1.6:1 for the reasons above, and the floorplan check
allows 1%.

Release 1.0
~~~~~~~~~~~

Release 1.0 is commit 81875b8: the RTL of the second freeze, the fixed
outline, and the flow, constraints and bench from which the released layout
and views are rebuilt by ``make signoff`` from a clean checkout. Its sign-off
runs are recorded in the run records (Release 1.0). It is not signed off: the
mutant draw stays open, as signoff/pending states.

Release 1.1
~~~~~~~~~~~

Release 1.1 corrects one fault of release 1.0 (Feale-DRE design review,
section Resets across the crossings, B1): a start that reaches the core in
the same cycle as the APB reset was taken while the reset's abort was
dropped, so the run went on through the reset. The core now takes a start
only while it sees the APB domain out of reset (Feale-DRE interface, section
APB reset alone).

The RTL stays frozen. The change is a patch to the frozen RTL, and the reset
sweeps that show the fault are a patch to the testbench. The build applies
both to a copy of the sources. The layout is an ECO on the routed database of
release 1.0, which the build still makes first: one AND3 gate in filler sites
next to the start pulse register, fed by the start and by the inverted
outputs of the two synchronizers that tell the core of the APB reset, with
only the four touched nets routed again. No cell moves, no register is
added, and the scan chains, pins, outline and clock tree are those of
release 1.0. Equivalence of the ECO's netlist with the synthesized patched RTL
proves the change.

Release 1.2
~~~~~~~~~~~

Release 1.2 is a metal-only ECO of the power grid on release 1.1's routed
database (Power grid, Release 1.2 straps). No cell, fill, tap, pin or clock
wire changes, and M7 keeps every wire. The RTL is release 1.1's, and the bench
adds the checks of the reset gaps that the interface now states.

Release 2.0
~~~~~~~~~~~

Release 2.0 is a re-spin on new base layers: the grid of Power grid, Release
2.0 grid, with the design placed, clocked and routed again around it by the
whole flow. The RTL is release 1.1's (the frozen RTL with its patch) and the
bench is release 1.2's. The outline, the ports, the signal pins shape for
shape and the M7 straps, which are the supply pins, are release 1.2's, so the
chip sees the same pins and the same supply connection. The grid stage places
the pins from a list generated from release 1.2's routed DEF, since the pin
placer would choose others for this netlist. A scripted ECO stage on the
routed database repairs what would give away slack against release 1.2: the
APB ports' paths, which the functional period leaves over a nanosecond in
hand and so no repair touches, yet which set shift mode's setup slack, and
the few short paths under 23 ps of hold at the slow and typical corners.
Release 1.0's, 1.1's and 1.2's scripts and settings stay, and each of them is
still built and signed off.

Bank row
~~~~~~~~

The twelve 256x128 banks form one east-west row across the middle of the
core. Their signal pins are on M4 along one 84 um side, so they are placed as
six facing pairs: MY on the west with its pins east, R0 on the east with its
pins west, and a 6 um channel between them. The channel holds the pair's
macro input registers, read data registers, merge stage and hold buffers. The
backs of neighbouring pairs carry no pins and abut with no halo.

A pair is 2 × 16.72 + 6.304 = 39.744 um wide, four M5 strap pitches of
9.936 um, so that a VDD and VSS strap pair lands in every channel. The row is
6 × 39.744 = 238.464 um long and is centred in the core, which leaves
36.288 um at each end. It spans y = 56.16 to 140.16 um, on the 2.16 um macro
grid, leaving 56.16 um south and 54.24 um north. Pair ``i`` (0 to 5) starts
at x = 36.288 + 39.744 i um. Pairs 0 and 1 are the accumulators, next to
ingress. Pairs 2 to 5 are the page buffers. The middle of the row
(x = 155.52 um) is where the backs of pairs 2 and 3 meet, and the channel of
pair 2 (x = 132.50 to 138.80 um) is the channel nearest to it. It holds the
mid-row write register and the middle chain register.

The row stays centred although the east end is sparse. The back of the last
page buffer carries no pins, so the east end holds only the ``out_`` and
``pg_`` port registers along the edge, part of egress and the spare-address
crossing, about 17% of its row area at placement against 56% in the west end.
Shifting the row and the north-east macros 15.12 um east (21.2 um left at the
east end) gave the window more room in the west end, but lengthened the paths
from commit to the ``pg_`` pins and from rebuild to the ``rd_`` pins, and cost
about 6 ps of setup slack and 2.4% of wirelength at global route. The cells
take about 15,700 um² of the 38,000 um² of rows, so about 40% of the rows stay
empty wherever the macros stand, and the east end is where empty rows cost
least.

Other macros and regions
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Region
     - Content
   * - west end and north-west corner
     - the ``in_`` port registers along the edge and the part of the window
       that does not fit north of the row, about 1,600 um² beside the row
       (56% of its row area at placement). Ingress and its CRC sit mostly in
       the accumulator channels and south of them
   * - east end
     - ``out_`` and ``pg_`` port registers along the edge, part of egress
       and the spare-address crossing. The register file and the control
       crossings fill its southern part
   * - north, west of centre
     - window and match array under the ``snp_`` pins
   * - north, centre
     - commit under the ``map_`` pins
   * - north-east
     - map-update queue as a facing pair at x = 235.01 to 274.75,
       y = 152.40 to 194.40, and the descriptor pair at x = 195.26 to 235.01,
       y = 172.80 to 194.40, against the north edge with the queue's east end
       in line with the bank row, clear of the east pins
   * - south-west
     - scanner with the four bitmap macros as two facing pairs under the
       accumulators at x = 36.29 to 115.78, y = 0 to 42.00, and rebuild
       control between the scanner and ingress. The corner west of the
       bitmaps holds only the ``rd_`` pins at the south of the west edge and
       stays nearly empty
   * - south, centre
     - register file and crossings beside the APB pins

Macros keep R0, MY, MX or R180, are placed by script from their roles and
have halos on their pin edges only. Rows under 14 um high between a macro and
the bank row get no tap cells, so such a strip is a placement blockage over
the macro pair's width. This applies to the 12.24 um strip under the
map-update queue (x = 235.01 to 274.75, y = 140.16 to 152.40). The strip
between the bitmaps and the bank row is 14.16 um high and keeps its rows.

The bitmaps stay under the accumulators although the corner west of them is
nearly empty. The ``rd_`` outputs are driven from rebuild and scanner
registers through their arbitration, not from port registers, so nothing
else needs that corner. With the bitmaps moved 27.6 um west, into the corner,
the congestion south of the accumulators moved under the page buffers, the
worst setup and hold slack were unchanged at global route and the wirelength
grew by 4.9%. Letting the APB pins follow the bitmaps west as well gained
setup slack but raised the global-route overflow by 60%, the wirelength by
7.7% and the hold buffers by 12%.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 38 10 22 18

   * - Edge
     - Ports
     - Pins
     - Region; placed span (um)
     - Placed pitch
   * - West
     - ``in_`` 241 (north part), ``rd_`` 51 (south part)
     - 292
     - ``rd_`` y = 0 to 56.2, ``in_`` above; ``rd_`` 2.19 to 58.28,
       ``in_`` 58.38 to 192.20
     - 60 to 68 nm, M4 and M6
   * - East
     - ``out_`` 279, ``pg_`` 11
     - 290
     - whole edge; ``out_`` 28.14 to 196.52, ``pg_`` 191.89 to 194.99
     - 68 nm, M4 and M6
   * - North
     - ``snp_`` 37 over the window, ``map_`` 248 over commit
     - 285
     - x = 62.2 to 193.3; ``snp_`` 79.98 to 110.99, ``map_`` 169.07 to
       195.37
     - 192 nm (``snp_``), 96 nm (``map_``), M5
   * - South
     - APB 81, ``irq``, clocks and resets 4, scan 34
     - 120
     - x = 119.8 to 301.0; 122.03 to 232.81
     - 192 nm, M5

The regions give each edge at least 9 routing tracks per pin on average, but
the pin placer packs each group near its logic, so the placed pitch is two
to four tracks (the placed spans are pin centres in die coordinates, the
pitch is the median). The map pins take two M5 tracks a pin, and a pin whose
track a strap blocks has its wire step to another layer in the margin above
the core. The north pins
stay west of the north-east macros so that the map port registers can sit
next to them. The supply pins are the M7 straps. From release 2.0 on, the
signal pins are no longer placed by the flow: the grid stage places release
1.2's pins, shape for shape, from a list generated from its routed DEF
(``flow/pins_1.2.txt``, by ``scripts/pins_from_def.py``).

Port budgets
~~~~~~~~~~~~

The external delays leave, after 20 ps of uncertainty, 409.6 ps inside the
block on the west edge, 389.6 ps on the east edge, 294.6 ps on the map port,
324.6 ps for the snoop input and 2.48 ns on APB. Port registers sit within a
few micrometres of their pins, so an input needs only the pin wire and the
setup. An output needs the clock insertion delay, the clock-to-output and the
pin wire. The map port is the tightest, and its output registers take at most
about 200 ps of insertion delay.

Power grid
----------

M1 and M2 carry the rails under the cell rows. M5 and M6 carry straps. M7
carries the top straps, which are the block's supply pins and where the supply
is fed. M4 has no grid. The grid takes at most 20% of the tracks on each of M4
to M7, and M7 is uniform over the whole core.

Over the bank row the macros block M1 to M4, and M5 and M7 run north-south,
so every east-west bus wire there is on M6. The buses are budgeted on M6 alone
(about 400 of the 1,312 tracks across the 84 um row), and M6 keeps a VDD and
VSS strap pair at least every 28 um over the row, feeding the banks through
M5 into their M4 supply pins.

A strap blocks every track whose centre lies closer than half its width plus
the 72 nm wide-metal spacing plus half a minimum wire to its centre. Pitches
are whole numbers of tracks, and of sites (0.054 um) on M5 and M7 or of rows
(0.27 um) on M6.

.. list-table::
   :header-rows: 1
   :widths: 10 12 14 16 18 14 16

   * - Layer
     - Track pitch
     - Strap width
     - Pair pitch
     - Tracks per pitch
     - Tracks per strap
     - Share
   * - M4
     - 48 nm
     - none
     - none
     - 
     - 
     - 0%
   * - M5
     - 48 nm
     - 0.120 um
     - 9.936 um
     - 207
     - 6
     - 5.7%
   * - M6
     - 64 nm
     - 0.288 um
     - 8.640 um
     - 135
     - 7
     - 10.1%
   * - M7
     - 64 nm
     - 0.544 um
     - 10.368 um
     - 162
     - 12
     - 14.7%

The M5 and M7 straps lie off their tracks (16 nm and half a track), so each
blocks one track more than a centred strap. The shares are those of the grid
share check on the routed database, which counts the blocked tracks.

Over the bank row the M6 pairs fall every 8.64 um (under 28 um) and take about
136 of the 1,312 tracks, which leaves about 1,176 for the 400 bus tracks.

Static drop
~~~~~~~~~~~

The limit is 3% per rail: 21 mV at 0.70 V, and the plan holds to 18.9 mV, 3%
of the 0.63 V slow supply. Power is taken with the SRAMs at 2.0 mW (256x128),
1.2 mW (256x64) and 0.8 mW (128x64), 32.8 mW for the 20 macros, and the cells
at an estimated 60 mW until the workload's activity gives the figure. The
cells then draw 2.77 uA/um² over the 30,990 um² outside the macros.

The drop is taken along one path from a cell to the nearest M7 strap, with
layer resistance from the flow's RC table and each segment fed from both ends.

.. list-table::
   :header-rows: 1
   :widths: 58 16

   * - Segment
     - Drop (mV)
   * - M1 and M2 rails between M5 straps, 10.37 um
     - 0.56
   * - via stack M2 to M5, single cuts
     - 0.72
   * - M5 strap between M6 straps, 8.64 um
     - 1.03
   * - M5 to M6 power via
     - 0.37
   * - M6 strap between M7 straps, 10.37 um
     - 0.42
   * - M6 to M7 power via
     - 0.13
   * - total at mean density
     - 3.2
   * - total at three times mean density (CRC and ingress)
     - 9.7

A bank at 2.0 mW draws 2.86 mA. Fed through about 1.6 M5 straps per bank
into its M4 pins, with M6 every 8.64 um, its M5 segments drop about 0.8 mV.
This assumes the supply is applied along every M7 strap. Fed only at the
strap ends, M7 alone would drop about 88 mV over 182 um, so the parent must
connect to the straps along their length.

Release 1.2 straps
~~~~~~~~~~~~~~~~~~

The chip's grid and the block's add, so the 3% per rail is split: the block
takes at most 2.0% (14.0 mV at 0.70 V) from the M7 straps to the cell and
macro rails, and the chip keeps at least 1.0% from its supply to the M7
straps. Release 1.1 took 2.79% (19.5 mV) on VDD and 1.73% (12.1 mV) on VSS
(whole sign-off run 6), which left the chip 0.21% of VDD.

Drop maps of release 1.1 (run record Grid ECO) show two causes, and both act
on VDD more than on VSS.

- Rails that end against a macro or the core edge are fed from one side.
  The M5 pairs put VSS 2.0 um west of VDD. At a macro's west edge the VSS
  strap lands on the rails' ends while VDD's last strap is 7.97 um back. At
  a macro's east edge the rows start 1.03 um past the macro, and the VDD
  strap there stops 26 nm short of the rails, so they run 9.85 um to the next
  VDD strap (VSS 7.85 um). Such a rail end adds 8 to 11 mV on busy rows.
- The top rows are fed from below only. The last VDD M6 strap is 6.3 um
  under the core's north edge and the last VSS one 2.0 um, so the VDD M5
  straps carry the top rows' current over 6.3 um. Next to the descriptor
  macros this adds 7.0 mV (0.67 mA at the M6 strap, falling along one
  0.12 um strap of 3.9 ohm/um).

The single VDD strap over descriptor bank 1 feeds its 28 M4 supply pins from
two M6 crossings (16.7 mV at the macro), as does the single VSS strap over
bank 0 (12.1 mV). Coordinates in this section are the die's (the core's plus
2.16 um). The drops are sign-off's, at its loads: each macro's workload power
from Liberty plus the specification's figure for it (6.0, 5.2 and 4.8 mW for
the three macro types, 113.5 mW in all), and 49.8 mW of cells. The 2.0% share
is judged at these loads.

The rails (M1 and M2 of 18 nm, 70 and 46 ohm/um) give 28 ohm/um together.
A rail end of length L drawing j per um drops r j L²/2, and a strap at its
end leaves a span fed from both ends, r j L²/8, a quarter. On the busiest
rows (j about 8 uA/um, taken from the drop over the 8 um end next to
descriptor bank 0), an 8 to 10 um end drops 7 to 11 mV and a strap at it
removes 5 to 8 mV of that.

The grid ECO adds, on release 1.1's routed database:

.. list-table::
   :header-rows: 1
   :widths: 34 30 36

   * - Where
     - What
     - Hand estimate
   * - rails with a free end more than 6 um from their net's last strap
       (west of the bitmaps and accumulator bank 0, east of the bitmaps,
       east of the bank row and the map-update queue, west of the
       descriptor and queue macros, both nets)
     - an M5 strap of the grid's width (0.120 um) at the rails' end, in
       whole steps of 0.432 um from the existing strap, with the grid's
       M2 to M5 via stack and M3 patch on every rail of its net and a
       V5 via at every M6 strap of its net
     - 5 to 8 mV off each such end
   * - descriptor macros, the net with one strap over the pins
     - a second M5 strap with a V4 via on the M4 supply pins (27 of 28 on
       bank 0, whose bottom pin lies in the strap's end margin) and V5 vias
       to the M6 straps
     - about 5 mV off the macro
   * - M4, M6, M7
     - nothing
     -

A strap keeps 0.3 um from every other M5 strap and leaves out any via whose
metal would come within 80 nm of a clock wire or of a net that has wires on
M7, and a strap piece that no V5 via can feed. No clock net is routed again,
and M7 keeps every wire, so that M7 and its vias stay as the supply pins and
the chip's view of them. Signal wires within 80 nm of the new metal are
routed again on M2 to M6.

Track shares after the change, from the grid share check on the ECO's
database: M4 0%, M5 6.0% (5.7% before), M6 10.1% and M7 14.7%, all within
20%. No M6 shape is added, so the buses keep their M6 budget over the bank
row (about 1,176 tracks for 400). The new straps in the notch at the
descriptor macros (VDD at x = 194.04 um below y = 191.6 um, VSS at
x = 199.39 um and VDD at x = 235.52 um over the two macros, VDD at
x = 233.79 um south of bank 1) take 5 M5 tracks each where they run.

Not every rail end gets its strap. Where held wires leave no room for a via
stack, a rail keeps its free end: 193 VDD and 94 VSS rails in all, most of them
east of the bitmaps (13.9 mV at x = 119.8 um, y = 43.5 um), at the queue's east
end and west of the descriptor and queue macros. The west core edge is left as
it was (12.7 mV), since no VDD M6 strap reaches west of x = 9.52 um to feed a
strap there.

The top rows west of the descriptor macros cannot be fed this way. Their M5,
M4 and M3 tracks carry the map port's pin wires, nets routed on M7 and two
clock leaves, and the strap at the rails' end stops at y = 191.6 um, so the
13 top rails keep their 7.7 um free end. Their worst node drops 19.4 mV: 8.6 mV
along the rail, 7.0 mV in the M5 strap above the last VDD M6 strap, about
2.1 mV in the via stack and 1.7 mV above. A VDD M6 strap along the north edge
fed from M7 by V6 vias would take about 5 mV off and leave about 14.4 mV. It,
and a strap through the M7-routed nets, change M7, which the ECO keeps. A
second M5 strap beside each VDD strap over the top rows, with two straps at
each rail end, took VDD to 2.52% but cost 3.6 ps of setup slack and moved
seven more M7 vias of neighbouring nets, and was not taken (run record Grid
ECO). The drop there stays open (signoff/pending).

Release 2.0 grid
~~~~~~~~~~~~~~~~

The drop maps of releases 1.1 and 1.2 (run record Grid ECO) place the drop
in the base grid, below M7. Where a VDD rail ran 8 to 10 um from its last
strap, or a descriptor macro had one strap of a net over its pins, the node
dropped 12 to 19.5 mV. On the busiest rows even a rail fed from both sides
dropped about 17 mV, of which the rail, its single-cut via stack and the
M5 strap above it took about 12 mV, because one 0.120 um M5 strap of each net
every 9.936 um carried the current of 9.936 um of rails. Release 2.0 therefore
halves the current that each M5 strap, via stack and rail span carries, and
feeds the rows along the core's edges. M7 stays as it was.

.. list-table::
   :header-rows: 1
   :widths: 9 12 17 62

   * - Layer
     - Width
     - Pitch of a net
     - Place
   * - M1, M2
     - 0.018 um
     - 0.54 um
     - rails on every row, as before
   * - M5
     - 0.120 um
     - 4.968 um (92 sites)
     - VDD and VSS evenly interleaved, 2.484 um apart, over the core's full
       height, macros included. A strap of each net stands 1.242 um either
       side of the centre of every bank channel, so a bank pair (39.744 um) is
       eight pitches. The first strap is 0.27 um inside the core's west edge
       (VSS) and the last 0.27 um inside its east edge (VDD)
   * - M6
     - 0.288 um
     - 8.640 um
     - release 1.0's straps (VSS from 2.16 um above the core's south edge,
       VDD 4.32 um above each VSS), and one VDD strap three rows (0.81 um)
       inside the core's south and north edges, since VDD's regular straps
       stop 6.48 um from either edge while VSS's stop 2.16 um from them. An
       edge strap is added for any net whose last regular strap lies more
       than 3 um from the edge
   * - M7
     - 0.544 um
     - 10.368 um
     - release 1.0's straps, unchanged: they are the supply pins
   * - M4
     - none
     -
     - the macros' supply pins only

Every strap is found by query: the M5 offset from the first mirrored bank's
channel, the M6 edge straps from the core's height and the regular straps'
last positions, and the macros' grid from their masters (flow/pdn_2.0.tcl).
M5 and M6 meet by the grid's via arrays, M2 and M5 by its single-cut stacks
on every rail of the strap's net, and M6 and M7 by arrays at a 78 nm cut
pitch, as in release 1.0.

Bound on free rail ends. Since each net has a strap every 4.968 um, a rail
that ends against a macro or the core's edge runs at most 4.968 um from its
net's last strap, and a rail between two straps spans at most 4.968 um. At
the core's west edge the rails end 0.27 um (VSS) and 2.75 um (VDD) beyond the
first straps, and at the east edge 0.27 um (VDD) and 2.75 um (VSS). The grid
stage's database gives 3.7 um as the longest free end of either net (1.0's
grid: 9.85 um). Above and below the last M6 strap of a net, the M5 straps run
at most 2.16 um (VSS) and 0.81 um (VDD) to the core's edge, and the top M5
span of VDD, between its last regular strap and the edge strap, is 5.67 um.

Macro pins. A macro's M4 supply pins run along its width, and every M5 strap
that crosses the macro connects to every pin of its net by the macro grid's
M4 to M5 vias. The straps run the core's full height, so the end pins of a
macro are reached as its middle pins are. Each 16.72 um wide macro has three
straps of one net and four of the other (release 1.0: one and two).

Hand estimate. The drop is taken at sign-off's loads (Release 1.2 straps),
along one path from a cell or macro pin to the nearest M7 strap, each segment
fed from both ends, with the flow's RC table and the grid's own via arrays:
rails of M1 and M2 together 28 ohm/um, M5 3.86 ohm/um, M6 1.32 ohm/um, the
M2 to M5 stack of three V2, two V3 and two V4 cuts 20.2 ohm, the V5 array of
two bar cuts 0.74 ohm as the solver models it, and the V6 array of 28 cuts
0.29 ohm. The busiest rows draw about 8 uA per um of rail.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16

   * - Segment, busiest rows (mV)
     - 1.2 grid
     - 2.0 grid
   * - rail between its net's M5 straps (9.936 um, 4.968 um)
     - 2.8
     - 0.7
   * - M2 to M5 via stack (79 uA, 40 uA a stack)
     - 1.6
     - 0.8
   * - M5 strap between its net's M6 straps, 8.64 um (147, 74 uA/um)
     - 5.3
     - 2.7
   * - M5 to M6 via array (1.27, 0.64 mA)
     - 0.9
     - 0.5
   * - M6 strap between M7 straps, 10.37 um
     - 2.3
     - 2.3
   * - M6 to M7 via array
     - 0.4
     - 0.4
   * - total, rail fed from both sides
     - 13.3
     - 7.3 (1.04%)
   * - total with a free rail end at the bound (4.968 um, +2.1 mV)
     - 
     - 9.3 (1.33%)

With a free rail end of 7.97 um, the 1.2 column gives 19.1 mV, against the
19.4 mV that sign-off measured at the worst node of release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16

   * - Macro, worst pin (mV)
     - 1.2 grid
     - 2.0 grid
   * - descriptor (4.8 mW, 16.72 x 21.6 um): M5 3.8, V5 0.7, M4 to M5 vias
       0.5, M6 over the pair 2.9, V6 0.4
     - 10.7 with two straps (sign-off 11.7)
     - 8.2 with three straps (1.17%)
   * - queue or bitmap (5.2 mW, 42 um high): M5 2.1, V5 0.4, M6 1.5, V6 0.2
     -
     - 4.2
   * - bank (6.0 mW, 84 um high): M5 1.2, V5 0.2, M6 0.9, V6 0.2
     -
     - 2.5

The core's west and east edges are the exception to these paths. M7 keeps
release 1.2's straps, and the first VDD M7 strap stands at x = 12.53 um, so
the VDD M6 straps carry the strip west of it (x = 2.16 to 12.4 um) over
7.6 um fed from its east end only. At the busiest density that strip would
drop 14.3 mV (9.0 mV of it in M6), above the share. The strip holds the
``in_`` port registers and draws about 3 uA per um of rail in release 2.0's
placement, which gives about 5.4 mV there. VSS has the same kind of strip at
the west edge (x = 2.16 to 7.3 um, first VSS M7 strap at 7.34 um) and at the
east edge (last VSS M7 strap at 308.0 um), each about 7.5 mV at the busiest
density. These strips are bounded by their placement, not by the grid, and
the drop maps of release 2.0 are read there (run record Release 2.0 grid).

The estimates for 1.2's busiest node and descriptor came out within 1.5% and
9% of what sign-off measured. The worst planned node away from the edges is
a busy rail with a free end at the bound, 9.3 mV (1.33%), 4.7 mV under the
block's 14.0 mV share, and the worst macro is a descriptor, 8.2 mV. No
placement measure is planned: a density limit near the map port would cost
wire length on the map port's paths, and is kept in hand should the drop maps
show current density setting the drop.

Track cost. The grid share check counts the tracks that the straps block on
each layer, on the routed database. The M4 share counts straps only: the M4
pads of the M2 to M5 stacks (28,067 in release 2.0, 15,270 in 1.2) cut an M4
track at rail height once every 4.968 um of each net. Since 4.968 um is
103.5 M5 tracks, the straps of one net lie 6 nm and those of the other 18 nm
off their tracks, and each blocks 6 tracks.

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 44

   * - Layer
     - Release 1.2
     - Release 2.0
     - Remark
   * - M4
     - 0%
     - 0%
     - no grid
   * - M5
     - 6.0%
     - 11.6%
     - twice the straps
   * - M6
     - 10.1%
     - 10.7% (bank row 10.1%)
     - the two VDD edge straps, outside the bank row
   * - M7
     - 14.7%
     - 14.7%
     - unchanged

All four stay within 20%. Over the bank row, M6 is unchanged: across the row's
middle (x = 157.68 um, y = 58.32 to 142.32 um) 1,179 of 1,312 tracks are free
for the 400 bus tracks budgeted. The map port's 248 pins stand at
x = 169.07 to 195.37 um on a 96 nm pitch, two M5 tracks a pin (Pins). Across
that window, just under the core's north edge, release 2.0's straps block 62
of the 554 M5 tracks (1.2: 24), which leaves 492 for 248 pin wires, and 27 map
pins lie on a track that a strap blocks (1.2: 15), so their wires step to
another layer in the margin above the core. The snoop pins (x = 79.98 to
110.99 um) keep all but two of their tracks. In the north band (y = 186.56 to
196.56 um), M6 keeps 134 of 156 tracks (1.2: 141) and M4 all 208. The VDD edge
straps share M6 tracks with five pins on the west and east edges
(``rd_ppa[24]``, ``rd_ppa[26]``, ``rd_ppa[29]``, ``out_lba[1]``,
``out_lba[18]``), as 25 pins already did with the regular straps. What the
routed layouts use there, against release 1.2, is in the run record Release
2.0 grid. M7 keeps every strap and shape; V6 gains 60 arrays under the M7
straps, where they cross the two VDD edge straps.

Speed grade
-----------

Release 3.0 is a 1.55 GHz grade of the block on release 2.0's outline, pins,
supply straps and grid, from the same RTL and bench, so that one layout serves
both bins. The core clock's period is 1 / 1.55 GHz = 645.16 ps, taken down to
645.1 ps so that the grade runs at no less than 1.55 GHz. It is met at SS,
0.63 V and 100 C with 5% OCV, 20 ps of setup and 8 ps of hold uncertainty, as
for 1.45 GHz. Everything else stays as for 1.45 GHz: ``apb_clk`` at 200 MHz,
scan shift at 100 MHz, the port budgets in ps (the neighbouring blocks'
timing does not scale with this clock), SLVT at most 35% of cells, the static
drop, the grid share, the cycle figures and the snoop rule.

The period is set once, in the 1.55 GHz period file of the constraints, which
is read ahead of the functional constraints. They take from it every bound
that follows the period, and so does the flow.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Bound
     - 1.45 GHz
     - 1.55 GHz
   * - ``core_clk`` period
     - 689.6 ps
     - 645.1 ps
   * - West ports inside the block (260 ps outside, 20 ps uncertainty)
     - 409.6 ps
     - 365.1 ps
   * - East ports (280 ps outside)
     - 389.6 ps
     - 345.1 ps
   * - Map port (375 ps outside)
     - 294.6 ps
     - 250.1 ps
   * - Snoop input (345 ps outside)
     - 324.6 ps
     - 280.1 ps
   * - Scan outputs in ``func``, a quarter period
     - 172.4 ps
     - 161.3 ps
   * - ``core_rst_n`` to its synchronizer clears, and each crossing's bound
     - 689.6 ps
     - 645.1 ps
   * - Port registers' spread about the mean clock arrival
     - 30 ps
     - 30 ps (4.7% of the period)

Path classes
~~~~~~~~~~~~

Release 2.0's routed layout misses 645.1 ps by 12.8 ps at SS with sign-off's
parasitics. Of its endpoints, 487 lie within 30 ps of failing and 8 fail.
Only port inputs and register-to-register paths are among them. No port
output, SRAM read or SRAM write path, and no bounded path between the clocks,
comes within 30 ps (the event crossing's class below is a ``core_clk`` path
inside the crossing unit). Wire is 4.1% of their delay (1.4% on the register
paths, 6.4% on the port inputs), so placement is a minor lever here. Hold
buffers are a large one: 470 of the 1,632 cells that drive these paths were
added by hold repair.

.. list-table::
   :header-rows: 1
   :widths: 30 10 10 50

   * - Class (start to end)
     - Endpoints
     - Worst (ps)
     - Cause
   * - ``pg_valid`` to ``u_commit``
     - 8
     - -12.8
     - A chain of three LVT full adders (140 ps), a hold buffer on the shared
       input and 48 ps of port skew.
   * - ``map_req_ready`` to ``u_commit``
     - 144
     - -3.6
     - One ready bit enables 144 registers through a tree of fanout 23, with a
       32 ps hold buffer on its trunk.
   * - Egress issue slots to ``soon_q``
     - 1
     - -4.8
     - 15 levels of RVT and LVT compare logic after an x1 register with
       seven loads.
   * - Ingress and accumulator CRC
     - 37
     - -2.5
     - x1 drivers at 60 to 130 ps of slew into full adders used as XOR3.
   * - Ingress bank rotation
     - 9
     - +7.8
     - 11 to 13 levels with a fanout of 16.
   * - Event crossing's Gray decode to ``evt_ready``
     - 1
     - -2.5
     - 12 levels of RVT logic.
   * - ``snp_lba`` to ``u_window`` and ``u_commit``
     - 98
     - +0.7
     - 155 of 216 ps are four hold buffers.
   * - Rebuild job to read address
     - 33
     - +2.5
     - 18 levels with a fanout of 32.
   * - ``out_ready`` to the egress clock gates' enable
     - 3
     - +9.0
     - The gates sit 115 ps into the tree and take 70 ps of setup.
   * - ``map_rsp_*`` to ``u_commit``
     - 100
     - +9.9
     - 116 to 151 ps of hold buffers on five-level paths.
   * - ``rd_ready`` and ``in_valid`` to the scanner and ingress
     - 27
     - +12.9
     - 35 to 37 ps of wire from the pin, fanout 24.
   * - Other register-to-register paths
     - 26
     - +15.3
     - Depth and fanout in the window, scanner, commit and descriptor table.

Port inputs lose about 41 to 53 ps of skew (the classes' typical figures):
the input delay counts from the registers' mean arrival taken late (+5%),
the capturing register's clock is taken early (-5%), and the check gives no
reconvergence credit between them. About 28 ps of that is the derate alone.
The paths from ``out_ready`` to the clock gates lose more, since the gates
sit early in the tree.

Class budgets
~~~~~~~~~~~~~

Each class must end at or above 0 ps at sign-off. The gains below are taken
to +15 ps, which covers the difference between the flow's extraction and
sign-off's: sign-off read 4.2 ps less than the flow on release 3.0's layout,
and on release 2.0's, at 689.6 ps, 1.7 ps more (whole sign-off run 8). The
flow's own repairs aim at 0 ps and the ECO's setup pass at 5 ps, so a class
that the ECO alone repaired would end near +1 ps. The SLVT figures count on
top of release 2.0's 5.3%, which its synthesis and repair already use. The
register classes' figure is an allowance, the rest of a 15% total, and no
run splits the SLVT cells by class.

.. list-table::
   :header-rows: 1
   :widths: 28 12 40 20

   * - Class
     - To gain
     - Fix and cost
     - SLVT budget
   * - ``pg_valid`` and ``map_req_ready`` to ``u_commit``
     - 28 and 19 ps
     - Synthesis against 645.1 ps and setup repair. On release 3.0,
       ``pg_valid`` meets with +43.6 ps through one SLVT full adder, and the
       ``map_req_ready`` class lost its hold buffer and took SLVT on 151 of
       the 184 cells of its paths.
     - 0.3 points
   * - Register-to-register classes
     - up to 20 ps
     - Setup repair by sizing and SLVT, after synthesis against 645.1 ps.
       The 487 paths hold 1,070 non-SLVT cells, of which 470 are hold
       buffers. On release 3.0 the worst paths to those endpoints hold 831
       SLVT cells, and repair spent most of the rest on paths just outside
       the window.
     - 9.4 points (allowance)
   * - ``snp_lba`` and ``map_rsp_*`` into ``u_commit`` and ``u_window``
     - 14 and 5 ps
     - The new tree and placement. On release 3.0 the worst snoop path
       carries 97 ps of hold buffers (155 ps before) and ends at +13.9 ps,
       the grade's worst, and the map responses carry 139 to 147 ps and end
       at +19.2 ps. The lever left is hold repair with a setup margin, or
       taking out the hold buffering that FF does not need (the map inputs
       keep 21.4 ps of hold at FF); neither is in the flow. No SLVT.
     - none
   * - ``out_ready`` to the clock gates, ``rd_ready`` and ``in_valid``
     - 6 and 2 ps
     - None planned. The gates' clock is where the tree builder places
       them, and the west inputs are wire-bound and accepted 2 ps under the
       aim. Both classes left the window on release 3.0.
     - none
   * - Total, with release 2.0's 5.3%
     -
     -
     - 15%, 20 points under the limit

The room left is for later ECOs. The flow places no region, bound or group: the wire share is
small, and the only wire-bound class (west inputs) has 13 ps in hand.

Clock latency
~~~~~~~~~~~~~

The grade adds no latency adjustment. The SRAMs' early taps (SRAM hold) are
chosen again by the flow for the new tree, with the same 40 ps target at SS.
On release 3.0 the macros lead the registers' mean arrival by 38.1, 29.0 and
23.9 ps on average at SS, TT and FF (release 2.0: 27.6, 22.7 and 20.3 ps),
and by 21.5 to 56.6 ps per macro at SS in the tree stage's estimate. Their
read paths gain that lead and their address and write paths give it up, and
neither kind comes within 30 ps at 645.1 ps. Sign-off times them at every
corner, as estimates from typical-only views, and the clock report gives the
mean macro arrival at each corner. A later clock on ``pg_ready`` or the map
request registers would serve their classes, but synthesis and repair closed
them without it.

Hold
~~~~

Release 2.0 held +10.4 ps at FF in both modes. The grade keeps hold at FF
within 3 ps of that. The ECO stage repairs setup at SS and hold at FF in
sessions of one corner each, as sign-off times them. The port delays count
from a reference register near the mean clock arrival, and with several
corners loaded that register is chosen to suit all of them, so at FF it can
lie a few ps from the fast corner's own mean. With three corners in one
session the map port's inputs read about 5 ps more hold at FF than with the
fast corner alone. The clock tree and global-route stages still repair hold
with the slow and fast corners loaded together, and the ECO's FF pass takes
what they leave.

Result
~~~~~~

The first layout at 645.1 ps met every class. With sign-off's parasitics the
worst setup path is at +13.9 ps at SS, hold is +24.3, +18.6 and +11.0 ps at
SS, TT and FF in both modes, SLVT is 11.1% of 97,499 logic cells and no
register-to-register path remains within 30 ps. The 177 endpoints within
30 ps are port inputs: ``snp_lba`` and ``snp_valid`` into the window,
``snp_lba`` into the commit unit, the map port's ``map_req_ready`` and
responses into the commit unit, and ``rd_ready``. The RTL is release 1.1's, unchanged. The run record is Release
3.0 speed grade.

Verification
------------

The specification and the reference model come before the RTL. The commit
hazard is model-checked with ``make model`` before the window and commit RTL:
one Murphi model of the messages (engine reads and writes, host updates and
snoops, map manager) and one of the commit pipeline cycle by cycle, with the
window table, hit flags and map-update queue, at the smallest size at which
requests collide.

The self-checking testbench is written from Feale-DRE interface by someone
other than the RTL's author and checks every output in every cycle against
the reference model.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - Content
   * - ``test=workload``
     - sustained clean sectors with a host update every cycle, the power
       workload, ``FIGURE sector_cycles`` and ``FIGURE egress_latency_cycles``
   * - ``test=rebuild``
     - rebuild traffic, ``FIGURE rebuild_beat_cycles``. The last member
       answer of a rebuild is withheld while clean sectors pass, once in a
       run and once across an abort: nothing is sent or logged for the entry
       and the drain does not end until the answer arrives
   * - ``test=mixed``
     - CRC and decode failures, garbage ``in_lba`` on failed primaries, random
       ``out_ready`` stalls. Then a run with ten decode-failed primaries whose
       payloads match their guards, each sent once and only after its
       rebuild, and runs with 14 and 16 stripe members, in which every
       failed primary gets one member read per stripe die, all answers are
       taken and the entry is logged unrecoverable with nothing sent
   * - ``test=races``
     - snoop against commit at every offset, with ``map_req_ready`` stalls
   * - ``test=abort``
     - program failures, abort in mid-rebuild and with reads waiting on
       ``rd_ready``, then a new run. Last, ``out_ready`` is held low across
       an abort while 13 accepted reads are answered in the drain, with the
       ``in_ready`` rules checked in the drain, and the drain must end
   * - ``test=core_reset``
     - core reset alone in mid-traffic, first access after it
   * - ``test=apb_reset``
     - APB reset alone in mid-traffic, first access after it
   * - ``test=both_reset``
     - both resets from a random start state at the minimum length, and in
       each cycle of a crossing transfer
   * - ``test=apb``
     - every register, bitmap write and read-back with the scanner running,
       event log, interrupt
   * - ``test=spare``
     - spare starvation and ownership of partly used spare blocks
   * - ``test=stalls``
     - ``out_ready`` stalls in back-to-back clean traffic and behind rebuilt
       sectors. Then a probe of every page-buffer bank with test-mode writes,
       which must leave the bank's earlier contents, and last the four-bank
       case: a clean sector waits behind a stalled egress while a
       decode-failed primary arrives in full and the next one starts, which
       must hold four banks and no more

The project's own scripts add a four-state reset simulation (no control
output or window state unknown after reset) and a scan shift simulation
through every chain.

Sign-off
--------

Sign-off has one level, ``feale_dre``, configured in signoff/feale_dre.toml
with the modes ``func`` and ``shift`` against the locked limits. The project's
own scripts measure what the command does not: utilization, aspect ratio, grid
track share per layer and region, SLVT share, skew and insertion delay, pin
sides, macro orientation, scan chain shift, the four-state reset check and the
absence of any shape above M7 in the GDS. Long paths are fixed in the RTL
until placed slow-corner timing, with scan flip-flops, clock gates, OCV and
uncertainty, is within about 5% of the period. Every miss stands in
signoff/pending with its figure until it is closed.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Budget
     - Limit
     - Plan
     - Margin
   * - clean sector latency
     - 10 cycles
     - 8 cycles
     - 2 cycles
   * - clean sector interval
     - 256 cycles
     - 256 cycles
     - none, by construction
   * - stripe member beat
     - 2.0 cycles
     - 2.0 cycles
     - none, by construction
   * - snoop compare path
     - 669.6 ps
     - 668.0 ps placed at depth 192
     - 1.6 ps
   * - grid share, worst layer (M7)
     - 20%
     - 13.6%
     - 6.4 points
   * - static drop per rail
     - 3%, 18.9 mV at 0.63 V
     - 9.7 mV at three times mean density
     - 9.2 mV
   * - utilization
     - 58%
     - 58%
     - set by the outline
