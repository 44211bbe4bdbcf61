Rajkot-RXM specification
========================

Rajkot-RXM is the receive matcher of a 200 Gb/s fabric NIC. It takes frames
from the MAC on a 256-bit stream, matches each message header against the
posted receives in MPI order, and writes the payload cut-through into the host
buffer over a 256-bit AXI4 write port. Messages that match nothing are kept in
an unexpected list and an overflow buffer until a later append claims them.
The block is one flat level in ASAP7 at 937.5 MHz, with about 151,000 cells
(27,300 of them flops) and 12 SRAMs. Revision A0 is implemented and signed off first; revision B0 is a
hold and transition ECO on the routed A0 database.

What is seen at the ports is specified in :doc:`interface`. This chapter
describes how the block is built: the units, the match pipeline, the memories,
clocking, reset, test, floorplan and power, and derives the main sizes and
margins.

Sizes and rates
---------------

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - quantity
     - value
     - derivation
   * - core clock
     - 937.5 MHz
     - 200 Gb/s over 256 bits is 781.25 MHz; 20% is added for the extra beat
       that byte alignment creates at the end of a message
   * - SDC period
     - 1066.6 ps
     - 1 / 937.5 MHz, rounded down
   * - header rate
     - 1 per 2 cycles
     - a frame is at least two beats
   * - payload rate
     - 1 beat per cycle
     - one MAC beat per cycle, no backpressure
   * - first write latency
     - 9 cycles planned, 12 allowed
     - see the match pipeline
   * - table
     - 256 sets of 4 ways
     - one 256-word SRAM per way; hash of 8 bits
   * - wildcard list
     - ``WILDCARD_DEPTH`` = 4 entries
     - 8 planned, 4 to 12 accepted; 4 is nearest the planned cell count after
       the first synthesis (run S1); capacity only
   * - size after synthesis
     - about 151,000 cells, 27,300 flops
     - the first estimate of about 52,000 cells and 13,000 flops left out the
       write FIFO (16 entries of 329 bits, about 31,000 cells), the tracker
       slots (about 22,000), the flag arrays of the unexpected list (about
       16,000) and the valid bits of the table (about 34,000 with the wildcard
       list), as measured in run S1, and the links of the overflow beats
       (about 33,000 with their two read ports, commit 65d868f); the
       specification's cell setting of 104,000 holds synthesis to 1.5 times
       that, 156,000 cells
   * - posting sequence
     - 45 bits
     - at one append every two cycles, a live span of ``2^44`` takes 10.4 hours
       of appends to reach
   * - unexpected list
     - 256 headers
     - two 256x64 SRAMs; a free entry is used again wherever it lies
   * - overflow buffer
     - 512 beats, 16 KB
     - two 256x256 SRAMs, banks interleaved by beat address; a free beat is
       used again wherever it lies, through a 9-bit link per beat in flops
   * - tracker slots
     - 16
     - a slot lives from the lookup (for a drain, from the claim) to the last
       write response, and until its event enters the one-event register
       ahead of the event FIFO or, for a notice, is dropped
   * - event FIFO
     - 16 events
     -
   * - write FIFO
     - 16 beats
     - one beat a cycle with a host that is always ready uses at most 10
       reservations; the rest absorbs short host stalls
   * - delay line
     - 3 stages, plus one input stage in the payload unit
     - beats wait for the lookup result, which leaves M2 in cycle 5

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - unit
     - function
   * - ``rxm_ingress``
     - MAC port registers, framing, header parse, length and ``mac_tkeep``
       checks, CRC-32 (``rxm_crc32``), frame drop while the core is not ready
   * - ``rxm_crc32``
     - CRC-32 over up to 32 payload bytes a cycle, pipelined
   * - ``rxm_delay``
     - payload delay line that holds beats until the lookup result is known
   * - ``rxm_match``
     - hash, tag and descriptor SRAMs, valid bits, way compares, age select,
       pending marks, commit and append bypass registers, SRAM write queue
   * - ``rxm_wildcard``
     - ``WILDCARD_DEPTH`` receives in flops, masked compares, age matrix
   * - ``rxm_command``
     - command decode, posting sequence, span rule, append placement and search,
       unlink, replies
   * - ``rxm_tracker``
     - in-flight slots, commit and abort, write-back, completions, notices
   * - ``rxm_unexpected``
     - unexpected list, overflow buffer, append search, drain
   * - ``rxm_payload``
     - write FIFO reservation, aligner, write FIFO, AW and B accounting, drains
   * - ``rxm_event``
     - event FIFO
   * - ``rxm_regs``
     - registers, counters, core ready
   * - ``rxm_reg_bridge``
     - four-phase request and acknowledge between ``clk_reg`` and ``clk_core``
   * - wrappers
     - ``rxm_sram_256x128``, ``rxm_sram_256x64``, ``rxm_sram_256x256``,
       ``rxm_clock_gate``, ``rxm_sync``, ``rxm_reset_sync``

Match pipeline
--------------

Cycles count from the header beat at the MAC port.

.. list-table::
   :header-rows: 1
   :widths: 10 10 80

   * - cycle
     - stage
     - work
   * - 0
     - port
     - header beat captured in the port registers
   * - 1
     - P1
     - fields extracted, set hash, wildcard compares start
   * - 2
     - M0
     - set address to the four tag and four descriptor SRAMs
   * - 3
     - M1
     - SRAM read, way compares beside each SRAM, age compares, pending compare
   * - 4
     - M2
     - winner selected and marked pending, descriptor taken with the commit
       bypass, or an unexpected entry allocated
   * - 5
     - 
     - lookup result registered out of M2 to the tracker and the payload
       unit; host address, shift amount
   * - 6 to 8
     - 
     - aligner, write FIFO, AW, W output register

The match loop runs from the M1 compares through the select to the pending
mark, and a header two cycles later sees the mark. The loop is fixed at two
cycles.

A frame's end leaves ingress with its reason in L+2, two cycles after the
cycle L in which its last beat is at the MAC port. The reason covers the MAC error, the CRC and length checks, and every
write FIFO reservation of the message's beats, since the last beat reserves
its room in L+1. The tracker decides the commit or abort once it holds both
the end and the lookup result, which leaves M2 registered in cycle 5.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - frame
     - lookup result at the tracker
     - commit or abort decided
   * - two beats
     - L+4
     - L+4
   * - three beats
     - L+3
     - L+3
   * - four beats or more
     - L+2 or earlier
     - L+2

The decision drives the valid bits, the pending marks and the write queue in
its own cycle, and they hold the outcome from the next cycle on. A two-beat
frame is decided at L+4, the cycle in which the next header at minimum spacing
compares the pending marks in M1. That header reaches M2 at L+5 and sees the
outcome, because the end of a two-beat frame is known when the frame itself is
in M2 at L+3, and M2 applies it there. Such a message sets a pending mark only
on a use-once receive that it consumes, and the mark stands for the consumed
receive until the valid bit is cleared at the end of L+4. After an abort the
receive stays free. After a commit to a managed-offset receive the new address
and length enter the commit bypass, or the wildcard entry, at the end of L+4,
in time for the next header's M2. A lookup therefore never sees a mark that the
decision then releases.

L+4 is also the latest decision cycle that works, since one cycle later the
next header would take the old descriptor of a managed-offset receive. The
decision is not moved into M2, because that would put the commit fan-out
behind the winner select. The ``review`` run of the testbench checks the
figure in its commit outcome case.
A two-beat message to a table or wildcard receive is followed at minimum
spacing by headers for the same receive, which must find a use-once receive
consumed and go to the next receive or the unexpected list, find the receive
free after the first message aborts, and find a managed-offset receive at its
advanced address.

The valid bits of the 1,024 table entries are flops beside the select logic. An
append reserves its way when it is placed, and the valid bit is set only when
the tag write has landed. A way hit is taken only if the valid bit is set in
M0, where it is read with the removals of that cycle already applied, and the
way has no pending mark in M1. M2 does not read the valid bit again. A header
that read a tag just before it was overwritten therefore never pairs the old
tag with the new entry's valid bit, and a receive consumed in the header's M1
cycle is kept from it by the mark.

The tag and descriptor SRAMs are single port. Lookups take at most every other
cycle, and the SRAM writes (append tag and descriptor, managed-offset
write-back) use the free cycles through a short write queue. A commit releases
the pending mark at once. Until the descriptor write-back has landed and every
lookup that read the old descriptor has passed M2, the new address and length
stay in the commit bypass register, and a lookup that hits that entry takes
them in M2 in place of the SRAM word.

Appends
~~~~~~~

The command port feeds a two-entry buffer, so ``cmd_ready`` comes from a
register and the port takes a transfer in every cycle. Behind the buffer a
decode stage collects the next command, both transfers of an append and the
hash of its match bits, while the command ahead of it is still searching. The
command unit then carries out one command at a time. An append takes two steps
in it. In the check it chooses a free way or wildcard entry and checks the
posting sequence span, and a refused append leaves at once with its reply. In
the search it walks the unexpected list and claims what it matches, and the
search ends with the post. An append that finds the list empty posts in the
cycle after its check, and the check of the next append follows in the cycle
after the post, so appends are carried out at one every two cycles.

.. list-table:: Two back-to-back appends A and B with an empty unexpected list
   :header-rows: 1
   :widths: 10 22 22 46

   * - cycle
     - command port
     - decode stage
     - command unit
   * - 0
     - A, first transfer
     -
     -
   * - 1
     - A, second transfer
     - A, first word and set hash
     -
   * - 2
     - B, first transfer
     - A, second word
     -
   * - 3
     - B, second transfer
     - B, first word
     - A check: way or wildcard entry, span
   * - 4
     -
     - B, second word
     - A search starts at the tail and A posts
   * - 5
     -
     -
     - B check, which sees A's reserved way and sequence
   * - 6
     -
     -
     - B posts

An append stays invisible to lookups until it posts. Headers that reach M2
during the search go to the list, where the search finds them. The post is held
in every cycle in which the header in M1 matches the append, and in every cycle
in which the header in M2 matches it and goes to the unexpected list. The
search then goes on and claims that header from the list. These two compares
are made one stage early against the append that searches in the next cycle,
so the post decision starts from registers. The post is also held while the
append bypass register is still in use by the previous append, which keeps at
most one append write queued, and while the reply queue of two entries is full.
The append write goes ahead of the descriptor write-backs at the SRAM, so the
post is held while any write-back is queued. Without that hold, appends at full
rate beside back-to-back messages to managed-offset receives took every free
SRAM cycle, the four write-back entries ran out and a message landed at an old
offset. With it at most three entries are ever in use. Under a continuous
stream of two-beat messages that all commit to managed-offset receives, appends
wait until the stream pauses.

At the post the append takes the next posting sequence, is loaded into the
append bypass register, and its tag and descriptor write is queued, or its
wildcard entry is written. The bypass register is compared in M1 like a
wildcard entry, and M2 takes the receive's place and descriptor from the M1
compare, so a header keeps the receive that it hit when the next append
replaces the bypass. A table receive leaves the bypass register when its tag
write lands, which is in the next free SRAM cycle and at most two cycles after
the post. A wildcard receive leaves it after two cycles, once the header that
was in P1 at the post has passed M1.

An unlink waits in the decode stage until the bypass register and the write
queue are empty, so its handle is judged against the valid bits, and then holds
the command unit until it is answered. A header in M1 read the valid bits
before the removal that an unlink makes in that cycle, so M1 drops a hit on
that receive. Otherwise a two-beat message could take it without a pending
mark and reach the tracker after the unlink's wait had started. A header that
was in M1 or M2 at the unlink's check still takes the receive, and its message
is met in the wait. A use-once commit to the removed place during the wait
makes the reply NOT_FOUND.

Write path
----------

Every payload beat of a message reserves room in the write FIFO as it enters
the input stage ahead of the delay line, one more for the beat that alignment
can add. The reservation is returned when the message turns out to be
unexpected or aborted, or when the beat leaves the FIFO. A beat that finds no
room marks its frame failed, and the frame's end then carries the resource
reason to the lookup and the tracker, so a message never commits with beats
lost.

AW bursts cover only beats already in the write FIFO, at most four and never
across 4 KB. Because AXI4 cannot end a burst early, nothing is owed to the host
when a frame ends short or a message aborts: the beats under an AW are sent, the
rest are discarded. A drain of a claimed unexpected message shares the aligner
and the write FIFO. Cut-through traffic has priority at every burst boundary,
and a drain burst starts only when the FIFO has room for it and for the
cut-through backlog.

Unexpected list and overflow buffer
-----------------------------------

The list keeps each message's match bits in the lo SRAM word and its source,
length, first overflow beat and the number of the next entry in the hi word,
so the entries form a chain in arrival order from a head register. The entry
that the next allocation will take, the spare, is chosen ahead of time, and
every allocation writes it into the new entry's link. Appending therefore costs
one SRAM write. Free entries are found in a flag per entry by two priority
encoders on the flags of the previous cycle, lowest and highest, so that a
lookup in every cycle still finds an entry the previous one did not take. An
entry given back in the previous cycle, by a claim or an abort, is not yet in
those encoders and is offered beside them, so it can be the spare of the very
next allocation. When the 256th entry takes the last spare, the next entry that
becomes free is made the spare and written into the tail's link one cycle
later. A claim from a full list makes its entry the spare in the cycle of the
unlink, so the next message can be listed one cycle after the claim.

The append search walks the chain, reading each entry for its compare and its
link, and keeps the hi word of the entry before it. A claim removes its entry
by writing that word back with the claimed entry's link, or by moving the head.
The search keeps the link of the entry it holds, and every write of that
entry's word while it holds (the tail's relink after the list was full) is
copied into it.

An aborted message never needs the walker. A frame that has already failed
when its header reaches M2 is not listed, and the outcome of any other listed
message is decided at least one cycle before the next header reaches M2, since
the tracker decides a message at its frame's end and the next header is still
in M0 or M1 then. An abort therefore always hits the newest entry, which becomes
the spare again, because its predecessor's link already names it, and a search
that may have passed it starts again from the head. The four newest listed
messages have a record in flops (entry, first beat and beat count) until their
outcome and their last overflow beat. By the timing above at most two are held
at once, and no message is listed while four are. The SRAM port serves, in order, the allocation write, the tail's link, the
link write of an unlink and the walker's reads.

Every overflow beat has a 9-bit link in flops, and the free beats form a chain
through these links from a cursor to the free tail, with a count beside it. A
link is stored as its exclusive-or with the number of the next beat up, so the
reset, which chains the beats in order, clears every link. An allocation of
``n`` beats takes the cursor as its first beat and ``n`` from the count. The
cursor then follows the links one beat a cycle until it has passed the ``n``
beats, and each beat it passes joins a queue of four ahead of the writer. A
header never follows the header before it by fewer cycles than that frame has
beats, and a frame that ends short is aborted before the next header reaches
M2, so the cursor is always done when the next allocation comes. An abort
moves the cursor back to the message's first beat and returns its ``n`` beats
to the count. A drain walks every beat of its message through the links and
appends each one to the free tail as it leaves it, reading only those that the
receive takes. When the count has run out, the cursor has passed the free tail,
and the next appended beat becomes the cursor. The payload unit names the first
beat of each message, and the writer takes exactly the message's beats from
the queue, so the beats of a message need not be consecutive.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 22 20 15 43

   * - instance
     - macro
     - size (um)
     - contents
   * - ``u_match/u_tag0`` to ``u_tag3``
     - ``fakeram_256x128``
     - 16.72 x 84
     - use once, any source, source (16), match bits (64), sequence (45)
   * - ``u_match/u_desc0`` to ``u_desc3``
     - ``fakeram_256x64``
     - 16.72 x 42
     - buffer address (40), remaining length (24)
   * - ``u_unexpected/u_uhdr_lo``, ``u_uhdr_hi``
     - ``fakeram_256x64``
     - 16.72 x 42
     - unexpected list, 256 entries of 128 bits
   * - ``u_unexpected/u_ovf0``, ``u_ovf1``
     - ``fakeram7_256x256``
     - 33.25 x 84
     - overflow buffer, 512 beats

SRAM contents have no reset. The valid bits, the unexpected list's head, spare
entry, flags and records, and the overflow buffer's links, cursor and free count
are flops, so a core reset needs no sweep.
The kit's SRAM model drives unknown read data when ``ce_in`` is low, so read
data is captured only in the cycle after a read. In test mode every SRAM enable
is held low.

Clocking
--------

``clk_core`` drives about 22,600 flops and the 12 SRAMs. ``clk_reg`` clocks only
the register side of the bridge and its synchronisers. The clocks are
asynchronous, and every path between them is bounded by ``set_max_delay``.

Register banks with a common enable (delay line stages, write FIFO entries,
wildcard entries, tracker slots, event FIFO entries) sit behind
``rxm_clock_gate``, whose test enable is ``test_mode``. A bank that needs a
reset opens its gate during reset.

The tree is built with the M5 wire RC and BUFx12 buffers in LVT. Before the
tree is built, each clock gate is split into clones of at most 24 registers
within 20 um (width plus height), grouped by place, and each clone (ICGx4)
drives its registers with no buffer between them. The tree builder clusters
the gates' clock pins in eights within 30 um, as it does the registers. A gate over a whole bank would otherwise sit about 200 ps of
tree above its registers at SS, and its enable, launched from a leaf, would
lose that time. The 78 gates of the RTL become about 2,700 in the layout. Gated
registers whose mean arrival is more than 10 ps ahead of the free registers
get buffers in front of their gate.

Each gate that is split moves to the centre of the registers it keeps, as
its clones do (run R3); left amid the whole bank, one drove its group 127 um
away through repair buffers.

The SRAMs block M1 to M4, so a clock net with its driver on one side of an SRAM
column and a load on the other is routed round the column's end, where the
tree builder counts a straight wire. In run R8 such nets left their leaves up
to 100 ps late after routing. Once the tree is built, each load that its
driver reaches only round a column moves to the nearest driver of the same
tree level that reaches it directly, where that one is nearer than the way
round and has no more loads than the level's largest net. Loads in a channel
between two columns, which no driver of their level reaches directly, get a
copy of their driver amid them, fed by the driver's own input net, so that
they keep their depth in the tree and only one buffer input goes round the
column.

The SRAM clock pins are taken off the tree before it is built and are hung on
it afterwards, at least 60 ps ahead of the mean register arrival at the FF
corner, about 100 ps at SS. The advance helps the SRAM read setup and covers
the SRAMs' 50 ps input hold with B0's 10 ps hold uncertainty.

Each SRAM is clocked through a chain of BUFx12 buffers: one at its tap on the
register tree, one at its clock pin and relays between them. The chain runs
along the tap's row to the SRAM's channel and then along the channel to the
pin, with at most 50 um of that path per stage. A tap that the chain would
reach only round a column is not used. Routed clock wires of about 100 um read
up to 85 ps of slew at SS in run R16, whose route drew single tap wires at up
to 1.8 times their planned length, so a 50 um stage stays under 90 ps even
when it is drawn round.

The tap is chosen on the tree stage's placement estimate so that the SRAM
leads the registers by at least 74.3 ps at FF. That is the 60 ps above and
the 14.3 ps by which R16's detailed route cut the advance that its global
route gave (``u_match.u_tag0``, 63.1 to 48.8 ps). The chain is planned at
22 ps a buffer. The stage reads the advance once the chains are built, hangs
each SRAM that falls short again with its own reading in place of the plan,
and fails if one is still short. The ECO puts no relay on an SRAM's clock
path, undoes a larger driver there that leaves an SRAM under 60 ps, and fails
where an SRAM stays under 60 ps or a net of such a path over 90 ps.

The plan's 30 ps of spread and about 300 ps of insertion were drawn for about
13,000 flops. For the 22,600 flops of the block they are derived again from the
tree that closes timing.

The spread comes from the gated branches. About 2,700 gate groups each hang a
few registers on a gate clone, and a group is brought to the free registers in
steps of one buffer, about 10 ps at SS, so groups stay up to a step apart, and
leaf clusters add their wire. Spread is paid for in hold repair, since a path
launched from an early leaf into a late one must be delayed by the difference.
A tree with 51 ps of spread at SS needed 4,768 hold buffers at the clock tree
of run R5 with its 14 ps hold margin, 2.6% of cell area, well inside the 8%
budget that B0 must also fit in. The specification's spread is therefore
60 ps at SS and 50 ps at FF.

The insertion follows from the BUFx12 tree over the 308 x 192 um core and the
gate level below it. It does not shorten the port budgets, because they count
from the mean register arrival. It matters to the top, which balances its tree
to it (:doc:`integration`), and to on-chip variation. With 5% derates, a path
between leaves that share only the root loses 10% of the insertion below the
root, about 45 ps at 450 ps, and timing is closed with that loss included. The
specification's mean insertion is at most 450 ps at SS.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - ``clk_core`` tree
     - specification
     - R5 clock tree, SS
     - R5 clock tree, FF
   * - mean insertion delay at the registers
     - at most 450 ps at SS
     - 430 ps
     - 263 ps
   * - spread of the register arrivals
     - 60 ps at SS, 50 ps at FF
     - 52 ps
     - 44 ps
   * - SRAM advance on the mean register arrival
     - at least 60 ps at FF
     - 96 to 149 ps
     - 63 to 89 ps

The R5 figures are on placement parasitics after the clock tree stage. The
figures of the final database, on extracted parasitics, are given in the
README with the run that made them, and the project's clock check holds the
final database to this table.

Setup slack kept for B0
~~~~~~~~~~~~~~~~~~~~~~~

B0 raises the hold uncertainty from 5 ps to 10 ps and lowers the data
transition limit from 150 ps to 110 ps, with the registers, clock gates, SRAMs
and clock tree of A0 frozen. Its hold fixes are therefore delay cells on the
data side of the failing endpoints, and each costs setup slack on the same
endpoint. An endpoint that A0 leaves with less than 5 ps of hold slack at FF
needs up to 5 ps more there. The smallest delay cell, HB1xp67 (LVT), gives
17.8 ps at FF and costs 31.4 ps at SS at 20 ps input slew and 1.5 fF load (the
kit's Liberty, read by OpenSTA), so one such cell covers any of these
endpoints. A0 keeps at least 35 ps of setup slack at SS on every endpoint
whose hold slack at FF is under 5 ps: the cell's 31 ps and a few ps for the
B0 repair's own margin. Short hold and tight setup meet on the host-port
paths (``host_wready`` and ``host_awready`` go straight into flops) and on the
SRAM read paths, whose SRAMs are clocked at least 60 ps ahead of the
registers. The figure is measured on A0's final database and given with B0's
run record.

Port budgets
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - interface
     - outside
     - inside the block, after 32 ps of setup uncertainty
   * - MAC stream input
     - 427 ps
     - 607 ps to the port registers
   * - host write, each way
     - 693 ps
     - 341 ps; ``host_wready`` and ``host_awready`` go straight into flops,
       outputs come straight from flops
   * - command and event, each way
     - 533 ps
     - 501 ps
   * - register port, each way
     - 2 ns
     - 1.97 ns of the 4 ns ``clk_reg`` period

Reset
-----

Logic resets are synchronous, because the ASAP7 scan flop has no asynchronous
reset. Each raw reset passes through its own two-flop reset synchroniser.

``rst_core_n`` must stay low for at least 8 ``clk_core`` cycles: two for the
synchroniser to see it, at least one edge of internal reset for every core flop,
and margin for a raw edge close to a clock edge. The core is ready from the 8th
edge after the raw reset rises (two synchroniser edges and an initialisation
count), and until then no frame or command is taken.

``rst_reg_n`` must stay low for at least 4 ``clk_reg`` cycles, for the same
reasons. After it, the register side waits until the synchronised acknowledge
from the core is low before it takes a request.

A core reset alone clears the core half of the bridge, including its
acknowledge flop, so an acknowledge that the ``clk_reg`` synchroniser has not yet
sampled is lost. The register side keeps its request raised until it sees an
acknowledge, and a request whose acknowledge was lost is carried out again once
the core is ready. A register reset alone drops the request, the core half
lowers its acknowledge, and traffic is not disturbed.

Test
----

Scan is full. Every flop becomes an SDFH scan flop. There are 8 chains, stitched
by placement: chains 0 to 6 on ``clk_core`` and chain 7 on ``clk_reg``. No chain
ends on a synchroniser's first stage. Scan ports are on the south edge. The
scan flop has only an inverted output, so the chains invert. Clock gates take
``test_mode`` on their test enable, and SRAM enables are held low in test mode.
Shift runs at 100 MHz on both clocks.

Floorplan
---------

The core is a rectangle 1.6 times as wide as it is tall, sized from the first
synthesis at 52% utilisation with the macros counted. About 8,200 um2 of cells
and 15,417 um2 of SRAM give roughly 270 x 170 um.

::

 north  command and event pins over x 140-260
 +-------------------------------------------------------------------+
 |      [T0|ch|T1]  [T2|ch|T3]     [U0|ch|U1]   command   event      |
 | MAC  tags, 84 um tall            42 um        tracker             | host
 | in   ---- match select, wildcard list, pending marks ----  W FIFO  | out
 | regs ==== payload band: delay line, CRC, overflow writes ==> align | AW/W/B
 |      [D0|ch|D1]  [D2|ch|D3]     [O0  |ch|  O1]                     |
 |      descriptors, 42 um          overflow, 84 um                   |
 +-------------------------------------------------------------------+
 south  register port, clocks, resets, scan

Every SRAM stands in R0 or MY with its pin edge facing a channel of about 15 um
that it shares with its partner, so each way's compare logic and the SRAM input
drivers sit in that channel. The channels are held to 50% cell density, which
leaves rows for hold buffers in A0 and B0. Tag and descriptor SRAMs of one way
share an x column, tags on the north edge and descriptors on the south edge, so
84 um macros never face each other across the core. The MAC registers and
parser sit on the west edge, the host write logic on the east edge, and the
payload band runs west to east between the macro rows.

Signals route on M1 to M7 and clock nets on M4 to M7. M8 and M9 belong to the
top. A clock net with pins on both sides of an SRAM column is routed round
the column through the band between the macro rows, since the SRAMs obstruct
M1 to M4. At the default width such a detour left its leaves up to 100 ps late
after routing (run R8). Clock wires of twice the default width are not in the
kit's width tables (M4 and M5 allow 0.024 um and then 0.12 um), so a wider
rule for these nets has to take a width from the tables.

Power
-----

The grid has M1 and M2 rails and M5, M6 and M7 straps, with macro grids from
the SRAMs' M4 pins to M5 and M6. The block's supply pins are its M7 straps. The
static IR drop is held to 3% per rail, with 4 mW for each 256x256 SRAM and 2 mW
for each other SRAM, fed at the crossings with the top's M8 straps (see the
integration notes).
