Interface
=========

Rajkot-RXM is seen from outside through six interfaces: the MAC stream that
brings frames, the host write port that stores payload, the command port that
posts and removes receives, the event port that reports what happened, the
register port, and the test port. This chapter gives everything that is seen
at those ports, enough to verify the block from it. All numbers are given once,
here, and the testbench and the reference model use these values.

Byte ``k`` of a 256-bit bus is bits ``8k+7`` to ``8k``. Multi-byte fields are
little-endian. A field marked reserved is driven as zero by the block and
ignored by it when it is an input.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 6 8 12 56

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 937.5 MHz
   * - ``rst_core_n``
     - in
     - 1
     -
     - core reset, active low, asynchronous to both clocks
   * - ``clk_reg``
     - in
     - 1
     -
     - register port clock, 250 MHz, asynchronous to ``clk_core``
   * - ``rst_reg_n``
     - in
     - 1
     -
     - register port reset, active low, asynchronous
   * - ``mac_tvalid``
     - in
     - 1
     - core
     - beat valid; the stream has no ready
   * - ``mac_tdata``
     - in
     - 256
     - core
     - beat data
   * - ``mac_tkeep``
     - in
     - 32
     - core
     - byte enables; all ones except on the last beat
   * - ``mac_tlast``
     - in
     - 1
     - core
     - last beat of a frame
   * - ``mac_tuser``
     - in
     - 1
     - core
     - late error, valid with ``mac_tlast``
   * - ``host_awvalid``, ``host_awready``
     - out, in
     - 1, 1
     - core
     - AXI4 write address handshake
   * - ``host_awaddr``
     - out
     - 64
     - core
     - burst address; bits 63 to 40 are zero
   * - ``host_awlen``
     - out
     - 8
     - core
     - beats in the burst minus one, 0 to 3
   * - ``host_wvalid``, ``host_wready``
     - out, in
     - 1, 1
     - core
     - AXI4 write data handshake
   * - ``host_wdata``
     - out
     - 256
     - core
     - write data
   * - ``host_wstrb``
     - out
     - 32
     - core
     - byte strobes
   * - ``host_wlast``
     - out
     - 1
     - core
     - last beat of a burst
   * - ``host_bvalid``, ``host_bready``
     - in, out
     - 1, 1
     - core
     - AXI4 write response handshake
   * - ``host_bresp``
     - in
     - 2
     - core
     - write response, 0 is OKAY
   * - ``cmd_valid``, ``cmd_ready``
     - in, out
     - 1, 1
     - core
     - command handshake
   * - ``cmd_data``
     - in
     - 128
     - core
     - command word
   * - ``evt_valid``, ``evt_ready``
     - out, in
     - 1, 1
     - core
     - event handshake
   * - ``evt_data``
     - out
     - 128
     - core
     - event word
   * - ``reg_req``, ``reg_write``
     - in
     - 1, 1
     - reg
     - register request and direction
   * - ``reg_addr``
     - in
     - 10
     - reg
     - register word address
   * - ``reg_wdata``
     - in
     - 32
     - reg
     - write data
   * - ``reg_ack``
     - out
     - 1
     - reg
     - one-cycle acknowledge
   * - ``reg_rdata``
     - out
     - 32
     - reg
     - read data, valid with ``reg_ack``
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     -
     - scan shift enable and test mode; both 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     -
     - scan chains 0 to 6 on ``clk_core``, chain 7 on ``clk_reg``

The host write port carries only the write channels. AWSIZE is 32 bytes,
AWBURST is INCR, and AWID, WID and BID are zero. These are not ports and the
top ties them (see the integration notes).

Receives and messages
---------------------

A *receive* is posted by an append command. It holds match bits ``M`` (64),
ignore bits ``I`` (64), a source ``S`` (16), the flags *any source* and *use
once*, a buffer address ``A`` (40 bits, byte address) and a remaining length
``R`` (24 bits, bytes). Its place in posting order is a 45-bit posting
sequence ``Q``. Each posted append takes the next value at its post; an append
answered CLAIMED or refused takes none.

A *message* arrives as one frame on the MAC stream. Its header gives a source
``s``, match bits ``m``, a payload length ``n`` in bytes and a 16-bit message
id.

A message matches a receive when both hold:

* ``S == s``, or the receive has *any source* set
* ``((m ^ M) & ~I) == 0``

Among the receives that a message matches and that are visible and not pending,
the one with the oldest posting sequence wins. Sequence ``a`` is older than
``b`` when ``(b - a) mod 2^45`` lies in ``1`` to ``2^44 - 1``. A receive is
visible from the end of its append search (see Append) and pending while a
message that it won is in flight.

If the message matches nothing, it becomes *unexpected*. Its header is kept in
the unexpected list and its payload in the overflow buffer until an append
claims it.

Payload placement
~~~~~~~~~~~~~~~~~

Payload byte ``k`` of a matched message is written to host address ``A + k``
for ``k`` below ``min(n, R)``. Bytes at and beyond ``R`` are not written, and
the completion reports status TRUNCATED. A message with ``min(n, R) = 0``
writes nothing and completes after its commit.

At commit, a use-once receive is removed. A receive without *use once* is a
managed-offset receive: it stays posted with ``A`` advanced and ``R`` reduced
by the bytes written, and keeps its posting sequence. At an abort nothing is
written back, so the receive keeps its address, its length and its place in
posting order.

Bursts
~~~~~~

Each write burst has one to four beats, never crosses a 4 KB boundary, and
covers only beats that the block holds already. Beats are 32-byte aligned, and
``host_wstrb`` marks exactly the payload bytes. Bursts leave in address order
for one message. An AW is issued when it enters the block's AW queue, which
holds up to two bursts behind the one presented on ``host_awvalid``. Every
issued AW is presented and all its W beats are sent, even if the message aborts
first. The data then lands in the buffer, and no completion is posted. W beats
may be presented before or after their AW; the block never waits for
``host_wready`` before raising ``host_awvalid``.

At most 32 issued bursts wait for their write responses. A further AW waits as
it does while ``host_awready`` is low. ``host_bready`` is high except while the
core is in reset or initialising. A response other than OKAY does not stop
anything. It sets the status of the message's completion to HOST_ERROR.

MAC stream
----------

A frame is at least two beats. Beat 0 is the header. The payload starts at
byte 0 of beat 1, and the CRC-32 of the payload follows its last byte directly.
The frame therefore has ``1 + ceil((n + 4) / 32)`` beats, the last one with
``mac_tlast`` set and ``mac_tkeep`` holding ones for the bytes up to the last
CRC byte. Every other beat has ``mac_tkeep`` all ones. Beats of one frame need
not be on consecutive cycles.

.. list-table:: Header beat
   :header-rows: 1
   :widths: 20 20 60

   * - bytes
     - field
     - meaning
   * - 0 to 1
     - source
     - sending process
   * - 2 to 3
     - message id
     - transport's identifier, returned in abort notices and unexpected notices
   * - 4 to 7
     - reserved
     -
   * - 8 to 15
     - match bits
     - compared with the receives' match bits
   * - 16 to 18
     - length
     - payload bytes ``n``, 0 to 16,777,215
   * - 19 to 31
     - reserved
     -

The CRC is CRC-32 as in Ethernet (polynomial 0x04C11DB7, reflected, initial
value and final XOR 0xFFFFFFFF) over the ``n`` payload bytes, stored with its
least significant byte first.

A message is aborted when any of these holds:

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - cause
     - reason code
     - condition
   * - MAC error
     - 1
     - ``mac_tuser`` set on the last beat
   * - CRC
     - 2
     - the CRC does not check
   * - length
     - 3
     - ``mac_tlast`` comes on another beat than the length requires, or the last
       beat's ``mac_tkeep`` is not the one the length requires. The CRC is
       taken from the bytes that the length places, whether ``mac_tkeep``
       keeps them or not.
   * - resource
     - 4
     - no tracker slot, no room in the unexpected list or the overflow buffer
       (below), or a payload beat found no room in the write FIFO (see
       Ordering)

The unexpected list has room for 256 messages and the overflow buffer for 512
beats. A message of ``n`` bytes takes ``ceil(n/32)`` beats. A message that
matches nothing is listed when the list has a free entry and at least its beats
are free, and is otherwise aborted with reason 4. An entry or a beat that is
given back can be taken by any later message. A frame of one or two beats that
fails (MAC error, CRC or length) takes neither, since its failure is known
before the lookup of its header ends. An
aborted message gives its entry and beats back in the cycle after its abort is
decided. A claimed message gives its beats back one a cycle as its drain walks
them, and its entry when the claim unlinks it.

A frame that runs past its expected last beat is ended there. Its CRC is
checked at that beat, its ``mac_tuser`` is never seen, and its further beats up
to ``mac_tlast`` are discarded. A frame that ends short has no CRC position, so
it is aborted for MAC error when ``mac_tuser`` is set and for length otherwise.
When several causes hold, the lowest reason code is reported. An aborted message posts no
completion, writes nothing back and leaves the receive it matched as it was,
and an abort notice is posted. A notice that finds the event FIFO full is
dropped and counted in ``CNT_NOTICE_DROPPED``.

The commit or abort of a message is decided at most four cycles after its last
beat reached the port (four for a two-beat frame, three for a three-beat frame
and two for longer ones), and at the latest in the cycle in which the next
header reaches M2.

Frames are dropped whole, and counted in ``CNT_DROPPED_FRAMES``, when their
header beat arrives before the core is ready or while ``CONTROL.rx_enable`` is
0. A frame whose header beat comes while ``rst_core_n`` is low or in the first
three ``clk_core`` edges after it rises may go uncounted.

Command port
------------

A command transfer takes place in a cycle with ``cmd_valid`` and ``cmd_ready``
both high. An append is two transfers in a row. No other command is taken
between them, and ``cmd_ready`` may be low between them. Commands are carried
out in order, and each gets exactly one reply event, in command order.
``cmd_ready`` is low while the core is in reset or initialising.

.. list-table:: First transfer (every command)
   :header-rows: 1
   :widths: 20 20 60

   * - bits
     - field
     - meaning
   * - 3:0
     - opcode
     - 1 append, 2 unlink; other values are answered with a command error
   * - 4
     - use once
     - append only
   * - 5
     - any source
     - append only
   * - 7:6
     - reserved
     -
   * - 15:8
     - tag
     - returned in the reply
   * - 31:16
     - source
     - append: ``S``
   * - 95:32
     - match bits
     - append: ``M``
   * - 27:16
     - handle
     - unlink: the receive to remove (overlaps the source field)
   * - 127:96
     - reserved
     -

.. list-table:: Second transfer of an append
   :header-rows: 1
   :widths: 20 20 60

   * - bits
     - field
     - meaning
   * - 63:0
     - ignore bits
     - ``I``; zero for an exact receive
   * - 103:64
     - address
     - ``A``
   * - 127:104
     - length
     - ``R``

Handles
~~~~~~~

A handle is 12 bits. It names where a receive lives, or which append claimed an
unexpected message.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - bits 11:10
     - meaning of bits 9:0
   * - 00
     - table entry: set in bits 9:2, way in bits 1:0
   * - 01
     - wildcard list entry: index in bits 3:0, below ``WILDCARD_DEPTH`` (4),
       bits 9:4 zero
   * - 10
     - claimed by an append: the append's tag in bits 7:0

A handle of any other form names no receive.

Append
~~~~~~

An exact receive (``I == 0``) goes to the table at the set that the hash of
``M`` selects, in a way that is neither valid, pending nor reserved. When its
set has no such way, or when ``I`` is not zero, the receive goes to the
wildcard list. When that is full too, the append is refused with REFUSED_FULL.
An append that would make the span between the oldest live posting sequence
and the new one reach ``2^44`` is refused with REFUSED_SPAN. A refused append
changes nothing. Refusals are counted in ``CNT_APPEND_REFUSED``.

Before a receive is placed, the append searches the unexpected list from the
oldest entry for the first unclaimed message that matches it:

* A committed message is claimed. Its payload is copied from the overflow
  buffer to ``A`` with the same placement and truncation rules as a matched
  message, and a completion with handle ``10`` and the append's tag follows.
  A use-once receive is then consumed, and the reply is CLAIMED. A
  managed-offset receive continues the search with its advanced address and
  reduced length, claiming further messages in list order, and is placed when
  the search ends (reply POSTED).
* A message that is still arriving holds the search at its entry until it
  ends. On commit it is claimed as above. On abort its entry is dropped and the
  search goes on.

A receive is invisible to lookups until its search has ended. Messages whose
headers arrive during the search are matched without it and become unexpected,
so the search finds them. Headers that are already past the table lookup when
the search ends are compared with the receive directly, and such a message is
claimed like a list entry. The receive is visible to every header that reaches
the lookup after that.

Unlink
~~~~~~

An unlink removes the receive that its handle names. The reply is UNLINKED,
and it is posted only when no write of any message that this receive matched,
committed or aborted, is still waiting for its response. After an UNLINKED
reply the block never writes that buffer again.

If the receive is pending, or is taken by a message whose header was already
in the lookup when the unlink removed it, the unlink waits for that message's
commit or abort. After the commit of a use-once receive the reply is
NOT_FOUND, because the receive was consumed. Otherwise the unlink is then
carried out. An unlink whose handle names no posted receive is answered
NOT_FOUND.

Event port
----------

An event transfer takes place in a cycle with ``evt_valid`` and ``evt_ready``
both high. ``evt_data`` is stable while ``evt_valid`` is high and
``evt_ready`` low. Bits 3:0 give the type. Fields not listed are zero.

.. list-table:: Event types
   :header-rows: 1
   :widths: 10 22 68

   * - type
     - name
     - posted when
   * - 1
     - append reply
     - an append has ended
   * - 2
     - unlink reply
     - an unlink has ended
   * - 3
     - completion
     - a committed message, or a claimed unexpected message, has all its write
       responses
   * - 4
     - unexpected notice
     - an unexpected message has committed
   * - 5
     - abort notice
     - a message was aborted
   * - 6
     - command error
     - a command had an unknown opcode

.. list-table:: Replies (types 1, 2 and 6)
   :header-rows: 1
   :widths: 20 20 60

   * - bits
     - field
     - values
   * - 7:4
     - status
     - append: 0 POSTED, 1 CLAIMED, 2 REFUSED_FULL, 3 REFUSED_SPAN;
       unlink: 0 UNLINKED, 1 NOT_FOUND
   * - 15:8
     - tag
     - the command's tag
   * - 27:16
     - handle
     - append POSTED: the receive's handle; unlink: the command's handle

.. list-table:: Completion (type 3)
   :header-rows: 1
   :widths: 20 20 60

   * - bits
     - field
     - values
   * - 7:4
     - status
     - 0 OK, 1 HOST_ERROR, 2 TRUNCATED (HOST_ERROR wins)
   * - 19:8
     - handle
     - the receive, or ``10`` and the claiming append's tag
   * - 43:20
     - length
     - bytes written
   * - 59:44
     - source
     - the message's source
   * - 123:60
     - match bits
     - the message's match bits
   * - 124
     - unexpected
     - 1 when the payload came from the overflow buffer

.. list-table:: Notices (types 4 and 5)
   :header-rows: 1
   :widths: 20 20 60

   * - bits
     - field
     - values
   * - 7:4
     - reason
     - abort notice: the reason code; 0 for an unexpected notice
   * - 23:8
     - message id
     - from the header
   * - 39:24
     - source
     -
   * - 63:40
     - length
     - ``n`` from the header
   * - 127:64
     - match bits
     -

The event FIFO holds 16 events. Replies and completions wait for room, and
notices are dropped when it is full. Replies come in command order. Otherwise
the order between events of different kinds is free, except that a message's
completion or abort notice follows its unexpected notice, and the completion of
a claimed message may come before or after the reply of the append that
claimed it. Completions of different messages, and notices of different
messages, may come in any order.

Register port
-------------

The requester raises ``reg_req`` with ``reg_write``, ``reg_addr`` and
``reg_wdata`` stable, and holds them until it samples ``reg_ack`` high.
``reg_ack`` is high for exactly one ``clk_reg`` cycle, with ``reg_rdata``
valid in that cycle for a read. The requester lowers ``reg_req`` in the next
cycle and keeps it low for at least one cycle before the next request. An
access is acknowledged within 12 ``clk_reg`` cycles at the rated clock
frequencies, except across a core reset (see Reset). Reads have no side
effects. Unmapped addresses read as zero and ignore writes.

.. list-table:: Registers (word addresses)
   :header-rows: 1
   :widths: 10 22 8 60

   * - address
     - name
     - access
     - content
   * - 0x000
     - ``ID``
     - RO
     - 0x52584D01
   * - 0x001
     - ``CONTROL``
     - RW
     - bit 0 ``rx_enable``, reset 1
   * - 0x002
     - ``HASH_SEED``
     - RW
     - bits 7:0, reset 0; a write is carried out only while ``STATUS.empty``
       is set, otherwise it is ignored and ``STATUS.seed_rejected`` is set
   * - 0x003
     - ``STATUS``
     - RO, W1C
     - bit 0 ``empty`` (no receive posted and no append under way), bit 1
       ``seed_rejected``, bit 2 ``seq_rejected``, bit 3 ``ready`` (core out
       of reset and initialised); writing 1 clears bits 1 and 2
   * - 0x004
     - ``SEQ_LOAD_LO``
     - RW
     - bits 31:0 of the value to load
   * - 0x005
     - ``SEQ_LOAD_HI``
     - RW
     - bits 44:32 in bits 12:0; the write loads ``{SEQ_LOAD_HI, SEQ_LOAD_LO}``
       into the posting sequence counter while ``STATUS.empty`` is set,
       otherwise it sets ``STATUS.seq_rejected``
   * - 0x006
     - ``SEQ_LO``
     - RO
     - next posting sequence, bits 31:0
   * - 0x007
     - ``SEQ_HI``
     - RO
     - next posting sequence, bits 44:32
   * - 0x010
     - ``CNT_FRAMES``
     - RO
     - frames whose header was taken
   * - 0x011
     - ``CNT_MATCHED``
     - RO
     - messages committed to a receive
   * - 0x012
     - ``CNT_UNEXPECTED``
     - RO
     - messages committed to the unexpected list
   * - 0x013
     - ``CNT_ABORT_MAC``
     - RO
     - aborts for reason 1
   * - 0x014
     - ``CNT_ABORT_CRC``
     - RO
     - aborts for reason 2
   * - 0x015
     - ``CNT_ABORT_LENGTH``
     - RO
     - aborts for reason 3
   * - 0x016
     - ``CNT_ABORT_RESOURCE``
     - RO
     - aborts for reason 4
   * - 0x017
     - ``CNT_NOTICE_DROPPED``
     - RO
     - abort and unexpected notices dropped for a full event FIFO
   * - 0x018
     - ``CNT_APPEND_REFUSED``
     - RO
     - appends refused
   * - 0x019
     - ``CNT_DROPPED_FRAMES``
     - RO
     - frames dropped whole

Counters are 32 bits, wrap, and are cleared only by the core reset. The hash of
a set is the XOR of the eight bytes of the match bits and ``HASH_SEED``.

Reset
-----

Both resets are asynchronous at the pins and are synchronised inside, each in
its own clock domain.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - reset
     - minimum low time
     - effect
   * - ``rst_core_n``
     - 8 ``clk_core`` cycles
     - Clears all core state: the table, the wildcard list, the unexpected list,
       the tracker, the event FIFO, the posting sequence (0), the counters and
       the registers. ``host_awvalid``, ``host_wvalid``, ``host_bready``,
       ``evt_valid`` and ``cmd_ready`` are low. MAC beats are ignored. The
       reset takes effect at the third ``clk_core`` edge after ``rst_core_n``
       falls. A register access that the core has not carried out by then is
       carried out after the core is ready and acknowledged then. The effect
       of one carried out earlier is cleared by the reset. Its acknowledge
       comes up to 4 ``clk_reg`` cycles after ``rst_core_n`` falls, unless the
       reset clears it before ``clk_reg`` samples it, and the access is then
       carried out again after the core is ready and acknowledged then.
   * - ``rst_reg_n``
     - 4 ``clk_reg`` cycles
     - Clears the register side of the bridge. ``reg_ack`` is low and a
       request is ignored. Traffic, commands and events go on.

The SRAM contents are not cleared, since nothing reads an entry that was not
written after the reset.

After ``rst_core_n`` rises, the core is ready from the 8th rising edge of
``clk_core`` on (``STATUS.ready``). A frame whose header beat arrives at that
edge or later is taken, and ``cmd_ready`` may be high from that edge. A
frame whose header beat comes earlier is dropped whole. After ``rst_reg_n``
rises, a request is taken from the 4th rising edge of ``clk_reg`` on.

``clk_reg`` may stop while no register access is in progress, since traffic,
commands and events do not need it. ``rst_reg_n`` is applied with ``clk_reg``
running.

The host and the MAC are reset together with ``rst_core_n``, since an AXI4
burst cannot be abandoned (see the integration notes).

Ordering where requests meet
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - requests
     - outcome
   * - lookup against append
     - A receive takes part in lookups of headers that reach the table lookup
       after its search ended. An earlier header that matches it and goes to
       the unexpected list is claimed by the append. Whether a given header
       meets the receive in the table or in the list depends on timing, and
       either is correct; the message is delivered once, in posting order.
   * - two messages, one receive
     - Messages are matched in arrival order. A managed-offset receive gives
       each message the address left by the previous one's commit, even when
       the next header was looked up before that commit.
   * - lookup against unlink
     - An unlink of a receive that is not pending removes it at once. A header
       that reaches the lookup later does not see it, and a header already in
       the lookup can still take it. An unlink of a receive that a message
       holds waits for the message's end (see Unlink).
   * - append against a pending receive's way
     - An append never takes a way that is pending or reserved.
   * - drain against cut-through
     - A claimed message's copy and matched messages share the host port.
       Matched messages have priority at every burst boundary. Either can
       delay the other; neither is reordered within itself.
   * - write FIFO full
     - A payload beat of a matched message reserves room in the 16-beat write
       FIFO when it arrives, two places for the last beat of a message. A beat that finds no room aborts its message with
       reason 4. Beats already under an AW are still sent.
   * - seed write against traffic
     - Carried out only while the table and the wildcard list are empty, so it
       never moves a posted receive. A write that meets an append is carried
       out ahead of it, and the receive is placed with the new seed, or it is
       rejected. Messages in flight are matched with the seed that was in
       force at their lookup.
   * - sequence load against traffic
     - Carried out only while the table and the wildcard list are empty. A
       load that meets an append is made ahead of the append's post, or it is
       rejected and sets ``STATUS.seq_rejected``.
   * - register write against a core reset
     - The outcome is given under Reset. Every register write has the same
       effect when it is carried out twice.

Test port
---------

In test mode (``test_mode`` = 1) the SRAM enables are held off and the clock
gates pass the clock. With ``scan_en`` = 1, every flop shifts on its chain at
up to 100 MHz. The chains invert (the scan flop has only an inverted output):
a bit shifted in appears inverted at ``scan_out`` after an odd number of
stages. The chain lengths and orders are in the flow's scan report.

Throughput and latency
----------------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - figure
     - target
     - measured as
   * - headers per 1000 cycles
     - at least 500
     - the sustained rate, 1000 x (headers - 1) / (cycles from the first to
       the last header), over 1,000 back-to-back two-beat matching messages
       with host and event ports always ready, counted when all 1,000
       messages complete and the delay from header to completion does not
       grow
   * - W beats per 1000 cycles
     - at least 1000
     - host W beats in 1000 cycles inside one message of more than 1,100
       payload beats
   * - first write latency
     - at most 12 cycles
     - from a header beat at ``mac_*`` to that message's first W beat
       accepted at ``host_*``, without contention
