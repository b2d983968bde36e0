Feale-DRE interface
===================

``feale_dre`` copies every valid 4 KB sector of a retired NAND die to spare
blocks. It issues sector reads on ``rd_``, takes decoded sectors on ``in_``,
sends checked or rebuilt sectors with their new addresses on ``out_``, takes
program results on ``pg_`` and commits the new addresses to the
logical-to-physical map on ``map_``, while host map updates arrive on ``snp_``.
Firmware configures and controls it over APB. This document defines what is
seen at the ports and registers. Internal structure is in the Feale-DRE
specification.

Two clocks are used. ``core_clk`` (689.6 ps) runs every port except APB,
``irq`` and the scan ports. ``apb_clk`` (5 ns) is asynchronous to it. A cycle
below is a ``core_clk`` cycle unless it is named otherwise. Cycle numbers
count rising edges, and "a transfer in cycle n" means valid and ready were
both high in the cycle that ends with edge n.

Port rules
----------

Every input is captured by a register at the block edge and every output comes
from a register at the block edge. No output depends combinationally on any
input. The timing budget in the tables is the external delay that the peer
takes of the period. Inputs arrive that long after the clock edge, and outputs
must reach the pin that long before the next edge.

A stream transfers one item in every cycle where its valid and ready are both
high. Unless a rule below allows withdrawal, an output valid stays high with
its payload unchanged until the item is accepted.

Payload outputs are zero in every cycle where their valid is low:
``rd_ppa`` and ``rd_tag``, ``out_data``, ``out_last``, ``out_tag``,
``out_ppa``, ``out_lba`` and ``out_guard``, ``map_req_write``,
``map_req_tag``, ``map_req_lba`` and ``map_req_entry``. ``map_req_entry`` is
also zero in a read request. ``apb_prdata`` is zero outside the access phase
of a read (``apb_psel & apb_penable & !apb_pwrite``). ``irq``, ``in_ready``,
``pg_ready``, ``apb_pready`` and ``apb_pslverr`` are defined in every cycle.

Ports
-----

West edge, next to the decoders.

.. list-table::
   :header-rows: 1
   :widths: 18 7 6 9 60

   * - Port
     - Width
     - Dir
     - Budget
     - Meaning
   * - ``in_valid``
     - 1
     - in
     - 260 ps
     - ingress beat valid
   * - ``in_ready``
     - 1
     - out
     - 260 ps
     - ingress beat accepted when high with ``in_valid``
   * - ``in_data``
     - 128
     - in
     - 260 ps
     - one beat of sector payload
   * - ``in_last``
     - 1
     - in
     - 260 ps
     - beat 255 of the sector
   * - ``in_tag``
     - 9
     - in
     - 260 ps
     - tag of the read that this sector answers
   * - ``in_fail``
     - 1
     - in
     - 260 ps
     - decode failed, constant over a sector
   * - ``in_lba``
     - 36
     - in
     - 260 ps
     - logical block address of the sector, valid with ``in_last``
   * - ``in_guard``
     - 64
     - in
     - 260 ps
     - CRC-64 guard of the sector, valid with ``in_last``
   * - ``rd_valid``
     - 1
     - out
     - 260 ps
     - sector read request valid
   * - ``rd_ready``
     - 1
     - in
     - 260 ps
     - read request accepted
   * - ``rd_ppa``
     - 40
     - out
     - 260 ps
     - physical address of the sector to read
   * - ``rd_tag``
     - 9
     - out
     - 260 ps
     - tag returned on ``in_tag``

East edge, next to the write path.

.. list-table::
   :header-rows: 1
   :widths: 18 7 6 9 60

   * - Port
     - Width
     - Dir
     - Budget
     - Meaning
   * - ``out_valid``
     - 1
     - out
     - 280 ps
     - egress beat valid
   * - ``out_ready``
     - 1
     - in
     - 280 ps
     - egress beat accepted
   * - ``out_data``
     - 128
     - out
     - 280 ps
     - one beat of sector payload
   * - ``out_last``
     - 1
     - out
     - 280 ps
     - beat 255 of the sector
   * - ``out_tag``
     - 8
     - out
     - 280 ps
     - window entry of the sector
   * - ``out_ppa``
     - 40
     - out
     - 280 ps
     - new physical address (spare location)
   * - ``out_lba``
     - 36
     - out
     - 280 ps
     - logical block address
   * - ``out_guard``
     - 64
     - out
     - 280 ps
     - CRC-64 guard of the payload
   * - ``pg_valid``
     - 1
     - in
     - 280 ps
     - program report valid
   * - ``pg_ready``
     - 1
     - out
     - 280 ps
     - program report accepted
   * - ``pg_tag``
     - 8
     - in
     - 280 ps
     - window entry, as sent on ``out_tag``
   * - ``pg_fail``
     - 1
     - in
     - 280 ps
     - program failed

``out_tag``, ``out_ppa``, ``out_lba`` and ``out_guard`` are constant over the
256 beats of a sector.

North edge, towards the map manager.

.. list-table::
   :header-rows: 1
   :widths: 18 7 6 9 60

   * - Port
     - Width
     - Dir
     - Budget
     - Meaning
   * - ``map_req_valid``
     - 1
     - out
     - 375 ps
     - map request valid
   * - ``map_req_ready``
     - 1
     - in
     - 375 ps
     - map request accepted
   * - ``map_req_write``
     - 1
     - out
     - 375 ps
     - 1 write, 0 read
   * - ``map_req_tag``
     - 8
     - out
     - 375 ps
     - window entry
   * - ``map_req_lba``
     - 36
     - out
     - 375 ps
     - logical block address of the map entry
   * - ``map_req_entry``
     - 96
     - out
     - 375 ps
     - L2P entry to write (zero in a read)
   * - ``map_rsp_valid``
     - 1
     - in
     - 375 ps
     - read response valid, always accepted
   * - ``map_rsp_tag``
     - 8
     - in
     - 375 ps
     - tag of the read answered
   * - ``map_rsp_entry``
     - 96
     - in
     - 375 ps
     - L2P entry read
   * - ``snp_valid``
     - 1
     - in
     - 345 ps
     - host map update shown
   * - ``snp_lba``
     - 36
     - in
     - 345 ps
     - logical block address of the host update

South edge. APB and ``irq`` are timed on ``apb_clk``. The scan ports are timed
in the shift mode only and must be held at 0 in functional operation
(``scan_in`` is then ignored and ``scan_out`` is 0).

.. list-table::
   :header-rows: 1
   :widths: 18 7 6 9 60

   * - Port
     - Width
     - Dir
     - Budget
     - Meaning
   * - ``apb_psel``
     - 1
     - in
     - 2.5 ns
     - APB select
   * - ``apb_penable``
     - 1
     - in
     - 2.5 ns
     - APB access phase
   * - ``apb_pwrite``
     - 1
     - in
     - 2.5 ns
     - 1 write, 0 read
   * - ``apb_paddr``
     - 12
     - in
     - 2.5 ns
     - byte address
   * - ``apb_pwdata``
     - 32
     - in
     - 2.5 ns
     - write data
   * - ``apb_prdata``
     - 32
     - out
     - 2.5 ns
     - read data
   * - ``apb_pready``
     - 1
     - out
     - 2.5 ns
     - access complete, 1 in every access phase
   * - ``apb_pslverr``
     - 1
     - out
     - 2.5 ns
     - access refused
   * - ``irq``
     - 1
     - out
     - 2.5 ns
     - interrupt, active high, level
   * - ``core_clk``
     - 1
     - in
     - clock
     - core clock, 689.6 ps
   * - ``core_rst_n``
     - 1
     - in
     - async
     - core reset, active low
   * - ``apb_clk``
     - 1
     - in
     - clock
     - APB clock, 5 ns
   * - ``apb_rst_n``
     - 1
     - in
     - async
     - APB reset, active low
   * - ``scan_en``
     - 1
     - in
     - shift
     - scan shift enable
   * - ``scan_mode``
     - 1
     - in
     - shift
     - test mode: SRAM chip enables low, reset synchronizers bypassed,
       clock gates on. A memory write made in test mode is lost, and what
       a read returns is unspecified
   * - ``scan_in``
     - 16
     - in
     - shift
     - chain inputs, chains 0 to 14 on ``core_clk``, chain 15 on ``apb_clk``
   * - ``scan_out``
     - 16
     - out
     - shift
     - chain outputs

Formats
-------

Addresses and tags
~~~~~~~~~~~~~~~~~~

A physical address (``ppa``) is 40 bits: die in bits 39:32, block and page in
bits 31:11, sector within the block in bits 10:0.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Address
     - Value
   * - source read of slot ``s``, sector ``n``
     - ``{RETIRE_DIE[7:0], BLOCK_TABLE[s][20:0], n[10:0]}``
   * - stripe member ``k`` of a failed source ``src``
     - ``{STRIPE_DIE[k], src[31:0]}`` for each ``k`` in 0..15 with
       ``STRIPE_DIE[k] != RETIRE_DIE``, in ascending ``k``
   * - spare block
     - 29 bits, ``{die[7:0], block[20:0]}``
   * - new address
     - ``{spare_block[28:0], offset[10:0]}``, offsets 0 to 2047 in order

Firmware must program exactly 15 stripe dies that differ from the retiring
die. With any other number, one read is still issued for each such ``k`` and
every answer is awaited, and the sector is then logged as unrecoverable and
nothing is sent. The rebuilt guard cannot show a wrong member count, because
the CRC is linear: the XOR of 14 or 16 members matches the XOR of their guards
as well. The engine therefore counts the members. Duplicate stripe dies are a
firmware error that the engine does not detect.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Tag
     - Meaning
   * - ``in_tag[8] = 0``
     - primary sector of window entry ``tag[7:0]``
   * - ``in_tag[8] = 1``
     - stripe member for accumulator ``tag[1:0]``, ``tag[7:2] = 0``
   * - ``out_tag``, ``pg_tag``, ``map_req_tag``, ``map_rsp_tag``
     - window entry, 0 to ``WINDOW_DEPTH - 1``

An L2P entry is 96 bits with the physical address in bits 39:0. A map write
carries ``{entry[95:40], new_ppa[39:0]}``, where bits 95:40 are returned
exactly as the map read gave them.

Sector and CRC-64
~~~~~~~~~~~~~~~~~

A sector is 256 beats of 128 bits (4096 bytes). Beat 0 comes first and, in a
beat, bits 127:120 are the first byte. Each byte is fed most significant bit
first, so the beat enters the CRC from bit 127 down to bit 0.

The guard is CRC-64/ECMA-182 over the 4096-byte payload: polynomial
``0x42F0E1EBA9EA3693``, initial value 0, no reflection of input or output,
final XOR 0. The check value of the ASCII string ``123456789`` is
``0x6C40DF5F0B497347``. Because the initial value and final XOR are zero, the
CRC is linear, and the guard of the XOR of several sectors is the XOR of their
guards. A rebuilt sector's guard is the XOR of its members' ``in_guard`` and
its LBA is the XOR of their ``in_lba``.

Event record
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 63:60
     - type: 1 sector done, 2 superseded, 3 unrecoverable, 4 program failed
   * - 59:48
     - zero
   * - 47:40
     - window entry
   * - 39:0
     - source physical address (old address)

Map-update record
~~~~~~~~~~~~~~~~~

The map-update queue is internal. Each record is 128 bits:
``{entry[7:0], lba[35:0], old_ppa[39:0], new_ppa[39:0], kind[3:0]}``, with
the entry in bits 127:120, the LBA in 119:84, the old address in 83:44, the
new address in 43:4 and the kind in bits 3:0 (0 map update, 3 unrecoverable,
4 program failed). Program failures and unrecoverable sectors pass through
the queue so that their entries stay held until their event record has a place
in the event FIFO or in the register that waits for it (Event log).

Ingress
-------

A sector arrives as exactly 256 beats with ``in_last`` on beat 255.
``in_valid`` can drop between its beats, and no beat of another sector comes
between them.
``in_fail`` is constant over the sector, and ``in_lba`` and ``in_guard`` are
sampled with ``in_last``. A sector whose ``in_last`` is on any other beat, a
primary for an entry with no read outstanding and a member for an accumulator
with no member read outstanding are peer errors, and the behaviour is then unspecified.
Sectors may return in any order relative to the order of their reads on
``rd_``, primaries and members mixed, because each carries its own tag.

A primary is clean when ``in_fail`` is 0 and the CRC of its payload equals
``in_guard``. Only then is its ``in_lba`` used. Any other primary is rebuilt,
and its ``in_lba`` and ``in_guard`` are ignored.

``in_ready`` is a register. It is low in the cycle after any accepted member
beat, so members are taken at most every second cycle. It is also low three
cycles after an accepted member beat when no beat was accepted in between,
because the accumulator writes that beat in the cycle where a new member beat
would be read. It can also be low at a sector boundary while no page-buffer
bank is free, at a sector boundary while a rebuilt sector waits to start on
``out_`` until its beat 0 is shown, and before beat 255 of a primary under the
stall rule in Latency and throughput. Otherwise clean sectors are accepted
back to back with ``in_ready`` high.

Read requests
-------------

The scanner walks slots 0 to ``RUN_BLOCKS - 1``, words 0 to 31 of each slot,
and bits 0 to 63 of each word, least significant first. Bit ``b`` of word
``w`` is sector ``64w + b`` of the slot. For each set bit it needs a free
window entry and a spare-address reservation, and then issues a read with
``rd_tag = {1'b0, entry}``. It issues at most one read every four cycles.
Bitmap bits are never cleared by the engine.

A failed primary waits for a free accumulator (four rebuilds can run at
once, and further failed primaries wait in the order they failed). Its rebuild
then issues one member read for each stripe die, with
``rd_tag = {1'b1, 6'b0, accumulator}``. Member reads have priority over
scanner reads on ``rd_``, except that a scanner read whose entry was already
allocated when the member read became ready goes first. At most one scanner
read is therefore presented ahead of a waiting member read. Member reads of
different rebuilds can interleave in any order.

Each member read is answered by exactly one sector. A rebuild counts the
member reads it issues and the answers for its accumulator, and ends when
every issued read has been answered. While an answer is missing, nothing is
sent or logged for the entry and its accumulator stays busy, and a drain after
an abort waits for the answer as for any accepted read. A late answer then
completes the rebuild as usual. An answer beyond the reads issued is a peer
error (see Ingress), and the engine cannot tell it from an answer for a later
rebuild in the same accumulator.

A primary read that has not been accepted is withdrawn by an abort. A stripe
member read already presented is not: the rebuild has counted it, so it stays
until ``rd_ready`` and its data is awaited. Otherwise ``rd_valid`` holds until
``rd_ready``.

Egress
------

A sector is sent as 256 beats with ``out_last`` on beat 255, with
``out_tag`` set to its entry, its new address on ``out_ppa``, and its LBA and
guard. A clean sector sends its ``in_lba`` and ``in_guard``, and a rebuilt one
sends the XOR of its members' fields. While ``out_ready`` stays high, a
sector's beats leave in consecutive cycles, and ``out_valid`` can only drop
inside a sector after ``out_ready`` was low during that sector. After a cycle
in which ``out_valid`` is high and ``out_ready`` low, egress can drop the
beats in flight and restart its bank reads. The held beat is then taken when
``out_ready`` is high again, and ``out_valid`` can stay low for up to five
cycles after it, so a one-cycle stall can cost five further cycles without a
beat.

New addresses are assigned in the order sectors start on ``out_``. The first
sector of a run takes offset 0 of the first spare block popped in that run,
each later sector the next offset, and after offset 2047 the next block popped
from the spare FIFO at offset 0.

Clean sectors leave in the order of their last ingress beat. A rebuilt sector
starts only when egress is idle with no clean sector staged, and no primary
lies between its first accepted beat and its ingress result. Rebuilt sectors leave in the order their
rebuilds end. Apart from these rules the order on ``out_`` is free, and the
testbench matches sectors by ``out_tag``.

A rebuilt sector is sent only when its rebuilt payload CRC matches its
rebuilt guard and no member had ``in_fail`` set. Otherwise the entry is
logged as unrecoverable and freed, and nothing is sent.

Program reports
---------------

Each sector sent on ``out_`` gets exactly one report on ``pg_`` with
``pg_tag`` set to its entry, and the report comes only after the sector's beat
255 has been transferred on ``out_``. Reports can come in any order.
``pg_ready`` can be low in any cycle. A report with ``pg_fail = 1`` logs a
program-failed record and frees the entry without a map update. A report with
``pg_fail = 0`` puts the sector in the map-update queue, and commit handles
queued sectors in report order.

Map port and snoop
------------------

For each queued sector, commit issues a map read of its LBA with
``map_req_tag`` set to its entry and, after the response, at most one write.
Every response is accepted in the cycle it arrives. Writes get no response.

The engine presents map requests under these rules:

* A read, once presented, is held until it is accepted. Neither a snoop nor an
  abort withdraws it. Only a write can be withdrawn, by a snoop as described
  below or by an abort.
* A write decided on the response in cycle R goes ahead of every read not
  yet presented by R+4. A read presented in R+4 or earlier goes first, and the
  write waits until it is accepted.
* An entry holds one of four read credits from the first cycle its read is
  presented until its write is accepted or dropped (cancelled by a snoop,
  superseded at the check or withdrawn by an abort). No read is presented
  while all four credits are held. So at most four reads are outstanding, and responses, which are never
  stalled, always find room behind writes that ``map_req_ready`` holds back.

The map manager must meet these rules, on which the commit relies:

* Every host update of the map is shown on ``snp_``.
* Reads are answered in the order they were accepted, at least one cycle
  after acceptance, with ``map_rsp_tag`` equal to the request's tag.
* A write is ordered against a host update by the cycle in which it is
  accepted. A write accepted in T+1 or earlier, where T is the cycle in which
  the update is shown on ``snp_``, is applied before the update.
* A read accepted in T+2 or later returns the entry with the update shown in T
  applied. A read accepted in T+1 or earlier can return the entry from before
  or after the update.

Commit writes the entry back with the new address only when all of these
hold:

* bits 39:0 of the entry read equal the sector's old address,
* the window entry's hit flag is clear,
* no snoop for the LBA has cancelled the write (below).

If any of them fails, no write is presented, the sector is logged as
superseded and the entry is freed. A write accepted on ``map_req`` logs a
sector-done record (if ``OPTIONS.LOG_DONE`` is set) and frees the entry.

Snoop and commit on one LBA
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A host update is shown on ``snp_`` in cycle T and registered at the end of T.
In T+1 the registered LBA is compared with every window entry whose LBA is
valid, which sets the hit flag of each match at the end of T+1, and with every
commit stage from the stage that reads the hit flag up to and including the
``map_req`` output register. A match in a commit stage cancels that write at
the end of T+1, whatever ``map_req_ready`` is. A write accepted in T+1 or
earlier stands and counts as done, not superseded. A cancelled write is never
presented again and its sector is logged as superseded.

So no write for an LBA is presented in T+2 or later when that LBA was shown on
``snp_`` in T. A withdrawn write can be followed in T+3 by the next request in
the queue, because ``map_req`` stays empty for one cycle after a withdrawal.

A window LBA becomes valid, with its hit flag cleared, when a primary's CRC
matches or a rebuilt guard matches. The flag is cleared even when a snoop of
that LBA is compared in the same cycle, so a host update is recorded in the
window only if it is compared after the cycle in which the LBA is written. An
update shown earlier is caught by the address compare instead. The sector's
map read follows egress and the program report, so it is accepted later than
T+1 and returns the host's entry, whose address no longer equals the old one,
and the sector is superseded.

The table gives every offset of the snoop of a sector's LBA against that
sector's map read response (cycle R) with ``map_req_ready`` low from R on. The
write is presented no earlier than R+5, and P is the first cycle in which it is
or would be presented. With the earliest write the two tables together cover
every offset from R-2 to R+7.

.. list-table::
   :header-rows: 1
   :widths: 12 52 18

   * - Snoop in
     - Write on ``map_req``
     - Record
   * - R-2
     - never presented (cancelled at the end of R-1 by the compare with the
       commit stages, so the check in R+2 fails)
     - superseded
   * - R-1
     - never presented (cancelled at the end of R)
     - superseded
   * - R
     - never presented (cancelled at the end of R+1)
     - superseded
   * - R+1
     - never presented (cancelled at the end of R+2, after the check has
       passed, and dropped in R+3 on its way to ``map_req``)
     - superseded
   * - R+2
     - never presented (dropped in R+3 on its way to ``map_req``)
     - superseded

The same against the first presentation P, with ``map_req_ready`` low:

.. list-table::
   :header-rows: 1
   :widths: 12 52 18

   * - Snoop in
     - Write on ``map_req``
     - Record
   * - P-2
     - never presented
     - superseded
   * - P-1
     - presented in P only
     - superseded
   * - P
     - presented in P and P+1
     - superseded
   * - P+1
     - presented in P to P+2
     - superseded
   * - P+2
     - presented in P to P+3
     - superseded

In both tables, a write presented in a cycle from P to T+1 with
``map_req_ready`` high is accepted there and stands. A snoop of another LBA
has no effect on the write.

Latency and throughput
----------------------

Let L be the cycle in which beat 255 of a clean primary is accepted. Beat 0 of
that sector is never shown on ``out_`` before cycle L+8. If ``out_ready`` is
high in every cycle from L to L+8, ``out_valid`` for beat 0 is high in cycle
L+8 and the beat is transferred there. ``out_valid`` of beat 0 is gated by the
ingress result, and there is no skid register.

Ingress keeps this count under back-pressure. Before it accepts beat 255 of a
primary with ``in_fail`` at 0, it holds ``in_ready`` low until egress, with
``out_ready`` high from then on, will be free for that sector's first beat 8
cycles later. It can also hold it low for up to three cycles after any cycle
in which ``out_valid`` is high and ``out_ready`` low. A primary with
``in_fail`` set will not be sent, so its beat 255 is not held. A stall of
``out_ready`` therefore shows up as ``in_ready`` low ahead of some later
sector's last beat, and never as a late clean sector.

While ``out_ready`` stays high, clean sectors offered back to back are
accepted one every 256 cycles with ``in_ready`` high, and stripe members at one beat every two cycles.

The testbench prints these figures from what it observes at the ports.

.. list-table::
   :header-rows: 1
   :widths: 28 58 14

   * - Figure line
     - Definition
     - Limit
   * - ``FIGURE sector_cycles``
     - mean number of cycles between the first beats of successive clean
       sectors accepted back to back in ``test=workload``
     - at most 256
   * - ``FIGURE egress_latency_cycles``
     - in each run that carries clean sectors, the largest count from the
       accepted beat 255 of a clean sector (cycle L) to the transfer of its
       beat 0, over sectors with ``out_ready`` high from cycle L on. The goal
       is the largest over the runs
     - at most 10, designed 8
   * - ``FIGURE rebuild_beat_cycles``
     - mean number of cycles per accepted stripe-member beat while members
       are offered back to back
     - at most 2.0

Run control
-----------

The engine is idle, running or draining. A ``CTRL.START`` accepted while idle
starts a run. It takes a snapshot of ``RUN_BLOCKS``, ``RETIRE_DIE``,
``OPTIONS``, ``STRIPE_DIE0..3`` and ``BLOCK_TABLE`` into the core, clears the
counters, and clears ``STATUS.DONE`` and ``STATUS.ABORTED``. Register writes
during a run apply to the next run.

A run ends normally when the scan is done and every entry is free. It then
sets ``STATUS.DONE`` and the engine is idle.

An abort (``CTRL.ABORT`` or ``apb_rst_n`` alone) drains the engine:

* no new read is issued, a primary read not yet accepted on ``rd_`` is
  withdrawn and its entry freed at once, and a member read already presented
  stays until accepted,
* sectors that arrive on ``in_`` are accepted and dropped, under the same
  ``in_ready`` rules as in a run,
* staged sectors that have not started on ``out_`` are dropped, except a
  clean primary whose check passed before the abort took effect, which is
  sent in full,
* a sector that has started on ``out_`` completes, its program report is
  accepted, and the entry is freed without a map update. A sector has started
  once its beat 0 is shown with ``out_valid``, whether or not it has been
  taken, because ``out_valid`` stays high until the beat is taken. A drain
  therefore waits for ``out_ready`` when beat 0 is shown at the abort,
* no new map request is presented after the abort takes effect. A write
  presented and not yet accepted is withdrawn, and a write already accepted
  stands,
* outstanding map reads are awaited and their responses dropped,
* an aborted rebuild issues no more member reads and ends when as many members
  have arrived as were accepted on ``rd_``.

The drain ends when every entry is free and the datapath is idle, so it waits
for the sector of every read already accepted on ``rd_`` and for the program
report of every sector started on ``out_``. It sets ``STATUS.ABORTED`` and the
engine is idle. A start is accepted only after that. A sector whose outcome
was decided before the abort took effect (write accepted, superseded or
unrecoverable) still logs its record during the drain. The exception is a
write withdrawn by a snoop in the last cycle before the abort takes effect,
which is dropped without a record and is not counted as superseded. Entries
freed by the abort produce no event record, except that a program report with
``pg_fail = 1`` still logs a program-failed record.

An abort takes effect in the core no earlier than the first ``core_clk`` edge
and no later than the eighth ``core_clk`` edge after the ``apb_clk`` edge that
ends the access phase of the ``CTRL`` write. A start is carried the same way,
and an abort written after a start is delivered after it.

An abort takes effect at the ``core_clk`` edge at which the engine enters the
drain, the edge that sets the core's copy of ``STATUS.DRAINING``. Call it D.
Requests decided in the cycle before D still go out, so the ports show the
abort a few edges later.

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - Port
     - From the outputs of
     - Shown
   * - ``rd_``
     - edge D+1
     - no primary read is newly presented, and a primary read not yet
       accepted is withdrawn
   * - ``rd_``
     - edge D+2
     - no member read is newly presented. A member read that the rebuild
       issued at edge D is presented at D+1
   * - ``map_req``
     - edge D+1
     - no request is newly presented, and a write not yet accepted is
       withdrawn
   * - ``out_``
     - edge D+6
     - no sector newly shows beat 0. A rebuilt sector that egress started
       in the cycle before D shows it at D+5 at the latest. A clean primary
       whose check passed before D is sent in full like a started sector.
       Its beat 0 comes as in Latency and throughput, so ``out_ready``
       holding the sector ahead of it can move that beat past D+6

These lags are the pipeline stages between the run state and each output
register: one for the ``rd_`` and ``map_req`` registers, one more for the
member read that waits in the rebuild's own register, and five for egress,
which reads beat 0 from its bank through the four stages in flight.

Spare addresses
~~~~~~~~~~~~~~~

Firmware pushes spare blocks through ``SPARE_PUSH`` into an 8-deep FIFO. The
engine pops blocks only while running, never while draining. It holds at
most the block in use and one more, and pops whenever it holds fewer and the
FIFO is not empty. A block stops being the block in use when its offset 2047
is assigned, and the engine then pops another.

The scanner reserves a spare address for each sector before it issues the
read. The reservation count grows by 2048 when a block is popped, falls by one
for each reservation and grows by one when an entry that holds a reservation
is freed before it reaches egress. A scanner read is issued only with a free
reservation, so every sector that reaches egress finds its address at once.
When the reservations are used up, the scanner stops issuing reads.
``IRQ_STATUS`` sets ``SPARE_LOW`` while the engine runs with the FIFO empty.
Egress never waits for an address.

Every block popped during a run belongs to that run. At every run end (normal,
abort or reset) the engine discards the rest of the block in use and the block
held beyond it, whether used or not, so a run whose last sector takes offset
2047 discards two unused blocks when the FIFO held them. The next run starts
at offset 0 of the first block it pops. Blocks are popped in push order, so
firmware can tell from ``SPARE_LEVEL`` after a run which blocks were consumed
and must treat each of them as written.

APB registers
-------------

Every APB access takes a setup phase and one access phase. ``apb_pready`` is 1
in every access phase, so there are no wait states. Read data and
``apb_pslverr`` are registered at the end of the setup phase and show the
state at that point. Writes, write-one-to-clear and the event pop take effect
at the end of the access phase. Reserved addresses, which include every
address with ``apb_paddr[1:0]`` not 0, read 0 and ignore writes. Writes to
read-only registers are ignored without error.

Core-bound accesses are writes to ``CTRL``, ``SPARE_PUSH`` and ``CORE_CMD``.
They are refused with ``apb_pslverr`` while ``STATUS.CORE_RESET`` is 1.

.. list-table::
   :header-rows: 1
   :widths: 10 16 9 10 55

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x000
     - ``CTRL``
     - W
     - 0
     - bit 0 ``START``, bit 1 ``ABORT``, reads 0
   * - 0x004
     - ``STATUS``
     - R
     - see below
     - bit 0 ``BUSY``, bit 1 ``DRAINING``, bit 2 ``CORE_RESET``, bit 3
       ``DONE``, bit 4 ``ABORTED``, bit 5 ``SCAN_DONE``
   * - 0x008
     - ``IRQ_STATUS``
     - R/W1C
     - 0
     - bit 0 ``RUN_END``, bit 1 ``EVENT``, bit 2 ``SPARE_LOW``
   * - 0x00C
     - ``IRQ_ENABLE``
     - RW
     - 0
     - enable for each ``IRQ_STATUS`` bit
   * - 0x010
     - ``RUN_BLOCKS``
     - RW
     - 0x20
     - [5:0] block slots in the run, 1 to 32
   * - 0x014
     - ``RETIRE_DIE``
     - RW
     - 0
     - [7:0] die being retired
   * - 0x018
     - ``OPTIONS``
     - RW
     - 0
     - bit 0 ``LOG_DONE``, a sector-done record for each committed sector
   * - 0x020
     - ``SPARE_PUSH``
     - W
     - 0
     - [28:0] spare block address pushed into the spare FIFO, reads 0
   * - 0x024
     - ``SPARE_LEVEL``
     - R
     - 0
     - [3:0] blocks in the spare FIFO, 0 to 8
   * - 0x028
     - ``EVENT_LO``
     - R
     - 0
     - [31:0] of the record at the head of the event FIFO, no pop
   * - 0x02C
     - ``EVENT_HI``
     - R
     - 0
     - [63:32] of the record at the head, the read pops it
   * - 0x030
     - ``EVENT_LEVEL``
     - R
     - 0
     - [4:0] records in the event FIFO, 0 to 16
   * - 0x040
     - ``CORE_ADDR``
     - RW
     - none
     - [11:0] core address: 0x000 to 0x3FF bitmap word, 0x800 + n counter n
   * - 0x044
     - ``CORE_DATA_LO``
     - RW
     - none
     - [31:0] of the 64-bit core data
   * - 0x048
     - ``CORE_DATA_HI``
     - RW
     - none
     - [63:32] of the 64-bit core data
   * - 0x04C
     - ``CORE_CMD``
     - R/W
     - 0
     - [1:0] command on write: 1 reads the word at ``CORE_ADDR`` into
       ``CORE_DATA``, 2 writes ``CORE_DATA`` to the bitmap word, 0 and 3 do
       nothing, and bits 31:2 are ignored. Bit 0 ``BUSY`` on read
   * - 0x080 to 0x08C
     - ``STRIPE_DIE0..3``
     - RW
     - 0
     - stripe die ``k`` in bits ``[8(k%4)+7 : 8(k%4)]`` of register ``k/4``
   * - 0x100 to 0x17C
     - ``BLOCK_TABLE[0..31]``
     - RW
     - 0
     - [20:0] source block base (``ppa[31:11]``) of slot ``n`` at
       0x100 + 4n

``CORE_ADDR``, ``CORE_DATA_LO`` and ``CORE_DATA_HI`` are holding registers
without reset and read unknown until written.

Control and status
~~~~~~~~~~~~~~~~~~

A ``CTRL`` write with ``START`` set is accepted when ``STATUS.BUSY`` is 0,
``STATUS.CORE_RESET`` is 0 and ``RUN_BLOCKS`` is 1 to 32. Otherwise it gets
``apb_pslverr`` and has no effect, ``ABORT`` included. A write with ``ABORT``
set and ``START`` clear is taken when ``STATUS`` shows ``BUSY`` 1 and
``DRAINING`` 0 in its access phase, which includes a pending start, and aborts
the run as in Run control. It is otherwise ignored without error. An abort
that reaches the core after the run has ended is ignored there, and the run
reads ``DONE``. A write with both bits set while idle starts
a run, and the abort is ignored.

``STATUS`` shows one state of the run in every read, although each bit reaches
APB through a synchronizer of its own. A start is pending from the access that
writes an accepted ``START`` until the core's acknowledge of it has crossed
back, plus one ``apb_clk`` cycle. While it is pending, ``BUSY`` reads 1 and
``DONE``, ``ABORTED`` and ``SCAN_DONE`` read 0, so the first read after the
``START`` access reads 0x01. Once the APB side has seen the run busy or
draining, ``BUSY`` and ``DRAINING`` stay 1 until ``DONE`` or ``ABORTED`` is
seen, or ``CORE_RESET`` rises. A ``DONE`` or ``ABORTED`` that is seen clears
``BUSY`` and ``DRAINING`` in the same read, so ``BUSY`` falls in the read in
which ``DONE`` or ``ABORTED`` rises. While ``CORE_RESET`` is 1, ``STATUS``
reads 0x04, except that the ``BUSY`` of a pending start can read 1 with it
for one read, as described in Resets.

``DRAINING`` is the core's copy, set when the abort takes effect (D in Run
control) and seen through its synchronizer, so a read just after the ``ABORT``
access can show ``BUSY`` alone. ``CORE_RESET`` is 1 while the core is seen in
reset through the synchronizer. ``DONE`` is set by a normal run end and
``ABORTED`` by the end of a drain. Both are cleared when a run starts and by a
core reset. ``SCAN_DONE`` is 1 from the end of the scan until the next start,
and an abort that ends a run before its scan ends leaves it 0. ``DONE``,
``ABORTED`` and ``SCAN_DONE`` are kept by the core and only reach APB through
the synchronizer, so their reset value is that of the core. After both resets
``STATUS`` reads 0.

Interrupt
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Bit
     - Set
   * - ``RUN_END``
     - in the ``apb_clk`` cycle where ``STATUS.BUSY`` falls from 1 to 0
       while the APB logic is out of reset. At a normal end or the end of a
       drain this is the cycle in which ``DONE`` or ``ABORTED`` becomes
       readable. It also follows a core reset during a run or after an
       accepted ``START``, as in Resets
   * - ``EVENT``
     - in every cycle where the event FIFO is not empty
   * - ``SPARE_LOW``
     - in every cycle where ``STATUS`` would read ``BUSY`` 1, ``DRAINING`` 0
       and ``CORE_RESET`` 0, and ``SPARE_LEVEL`` is 0

A bit is cleared by writing 1 to it, and a set in the same cycle wins. ``EVENT``
and ``SPARE_LOW`` are therefore set again while their condition holds. ``irq``
is a register that follows ``OR(IRQ_STATUS & IRQ_ENABLE)`` one ``apb_clk``
cycle later.

Event log
~~~~~~~~~

Records enter a 16-deep FIFO in the order the core produces them. The order
between entries is free. Each sector gives at most one record. Records are
never dropped while both domains run: when the FIFO is full, the engine keeps
the next record in a register of its own, with its entry freed, and holds the
entry that produces the record after it until firmware pops one. So 17 records
can wait, and a run stalls if firmware does not read the log. ``EVENT_LO``
reads the low half of the head without popping. ``EVENT_HI`` reads the high
half and pops. A read of ``EVENT_HI`` when the FIFO is empty returns 0 with
``apb_pslverr`` and pops nothing, and ``EVENT_LO`` then reads 0 without error.

Core access and counters
~~~~~~~~~~~~~~~~~~~~~~~~

``CORE_CMD.BUSY`` is 1 from a ``CORE_CMD`` write with bits 1:0 at 1 or 2 until
the core has done the access, or until a reset abandons it (see Resets).
Writes to ``CORE_CMD``, ``CORE_ADDR``, ``CORE_DATA_LO`` and ``CORE_DATA_HI``
while ``BUSY`` is 1 get ``apb_pslverr`` and are ignored. A ``CORE_CMD`` write
with bits 1:0 at 2 and ``CORE_ADDR`` above 0x3FF gets ``apb_pslverr`` and does
nothing. One with bits 1:0 at 0 or 3 is otherwise ignored without error. A
read of a core address that is neither a bitmap word nor counters 0 to 4
returns 0.

Each access moves one whole 64-bit word. Bit ``b`` of bitmap word ``w`` is
sector ``64(w%32) + b`` of slot ``w/32``. The bitmap macros are not reset, so
their contents survive every reset.

Counters are 32 bits in the core, read through ``CORE_CMD`` with bits 63:32
zero. They are cleared when a run starts and by a core reset.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Address
     - Counter
   * - 0x800
     - sectors done (map writes accepted)
   * - 0x801
     - superseded
   * - 0x802
     - unrecoverable
   * - 0x803
     - program failed
   * - 0x804
     - rebuilds started

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Requests
     - Outcome
   * - snoop against a commit on one LBA
     - as in Snoop and commit on one LBA
   * - snoops of one LBA in successive cycles
     - each is compared in its own cycle, and a match in any cancels the write
   * - APB bitmap access against a scanner read of the same bank
     - the core does the access between scanner reads. A scanner read issued
       after the access sees the new word, and a word the scanner already
       holds is not changed. Which of the two comes first on one word is
       free. The word is never seen half written
   * - ingress write against egress read of a bank
     - cannot meet. A bank belongs to ingress until its last write and to
       egress from the next cycle until its last read
   * - member write against accumulator read
     - the accumulator alternates read and write for each member beat, which
       is why members are taken every second cycle. Egress reads it only after
       the rebuild ends
   * - two or more rebuilds at once
     - up to four run, one per accumulator. Their member reads and member
       sectors interleave in any order. A fifth waits
   * - two rebuilt sectors ready at once
     - sent in the order their rebuilds ended
   * - rebuilt sector against a clean primary
     - the primary goes first whenever it has started on ``in_``
   * - program report against an abort
     - a report for a sector started on ``out_`` is accepted. The entry is
       freed without a map update, and ``pg_fail = 1`` is logged
   * - map write against an abort
     - a write accepted before the abort takes effect stands, a write
       presented and not accepted is withdrawn
   * - start against a drain
     - refused with ``apb_pslverr`` while ``STATUS.BUSY`` is 1. This includes
       the few cycles after the drain ends and before the APB side sees it
   * - abort against start
     - an abort written after an accepted start is delivered after it, so the
       run starts and drains
   * - spare push when full
     - refused with ``apb_pslverr`` and dropped when ``SPARE_LEVEL`` reads 8
       at that access. The level can show a pop a few cycles late
   * - event pop when empty
     - ``EVENT_HI`` returns 0 with ``apb_pslverr`` and pops nothing
   * - bitmap write against a reset of either domain
     - the word is left whole, as it was or as written, by the bounds in
       Resets
   * - two window entries with one LBA
     - a snoop sets both hit flags. Their commits follow report order
   * - map write and map read both waiting
     - as in Map port and snoop, the write goes first unless the read is
       presented by R+4
   * - map read and host update on one LBA
     - as in Map port and snoop, by the cycle the read is accepted

Resets
------

``core_rst_n`` and ``apb_rst_n`` are asserted asynchronously and released
through a two-flop synchronizer in their own domain. Both clocks must run
during either reset. Each pin must be held low for at least 32 ``apb_clk``
cycles (160 ns), which covers both synchronizers, the crossing clear sequence
and the clock-gate hold. A shorter reset gives unspecified behaviour.

Crossings are never cleared asynchronously under running logic. A domain that
sees the other domain's reset through its synchronizer first stops using the
crossing's outputs and then clears its own side synchronously. FIFO pointers
only move in steps that are safe in Gray code as seen from the other side. A
reset in any cycle of a transfer between the domains therefore leaves no false
FIFO entry, no repeated pop and no half-written bitmap word. Holding registers
(bitmap data, FIFO storage, the configuration snapshot) have no reset.

Core reset alone
~~~~~~~~~~~~~~~~

From the second ``core_clk`` edge after ``core_rst_n`` falls, ``in_ready``,
``pg_ready``, ``rd_valid``, ``out_valid`` and ``map_req_valid`` are low, and
snoop updates and map responses are ignored. The stream and map peers share
this reset, so no answer to an earlier request arrives afterwards.

A core reset ends any run and clears the window, the datapath, the counters,
``STATUS.DONE`` and ``STATUS.ABORTED``. The APB side sees ``CORE_RESET`` and
clears its side of every crossing: records in the event FIFO and blocks in the
spare FIFO are lost, a core access in flight is abandoned with ``BUSY``
cleared, and a start in flight is lost. A start that reaches the core in the
cycle in which it sees its own reset, or later, is lost in the same way, and
one that reached it earlier starts a run that the reset ends. APB registers
and the bitmap contents are kept. ``RUN_END`` is set if a run was in progress.

From a read whose setup phase ends at the fifth ``apb_clk`` edge after
``core_rst_n`` falls, ``STATUS`` reads ``CORE_RESET`` alone (0x04) for as long
as ``CORE_RESET`` is 1. Before that, a read shows either the state before the
reset or 0x04. ``DONE``, ``ABORTED``, ``SCAN_DONE`` and the run's ``BUSY``
and ``DRAINING`` read 0 from the read in which ``CORE_RESET`` first reads 1.
The ``BUSY`` of a pending start falls when the APB side sees the core's reset
request, as for ``CORE_CMD.BUSY`` below, which can be one ``apb_clk`` edge
after ``CORE_RESET`` is seen, so one read can show 0x05. The scanner takes the
reset through a register of its own and clears its status bits at the second
``core_clk`` edge after the fall, and each bit reaches APB through its
synchronizer within three ``apb_clk`` edges, so by the fourth ``apb_clk`` edge
after the fall. After the release ``STATUS`` reads 0 until the next start.

A ``CTRL.START`` that meets the core reset has one of three outcomes, set by
the time from the fall of ``core_rst_n`` to the ``apb_clk`` edge that ends its
access phase.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Access phase ends
     - Outcome
   * - 20 ns or more after the fall
     - refused with ``apb_pslverr``, no effect
   * - less than 20 ns and at least 5 ns after the fall
     - refused, or accepted and lost with or without ``RUN_END``
   * - less than 5 ns after the fall, or before it
     - accepted. The start is lost, or starts a run that the reset ends, and
       ``RUN_END`` is set

The access is refused when ``CORE_RESET`` is already 1 at the edge that ends
its setup phase. ``CORE_RESET`` rises at the third ``apb_clk`` edge after the
fall at the latest, so an access whose setup phase ends at the fourth edge or
later is refused, which holds when the access phase ends 20 ns or more after
the fall. An accepted start sets ``RUN_END`` when ``STATUS.BUSY`` reads 1 for
at least one ``apb_clk`` cycle before it falls. It does so unless the APB side
already sees the core's reset request at the edge that ends the access phase.
The core raises that request at its first ``core_clk`` edge after the fall,
and the APB side sees it no earlier than its second edge after the request,
which is later than any edge within 5 ns of the fall. A start accepted and lost
without ``RUN_END`` leaves only ``CORE_RESET`` to show it, so firmware that
may start a run near a core reset reads ``STATUS.CORE_RESET`` after the start
rather than waiting for ``RUN_END`` alone.

A core access in flight is abandoned. ``CORE_CMD.BUSY`` reads 0 from a read
whose setup phase ends at the fifth ``apb_clk`` edge after the fall, stays 0
after the release, and ``CORE_DATA`` is not loaded by the abandoned access. The
APB side blocks and clears its side of the access crossing from the edge at
which it sees the core's reset request, which is within three ``apb_clk``
edges of the request. The request can cross one ``apb_clk`` edge after the
fall, so the fourth edge is the latest.

A bitmap write (``CORE_CMD`` 2) that meets the core reset leaves the word
whole. Counted in ``core_clk`` edges from the ``apb_clk`` edge that ends the
``CORE_CMD`` access phase, the word keeps its old value if ``core_rst_n`` falls
before the fourth edge and holds the written value if it falls after the
fifth. Between the two it is either. The core sees the request within three
edges, takes it at the next and issues the write to the macro two edges
later, which is the fifth edge, or the sixth when the synchronizer resolves
late. The scanner still works at the first edge after the fall, because its
reset comes through its own register, and a write that it has issued is
completed by the macro at the next edge. A read (``CORE_CMD`` 1) never changes
the word.

After ``core_rst_n`` rises, the core units leave reset at the third
``core_clk`` edge that samples it high, so no core port transfers before the
fourth such edge. ``in_ready`` and ``pg_ready`` are high by the eighth. ``CORE_RESET``
reads 1 by the fourth ``apb_clk`` edge after ``core_rst_n`` falls and reads 0
by the sixth ``apb_clk`` edge after it rises. A core-bound access whose setup
phase starts at or after that sixth edge is treated normally, and one that
starts earlier can get ``apb_pslverr``.

APB reset alone
~~~~~~~~~~~~~~~

From the first ``apb_clk`` edge after ``apb_rst_n`` falls, ``irq`` is low,
every access phase that begins gets ``apb_pready`` 1, ``apb_pslverr`` 1 and
``apb_prdata`` 0, and has no effect. All registers take their reset values,
and the spare and event FIFOs are emptied. An access phase already under way
when the pin falls ends with the response registered in its setup phase, and
its effect is not defined.

The core sees the APB reset through its synchronizer and aborts a run in
progress as described in Run control, with the configuration snapshot kept
until the drain ends. Event records produced while the core sees the APB
domain in reset are discarded so that the drain can end. Counters and bitmap
contents are kept.

The abort takes effect (edge D in Run control) at the fifth ``core_clk`` edge
after ``apb_rst_n`` falls at the latest. The pin asserts the APB reset at
once, the core sees it through its two-flop synchronizer within three edges,
registers the abort at the next edge and enters the drain at the one after.
The ports then show the abort as in Run control, so ``out_`` starts no sector
from the outputs of the eleventh edge after the fall, apart from a checked
primary held by ``out_ready``. A run whose normal end
comes at an edge before D keeps ``STATUS.DONE``, and any other run ends
``ABORTED``.

While the core still drains after the APB logic has left reset,
``STATUS.BUSY`` and ``STATUS.DRAINING`` both read 1. Both fall in the read in
which ``STATUS.ABORTED`` rises, at the latest the read whose setup phase ends
at the fourth ``apb_clk`` edge after the drain end. ``IRQ_STATUS`` is held at 0 in the reset, so ``RUN_END`` is set only when
``BUSY`` falls after the APB logic has left reset. It is set exactly when a
``STATUS`` read whose setup phase starts at the edge at which the APB logic
leaves reset shows ``BUSY`` 1.

A bitmap write whose ``CORE_CMD`` access phase ends before ``apb_rst_n`` falls
is done in full. The core takes the request within four ``core_clk`` edges
of that access phase, and is blocked only after the APB side's reset request
has crossed, which it raises at the first ``apb_clk`` edge after the fall. A
write whose access phase is under way when the pin falls is done in full or
not at all.

A start that is still crossing to the core when the core sees the APB reset is
lost with the APB registers. The core takes a start only while it sees the APB
domain out of reset, so a start that reaches it in the same ``core_clk`` cycle
as the APB reset, or later, starts no run and leaves ``STATUS`` as it was
before the start. A start that reaches the core at least one cycle earlier
starts a run, which the reset then aborts, so the run ends with
``STATUS.ABORTED`` after a drain. At the pins, a ``CTRL.START`` whose access
phase ends less than two ``core_clk`` periods before ``apb_rst_n`` falls can
take either outcome, and one that ends earlier always starts a run that the
reset aborts.

The APB logic leaves reset at its second ``apb_clk`` edge that samples
``apb_rst_n`` high. An access whose setup phase starts at or after that edge
is treated normally. One that starts earlier gets ``apb_pslverr``.

Both resets
~~~~~~~~~~~

Both domains reset together, from any start state, give the reset values of
both sections above. After both are released the engine is idle, ``STATUS``
reads 0 once ``CORE_RESET`` has fallen, both FIFOs are empty, and the first
start needs spare blocks pushed again. ``RUN_END`` is not set, because the
core reset clears the status bits long before the APB logic leaves reset. A
bitmap write meets both resets as it meets the core reset alone.
