F4: unexpected list and overflow buffer without pages
=====================================================

The list and buffer of commit 5ec4105 (record F3) still aborted messages for
resource while they had room. The overflow buffer was counted in 16 pages of
32 beats, and a page went back to the free queue only when no listed message
held a beat in it, so the beats of a claimed message stayed unused beside an
unclaimed one in the same page. An abort decided in the cycle in which the
next header was listed left a dead entry in the chain, and the list took no
message while two such entries waited for the walker, which does not sweep
while a search runs or holds.

Mend
----

Every overflow beat now has a 9-bit link in flops, and the free beats form a
chain from a cursor to the free tail (specification, Unexpected list and
overflow buffer). An allocation takes the cursor and its beats from the free
count, and the cursor follows the links one beat a cycle, queueing each beat
for the writer. A drain hands each beat to the free tail as it walks it. M2 no
longer lists a frame that has already failed, and every other outcome comes
before the next allocation, so each abort takes back the newest message,
entry and beats, in the next cycle (commits 65d868f and 8b7af45).

A first form kept the dead-entry case and unlinked late aborts through a
record of each entry's predecessor. A review of it found four faults (design
review AC-8): a rollback of a message without beats moved the cursor onto a
beat in use while the buffer was full, a record unlink and a rollback in one
cycle took one entry from the count instead of two, a claim that met a record
unlink linked to the freed entry, and an aborted entry whose successor was
taken back waited for the next message while a search held on it. The second
form removes that path. A probe over every named test and random seeds 1 to
2,000 found no abort that came with or after a later allocation once failed
frames were kept out of the list (6,879 take-backs in the seeds); the RTL now
asserts it, and ``tests/cases/failed_frame_listed.patch`` plants the fault that
the assertions must catch (``outcome_newest`` fails in ``findings`` and
``unexpected_space``).

Directed runs
-------------

``+test=unexpected_space`` on the RTL of fda7b04, with the bench of commit
4775d89:

::

  claimed between, 15 messages of 32 beats: 0 messages listed and 15 aborted for resource, expected 15 and 0
  short aborts: 34 messages listed and 14 aborted for resource, expected 48 and 0
  held search: 1 messages listed and 19 aborted for resource, expected 20 and 0
  scattered space, buffer filled: 0 messages listed and 13 aborted for resource, expected 12 and 1
  one-beat frames, buffer filled: 8 messages listed and 3 aborted for resource, expected 10 and 1
  one-beat frame in a full list: 255 messages listed and 2 aborted for resource, expected 256 and 1
  unexpected space: 6 of 11 cases failed

The last three are the page and dead-entry cases rewritten for the new rule.
At commit 4775d89 the test has 17 cases, the last six from the review, and
all pass (2.8 s). Every named test and random seeds 1 to 100 pass with that
bench.

Checks
------

``signoff run signoff/rxm.toml --only lock,design,bench,coverage,mutants`` at
commit 4775d89:

::

  PASS  bench        16 of 16 items passed, 147 s
  PASS  coverage     7 of 7 items passed, 164 s
  PASS  mutants      2 of 2 items passed, 420 s
  lines 99.784 % (at least 90), 1848 of 1852 covered
  branches 99.484 % (at least 90), 771 of 775 covered
  all 93.333 % (at least 85), 28 of 30 caught
  control 100 % (at least 70), 20 of 20 caught

The two survivors are those of F3: ``u_ovf1``'s enable held on, and bit 2 of
the spare entry where the walker resumes after the list was full. The
uncovered lines are that resume, the walker's wait in its unlink state and
its return to idle when a walk restarts there, and the rollback of a message
without beats, which keeps the cursor. No listed message without beats is
aborted now: such a frame fails by its second beat, which is in M2 before its
header is listed.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - fda7b04
     - 8b7af45
   * - cells after synthesis
     - 117,587
     - 150,924
   * - cell area after synthesis, SRAMs included
     - 30,730.7 um2
     - 34,613.6 um2
   * - flops and clock gates
     - 22,913 and 78
     - 27,341 and 78
   * - core of the floorplan
     - 307.584 x 192.240 um
     - 328.320 x 205.200 um
   * - die
     - 61,308 um2
     - 69,695 um2, over the goal of 62,100 um2 (pending row)

The unit alone gives 18,816 cells and 9,088.5 um2 before and 51,277 cells and
13,066.1 um2 after; the links' two read ports and the enable of each link bit
make most of the difference. The gate-level bench, equivalence and the RTL
proof run with the next whole sign-off, on a layout of this RTL.
