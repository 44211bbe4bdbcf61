Verification
============

The block is checked by one self-checking top-level testbench, ``rxm_tb``,
written from :doc:`interface` and not from the RTL. A reference model, the
package ``rxm_model_pkg``, predicts from the order of commands and frames at
the ports every event and every byte that the host port must write. The
testbench drives the ports, feeds each transfer to the model as it happens,
and checks every output transaction against the model. A run passes when its
last line is ``BENCH PASS``.

Testbench
---------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - file
     - contents
   * - ``model/rxm_model_pkg.sv``
     - receives, messages and their frames with CRC-32, table and wildcard
       capacity and placement, posting order, matching and oldest-wins,
       managed offsets and truncation, the unexpected list and overflow
       buffer, the append search and its claims, unlinks, aborts and their
       reasons, expected events and host writes, counters
   * - ``tb/rxm_tb.sv``
     - the bench package (random source, command and register records, the
       host write port with its protocol checks), the top module with clocks,
       resets, the MAC, command, event and register drivers, and the tests
   * - ``tb/sram/*.sv``
     - simulation models of the three SRAM macros

Each clock edge of ``clk_core`` is handled in one process in a fixed order:
command transfers, then the lookups and message ends that are due, then the
MAC beat, the event and the host port. The model takes a lookup two cycles
after the header beat and the end of a message one cycle after its last beat.
All inputs change just after a clock edge. The register requester runs on
``clk_reg``.

The two clocked processes reach the model and the host port only through
method calls, and the inputs for the next cycle leave those calls as return
values. Verilator 5.046 reorders statements of an ``always`` block that read a
class member through a handle across calls that change that member, so a
nonblocking assignment of such a member could take the value of the previous
cycle. Written this way, the results do not depend on the statement order
that the simulator picks, and added ``$display`` calls change nothing.

Checks
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - interface
     - checked
   * - host write port
     - every strobed byte belongs to a message or drain that the model has
       placed at that address, with that payload byte; AWADDR 32-byte aligned
       with bits 63 to 40 zero; AWLEN at most 3; no burst across 4 KB; at
       least one strobed byte in every burst, since a message with nothing to
       place writes nothing; WLAST on the last beat of each burst only; AW and
       W held stable while waiting; W beats never wait 64 cycles for their AW; ``host_bready`` high whenever
       the core is ready; no write and no AW into a buffer after its UNLINKED
       reply
   * - event port
     - ``evt_data`` held stable while waiting; replies in command order with
       tag, status and handle; completions with status, handle, length,
       source, match bits and the overflow flag, each only after all of its
       bytes were written and all of its write responses returned; HOST_ERROR
       exactly when a burst holding its bytes had a response other than OKAY;
       abort notices with an allowed reason; unexpected notices before the
       completion of the same message; reserved bits zero
   * - command port
     - ``cmd_ready`` low in reset and initialisation; every accepted command
       answered once
   * - register port
     - ``reg_ack`` for one cycle only, never without a request, within 12
       ``clk_reg`` cycles (longer only across a core reset); read values of
       ``ID``, ``CONTROL``, ``HASH_SEED``, ``STATUS``, ``SEQ_*`` and every
       counter after quiet points
   * - reset
     - ``host_awvalid``, ``host_wvalid``, ``host_bready``, ``evt_valid`` and
       ``cmd_ready`` low from the fourth edge after ``rst_core_n`` falls until
       the eighth edge after it rises; no output is judged before the reset
       has acted

At each quiet point (all ports idle for 48 cycles) the model also requires
that every command was answered, every committed message completed, and every
notice that was not seen can be accounted for by ``CNT_NOTICE_DROPPED``.

Orders that the specification leaves free
-----------------------------------------

The model accepts every outcome that the specification allows and learns the
one taken from the events.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - freedom
     - accepted
   * - a header arrives before an append's reply
     - the message is delivered to the same receive with the same bytes,
       either as a table match (receive handle, overflow flag 0) or as a claim
       (handle ``10`` and tag, overflow flag 1, with its unexpected notice);
       a use-once receive may then be answered POSTED or CLAIMED
   * - a way or wildcard entry freed by a commit while an append is placed
     - the append may take the freed place, another free one, or spill; a
       refusal is accepted only if the set (or the ignore bits) and the
       wildcard list were full at some point of the append
   * - way and wildcard index of a placement
     - any free way of the hashed set, any free wildcard index
   * - interleaving of events of different kinds
     - any, except replies in command order and an unexpected notice before
       the completion or abort notice of its message
   * - order of completions
     - any
   * - a frame with the right number of beats whose last ``mac_tkeep`` is
       short
     - reason 2 or 3 (2 where the CRC over the bytes that the length places
       does not check), which the bench does not tell apart
   * - a resource abort while the host or the event port stalls
     - commit or abort with reason 4, learned from the completion or the
       notice; with every port ready, a resource abort is an error unless the
       unexpected list or the overflow buffer can be full (below)
   * - a full unexpected list or overflow buffer
     - abort with reason 4 required when the unclaimed unexpected messages
       whose outcome is known leave no room; abort or the normal outcome
       allowed when the entries that can still hold space leave no room,
       learned from the events
   * - a notice while the event port stalls
     - the notice may be missing; the number missing must equal
       ``CNT_NOTICE_DROPPED``, and no notice may be missing in a stretch
       without event port stalls
   * - an unlink against a header that matches its receive, when the header
       comes at most two cycles before the unlink's transfer, or while
       commands ahead of the unlink are unanswered and up to 6 cycles after
       the last of their replies
     - the message takes the receive (a use-once receive is then answered
       NOT_FOUND) or the unlink goes first and the message becomes
       unexpected, learned from the completion, the unexpected notice or the
       reply; a completion on the receive together with UNLINKED is an error
   * - a ``HASH_SEED`` write or a ``SEQ_LOAD_HI`` load between whose request
       and acknowledge an append is unanswered
     - carried out ahead of the append (the receive placed in the set of the
       new seed, the sequence loaded before its post) or rejected with its
       ``STATUS`` bit, learned from ``STATUS``

The model bounds the space of the unexpected list (256 entries) and the
overflow buffer (512 beats, of which a message of ``n`` bytes takes
``ceil(n/32)``) at each lookup that can place an entry, which is every lookup
that finds no receive, every lookup that meets a receive whose append has not
been answered, and every lookup that races an unlink. The lower bound counts
the unclaimed unexpected messages whose outcome is known, with their payload
beats, and a message that it leaves without room must be aborted with reason
4. The upper bound counts every entry from its lookup until 8 cycles after its
completion or abort notice, wherever it stands in arrival order, because the
block may give the space back a few cycles after its decision. A resource
abort is accepted only for a message whose lookup found the upper bound full.
An append's search of the unexpected list holds at a matching
message whose outcome is open, and later searches wait behind it, as in the
block.

To keep every outcome decidable, the random runs follow these stimulus rules.
A message is not sent while it could match a receive whose earlier message has
an open outcome, a receive under an unlink that is not yet answered, or an
append that could still be refused. In host and event stress phases every
outcome is open, and list capacity can open one in any phase, so a message is
not queued while an earlier message that a common receive matches is still
queued or in flight, counting the receives of appends that are queued or whose
search has not ended. An unlink, including one
with a random handle, is issued only when every earlier command has been
answered, the MAC has been idle for 8 cycles and the outcome of every message
is known, and no frame is queued until its reply. An append that could be
refused is not issued, and an append that could go to the wildcard list is not
issued when it would leave no entry free for the sweep receive, counting
every append not yet answered. No unmatched
message is sent while the event port stalls, and the unexpected list is kept
below 150 entries and 300 beats between sweeps, which claim every entry with
one receive matching all messages.

The random traffic at a full list, the last case of ``unexpected_space``
(and ``+test=full_list`` alone, for sweeps of ``+seed``), keeps the list full
instead and follows the same rules, with two more. A message that a posted receive matches is sent only
while ``host_wready`` is high and will stay high, and an unlink is issued during
traffic only when no frame on its way matches the receive.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - run
     - contents
   * - ``+test=workload``
     - eight isolated messages at different buffer alignments; 1,000
       back-to-back two-beat messages, each with its own use-once append
       issued 24 commands ahead, host and event ports always ready; one
       message of 1,200 payload beats at the full MAC rate. Every one of the
       1,000 messages must complete. Prints the three figures below. It is
       also the activity run for power.
   * - ``+test=random +seed=1``, ``+seed=2``
     - nine phases of random traffic: appends (exact, wildcard, any source,
       use-once, managed offset, zero length), unlinks of live, consumed and
       invalid handles, unknown opcodes, matched and unexpected messages of 0
       to 5,000 bytes with every frame fault, claims and sweeps, truncation.
       Phases are calm, host stress (WREADY and AWREADY duty, long WREADY
       stalls that overflow the write FIFO, delayed and non-OKAY responses) or
       event stress (EVT_READY duty and long stalls). Register reads run
       alongside; counters are checked every third phase.
   * - ``+test=resets``
     - first frame and first command at the 8th ``clk_core`` edge after
       ``rst_core_n`` rises, a frame at the 7th edge dropped whole, register
       request at the 4th ``clk_reg`` edge after ``rst_reg_n`` rises; each
       reset alone and both together at minimum length (8 and 4 cycles);
       core reset during a host burst with a register read across it; register
       reset during traffic; each reset in each of 14 ``clk_reg`` cycles of a
       register write; both resets at minimum length from a busy state
   * - ``+test=findings``
     - directed cases for DR-1 to DR-6; appends issued at every offset
       against headers three and four cycles apart, which meet the receive in
       the append bypass register; a message that meets a receive in the
       bypass register followed by header-only frames back to back, which
       take a lookup in every cycle
   * - ``+test=review``
     - directed cases for SR-1 to SR-6
   * - ``+test=limits``
     - messages that differ from a table receive and from each of the four
       wildcard receives in one match or source bit, which must go
       unexpected, with older wildcard entries not matching; for each
       ordered pair of wildcard entries, two receives that match one message,
       the older of which must win, with a table receive posted between them
       that must come second; four use-once receives of one set matched in
       posting order after a way is reused, with sequences that share their
       upper 41 bits, and an unlink in each way; 16 messages in flight with
       their write responses held, so that every tracker slot is busy; each
       slot in turn holding a message, or a drain for a wildcard receive,
       whose receive is unlinked while the responses are held; a faulty frame
       of two, three or more beats while every slot is busy, which must
       report its own fault, and such frames while a reply waits for room in
       the event FIFO, whose notices must be posted or counted as dropped;
       fault-free frames of two to six beats that find no slot; refusals,
       unlinks and unknown opcodes while the event port stalls; every way of
       every set filled, each set emptied by unlinks and filled again; an
       unlink of one way while headers for another way of the set pass the
       lookup; then the directed cases for RI-2 to RI-4
   * - ``+test=errors``
     - every abort cause on matched and unexpected frames, a header-only frame,
       truncation, zero-length receives and messages, bursts across 4 KB,
       addresses near 2^40, unknown opcodes, unlinks of invalid handles,
       random non-OKAY responses, ``CONTROL.rx_enable`` off, the unexpected
       list filled to 256 headers and the overflow buffer to 512 beats
   * - ``+test=registers``
     - reset values, unmapped and read-only addresses, W1C status bits,
       sequence load and read-back, seed refused while not empty, register
       reset alone during traffic
   * - ``+test=unexpected_space``
     - a one-beat message that stays listed, and behind it: 24 messages of
       1,000 bytes, each claimed by a use-once append before the next is sent;
       20 frames of 200 bytes that abort (CRC, ``mac_tuser``, ended after 4 of
       8 beats, 2 beats long), then 15 messages of 1,024 bytes (481 beats with
       the first), all listed and then claimed with their payload; 270
       messages without payload, each claimed before the next. No message may
       be aborted for resource, and the first message is claimed at the end of
       each case. Then, with every port ready: 16 rounds of a one-byte message
       that stays listed and a 992-byte message claimed after its last beat,
       after which 15 messages of 1,024 bytes sent 2 cycles apart must all be
       listed (496 beats); 8 rounds of two two-beat frames that abort (CRC,
       ``mac_tuser``) and six listed two-beat messages of 0 to 28 bytes, all
       back to back; a claim of a 400-beat message whose drain stalls with
       ``host_wready`` low and an append whose search waits behind it, while
       two aborting two-beat frames and then 20 two-beat messages with headers
       8 cycles apart arrive, all 20 listed and both claims complete once
       ``host_wready`` rises; 16 pairs of 24 and 8 beats that fill the buffer,
       whose 24-beat messages are claimed and whose 384 freed beats must take
       12 messages of 32 beats, after which the emptied buffer must take 512
       beats; 8 rounds of four aborted frames of 96 bytes and a listed message
       of 160 bytes, which is claimed; 12 one-beat frames announcing 1 to 12
       beats, each with a listed message right behind it, after which the rest
       of the 512 beats must take new messages at once; 254 messages without
       payload, such a frame and its successor, after which one more message
       must be listed as the 256th; a core reset with listed messages, after
       which an empty list must take 512 beats in 16 messages and then 256
       messages without payload, twice. Each time the buffer or the list is
       filled, one more message must be aborted with reason 4.
       ``CNT_UNEXPECTED`` and ``CNT_ABORT_RESOURCE`` are checked after each
       part. Six cases around take-backs follow: a message without payload
       aborted while all 512 beats are listed, after which a claim and a new
       message must leave the listed payloads intact; aborting frames back to
       back before a claim; a claim whose append is taken 0 to 160 cycles
       (every fourth) after a 2,000-byte and a 100-byte message are listed,
       with aborting frames arriving meanwhile; an aborting frame with nothing
       behind it while a search waits on it; streams of one-beat frames that
       announce payload, after which the buffer must take 512 beats; and a
       core reset at 20 points of a drain, after which the buffer must take
       512 beats. Two cases start from 254 listed messages. In the first, a
       frame of three beats that fails at its end (CRC, ``mac_tuser`` or
       ``mac_tlast`` one beat early, 33 to 90 bytes) is followed without an
       idle cycle by two two-beat messages, which must both be listed, the
       second as the 256th. A 257th message must then be aborted with reason
       4, and use-once appends for the two must be answered CLAIMED. In the
       second, a 1,280-byte and an 8-byte message with the same match bits
       complete the list, and a managed-offset append claims both while
       ``host_wready`` is low, so that its search holds at the tail. A message
       sent 1,500 to 2,500 cycles after the append must be listed in the entry
       that the first claim gave back, each byte of the receive's buffer must
       be written once, and the list must then be walked whole by later
       appends. Last come ten phases of random traffic that hold the
       unexpected list at 248 entries or more for most of the case and the
       overflow buffer often above 480 beats. Messages of 0 to 2,048 bytes
       that match no receive are mostly short in some phases and long in
       others, and some repeat the match bits of the one before. Failing
       frames (CRC, ``mac_tuser``, ``mac_tlast`` early or late,
       ``mac_tkeep``, a header alone) come back to back with good ones, and
       near a full list a frame of three or four beats that fails at its end
       is followed by two to four short messages. Appends claim the head, the
       tail or any listed message, use-once or managed-offset, exact or for a
       group of match bits, and the two newest messages together when they
       share their bits. ``host_wready`` is held low for 20 to 400 cycles
       during drains. Posted receives take matched messages away from those
       stalls and are unlinked. Each resource abort of a fault-free
       unexpected message is checked against the space that earlier messages
       can hold: an entry until the reply of the append that claimed it,
       beats until the completion, each for ``RELEASE_CYCLES`` more, and
       nothing for a failed frame. Each append must be answered within 10,000
       cycles of the reply ahead of it, not counting cycles with
       ``host_wready`` low. At the end one sweep must claim every listed
       message, and the emptied list must take 512 beats and 256 messages.
       Counters are checked every third phase. The list's assertions (outcome of the newest message, no
       abort in an allocation cycle, reservation done at each allocation, a
       spare entry at each allocation, a beat queued for every overflow
       write) are checked in every run.
   * - ``+test=contention``
     - an unlink of a use-once receive, in the table and in the wildcard
       list, taken from one cycle before to three cycles after the header of
       a two-beat message of 0 to 28 bytes that matches it, and an unlink
       queued behind an append with such a header 0 to 12 cycles later.
       Never a completion on the receive together with UNLINKED. Then 18
       matched and 20 unmatched two-beat messages while ``evt_ready`` is held
       low with completions waiting, released 300 cycles after the last frame.
       ``CNT_UNEXPECTED`` must rise by 20 with no resource abort, and the
       unexpected notices delivered and ``CNT_NOTICE_DROPPED`` must add up
       to 20.
   * - ``+test=register_race``
     - a ``HASH_SEED`` write, and a ``SEQ_LOAD_HI`` load after
       ``SEQ_LOAD_LO``, against an exact use-once append whose first transfer
       comes 4 ``clk_core`` cycles before to 24 after the request is first
       sampled, at three phases of ``clk_reg`` (87 rounds each). The write
       must be carried out ahead of the append or rejected with its
       ``STATUS`` bit, ``HASH_SEED`` and ``SEQ_*`` must read accordingly,
       and a later message with the receive's bits must reach it.

.. list-table:: Figures of the workload run
   :header-rows: 1
   :widths: 35 65

   * - figure
     - measured as
   * - ``header_rate_per_kcycle``
     - the sustained rate, 1000 x (headers - 1) / (cycles from the first to
       the last header) over the 1,000 two-beat messages. It is counted only
       when all 1,000 messages complete and the delay from header to
       completion does not grow (the longest delay of the last 100 messages
       is at most the longest of the first 100); otherwise the run fails.
   * - ``beat_rate_per_kcycle``
     - W handshakes in the 1,000 cycles that start 50 cycles after the long
       message's first W beat
   * - ``first_write_latency_cycles``
     - the largest count, over the isolated messages and the long message,
       from the header beat to the message's first accepted W beat

Coverage of the review findings
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - finding
     - run
     - case
   * - DR-1
     - ``findings``, ``review``
     - 80 back-to-back messages of two and three beats to one managed-offset
       receive, the last ones truncated (Interface, Ordering: two messages,
       one receive)
   * - DR-2
     - ``findings``, ``review``
     - an append issued at each of 16 offsets against five back-to-back
       headers with its bits; the first header must reach it (Interface,
       Append)
   * - DR-3
     - ``findings``
     - a 127-beat frame that ends after 12 beats with ``mac_tuser`` set, which
       must abort with reason 1, followed at once by another
       message; a 400-cycle WREADY stall inside a 600-beat message, which must
       abort with reason 4; a 94-beat drain started under a 1,200-beat matched
       message, which must commit (Interface, Bursts)
   * - DR-4
     - ``findings``
     - during a 600-beat message to E, an unlink of E and two appends to E's
       set, which holds two more receives; E use-once and managed-offset
       (Interface, Unlink)
   * - DR-5
     - ``findings``
     - sequence loaded to 2^45 - 3, six use-once receives (table and wildcard)
       posted across the wrap and matched in order; two managed-offset
       receives across the wrap
   * - DR-6
     - ``findings``
     - SLVERR on the burst holding the last byte of a message and of a drain
   * - DR-7
     - ``workload``
     - header rate measured with one append per message
   * - DR-8
     - none
     - a clock-tree and timing matter, covered by the flow, not by the bench
   * - RI-1
     - ``resets``
     - core reset while bursts are in flight under WREADY stalls, the host
       side reset with it
   * - RI-2
     - ``limits``
     - 14 exact receives differing only in source: 4 in the set, as many
       spilled as the wildcard list holds (4 at the default depth), the rest
       refused, then a refused wildcard receive; the refusal counter and every
       posted receive checked
   * - RI-3
     - ``limits``
     - 40 notices with the event port stalled for 2,000 cycles, appends
       waiting for room; at least 20 dropped and the counter exact
   * - RI-4
     - ``limits``, ``registers``
     - seed and sequence load written during traffic to a live receive
       (refused, status bits, W1C), then accepted when empty and seen in the
       set of the next placement
   * - SR-1
     - ``review``, ``random``
     - WREADY held low over the last 2 to 300 beats of a misaligned matched
       message; each run either completes with every byte written or aborts
       with reason 4, and the longest stall must abort
   * - SR-2
     - ``review``, ``findings``
     - as DR-2
   * - SR-3
     - ``review``
     - CRC abort of a 2,000-byte message to E with its write responses held
       600 cycles; the UNLINKED reply must follow the last response
   * - SR-4
     - ``review``
     - an append issued while a 400-beat unexpected message arrives: claimed on
       commit; on abort the append stays in place, a younger receive with the
       same bits is posted, and the retransmission must reach the first
   * - SR-5
     - ``review``
     - a full set; E1 unlinked, E2 placed in the freed way, a header with
       E1's bits sent at each of 18 offsets from -4 to 13 cycles around E2's
       transfer; the header must go unexpected
   * - SR-6
     - ``review``
     - as DR-1

Coverage of the protocol model counterexamples
----------------------------------------------

Each counterexample of the Murphi models in :doc:`protocol_models` is a case
of the bench where the bench can reach it.

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - case
     - run
     - covered by
   * - MC-1
     - ``findings``, ``review``
     - the DR-2 case: five back-to-back two-beat headers against an append
       swept over 16 offsets, every message delivered once and in arrival
       order. The second append of the model's bench description is not
       issued.
   * - MC-2
     - ``findings``, ``review``
     - the DR-1 case (receive posted long before the headers) and the DR-2
       case, where every fourth offset posts a managed-offset receive shortly
       before five back-to-back headers
   * - MC-3
     - ``review``
     - the SR-5 case
   * - MC-4
     - none
     - covered only by the Murphi model; no case alternates two
       managed-offset receives of one set at minimum spacing
   * - MC-5
     - ``review``
     - the SR-3 case, after an abort only; the unlink right after a commit
       with held responses is covered only by the Murphi model
   * - MC-6
     - none
     - covered only by the Murphi model; no case holds ``host_awready`` low
       while an unlink is taken
   * - MC-7
     - ``review``
     - the SR-4 case with a committed message
   * - MC-8
     - ``review``
     - the SR-4 case with the arriving message aborted for CRC instead of
       ``mac_tuser``
   * - MC-9
     - ``findings``
     - the DR-4 case, after a commit only; the unlink of a pending receive
       whose message aborts is covered only by the Murphi model
   * - MC-10
     - none
     - covered only by the Murphi model, since a live span of 2^44 cannot be
       reached (see below); the wrap of the compare is the DR-5 case

Not covered
-----------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - item
     - reason
   * - REFUSED_SPAN
     - a live span of 2^44 needs that many appends; the counter can be loaded
       only while the table is empty
   * - exact cycle of a commit, an unlink's removal or an append's visibility
     - the specification leaves them free within the windows above
   * - write FIFO depth
     - not given by the specification; SR-1 sweeps the stall length, and only
       a stall over the last 100 beats is required to abort
   * - a fault-free frame that finds no tracker slot
     - reached only with write responses held, which the model treats as a
       stall, so the resource abort that the ``limits`` run expects for such
       frames is accepted but not forced
   * - test mode and scan
     - the scan shift simulation covers them
   * - MC-4, MC-6, MC-10 and parts of MC-5 and MC-9
     - covered only by the Murphi models, as listed above
   * - an unlink that arrives while a two-beat message to a managed-offset
       receive is in M2
     - no case; the tracker slot holds the receive's place only from L+4, so
       the unlink's busy check may miss it, which is unproved either way
   * - order of an append's tag write against a descriptor write-back in the
       write queue
     - the RTL lands the append first, the reverse of the pipeline model's
       choice; no case tells the two apart
   * - a two-beat message aborted for resource ahead of another to the same
       use-once receive
     - no case in the bench; a scratch test of the RTL showed the next header
       take the oldest receive

Code coverage
-------------

Line and branch coverage of the RTL is measured over all runs together with
``signoff run signoff/rxm.toml --only lock,design,bench,coverage``. The bar is
90% of the lines and 90% of the branches. Code that no input can reach is
excluded in ``signoff/rxm.toml``, each exclusion with its reason.

.. list-table::
   :header-rows: 1
   :widths: 20 35 45

   * - module
     - code
     - why no input reaches it
   * - ``rxm_match``
     - default arm of ``way_first``
     - the function is called only with two different ways, and each ordered
       pair has its own case item
   * - ``rxm_match``
     - a commit to the receive held in the append bypass register
       (``cm_on_byp``)
     - the register is released at the tag write, in the first cycle after
       the post without a header in M0, or two cycles after a wildcard post.
       A message that met the receive there is followed by a beat without a
       header, and its commit is decided at L+2 or later, so after the
       release
   * - ``rxm_reg_bridge``
     - default arm of the register-side state
     - the fourth code of a three-state encoding
   * - ``rxm_unexpected``
     - default arm of the search state
     - every search starts with ``srch_start`` in Q_SCAN, so the arm could
       see only the two unused codes

With these exclusions every counted line and branch is reached: 1,707 lines
and 713 branches. Before the tracker slot, table, reply stall and append
bypass cases of the ``limits`` and ``findings`` runs were added, the runs
reached 1,664 of 1,712 lines and 692 of 720 branches, without exclusions.

Mutants
-------

The mutant check (``--only lock,design,bench,mutants``) draws 30 mutants over
all modules and 20 more in control logic. The runs must catch 26 and 14 of
them. Each survivor of an earlier draw was answered with a case, not by a
change of the design.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - mutated logic
     - case that catches it
   * - location, busy check and place clock gate of tracker slots 11, 13
       and 15
     - ``limits``: each slot in turn holding a message or a drain whose
       receive is unlinked while its responses are held
   * - reason of a frame that finds no tracker slot
     - ``limits``: a faulty frame while every slot is busy
   * - valid-bit clear of an unlink (set decode, one way)
     - ``limits``: every way of every set filled, emptied and filled again
   * - age select among eligible wildcard entries
     - ``limits``: wildcard pairs with a table receive posted between them
   * - reply queue full at an append's check
     - ``limits``: refusals while the event port stalls
   * - load and hit of the append bypass register
     - ``findings``: appends against headers three and four cycles apart

With these cases 29 of the 30 mutants over all modules and all 20 in control
logic are caught. The survivor holds the enable of overflow bank 1 on. That only
adds SRAM reads, whose data is captured only in the cycle after a requested
read, so no output changes. A mutant in ``rxm_tracker`` that holds
``last_valid`` at 1 is proved equivalent and replaced by the check.

