Interface of andover-tog
========================

andover-tog has four identical ports, each with an ingress link from the host
bridge, a verdict input from the IDE engine and an egress link toward the I/O
fabric. A register port on its own clock configures the selective streams and
reads the error log and the counters. This document gives what is seen at these
pins. The plan explains how the block does it.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Pin
     - Direction
     - Description
   * - ``clk``
     - in
     - core clock, 1.35 GHz (740.7 ps); every link and verdict pin is sampled and
       driven on its rising edge
   * - ``rst_n``
     - in
     - core reset, active low, asynchronous assertion
   * - ``reg_clk``
     - in
     - register clock, 250 MHz, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - register-domain reset, active low, asynchronous assertion
   * - ``scan_en``, ``test_mode``
     - in
     - held at 0 in functional operation
   * - ``scan_in[38:0]``, ``scan_out[38:0]``
     - in, out
     - scan chains; chains 0 to 31 run through the partitions (eight each, port
       ``p`` on chains ``8p`` to ``8p+7``), 32 to 37 through the spine's ``clk``
       registers and 38 through its ``reg_clk`` registers

Each reset pin is synchronized into both clock domains. A reset is in effect in a
domain from the moment its pin falls until the second rising edge of that
domain's clock after the pin rises, that edge included. The other domain sees
the pin through flip-flops with no asynchronous clear, so a reset pin must stay
low for longer than one period of the other clock (4 ns for ``rst_n``, 740.7 ps
for ``reg_rst_n``). Every output pin is
driven from a flip-flop, so it shows the reset from the first rising edge of its
own clock after the pin falls. ``reg_clk`` may stop at any time outside a reset,
and an access in flight completes once it runs again.

Reset of the core alone
   Every TLP held in the block is lost, and the stream tables, marks, counters,
   error log, interrupt status and interrupt enables return to their reset values
   (every ``STREAM`` entry reads 0, so every stream is unbound). While the core is
   in reset, every ``ig<p>_ready`` is low and every ``eg<p>_valid`` is low, and
   verdicts are ignored. The register port does not
   accept a new request. A request that was already accepted when the core reset
   began is completed with ``reg_ack`` and read data 0, and a write of it may or
   may not have taken effect. The register port sees the core reset from the
   second or third ``reg_clk`` edge after ``rst_n`` falls, and a request accepted
   before then is completed the same way. The first rising edge of ``clk`` after the reset
   ends may carry a valid ingress beat or a verdict. ``ig<p>_ready`` rises within
   8 cycles, and the register port accepts a request from the first
   ``reg_clk`` edge after its own view of the core reset ends.

Reset of the register domain alone
   The register port forgets any access in flight. The core keeps running, and
   every stream, TLP, mark and log entry is kept. An access that the core had
   already taken up completes inside the core, but its acknowledge is discarded.
   ``reg_ack`` and ``reg_irq`` are low during the reset. A request presented on
   the first ``reg_clk`` edge after the reset ends is accepted, and it is never
   answered by the acknowledge of an earlier access.

Both resets together
   Both of the above.

Links
-----

Every port ``p`` (0 to 3) has an ingress link ``ig<p>_*`` into the block and an
egress link ``eg<p>_*`` out of it, with the same signals.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Description
   * - ``valid``
     - 1
     - a beat is offered
   * - ``ready``
     - 1
     - the receiver takes the beat; a beat moves in a cycle in which both
       ``valid`` and ``ready`` are high
   * - ``sop``
     - 1
     - first beat of a TLP; it carries the header
   * - ``eop``
     - 1
     - last beat of a TLP
   * - ``t``
     - 1
     - ingress: the TLP came from a selective stream with the T bit set; egress:
       the TLP is trusted and was verified
   * - ``sid``
     - 8
     - the selective stream ID
   * - ``hdr``
     - 128
     - the TLP header on the ``sop`` beat, DW0 in bits 127 to 96
   * - ``data``
     - 512
     - 64 bytes of payload

``valid`` must stay high, and every other signal stable, until the beat is taken.
``sop``, ``t``, ``sid`` and ``hdr`` are read only on the ``sop`` beat. A TLP has
data when bit 1 of its Fmt field (``hdr[126]``) is set. Then every beat from the
``sop`` beat to the ``eop`` beat carries data, at most 64 beats. A TLP without
data is one beat with ``sop`` and ``eop`` both set, and its ``data`` is ignored.
Longer TLPs are outside this specification. The gate does not compare the Length
field with the number of beats.

On egress, ``hdr`` is valid on the ``sop`` beat and 0 on the others, ``t`` and
``sid`` are valid on every beat of the TLP, and ``data`` is 0 on the beat of a TLP
without data. ``eg<p>_ready`` may be held low for any time. ``ig<p>_ready`` can
fall in any cycle, also inside a TLP.

Classes
   The class of a TLP comes from Fmt (``hdr[127:125]``) and Type
   (``hdr[124:120]``).

   .. list-table::
      :header-rows: 1

      * - Class
        - Code
        - TLPs
      * - posted
        - 0
        - Type ``00000`` with data (memory write), and Type ``10xxx`` (messages)
      * - non-posted
        - 1
        - every other Type: memory read, I/O, configuration, atomics
      * - completion
        - 2
        - Type ``0101x``

Trust
   A TLP is trusted when ``t`` is set, its ``sid`` matches a bound stream of that
   port and the stream's state is RUN. It is untrusted otherwise. A TLP with
   ``t`` set on a bound stream in RUN whose failed flag is set is discarded at
   ingress and counted, and it still takes its sequence number, because the IDE
   engine counts it. When two entries are bound to one ``sid``, the lower entry
   index is used, for TLPs and verdicts alike. The trust of a TLP is decided from the stream table as it
   stands on its ``sop`` beat.

Sequence numbers
   Every TLP of a bound stream, trusted or not, takes the next 16-bit number of
   its stream and class. The first TLP of each class after the stream is bound
   takes number 1. Numbers wrap from 65535 to 0 and are compared modulo 2^16: a
   is at or below b when (b - a) mod 2^16 is below 2^15. A verdict exactly 2^15
   from the number or mark it is compared with is outside this specification.

Release order
   An untrusted TLP leaves in arrival order among the untrusted TLPs of its port,
   and never waits for a verdict. This holds while the payload buffer (512
   entries) and the header store (256 descriptors) have room. Once held trusted
   TLPs fill either, ingress stops until a verdict frees room, and the TLPs whose
   beats the ingress path already holds (at most 6 beats at ports 0 and 3, and 8
   at ports 1 and 2) wait with it, whatever their trust. A trusted TLP leaves
   when all of these hold:

   * its number is at or below the verified mark of its stream and class;
   * every untrusted TLP of its stream that arrived before it has left;
   * for non-posted and completion TLPs, every posted TLP of its stream that
     arrived before it has left or was discarded.

   Trusted TLPs of one stream and class leave in arrival order. Among TLPs that
   are free to leave in the same cycle the order is free (round robin). Posted
   TLPs never wait for non-posted or completion TLPs, and untrusted TLPs may pass
   held trusted ones. A purge's discard of a posted TLP and the release of a
   later non-posted or completion TLP of its stream may come in either order.

A trusted TLP leaves with ``eg<p>_t`` set. A TLP leaves with exactly its ingress
header, ``sid`` and data, with the two exceptions under Data errors.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Description
   * - ``vd<p>_valid``
     - 1
     - a verdict is present; there is no ready, and one verdict can come every
       cycle
   * - ``vd<p>_pass``
     - 1
     - 1 for a MAC pass, 0 for a fail
   * - ``vd<p>_class``
     - 2
     - class, as coded above; code 3 is ignored and counted as unbound
   * - ``vd<p>_sid``
     - 8
     - the selective stream ID
   * - ``vd<p>_seq``
     - 16
     - the sequence mark up to which the verdict speaks

Each stream and class has a verified mark. A pass moves it forward to
``vd<p>_seq`` and never back. A pass may come before the TLPs that it covers.
While the stream is not in RUN, or its failed flag is set, each TLP that takes a
number also moves the mark of its class up to that number if the mark is behind
it. The mark therefore never falls half the number range behind the numbers,
where it would look ahead of them.

A fail on a bound stream in RUN whose failed flag is clear sets the flag, logs
the failure and freezes the stream: each class keeps its current mark as the
stream's release limit. A frozen stream is purged. Each of its held trusted TLPs
above the limit of its class is discarded, and those at or below it still leave.
A discard does not wait for ``eg<p>_ready`` unless two or more TLPs of its stream
and class that are to leave are held ahead of it. Otherwise a purge discards at
least one payload entry every 5 cycles, plus at most 41 cycles for each TLP of
its stream held or arriving, counted from the failing verdict at the pins or from
the ``reg_ack`` of the write that leaves RUN. Purges that overlap on one port are
counted together. Passes that arrive while the stream is frozen move only the
mark, never the limit, so they release nothing until the stream enters RUN again.

A pass for a bound stream not in RUN moves the mark. A fail for a stream that is
not in RUN, or whose failed flag is already set, is counted and has no other
effect at once. A verdict whose ``sid`` matches no bound stream is counted per
port.

A fail whose ``vd<p>_seq`` is ahead of the last number assigned in its stream and
class speaks for TLPs that have not arrived yet. It is kept, in any state of the
stream, until a TLP of that class takes its number, and of several such fails the
one furthest ahead is kept. A stream that enters RUN while it keeps a fail fails
at once (see Entering RUN), because those TLPs would otherwise arrive trusted and
leave on a later pass. For example, after stream 0x21 is bound in
CONFIG_LOCKED (write 0x321), a fail for number 1 is counted and kept. The write
0x521 then fails the stream as it enters RUN, the TLP numbered 1 is discarded at
ingress when it comes with ``t`` set, and a pass for number 2 releases nothing.

Timing of a verdict
   A verdict takes effect for the TLPs of its stream from the third cycle after
   it is presented at the pins. With no other traffic, the first beat of a TLP
   that the verdict releases appears on ``eg<p>_*`` at most 16 cycles after the
   verdict. A verdict and a TLP of the same stream in one cycle: the verdict
   applies to the TLP as to any held TLP, since the TLP is stored before it is
   eligible.

Stream configuration
--------------------

Each port has ``NUM_STREAMS`` stream entries (8 in this design). An entry has a
stream ID, a bound bit and a lock state.

.. list-table::
   :header-rows: 1

   * - Code
     - Lock state
   * - 0
     - CONFIG_UNLOCKED
   * - 1
     - CONFIG_LOCKED
   * - 2
     - RUN
   * - 3
     - ERROR

A write to an entry is one of these changes, or several at once.

Binding
   A write that sets the bound bit, clears it, or changes the stream ID of a bound
   entry. It is refused while any TLP of the stream is held or arriving. When it
   is accepted, the numbers of all three classes restart (the next TLP of each
   class takes 1), the marks and limits become 0, kept fails are dropped, the
   failed flag clears and the stream is no longer frozen. A write that also leaves
   RUN leaves the stream frozen, with limits of 0.
   Software must bind a stream only while its traffic is stopped, its outstanding
   verdicts have drained and the IDE engine's three sub-stream counts have been
   reset to zero, also after a core reset. The gate cannot see the engine's counts,
   so a stream bound while the engine is already counting will pair the gate's
   numbers with the wrong verdicts.

Entering RUN
   A write that sets the state to RUN while it is another state. It is refused
   while any trusted TLP of the stream is held, being purged or arriving. Untrusted
   TLPs do not block it. When it is accepted, the failed flag clears, the stream is
   no longer frozen, and the mark of each class becomes whichever is ahead of the
   mark and the last number assigned. Verdicts for the untrusted TLPs numbered
   before RUN therefore release nothing new, and a pass that arrived early for TLPs
   still waiting in the host bridge is kept. If the stream keeps a fail (see
   Verdicts), it fails at once instead: the failed flag is set, the stream is
   frozen with the marks just loaded as its limits, and the failure is logged
   with code 1 and the kept fail's mark, that of the lowest class when several
   classes keep one. A write that binds the stream and enters RUN at once has no
   kept fail.

Leaving RUN
   A write that changes the state from RUN to another state. It is always
   accepted and takes effect at once: the stream is frozen and purged as after a
   fail, and the event is logged with its own code. If the failed flag is already
   set, the stream is already frozen, and nothing more is logged. A trusted TLP of
   the stream still arriving when the stream leaves RUN or fails is treated like
   the held ones once its ``eop`` beat is taken: it leaves if its number is at or
   below the limit of its class and is discarded otherwise.

Other writes change the stored state and have no other effect. A write takes
effect for the tagging of TLPs at the next ``sop`` beat, and for verdicts from the
next cycle. A write is taken or refused whole, so a write that both leaves RUN
and rebinds a busy stream is refused. A refused write leaves the entry as it was,
is acknowledged normally and is logged. A configuration write and a TLP of its stream in one cycle: the TLP
is tagged with the old entry when its ``sop`` beat is taken in that cycle, and with
the new one otherwise.

The busy bits of an entry show why a write would be refused: ``busy`` (some TLP of
the stream held or arriving) and ``trusted_busy`` (some trusted TLP held, purged or
arriving). A TLP is arriving from its ``sop`` beat at the pins until it is stored or
discarded at ingress, and held until its last beat has been read toward egress,
after which up to 9 beats of it (11 at ports 1 and 2) can still wait for
``eg<p>_ready``.

Data errors
-----------

Payload beats carry SEC-DED codes. A single-bit error is corrected and counted.
A double-bit error in the first beat of a TLP sets the header's EP bit
(``hdr[110]``) on egress, and the beat's data leaves as read. In a later beat the
header has already left, and the link has no poison signal, so the beat leaves as
read and nothing on the link marks it. Both cases are logged with the port,
stream and payload entry, and if the TLP's stream is bound, in RUN and not
failed, the stream fails as after a MAC fail. That failure is logged once, as the
double-bit error. This is a limit of the link that the gate cannot remove.

Register port
-------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Description
   * - ``reg_req``
     - in
     - request, held high until ``reg_ack`` is seen high
   * - ``reg_we``
     - in
     - 1 for a write
   * - ``reg_addr[31:0]``
     - in
     - byte address, word aligned
   * - ``reg_wdata[31:0]``
     - in
     - write data
   * - ``reg_ack``
     - out
     - acknowledge; stays high until ``reg_req`` is seen low
   * - ``reg_rdata[31:0]``
     - out
     - read data, valid while ``reg_ack`` is high
   * - ``reg_irq``
     - out
     - interrupt, high while any enabled status bit is set

Every register port signal is synchronous to ``reg_clk``. The handshake has four
phases: the controller raises ``reg_req`` with ``reg_we``, ``reg_addr`` and
``reg_wdata`` stable, the block raises ``reg_ack``, the controller lowers
``reg_req`` and the block lowers ``reg_ack``. The next request may be raised once
``reg_ack`` is seen low. An access takes at most 6 ``reg_clk`` cycles plus 20
``clk`` cycles, from the first ``reg_clk`` edge that samples ``reg_req`` high to the
edge that raises ``reg_ack``. Reads of unmapped addresses return 0 and writes to
them are acknowledged and ignored.

Registers
   Addresses are byte addresses. Port ``p`` has its block at ``0x1000 * (p + 1)``.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
   * - ``0x0000``
     - ``ID``
     - RO
     - ``0x544F4701``
   * - ``0x0004``
     - ``PARAMS``
     - RO
     - [7:0] ``NUM_STREAMS``, [11:8] number of ports (4)
   * - ``0x0008``
     - ``IRQ_STATUS``
     - RW1C
     - sticky: [0] stream failure, [1] purge on leaving RUN, [2] double-bit error,
       [3] refused write, [4] log overflow
   * - ``0x000C``
     - ``IRQ_ENABLE``
     - RW
     - one enable for each status bit
   * - ``0x0010``
     - ``LOG_STATUS``
     - RO
     - [6:0] entries in the log (0 to 64), [31:16] events lost while the log was
       full, saturating
   * - ``0x0014``
     - ``LOG_HEAD``
     - RO
     - the oldest log entry, or 0 when the log is empty
   * - ``0x0018``
     - ``LOG_POP``
     - WO
     - a write of any value removes the oldest entry
   * - ``0x001C``
     - ``ECC_INJECT``
     - WO
     - test aid: [3:0] port mask, [5:4] kind (1 single-bit, 2 double-bit),
       [11:6] beat index ``k``; each selected port flips bit 0 (``data[0]``,
       single) or bits 0 and 1 (``data[1:0]``, double) of beat ``k`` of the next
       TLP with data that its payload buffer stores after the write takes effect
       (a TLP discarded at ingress is not stored); the arm is dropped if that TLP
       has ``k`` beats or fewer, kinds 0 and 3 drop the arm, and a later write
       replaces an unused arm
   * - ``base + 4 * i``
     - ``STREAM[i]``
     - RW
     - [7:0] stream ID, [8] bound, [10:9] lock state; read only: [16] busy,
       [17] trusted_busy, [18] failed, [19] frozen; for ``i`` below ``NUM_STREAMS``
   * - ``base + 0x400 + 4 * k``
     - ``COUNT[k]``
     - RO, write clears
     - 32-bit counters, wrapping: 0 verdicts for no bound stream, 1 fails only
       counted, 2 corrected single-bit errors, 3 trusted TLPs discarded at
       ingress, 4 TLPs sent on egress, trusted or not, 5 TLPs discarded by
       purges

Bits not listed read 0, and writes to them are ignored. A counter can run ahead of
or behind its event at the pins while the event's TLP is still in the block, and
every counter is exact once the port holds no TLP. An access to a ``STREAM`` entry
is acknowledged after the port's partition has taken or refused it.
``IRQ_STATUS`` bits are set by the events that the log records, also while the
log is full. A status bit set and cleared in one cycle stays set.

Error log
   The log holds 64 entries. It records stream failures, purges on leaving RUN,
   double-bit errors and refused writes, in the order in which the spine takes
   them from the ports. When it is full, each further event is counted in
   ``LOG_STATUS`` instead. Events that are only counted never enter the log.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [31:29]
     - code: 1 stream failure, 2 purge on leaving RUN, 3 double-bit error,
       4 refused write
   * - [28:27]
     - port
   * - [26:22]
     - stream entry index
   * - [21:16]
     - 0
   * - [15:0]
     - code 1: the failing verdict's mark; code 2: 0; code 3: payload entry
       (bank in bit 8); code 4: the refused write's bits [10:0]

A double-bit error in a TLP of an unbound stream is logged with stream index 0.
