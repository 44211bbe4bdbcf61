Design review
=============

The plan was read against the requirements before design work, and concrete
cases were worked through it. A second reading of the
plan raised six more cases. Each finding below shows a failing case of the
plan as first written, and the fix that the specification now carries. The last
column names the bench run, model or flow run that covers it; bench runs are
listed in :doc:`verification`, and whether each passes at a given commit is in
the README and the pending list.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 7 38 8 27 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - Messages k and k+1, two beats each at minimum spacing, match one
       managed-offset receive. k+1 reads the old descriptor before k's
       write-back lands. Holding the pending mark makes k+1 skip the oldest
       receive; releasing it makes k+1 overwrite k's bytes.
     - high
     - The commit releases the mark at once and a commit bypass register
       forwards the new address and length into M2.
     - bench ``findings`` and ``review``; Murphi pipeline model (MC-2)
   * - DR-2
     - An append ends its unexpected-list search in cycle c while a header
       with the same bits is in M0. The header misses the table and writes its
       unexpected entry after the search has ended, so it waits forever and a
       later message takes the receive out of order.
     - high
     - The append stays invisible until its search has covered every header
       that reached M1 before the search ended (see SR-2).
     - bench ``findings`` and ``review``; Murphi pipeline model (MC-1)
   * - DR-3
     - A header announces 127 beats and AWLEN 126 goes out; the frame ends
       after beat 3 with an error. The burst can only be completed with the
       next message's data or with null beats that block the port while the
       MAC keeps sending. A long drain burst blocks matched traffic alike.
     - high
     - AW covers only beats already in the write FIFO, at most 4 beats and not
       across 4 KB; cut-through has priority at burst boundaries; a drain burst
       waits for FIFO room; the drain has its own residue register.
     - bench ``findings`` (short frame, host stall, drain under a long message) with AXI4 checks
   * - DR-4
     - A 100-beat message matches entry E. An unlink of E is answered, an
       append takes E's way, and the commit then writes E's advanced
       descriptor over the new receive.
     - high
     - An unlink of a pending entry waits for the commit or abort; an append
       never takes a pending way.
     - bench ``findings``; Murphi message model (MC-9)
   * - DR-5
     - A 32-bit posting sequence wraps after 9.2 s of appends, and the oldest
       receive then ranks as the youngest.
     - high
     - A 45-bit sequence compared modulo 2^45, a sweep of the oldest live
       sequence, and appends refused when the live span would reach 2^44; a
       register loads the counter.
     - bench ``findings`` (wrap); Murphi message model (MC-10)
   * - DR-6
     - The last burst of a committed message returns SLVERR long after the
       next message used the advanced offset. Rolling back is impossible, and
       counting responses alone reports success.
     - medium
     - The completion carries a status, HOST_ERROR for any response other than
       OKAY; nothing is rolled back.
     - bench ``findings``
   * - DR-7
     - With valid bits in the tag word, every append reads its set and every
       use-once commit rewrites a tag, which needs two free SRAM cycles in each
       two-cycle slot.
     - medium
     - Valid bits in flops; the only SRAM writes are appends and managed-offset
       write-backs. The command unit decodes the next command while an append
       searches, and an append with nothing to search posts in the cycle after
       its check, so appends keep pace with headers at one every two cycles.
     - bench ``workload`` (one append per message)
   * - DR-8
     - An SRAM clock advance of 50 ps at SS is about 28 ps at FF, which leaves
       flops that drive SRAM inputs with negative hold slack under B0's 10 ps
       hold uncertainty, on a tree that B0 cannot retune.
     - medium
     - An advance of at least 60 ps at FF, measured by the clock-tree stage;
       channels at no more than 50% density for hold buffers.
     - clock-tree stage report and hold at SRAM inputs in the A0 and B0
       sign-off runs (not run yet)

Cases raised without a failing case
-----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 7 38 35 20

   * - id
     - case
     - settled by
     - covered by
   * - RI-1
     - core reset alone during a host burst
     - the MAC and the host peer are reset with ``rst_core_n`` (integration
       notes)
     - bench ``resets``
   * - RI-2
     - receives that differ only in source fill one set
     - spill to the wildcard list, then REFUSED_FULL; the capacity limit of
       hashing the match bits alone
     - bench ``limits``
   * - RI-3
     - abort notices while the event FIFO is full
     - dropped and counted in ``CNT_NOTICE_DROPPED``
     - bench ``limits``
   * - RI-4
     - hash seed write during traffic
     - carried out only while the table and the wildcard list are empty
     - bench ``limits`` and ``registers``

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 7 38 8 27 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - SR-1
     - The host holds ``host_wready`` low near the end of a matched message.
       The last beats enter the write FIFO three to six cycles after the
       commit, so an overflow there comes after the receive was released and
       the completion reports success for lost data.
     - high
     - Each beat reserves FIFO room as it enters the payload unit, including
       the extra alignment beat. A failed reservation marks the frame, whose
       end then carries the resource reason, so the last beat's failure is
       known with the end in L+2, before the commit decision.
     - bench ``review`` and ``random``
   * - SR-2
     - Append A is posted in cycle P. Header X, one cycle ahead of Y with the
       same bits, misses the table and gets an unexpected entry in P; Y hits A
       in the append bypass register. The search then finds X for A too, so
       either both are written to A's buffer or Y takes X's receive.
     - high
     - The append stays invisible until its search has covered all earlier
       headers; at the end of the search the headers in M1 and M2 are compared
       with it directly.
     - bench ``review`` and ``findings``; Murphi pipeline model (MC-1)
   * - SR-3
     - A message's bursts are in flight when it aborts; a waiting unlink is
       then answered, software reuses the buffer, and the late beats overwrite
       it.
     - high
     - The unlink reply waits for the write responses of every burst issued to
       that receive, aborted messages included.
     - bench ``review``; Murphi message model (MC-5, MC-6)
   * - SR-4
     - An append's search meets an unexpected message that has not committed.
       Claiming it loses the receive if the message aborts; skipping it leaves
       the receive and the message apart for ever.
     - high
     - The search holds at that entry, invisible, until the message ends; it
       claims on commit and continues on abort.
     - bench ``review``; Murphi message model (MC-7, MC-8)
   * - SR-5
     - A header reads way 2's old tag in M1 just before an append's tag write
       lands there, and in M2 sees the valid bit of the new receive. The
       payload goes to the unlinked buffer.
     - high
     - The valid bit is set when the tag write lands, the way is reserved
       until then, and a hit needs the valid bit at the read and in M2.
     - bench ``review``; Murphi pipeline model (MC-3)
   * - SR-6
     - Messages K and K+1 to one managed-offset receive: K+1 reads the
       descriptor before K's write-back and reaches M2 after the plan's bypass
       has been released, so it overwrites K's data.
     - high
     - The commit bypass stays valid until every lookup that read the old
       descriptor has passed M2.
     - bench ``review``; Murphi pipeline model (MC-2, MC-4)

Changes to the architecture
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 7 38 8 27 20

   * - id
     - change and the case behind it
     - severity
     - outcome
     - covered by
   * - AC-1
     - The append is visible only after its search, not from its post cycle
       (SR-2). The protocol models were run on the changed rule and on the
       plan's rule; only the plan's rule fails (MC-1).
     - high
     - adopted
     - Murphi pipeline model; bench ``review``
   * - AC-2
     - Descriptor write-backs go ahead of queued append writes, and a
       write-back merges into a queued append write for the same receive. With
       the queue in arrival order, one commit bypass entry was overwritten
       while another way still needed it (MC-4).
     - high
     - adopted in another form: the append write stays ahead of the
       write-backs at the SRAM, and a post waits while any write-back is
       queued, which keeps at most three of the four entries in use. Putting
       the write-backs first would let a commit meet its receive in the
       append bypass register.
     - Murphi pipeline model (MC-4); bench case ``write_back_overflow`` of
       ``make bench-faults``, which lost write-backs before the post hold
   * - AC-3
     - An unlink reply waits until every message and drain to the receive has
       issued all its bursts and had them answered, not only the bursts issued
       so far: a committed message can still issue its last burst after the
       reply (MC-6).
     - high
     - adopted
     - Murphi message model only
   * - AC-4
     - Lookup results leave M2 registered, one cycle later than the plan's
       table, and the payload holds its beats one cycle more to stay in step.
       The first write latency stays within 12 cycles (9 measured).
     - medium
     - adopted
     - bench ``workload``
   * - AC-5
     - The lookup result leaves M2 registered (AC-4), so the tracker decides a
       two-beat message at L+4, one cycle after the plan's L+3, while the next
       header compares the pending marks in M1. A write FIFO failure reported
       after M2 left the mark on a use-once receive of a message that then
       aborted, and the next header skipped that receive.
     - medium
     - adopted with a fix: every cause that can abort a matched message is in
       the end reason by L+2, so M2 sets a mark only on a receive that the
       message consumes. L+4 is the decision cycle of a two-beat message in
       :doc:`specification`, and the latest that works. Moving the decision
       into M2 would put the commit fan-out behind the winner select.
     - bench ``review`` (commit outcome case, and the SR-1 case); Murphi
       pipeline model, which takes a two-beat outcome in M2 and decides it at
       L+4 (MC-11 marks every winner, MC-12 decides at L+5). The model found
       MC-13, an unlink whose reply passed an unmarked two-beat message;
       M1 now drops a receive that an unlink removes in that cycle, and the
       ``unlink_race`` case of ``make bench-faults`` passes. No bench case aborts a two-beat message for
       resource, rather than for MAC error or CRC, ahead of another to the
       same use-once receive.
   * - AC-6
     - After the clock tree, the claim of an unexpected entry ran from the
       search pointer through the 256-way selects of the entry state into the
       enables of the tracker's message clock gates, whose clock pins lie
       about 100 ps ahead of the launching flop (-468 ps at SS, run R1).
     - high
     - adopted: the held entry's state is taken from a register, so a claim
       comes one cycle later. A committed entry cannot be aborted and is
       drained only by its claim, so the registered view cannot go stale.
     - bench ``findings``, ``review`` and ``limits`` (append against
       uncommitted and committed unexpected messages); run R1
   * - AC-7
     - A no-slot abort notice that waits behind a held reply while the event
       FIFO is full is overwritten by the next no-slot frame, and is neither
       posted nor counted.
     - medium
     - adopted: a notice picked while a reply or completion waits for room
       is dropped and counted at once. A no-slot notice that is still waiting
       behind the slots' notices when the next no-slot frame loads is counted
       as dropped too, so ``CNT_NOTICE_DROPPED`` can take two in one cycle.
     - bench ``limits`` (no-slot notices behind a stalled event port)
   * - AC-8
     - The overflow buffer was kept in pages of 32 beats, so beats freed by a
       claim stayed unused while a listed message held a beat of their page,
       and an abort decided after the next header was listed left a dead
       entry that only the walker could remove. The change links every beat
       and takes a frame that has failed by M2 out of the list. A review of
       its first form, which unlinked late aborts through a record of each
       entry's predecessor, found four faults: a rollback of a message without
       beats moved the cursor onto a beat in use while the buffer was full; a
       record unlink and a rollback in one cycle took one entry from the count
       instead of two; a claim that met a record unlink wrote a link to the
       freed entry; and an aborted entry whose successor was taken back waited
       for the next message, while a search held on it.
     - high
     - adopted in the second form: failed frames are not listed, every other
       outcome comes before the next allocation, so an abort always takes
       back the newest message whole and no record unlink remains. A rollback
       of a message without beats leaves the cursor where it is.
     - bench ``unexpected_space`` and ``unexpected_links``; the list's
       assertions on that timing, which a planted fault (a failed frame
       listed) must trip
