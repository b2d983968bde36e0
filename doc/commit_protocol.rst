Commit protocol
===============

Commit writes a migrated sector's new address into the host's logical-to-physical
map while the host keeps updating that map. Two agents write one map entry, so the
order of their writes decides whether a host mapping survives. The engine sees every
host update on the ``snp_`` port, and the map manager orders a commit write against a
host update by the cycle in which the write is accepted. This document gives the rules
that make the two agree, and the two Murphi models that check them. The models sit in
``protocol/`` and are run by ``make model``.

Map port ordering
-----------------

A host update for an LBA is shown on ``snp_`` in cycle T and registered at the port at
the end of T. The map manager applies a write accepted in T+1 or earlier before that
update. From T+2 on, no write for that LBA may be presented. The engine meets this by
comparing the registered snoop in T+1 with the window and with the commit stages, and
by withdrawing a write that matches. The map entry's address field is compared with the
sector's old address, which covers host updates that the window did not record.

Commit pipeline
---------------

Commit takes the sector at the head of the map-update queue into one of four slots, issues
a map read for it, checks the answer and presents a write. Every stage below is one
core_clk register. Cycle h is the cycle in which the record is the queue head and is
loaded into a slot, and R is the cycle in which the map manager's response is on the pins.

.. list-table::
   :header-rows: 1
   :widths: 10 16 74

   * - Cycle
     - Stage
     - Content and behaviour
   * - h
     - queue head
     - The record is loaded into a free slot.
   * - h+1
     - slot
     - From here until the slot is freed, its LBA is compared with every registered snoop,
       and a match sets the slot's sticky cancel flag. The window's hit read starts.
   * - h+2 to h+4
     - hit read
     - The window samples the entry's hit flag in h+2, so snoops compared up to h+1 are in
       it, and the flag is taken into the slot at the end of h+4.
   * - h+5
     - ``map_req``
     - The read is loaded at the end of h+5 at the earliest, when ``map_req`` is empty and
       no write waits in the write stage, and is held until ``map_req_ready``.
   * - R
     - ``map_rsp``
     - The response is registered at the end of R. It is always accepted and never
       stalled.
   * - R+1
     - check, compare
     - ``map_rsp_entry[39:0]`` and ``map_rsp_tag`` are compared with the old address and
       entry of every slot at once, in halves of 20 bits, and the results are registered.
   * - R+2
     - check, decision
     - The answering slot's result with its hit and cancel flags decides write or
       superseded. A write enters the write queue.
   * - R+3
     - write queue
     - Four writes in order. The head leaves whenever the write stage is free. A head whose
       cancel flag is set or that matches the snoop in this cycle is dropped and marked
       superseded a cycle later.
   * - R+4
     - write stage
     - Holds one write until ``map_req`` is free, and drops it on a snoop match.
   * - R+5
     - ``map_req``
     - The write is presented from R+5 at the earliest and held until ``map_req_ready`` or
       until it is withdrawn.

The slot compare starts in h+1, the cycle whose snoops the hit read still samples, so no
snoop falls between the two. In rules C1 to C4 the check stage stands for both check
cycles, and the write queue includes the write stage. A match in the decision cycle is
kept in the slot's cancel flag and drops the write when it reaches the head of the write
queue, with the same outcome.

Rules
-----

The following rules are part of the specification. The RTL, the reference model and the
testbench follow them.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Rule
     - Statement
   * - C1
     - In T+1 the snoop registered at the end of T is compared with the LBA of every
       window entry whose LBA is valid, and with the LBA of the check stage, of every
       write queue slot and of ``map_req`` when it holds a write.
   * - C2
     - A match in the window sets the entry's hit flag at the end of T+1. A match in the
       check stage makes its decision "superseded". A match in the write queue removes
       the write. A match in ``map_req`` withdraws the write at the end of T+1 unless
       ``map_req_ready`` was high in T+1. Every matched sector is logged as superseded
       (event type 2) and freed, and its write is never presented again.
   * - C3
     - A write accepted in T+1 stands. It is ordered before the host update, and the
       sector counts as done.
   * - C4
     - The check stage decides to write only if ``map_rsp_entry[39:0]`` equals the old
       address, the hit flag read at the start of the cycle is 0 and C1 gives no match.
       Otherwise the sector is superseded.
   * - C5
     - When the window writes an entry's LBA and sets it valid, the hit flag is cleared,
       even if a snoop for that LBA is compared in the same cycle. A host update shown
       before the cycle in which the LBA becomes valid is therefore not recorded in the
       window. C4's address compare covers it, under rule C6.
   * - C6
     - The map manager answers a read accepted in T+2 or later with the host update
       shown in T applied. A read accepted in T+1 or earlier may be answered with the
       entry before or after the update.
   * - C7
     - At most 4 entries are between the load of their read into ``map_req`` and the
       acceptance or drop of their write. A read is not loaded while 4 are. The write
       queue holds 4 writes, so the responses, which cannot be stalled, never overflow it.
   * - C8
     - Reads are answered in request order. ``map_rsp_tag`` equals the entry of the
       oldest read outstanding.

C1 is stricter than the rule first planned, which compared only the stages that
already hold a write. The check stage does not hold a write yet in T+1, reads a hit flag
that is only set at the end of T+1, and then passes a write on. C6 and C7 are not part of
the map port's first description. The broken variants stale and credit below show that
each is needed.

Message model
-------------

``commit_messages.m`` contains the engine's commit, the host and the map manager as
agents that exchange messages. One rule is one message or one step of an agent, in any
interleaving.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Agent
     - Messages and steps
   * - Engine
     - CRC match (window LBA valid, hit flag cleared), programmed, read request, check on
       response, write request, withdrawal of a shown or prepared write
   * - Host
     - Update shown on ``snp_``, at most two open at a time (T and T+1)
   * - Map manager
     - Accepts a request, answers reads in order, applies a host update when its snoop
       closes

Rule ``snoop closes`` stands for the end of T+1. In that step the engine sets hit flags
and withdraws matching writes, and the map manager applies the update. A write accepted
before that step is ordered before the update. Between the snoop being shown and its
closing, the engine may take any number of steps, which covers every length of the
commit pipeline.

A message that the receiving state does not expect stops the run: a response with no
read outstanding, a response out of order or for an entry that is not reading, a
write accepted that was not shown, and a read beyond the outstanding limit.

Size: 3 window entries, 2 LBAs, 2 reads outstanding, 3 host updates. Entries take their
LBAs before the run. The first entry with a given LBA holds the current copy, and a
later entry with the same LBA holds a stale copy whose old address the map never holds.

Pipeline model
--------------

``commit_pipeline.m`` steps the commit pipeline cycle by cycle. One rule firing is one
core_clk cycle, and its parameters are the inputs of that cycle: the LBA shown on
``snp_`` or none, ``map_req_ready``, whether the map manager answers its oldest read,
and one entry's progress before commit (CRC match or programmed). Every register is
computed from its value at the start of the cycle.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Table or register
     - Model content
   * - Window
     - Per entry: LBA, LBA valid, hit flag, phase
   * - Map-update queue
     - 2 records, in program order
   * - ``map_req``
     - valid, read or write, entry
   * - Map manager reads
     - Up to 2 outstanding, answered in order, any latency of one cycle or more
   * - ``map_rsp``, check
     - valid, entry, map entry address
   * - Write queue
     - 2 entries
   * - ``snp_`` register
     - valid, LBA
   * - Map table
     - Per LBA: source copy, migrated copy or host address

Within a cycle the map manager first takes the request on ``map_req`` (a read takes the
table entry as it is then, the oldest value a map manager can answer with), then applies
the host update registered at the end of the previous cycle. The only stall is
``map_req_ready``, and a full map-update queue holds a programmed sector. There is no
bypass.

Size: 3 window entries, 2 LBAs, a map-update queue of 2, a write queue of 2, 2 read
credits and 3 host updates. With 3 entries and 2 credits, rule C7 limits the reads.

What the models leave out
-------------------------

Both models leave out the data path, the descriptor table and the event FIFO. A
sector's progress before commit is one CRC match step and one programmed step, at any
time. Each entry carries one sector and is not reused, so a freed entry that is taken
again while a snoop is in flight is not covered. Program failures, unrecoverable
sectors, abort and reset are not modelled. Rule C6 is assumed by both models and shown
to be needed by a broken variant, not checked against a map manager. The full window of
160 entries and 4 read credits is represented by 3 entries and 2 credits.

The pipeline model has one check stage, which reads the hit flag and compares the snoop,
and has neither slots nor a write stage. The RTL takes the hit flag before the map read
and compares the snoop with the slot from then on, which covers every cycle that the
model's check stage stands for.

Properties
----------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Property
     - Check
   * - Order
     - No write for an LBA is on ``map_req`` in T+2 or later when a host update for it
       was shown in T (invariant).
   * - Ownership
     - A sector whose map entry does not hold its old address is never committed, so the
       map never points at the copy of a stale sector (invariant).
   * - Data
     - After a host update is applied, the map holds the host's address for that LBA
       from then on, so no host mapping is lost (invariant). When the run ends, the map
       holds the migrated copy of every current sector whose LBA saw no host update.
   * - Messages
     - Unexpected messages and overflows stop the run (assertions).
   * - Deadlock
     - From every reachable state the run can end with every entry freed and no snoop
       open (liveness), and no state is without a next step.

Results
-------

Rumur 2025.02.02 generated the verifiers, compiled with ``-O2 -mcx16`` and run on 4
threads.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
     - Memory
     - Result
   * - commit_messages
     - 218,207
     - 754,584
     - 1.6 s
     - 14 MB
     - no error
   * - commit_pipeline
     - 314,857
     - 1,824,788
     - 14.0 s
     - 17 MB
     - no error

Broken variants
---------------

``make model-broken`` builds five variants by changing constants of the models and
passes only when each fails with the expected error. They run on one thread, so that
every trace is a shortest one. The traces are left in ``build/model``.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Variant
     - Change
     - Failure
   * - check
     - The check stage is not compared (the rule first planned)
     - Order invariant, scenario S1
   * - window
     - Only window entries are compared
     - Order invariant, scenario S1
   * - register
     - ``map_req`` is not compared
     - Order invariant, scenario S2
   * - stale
     - The map manager may answer a read after T+1 without the update
     - Order invariant, scenario S3
   * - credit
     - A read credit is returned at the response, write queue of 1
     - Write queue overflow, scenario S4

Race scenarios
--------------

Each scenario is reproduced by ``test=races``. Cycles are counted at the pins. The
sector under test is entry E with LBA X, and the map entry for X holds E's old address
when the read is answered. The expected outcome applies to the RTL, and the failure is
what the broken variant showed.

S1, snoop while the check stage runs (second review case 1)
  The map manager answers E's read in cycle R (``map_rsp_valid``). A host update for X
  is shown on ``snp_`` in T = R+1. In the model's pipeline the check stage runs in T+1
  and decides to write, because the hit flag is only set at the end of T+1. Without C1
  on the check stage, the write reaches the write queue at the end of T+1, is on
  ``map_req`` in T+3 and is accepted, after the host update. Expected: no write for X
  on ``map_req`` from T+2 on, one superseded event for E, and the map holds the host's
  address. The testbench sweeps T from R-2 to R+6, with ``map_req_ready`` high and with
  it low for 1 to 3 cycles, because the stage count between the port and the check
  stage is the RTL's own.

S2, snoop while a write is held on ``map_req`` (review R1)
  E's write is on ``map_req`` from cycle W with ``map_req_ready`` low. A host update for
  X is shown in T = W-1, and ``map_req_ready`` stays low in T+1 and rises in T+2.
  Without C1 on ``map_req``, the write is still presented in T+2 and is accepted there.
  Expected: the write is gone from ``map_req`` in T+2 and never shown again, one
  superseded event, and the map holds the host's address. The same is run with T at
  every cycle of a hold of 4 cycles. A companion case raises ``map_req_ready`` in T+1:
  the write is accepted in T+1, counts as done, and the host update then overwrites it.

S3, host update before the window LBA is valid
  A host update for X is shown while E's sector is still in ingress, up to the cycle
  before its LBA becomes valid, which is set by C5. The window does not record it. The
  map manager must answer E's later read with the host's address (C6), so the check
  fails on the address. With a map manager that answers with the entry before the
  update, E's write is presented after T+1 and overwrites the host mapping. Expected:
  no write for X, one superseded event, and the map holds the host's address. The
  testbench sweeps the snoop from 4 cycles before to 12 cycles after the acceptance of
  E's last ingress beat. Its map manager model follows C6.

S4, writes held while responses arrive
  Six programmed sectors wait in the map-update queue. Four reads are accepted and
  answered, and ``map_req_ready`` then stays low for 40 cycles while a write is on
  ``map_req``. Without C7, reads go on being issued as responses return, and the write
  queue overflows behind the held write. Expected: no more than 4 entries between read
  and write, no read loaded while 4 are, and every sector commits once
  ``map_req_ready`` rises.

Running
-------

``make model`` (or ``make -C protocol``) generates, compiles and runs both models and
fails on any error or after 300 seconds per model. ``make -C protocol model-broken`` runs
the broken variants. The package is Debian's ``rumur``. Variables ``THREADS`` (default
4), ``LIMIT`` and ``BUILD`` can be set on the command line.
