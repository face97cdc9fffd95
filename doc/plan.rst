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

The partition has the ``vd_*`` and ``eg_*`` links of one block port and its
``ig_*`` link without ``t``, as the interface document gives them, and the ports
below. ``NUM_STREAMS`` may be
8 to 32, and only the partition can be built at a value other than 8.

.. list-table::
   :header-rows: 1

   * - Ports
     - Width
     - Description
   * - ``clk``, ``rst_n``
     - 1
     - core clock, and the core reset retimed in the spine, active low and
       synchronous to ``clk``
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - 1, 1, 8, 8
     - scan, chains stitched after placement
   * - ``ig_look_valid``, ``ig_look_t``, ``ig_look_sid``, ``ig_look_class``
     - 1, 1, 8, 2
     - a one-cycle pulse with ``t``, ``sid`` and the class of each ``sop`` beat
       taken at the block's pins, passing the stations beside the beats and
       never held; the TLP is looked up and arriving from the next cycle, and
       its beats follow on ``ig_*``. A partition used alone is given
       ``ig_valid && ig_ready && ig_sop``, ``ig_t``, ``ig_sid`` and the class of
       ``ig_hdr`` of the same cycle
   * - ``cfg_valid``, ``cfg_stream``, ``cfg_value``
     - 1, 5, 11
     - a one-cycle pulse with the entry index and bits [10:0] of a ``STREAM``
       write, one write at a time; it acts on ``sop`` beats on the
       ``ig_look_*`` pins from the next cycle, as a verdict does from the third
       cycle after ``vd_valid``
   * - ``cfg_done``, ``cfg_refused``
     - 1, 1
     - the write's answer, a one-cycle pulse three cycles after ``cfg_valid``,
       with ``cfg_refused`` set if it was refused; the next write may come with it
   * - ``cfg_inject``, ``cfg_inject_kind``, ``cfg_inject_beat``
     - 1, 2, 6
     - a one-cycle pulse with the kind and beat index of an ``ECC_INJECT`` write
       whose mask selects the port
   * - ``st_busy``, ``st_trusted_busy``, ``st_failed``, ``st_frozen``
     - ``NUM_STREAMS`` each
     - a bit for each entry, as the read-only bits of ``STREAM``
   * - ``err_valid``, ``err_ready``, ``err_code``, ``err_stream``, ``err_info``
     - 1, 1, 3, 5, 16
     - handshake of the error events, with code, entry index and bits [15:0] as
       the log entry's fields
   * - ``err_lost``
     - 1
     - a pulse for each event dropped
   * - ``cnt_event``
     - 6
     - bit ``k`` a pulse for each event of ``COUNT[k]``

Tagging
~~~~~~~

The ingress tagger looks the stream ID up among the ``NUM_STREAMS`` entries of
the stream table on the ``sop`` beat as it was taken at the block's pins. The
spine copies ``t``, ``sid`` and the header bits of the class (``hdr[126]`` and
``hdr[124:120]``) of each such beat into stations of their own beside the
link's, which never hold them, decodes the class behind the last of them, and
the tagger looks the copy up a cycle after it reaches the partition. Trust, the discard at ingress
and the sequence number therefore follow the table as it stood on the ``sop``
beat at the pins, however long the beat then waits in the link stations or the
skid buffer, and the TLP counts as arriving from its lookup on. The results wait
in arrival order, at most seven, until their ``sop`` beats reach the tag stage.
The commit cycle of a configuration write holds the lookup for that cycle, so
every TLP looked up before it counts for the refusal rules and every later one
sees the written entry. The failed flags that the lookup reads take a fail from
the third cycle after its verdict pins, and a write's own change at once, also
for copies still waiting for their lookup. A TLP is trusted only when its T bit is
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
or completion TLPs, and untrusted TLPs may pass held trusted ones while the stores
have room.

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
discard. For a release winner a discard request of its own queue counts too,
which lets that queue discard its next descriptor ahead of the head (below).
An append and a pop that meet on a one-entry queue are bypassed, so the new
descriptor lands in the head or next register and is never lost.

A head that cannot leave yet, because it waits for the order rules or for room
in the release queue, would hold up a purge behind it. So a queue with no pick in
flight whose next descriptor is eligible for discard requests that discard ahead
of the head. The pick is counted as 3, which stops every other request of the
queue until it is granted or dropped, and its grant pops the next descriptor and
leaves the head in place. The grant register then takes its fields from the next
register. A purge still waits for egress behind two or more descriptors of one
queue that are to leave, since only the next one is looked at.

Granted TLPs go into a four-entry release queue or discard queue by their kind.
Requests of a kind are made, and granted, only while its queue holds two or
fewer. The two places left are for the grant in the grant register and the winner
that level 2 takes in the same cycle, counted whatever their kind, since a group
winner blocked for room never reaches level 2. The read engine takes one TLP at a time and issues one
beat a cycle while the seven-entry egress buffer has credit: the header and the first
payload entry in the first cycle, because the head's first entry is held in
flip-flops, and then each next entry from the link array. The discard engine frees
one entry a cycle without reading the banks and never waits for egress ready
(DR-6). The two engines share the payload's read port, and neither can starve the
other. The read engine has the port first, and a discard that has waited four
cycles takes it, so a purge frees an entry at least every 5 cycles. A TLP costs
the discard engine at most 3 cycles more, one when it has no data and two while
the descriptor free list is full. The arbiter grants a queue that keeps
requesting at least once in 8 x ceil((3 x ``NUM_STREAMS`` + 1) / 8) cycles, 32 at
8 streams, because its group waits for each other group and the queue for the
rest of its group. Adding the 6 cycles from the verdict pins to the first request
and from a grant to the discard engine gives the interface document's 41 cycles
a TLP.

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

A fail may also come before the TLPs that it speaks for, while they wait in the
host bridge. Every fail is therefore noted, and a cycle later, off the verdict's
path, it is compared with the last number of its stream and class. One that is
ahead is kept as that class's pending fail unless the one kept already is further
ahead. It is dropped when the numbers reach its mark, or when the stream is
bound. An equal compare finds the first, since the numbers take every value in
turn. A stream
that enters RUN with a fail pending fails at once. Without this, the stream would
enter RUN, the TLP that the fail spoke for would arrive trusted, and a later pass
would release it.

Outside RUN and while the stream is failed, each live mark that is behind the
last number of its class moves up to it. Otherwise the numbers could run half the
range past a mark that no pass moves, after which the mark looks ahead of them,
and entering RUN would keep it and release the next TLPs unverified. The compare
is registered, to keep it off the path into the marks, and the mark then takes the
last number as it stands a cycle later, which can only be further on. A pass, a
binding or a reset in the compare's cycle cancels that step, so a mark never
moves back. While the stream is frozen only the live mark follows, and the limit
holds.

Configuration changes
~~~~~~~~~~~~~~~~~~~~~

A write to a stream entry reaches the tracker at once and applies to every
``sop`` beat that the tagger looks up after its commit (DR-6). The write is one of the kinds in the interface document
(Stream configuration), which also gives the refusal rules. The tracker takes the
decision from the busy state that the scheduler and the tagger report, and the
spine updates its copy of the table only when the partition accepts the write.

Entering RUN loads each class's live mark with whichever is ahead of the live
mark and the last number assigned. Loading the last number alone would move the
mark back when the engine had already passed TLPs still waiting in the host
bridge, and those TLPs would then be held for ever. Loading the live mark alone
would let verdicts for untrusted TLPs numbered before RUN release new trusted
ones (DR-3). A stream that enters RUN with a fail pending takes its failed flag
and its freeze in the same commit. The commit sees every fail up to its own
cycle, a verdict of that cycle taken ahead of the write, and every number taken
before it, since no lookup runs in the commit's cycle. The marks that the entry
loads a cycle later become its limits. The failure is logged with the pending fail's mark.
Binding clears the pending fails, the failed flag and the freeze, unless the same
write leaves RUN. A stream failed and then bound again, with its lock state left
at RUN, would otherwise stay frozen with limits of 0 and discard every trusted
TLP. Entering RUN is refused only while trusted TLPs of the stream are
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
double-bit errors, refused writes) in a queue that takes up to three events a
cycle and passes one a cycle, and the spine merges the four ports into the
64-entry log, serving them in turn. The queue holds ``NUM_STREAMS - NUM_STREAMS /
4`` events behind its output register (6 at 8 streams), the least that keeps a
failure of every stream on consecutive cycles, with a refused write and a
double-bit error beside it, while all four ports burst at once.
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
       and for the copy of each ``sop`` beat, under each port's pins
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

A ``STREAM`` write is the longest access. From the ``reg_clk`` edge that takes
the request, the core half needs up to 3 ``clk`` cycles to see it and 2 to load
the command, the register file 3 to decode it, the fan-out and the tracker 5 to
take the write and answer, and the register file and bridge 3 more to raise the
acknowledge, 16 in all. The ``reg_clk`` half sees the acknowledge and raises
``reg_ack`` within 4 edges, one of them for a synchronizer edge lost to
metastability. A request raised as soon as ``reg_ack`` falls can wait up to 4
``clk`` and 2 ``reg_clk`` cycles more while the previous acknowledge clears, which
gives the bound of 6 ``reg_clk`` plus 20 ``clk`` cycles in the interface document.
Reads take 10 ``clk`` cycles in the core and other writes 9.

Floorplan
---------

The top is near square, with its width set by the north edge's 5,336 link and
verdict pins. Four partitions stand as mirrored pairs on either side of a
north-south spine: ``u_port0`` north-west and ``u_port1`` south-west, both mirrored
about the y axis, ``u_port2`` south-east and ``u_port3`` north-east. The top has no
horizontal layer over a partition, so every east-west run is in the north strip,
the spine or the channels.

Inside the partition, in the master orientation, the link pins and the ingress
and egress registers are on the west edge, which faces the spine. The boundary
registers stand beside their pins: the egress output entries with the pin mux
and its select registers, the ingress input registers and ``ig_ready``, and the
verdict, configuration, status, error and counter registers. Each port group
(``eg_``, ``ig_``, ``vd_``, ``cfg_``, ``st_``, ``err_``, ``cnt_``) gets a region
that holds the registers and gates between its ports and the first registers
behind them. A region spans its pins' band and is as wide as its cells need at
40% fill, up to 28 um; a larger group takes the full width and the height that
it needs, centred on its pins. The regions are stacked along the edge in pin
order, 3 um in from it, because the port buffers come later and stand between
the regions and the pins. They guide placement only and are released before the
clock tree, so that the hold buffers of the input registers can stand beside
them. On the routed partition the egress group's region is 25.6 um by 63.2 um
and holds 3,142 cells, and the ingress group's is 21.7 um by 64.0 um with 1,981.
The tagger, the
tracker and the scheduler fill the west half, nearest the pins, and the twelve
macros stand in columns against the east edge with their pins facing west. The
header and link store form the column nearest the scheduler. Bank 0 and then bank
1 follow, each in two columns of two ``fakeram_256x128``, one of them over the
bank's ``fakeram_256x64``. Each column has a channel for pin access and the hold
buffers that the macros' inputs need.

Partitions route on M1 to M6, with M1 and M2 rails, M5 and M6 straps and supply
pins on M6. The top routes on M1 to M7, and its grid runs on M8 and M9 and drops
onto the partitions' M6 pins through 0.288 um M7 straps. In the spine and the
north strip the M5 straps reach the mesh through 0.288 um M6 and M7 straps,
since a via stack from M5 to M8 would leave M6 pads wider than the kit allows.
At 0.288 um the kit's via rule makes every V6 a bar across its M7 strap. The
partition's M5 and M6 straps stand 1.38 and 1.593 um from its die's edge on a
5.4 um pitch. With both 0.81 um nearer the edge the top's static drop on VDD at
the partitions read 2.63% against 1.57%, so these places are kept. The
3% static IR-drop budget is split into 2% for the top's grid from its feed
points to the partitions' pins and 1% inside a partition, since the two drops
add.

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
520 um wide, and the height follows at 264 um. The repaired RTL places at
33,600 um2 in the same outline, so the core reaches to one row (0.27 um) inside
the die, 52,039 um2, where the placed cells, taps and macros fill 64.7%. The macro columns are 126, 168 and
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
     - 450 ps input and output, against the mean clock arrival, except as below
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

Each partition port meets its boundary register within a few micrometres of its
pin, so the partition's share of a port path is short and known: clock to
output, the pin mux where there is one, and the port buffer. The budget is the
same for every instance, and it is set by the worst of the four placed contexts
as measured (DR-10): the northern partitions, whose buses run from their edge
stations along the strip and down the spine, are longer than the southern ones.
Every budget counts from the mean clock arrival at that partition's own
registers, so it also carries the spread of clock arrival between the partitions
and the stations.

The top's own link and register ports count from the mean clock arrival at the
top's registers, with the partitions left out, as the top's sign-off and its
timing models count them. Flat timing takes the same reference. The top's hold
repair after routing keeps 40 ps more hold at the registers and clock gates that
its input ports feed, a margin that was set while flat timing still counted the
partitions' registers into the reference.

The top is laid out against a budgeted view of the partition: its slow view
with every budgeted output moved out to the time that its budget leaves the
partition, and every budgeted input given the setup that leaves the outside its
budget. The top then closes its part of each partition path within the budget
in all four contexts, not only within the period. Its sign-off, its views and
flat timing read the real routed views. Flat timing of both routed levels
measures, for each partition port, the time that the path outside takes in each
context. A group's budget is the worst context measured on the top's layouts
against the budgeted view, plus 40 ps for the spread between such layouts (up
to 40 ps on the same partition), rounded up to 10 ps. Where the budget before
was already higher and the partition met it, it stays.

.. list-table::
   :header-rows: 1

   * - Partition ports
     - Budget
     - Worst context measured, on which it rests
   * - ``eg_sop``, ``eg_eop``, ``eg_t``, ``eg_hdr``, ``eg_data``
     - 460 ps
     - 416.9 ps (``eg_data``, ``u_port3``)
   * - ``eg_valid``
     - 510 ps
     - 413.0 ps, ``u_port0``
   * - ``eg_sid``
     - 450 ps
     - 354.2 ps, ``u_port3``
   * - ``ig_ready``
     - 480 ps
     - 431.9 ps, ``u_port3``
   * - link inputs (``ig_*``, ``eg_ready``, ``vd_*``)
     - 500 ps
     - 450.9 ps (``ig_data``, ``u_port0``)
   * - configuration, status, errors, counters
     - 450 ps
     - 363.3 ps (``err_valid``, ``u_port0``)
   * - ``rst_n``
     - 180 ps
     - 132.8 ps, ``u_port3``
   * - ``scan_in``
     - 320 ps
     - 275.0 ps, ``u_port0``
   * - ``scan_out``
     - 400 ps
     - 357.6 ps, ``u_port0``

The partition then has 255.7 ps from its mean clock arrival to its egress pins
(the period less 25 ps of setup uncertainty and the budget), and 215.7 ps from
its link input pins to its registers. The measurements and the figures on the
signed-off layouts are in the run record "Port budgets: boundary registers
beside their pins and budgets by intent".

Verification
------------

The release and purge protocol is model-checked in Murphi: one model of the
messages and one of the scheduler's pipeline with its tables, both at the
smallest size at which requests collide. ``make model`` runs the five runs as the
specification stands, and all five pass.

.. list-table::
   :header-rows: 1

   * - Run
     - States
     - Rules fired
   * - messages, two streams
     - 7,664,410
     - 71,161,436
   * - messages, two classes
     - 3,866,334
     - 31,191,013
   * - pipeline, two streams
     - 1,493,718
     - 5,487,694
   * - pipeline, two classes
     - 1,737,740
     - 5,745,100
   * - pipeline, purge
     - 1,267,252
     - 4,497,618

The models were first run against an earlier version of this plan, and they
found four holes in it. Each is closed by a rule given above.
``make model-original`` still runs the models with that version's rules, where
both message runs release a trusted TLP without a pass and the purge run
deadlocks. The bench has a directed case for each counterexample, and each case
fails on the RTL with its rule taken out.

.. list-table::
   :header-rows: 1

   * - Hole
     - Rule that closes it
     - Bench case
   * - A fail for a bound stream outside RUN, ahead of the TLP it speaks for, was
       only counted, so after RUN entry that TLP arrived trusted and left on a
       later pass.
     - A fail ahead of the numbers is kept, and the stream fails as it enters
       RUN (Verdicts).
     - ``run_entry``: writes 0x321 and 0x521 around a fail for 1, then TLPs 1 and
       2 with ``t`` set and a pass for 2. Two fails out of order follow, of which
       the further one must fail the next entry, and a pass given before a later
       entry must release its TLP at once.
   * - A stream failed, unbound and bound again stayed frozen, and its trusted
       TLPs were discarded with no cause.
     - A binding ends the freeze (Configuration changes).
     - ``rebind``: a failed stream is unbound and bound again with its state left
       at RUN, and four new trusted TLPs leave on their passes.
   * - While a stream was failed or outside RUN its numbers could run half the
       range past its mark, which then looked ahead of them at RUN entry.
     - Marks follow the numbers outside RUN and while failed (Verdicts).
     - ``run_entry`` with ``+wrap``: 32,768 TLPs are numbered outside RUN, and the
       next trusted one must wait for its pass.
   * - A verified head waiting for room in the release queue held up the purge
       of the discards behind it under egress back-pressure.
     - A queue discards its next descriptor ahead of a head that waits (Release
       pipeline).
     - ``purge``: the egress is held, a verified TLP waits at the head of its
       queue (a write on port 0, a completion on port 1) and its stream fails,
       and the nine TLPs behind it must be purged before the egress takes beats
       again.

The case for the marks is not among the twelve runs that sign-off makes. The
numbers are 16 bits wide, so it needs 32,768 TLPs, and the tagger takes at most
one TLP every two cycles. The run with ``+wrap`` is 70,700 cycles long against
5,300 without, while sign-off allows 40 s in Verilator for all twelve runs
together and they already take about 30 s. It runs only by hand, and the mutant
check never sees it, so a mutant that stops the marks following would survive.

The pipeline model also settles one reading of this plan. The room in a grant
queue counts every pick and grant in flight, of either kind (Release pipeline).
Counted by kind instead (``ROOM_BY_KIND``), the purge run overflows the release
queue.

The purge run has four descriptors, so it never holds two descriptors of one
queue that are to leave ahead of one to discard. A discard in that place still
waits for the egress, as the interface document states (Verdicts).

The self-checking testbench is written from the interface document against a
reference model. Its runs are listed in the testbench's own file, and the review
table says which run covers each finding.
