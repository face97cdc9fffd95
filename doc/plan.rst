andover-tog plan
================

andover-tog is the trusted-traffic ordering gate between the host bridge's IDE
engine and the I/O fabric of four x16 PCIe root ports. Every TLP that the engine
has decrypted is stored in its port's partition. Untrusted TLPs leave again at
once. A trusted TLP is held until the engine's MAC verdict for its stream and
class has passed, and it is dropped with the rest of its stream if the verdict
fails. The block is built in ASAP7 for a 1.35 GHz core clock (740.7 ps).

The block has two levels. The top level ``andover_tog`` holds the spine: the
register stations of every link, the register port and its clock crossing, the
register file, the configuration fan-out and the error log. The hardened
partition ``tog_port`` holds one port's gate and is placed four times, as
``u_port0`` to ``u_port3``. What is seen at the pins and registers is specified in
the interface document, and this plan explains how the block does it.

Levels, clocks and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Name
     - Value
   * - top level
     - ``andover_tog``
     - spine logic, stations, register port
   * - partition
     - ``tog_port``
     - ``u_port0`` to ``u_port3``, one parameter ``NUM_STREAMS``
   * - core clock
     - ``clk``
     - 740.7 ps in mode ``func``
   * - register clock
     - ``reg_clk``
     - 4.0 ns in mode ``func``, asynchronous to ``clk``
   * - scan shift
     - mode ``shift``
     - ``clk`` and ``reg_clk`` at 10 ns, ``scan_en`` = 1, ``test_mode`` = 1
   * - resets
     - ``rst_n``, ``reg_rst_n``
     - active low, asynchronous at the pins

Each reset pin has a synchronizer in each clock domain, four in all. A
synchronizer's two flip-flops are the only ones with an asynchronous reset: the
pin clears them at once, and they release on the second clock edge after the pin
rises. Every other flip-flop has a synchronous reset or none, because no ASAP7
scan flip-flop has an asynchronous one. The core reset is retimed by one register
for each partition, so the partition's ``rst_n`` is already synchronous to
``clk``. With ``test_mode`` set, each synchronizer passes its pin straight through
and every clock gate is open through its test enable. The scan chains never mix
the two clocks, so no lockup latches are needed.

A reset of one domain alone is the common case for the register domain, which
belongs to the security controller. Its effect at the pins is given in the
interface document (Clocks and resets). Inside, the register bridge's handshake
flip-flops in each domain are cleared by both resets, each through its own
domain's synchronizer. A core reset therefore also clears the core half of the
bridge, and the ``reg_clk`` half, which sees the core reset through its own
synchronizer, answers any access in flight with read data 0 and takes no new one
until its view of the reset ends. A register reset clears the ``reg_clk`` half and
also the core half's acknowledge, so that an old answer can never meet a new
request.

The partition
-------------

A TLP arrives as one or more beats. The ``sop`` beat carries the 128-bit header,
and its data lane carries the first 64 bytes when the TLP has data.

.. list-table::
   :header-rows: 1

   * - Unit
     - Instance
     - Job
   * - ingress tagger
     - ``u_ingress``
     - skid buffer on the link, stream lookup, trust decision, class decode,
       sequence numbers, descriptor and payload allocation
   * - payload buffer
     - ``u_payload``
     - two banks, SEC-DED encode and decode, per-beat links and free lists
   * - header and link store
     - ``u_hdrlink``
     - one descriptor per TLP held, write buffers, descriptor free list
   * - verdict tracker
     - ``u_verdict``
     - stream table, marks and limits, failed and frozen flags, configuration
       rules, error events
   * - release scheduler
     - ``u_release``
     - queues, eligibility, arbitration, reads, ECC handling, egress buffer

Tagging
~~~~~~~

The ingress tagger looks the stream ID up among the ``NUM_STREAMS`` entries of
the stream table on the ``sop`` beat. A TLP is trusted only when its T bit is
set, its stream is bound and the stream is in RUN. Every TLP of a bound stream
takes the next sequence number of its stream and class, trusted or not, because
the IDE engine counts every TLP of a sub-stream. Numbering starts at 1 with the
first TLP after the stream is bound, and it is never cleared while the stream
stays bound, so the gate's numbers and the engine's marks stay aligned across
changes of lock state (DR-3).

The engine's own counts are outside the gate. If a stream ID were bound while the
engine was already counting it, the gate would number its next TLP 1 while the
engine called it, say, 101, and a pass with mark 101 would release fifty
unverified TLPs. The gate cannot detect this, so binding is a software rule: a
stream is bound only while its traffic is stopped, its verdicts have drained and
the engine's three counts are reset to zero, also after a core reset.

Each descriptor also keeps the posted mark: the stream's last posted number when
the TLP arrived. A non-posted or completion TLP waits until no trusted posted TLP
of its stream at or below that number is held.

Buffering
~~~~~~~~~

The payload buffer has banks 0 and 1, each with 256 entries of 512 data bits and
64 check bits: four ``fakeram_256x128`` for data and one ``fakeram_256x64`` for
eight (72,64) SEC-DED codes. Each data beat takes one entry. In every cycle the
egress read owns at most one bank and the ingress write takes the other, so the
single-port macros never see a read and a write in one cycle. The next-entry links
and the two free lists live in a 512 x 9-bit flip-flop array, because the macros
have no spare bits.

The header store (``fakeram_256x128``) and the link store (``fakeram_256x64``)
hold 256 descriptors. Both are single-port, and every stored TLP costs one write
and one read in each, so a port sustains at most 0.5 stored TLPs a cycle. That is
0.74 beats a cycle only when TLPs average 1.5 beats or more (DR-1). Reads take
priority, and a four-entry write buffer in flip-flops absorbs the collisions,
forwards to a read of the same descriptor and drops ingress ready when it is
full. A descriptor that enters an empty queue goes straight into the queue's
flip-flops and skips the link store. The order of descriptors within a queue is
kept in a 256 x 8-bit flip-flop array, because the link store has one port and no
write mask.

Queues and release
~~~~~~~~~~~~~~~~~~

There is one queue for each stream and class of trusted TLPs (3 x
``NUM_STREAMS``) and one FIFO for all untrusted TLPs of the port in arrival order.
A queue head is eligible to leave when it is untrusted, or when it is trusted and

* its number is at or below the mark of its stream and class,
* every older untrusted TLP of its stream has left the FIFO, and
* for a non-posted or completion head, no older trusted posted TLP of its stream
  is held.

A trusted head is eligible for discard instead when its stream is frozen and its
number is above the limit of its class. A trusted TLP that was still arriving
when its stream froze is stored and judged the same way. An earlier design
dropped it at its ``eop``, and because the freeze reaches the tagger a few cycles
after the verdict reaches the pins, that also dropped covered TLPs whose ``eop``
had been taken at the pins before the fail.

The FIFO rule (DR-9) works on positions. The FIFO counts its appends and pops
modulo 512, which is more than twice its largest occupancy of 256. Each stream
keeps the count of its untrusted TLPs in the FIFO and the position of the last
one. A trusted TLP that arrives while that count is not zero records the
position, and it waits while the recorded position lies in the FIFO's occupied
range, from the read position up to the write position. A first design compared
the recorded write position with the read position by modulo distance, and with
an untrusted flow of 0.4 TLPs a cycle the distance passed half the range during a
700-cycle verdict lag, after which a verified TLP could be held for ever. With
the occupied-range test a position can only look occupied again after 512 more
appends, and then only until that newer entry leaves, which untrusted entries
always do. Once a head or next register has seen the rule hold, it keeps that
result. The rule also holds when the stream has no untrusted TLP left in the FIFO,
which clears a descriptor whose recorded position was overtaken while it waited
in the link store.

Trusted TLPs of one queue leave in order, posted TLPs never wait for non-posted
or completion TLPs, and untrusted TLPs may pass held trusted ones.

Release pipeline
~~~~~~~~~~~~~~~~

Every queue, the FIFO included, holds its head and next descriptor in
flip-flops, each with its eligibility (none, release or discard) registered every
cycle, and two more prefetch slots behind them. Older descriptors wait in the
link store, chained by the order array. When the head pops, the next descriptor
moves up with its registered eligibility, and link store reads refill the slots
behind it, one read a cycle. From a pop to the grant of its refilled successor
takes eight cycles (four of refill, three of eligibility and arbitration, one of
grant), so with only head and next a queue fed from the store drained at one TLP
every four cycles, which is the review's DR-2 rate. With four slots it drains at
0.5 TLPs a cycle, the stores' own ceiling. The first prefetch slot has its own
eligibility check, so a descriptor moving up into the next register keeps its
eligibility.

A round-robin arbiter over the 3 x ``NUM_STREAMS`` + 1 queues picks one TLP a
cycle in two registered levels, groups of eight and then the groups (DR-2). Each
queue counts its picks in flight, from 0 to 2. It requests with no pick in flight
when its head is eligible, and with one in flight when its next descriptor is
eligible, so one queue can send a TLP every cycle and is never granted twice for
one head. A level-1 pick raises the count and the grant pops the head. A group
winner that loses at level 2 stays in its register until it is granted, because
dropping it lets a fixed pattern of requests starve one group. It is dropped, and
its count lowered, only when its grant queue is full and its group has a request
of the other kind, so that a release held by egress back-pressure never blocks a
discard. An append and a pop that meet on a one-entry queue are bypassed, so the
new descriptor lands in the head or next register and is never lost.

Granted TLPs go into a four-entry release queue or discard queue by their kind.
Requests of a kind are made, and granted, only while its queue holds two or
fewer, which leaves room for the picks in flight. The read engine takes one TLP at a time and issues one
beat a cycle while the seven-entry egress buffer has credit: the header and the first
payload entry in the first cycle, because the head's first entry is held in
flip-flops, and then each next entry from the link array. The discard engine frees
one entry a cycle without reading the banks and never waits for egress ready
(DR-6). The two engines share the payload's read port, and neither can starve the
other.

The check bytes are computed in the tagger, a cycle ahead of the payload write.
Address and write data are registered beside each bank, the read data of both
banks is merged into one capture register beside the macros with its syndromes
formed on the way in, and ECC is corrected in the next cycle (DR-13).

Verdicts
~~~~~~~~

Each stream and class has a live mark and a limit. A pass moves the live mark
forward to the verdict's mark and never back, in every state, because a verdict
may come before its TLPs when the ingress link is stalled. Release uses the live
mark while the stream is not frozen, and the limit while it is.

A fail on a stream in RUN sets the failed flag and freezes the stream in the
same cycle as the mark update, so the limit of each class is the live mark as it
stood before any later verdict (DR-4). The fail is logged and the stream purged:
every held trusted TLP above its class's limit is discarded, and those at or
below it still leave. Passes that arrive later move only the live mark. A stream
that leaves RUN is frozen and purged in exactly the same way, with its own log
code. Without the separate limit, a pass arriving during the purge would move the
mark and release the rest of the purged TLPs after the interface had left RUN.

A fail on a stream outside RUN, or one already failed, and a verdict for an
unbound stream ID are only counted (DR-11). The verdict input has no ready, so
the tracker takes one verdict every cycle.

Configuration changes
~~~~~~~~~~~~~~~~~~~~~

A write to a stream entry reaches the tracker at once and the tagger at the next
``sop`` beat (DR-6). The write is one of the kinds in the interface document
(Stream configuration), which also gives the refusal rules. The tracker takes the
decision from the busy state that the scheduler and the tagger report, and the
spine updates its copy of the table only when the partition accepts the write.

Entering RUN loads each class's live mark with whichever is ahead of the live
mark and the last number assigned. Loading the last number alone would move the
mark back when the engine had already passed TLPs still waiting in the host
bridge, and those TLPs would then be held for ever. Loading the live mark alone
would let verdicts for untrusted TLPs numbered before RUN release new trusted
ones (DR-3). Entering RUN is refused only while trusted TLPs of the stream are
held, purged or arriving, because untrusted TLPs keep their own trust flag and
FIFO order; a stream with steady untrusted traffic, a TLP every 3.4 cycles,
always has one held. Binding is refused while any TLP of the stream is held
(DR-5).

Data errors and the error log
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A single-bit error is corrected and counted. A double-bit error in the first beat
sets the header's EP bit. In a later beat the header has already left and the
link has no poison signal, so the beat leaves as read (DR-12). Either way the
event is logged, and a bound stream in RUN is failed like a MAC failure.

Each partition collects its error events (failures, purges on leaving RUN,
double-bit errors, refused writes) in an eight-entry queue that takes up to three
events a cycle, and the spine merges the four ports into the 64-entry log.
Verdicts for unbound or non-RUN streams and corrected errors are only counted, so
normal traffic cannot flood the log (DR-11).

The spine
---------

.. list-table::
   :header-rows: 1

   * - Unit
     - Job
   * - edge stations
     - one register stage for every link and verdict bit of all four ports,
       under each port's pins
   * - mid-spine stations
     - one more stage for ports 1 and 2, at the height of the channels
   * - register bridge
     - the ``reg_clk`` half of the register port, and the crossing to ``clk``
   * - register file
     - stream tables, interrupt status and enables, counters, error injection
   * - configuration fan-out
     - registered write bus to each partition and its answer
   * - error log
     - 64-entry FIFO of the ports' events, sticky status, ``reg_irq``

Every station on a valid/ready link is a two-entry skid buffer, so valid, data
and ready are registered at each hop. Verdict stations are plain registers.

The register bridge crosses with two levels, each through a two-flop
synchronizer: a request from ``reg_clk`` to ``clk`` and an acknowledge back.
Address, write data and the write flag stay in ``reg_clk`` flip-flops while the
request is up, and the read data stays in ``clk`` flip-flops while the
acknowledge is up, so each is sampled only after its qualifier has crossed.

Floorplan
---------

The top is near square, with its width set by the north edge's 5,336 link and
verdict pins. Four partitions stand as mirrored pairs on either side of a
north-south spine: ``u_port0`` north-west and ``u_port1`` south-west, both mirrored
about the y axis, ``u_port2`` south-east and ``u_port3`` north-east. The top has no
horizontal layer over a partition, so every east-west run is in the north strip,
the spine or the channels.

Inside the partition, in the master orientation, the link pins and the ingress
and egress registers are on the west edge, which faces the spine. The tagger, the
tracker and the scheduler fill the west half, nearest the pins, and the twelve
macros stand in columns against the east edge with their pins facing west. The
header and link store form the column nearest the scheduler. Bank 0 and then bank
1 follow, each in two columns of two ``fakeram_256x128``, one of them over the
bank's ``fakeram_256x64``. Each column has a channel for pin access and the hold
buffers that the macros' inputs need.

Partitions route on M1 to M6, with M1 and M2 rails, M5 and M6 straps and supply
pins on M6. The top routes on M1 to M7, and its grid runs on M8 and M9 and drops
onto the partitions' M6 pins. The 3% static IR-drop budget is split into 2% for
the top's grid from its feed points to the partitions' pins and 1% inside a
partition, since the two drops add.

Sizes
-----

The sizing parameter ``NUM_STREAMS`` is 8. Each stream costs the partition about
3,000 cells, most of them in the four descriptor slots of its three queues and
their eligibility compares, and the fixed part (payload links and free lists,
the egress buffer, the bank-side and capture registers, the order array) holds
about 14,000 flip-flops on its own. At the planned 24 streams the partition came
to 121,628 cells at its first synthesis, and 8, the lowest value allowed, comes
nearest the planned 70,000. With the function complete the partition is about
86,000 cells at synthesis.

The top is about 46,000 cells rather than 30,000. The twelve two-entry link
stations alone hold about 15,600 flip-flops, since every one of the 651 bits of
an ingress or egress link is registered twice at each hop (so that valid, data
and ready are all registered), and the 64-entry error log and the counters of
four ports hold 3,900 more.

The partition's outline comes from its measured area at 63% utilization. At
8 streams that is 14,278 um2 of cells, 2,120 um2 more once every flip-flop is a
scan flip-flop, 14,747 um2 of macros and about 1,320 um2 of taps and placement
buffers, 32,465 um2 in all. The width is set at 198 um so that the top stays near
520 um wide, and the height follows at 264 um. The macro columns are 126, 168 and
210 um tall and stand centred on the east edge, which leaves strips above and
below them where each bank's data wires cross the columns on every layer.

The top's outline follows from the partition's. Across, two partitions with
their edge margins and the spine give 2 x (2.16 + 198.0) + 120 = 520.4 um. Up,
the edge margin, two partitions, the channel and the north strip give
2.16 + 2 x 264.1 + 12 + 70 = 612.4 um. The 5,336 north pins, on M5 every 96 nm
and M7 every 256 nm, span 372.6 um, 72% of the edge. The outline is therefore
1.18 times as tall as it is wide. A square one at this area would be about
562 um on a side, with the pins over 66% of the edge, and the width that the
pins alone would set (three quarters of the edge, about 497 um) would make it
1.3 times as tall. The plan's first estimate of 492 x 512 um rested on 0.14 um2 a
cell and 70,000 cells a partition, against the measured 0.17 um2 and 86,000.

Latency and throughput
----------------------

From a verdict at the edge of a southern port to its first released beat at the
edge:

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycles
   * - edge station, mid-spine station
     - 2
   * - partition input register, mark update
     - 2
   * - eligibility, two arbitration levels
     - 3
   * - bank-side address register, SRAM read, ECC correction
     - 3
   * - partition output register, mid-spine station, edge station
     - 3
   * - total
     - 13 of the 16 allowed

The northern ports take two cycles less. At 0.74 beats a cycle and a 400-cycle
verdict lag, about 300 payload entries are held, out of 512.

The sustained workload follows x16 DMA traffic. Each port is offered TLPs back
to back: 45% 256-byte memory writes (4 beats), 30% memory reads (1 beat) and 25%
128-byte completions with data (2 beats), 2.6 beats a TLP on average, which keeps
the stores at about 0.29 TLPs a cycle, under their ceiling of 0.5. Three quarters
of the TLPs are trusted, over eight streams in RUN, and the engine passes each of
them 400 cycles after it arrived. A second run of one-beat TLPs measures the
0.5 TLP ceiling.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Budget
     - Value
   * - link inputs and outputs at the top
     - 300 ps each, against the mean clock arrival
   * - verdict inputs
     - 335 ps
   * - register port
     - 2.0 ns input and output, against ``reg_clk``
   * - partition ports
     - 450 ps input and output, against the mean clock arrival
   * - setup and hold uncertainty
     - 25 ps and 8 ps, every clock
   * - OCV
     - 5% early and late, 10% on the SRAMs, which have only a typical view
   * - Vt
     - SLVT at most 25% of cells, LVT and RVT free
   * - static IR drop
     - 2% for the top's grid, 1% inside a partition
   * - SRAM power
     - 1.6 mW for each ``fakeram_256x128``, 0.9 mW for each ``fakeram_256x64``

Each partition link port meets a flip-flop within a few micrometres of its pin,
so the partition needs little of the period and the top gets the rest for its
wire from the station. The budget is the same for every instance, and it is set
by the worst of the four placed contexts as measured (DR-10): the northern
partitions, whose buses run from their edge stations along the strip and down
the spine, are longer than the southern ones. The budget also carries the spread
of clock arrival between the partitions' port registers and the stations.

Verification
------------

The release and purge protocol is model-checked in Murphi: one model of the
messages and one of the scheduler's pipeline with its tables, both at the
smallest size at which requests collide. ``make model`` runs them as the
specification stands, and ``make model-changed`` with the proposed changes
switched on. As it stands three of the five runs fail, and all five pass with
the changes:

* An early fail outside RUN is lost. A fail for a bound stream outside RUN,
  ahead of the TLP that it speaks for, is only counted, so once the stream enters
  RUN that TLP arrives trusted and leaves on a later pass. Proposed: keep such a
  fail as pending, and fail the stream at once when it enters RUN.
* Binding does not end a freeze. A stream failed, unbound and bound again stays
  frozen, and its trusted TLPs are discarded with no cause, or, half the range of
  numbers later, released with no pass. Proposed: a binding also clears the
  freeze.
* The mark can fall half the range behind the numbers while the stream is failed
  or outside RUN, and then looks ahead of them. Proposed: outside RUN, or while
  failed, each numbered TLP moves its class's mark up to its number.
* Egress back-pressure can hold up a purge in the pipeline, because a queue whose
  head is a verified TLP waiting for room cannot pop the discard behind it.
  Proposed: a queue may request a discard for its next descriptor while its head
  waits.

The pipeline model also settles one reading of this plan: the grant queues'
room counts every pick and grant in flight of either kind, since a grant pops
the head by the head's own kind. These rules are open in the specification, the
RTL and the bench until the changes are made there. The self-checking testbench is written
from the interface document against a reference model. Its runs are listed in
the testbench's own file, and the review table says which run covers each
finding.
