F5: the list's spare entry and the held entry's link
====================================================

Two faults of the unexpected list's chain, both from commit 5ec4105, remained
at commit 2e4ce81. They show only when the list is full or nearly full.

The spare entry, which the next allocation takes and which the tail's link
already names, was picked from two priority encoders registered from the
previous cycle's vacant flags. An entry given back in the previous cycle was
not among them. After a take-back the aborted entry became the spare and the
old spare went back to the flags, so when the next message took the spare
with only that entry free, the list had no spare. The refill came a cycle
later and the tail's relink one more, and the list refused messages until the
relink was written. With 254 messages listed, a three-beat frame that fails at
its end followed at once by two good messages had the second aborted with
reason 4 as the 256th.

The append search copied the link of the entry it holds when it read it. With
the list full, the tail's link held no entry. A claim ahead of it freed an
entry, whose refill relinked the tail in the SRAM, but the copy stayed as read.
Once a new message had moved the tail on, the unlink of the held entry wrote
the stale copy into its predecessor, and the chain led back to a freed entry,
so a message was delivered twice or the walk lost its end.

Mend
----

Commit 82ad031. An entry freed in the previous cycle, by an unlink or by a
take-back's return of the old spare, is offered beside the encoders, so it can
be the spare of the very next allocation. An entry unlinked while the list has
no spare becomes the spare in the same cycle, and the tail's relink follows in
the next cycle, during which a new message can already be listed. The held
entry's link follows every write of its SRAM word made while the search holds,
which is the tail's relink. A new assertion (``spare_ready``) checks that no
allocation comes without a spare.

Directed runs
-------------

``+test=unexpected_space`` with the bench of commit fc43bc1 has two new cases,
which start from 254 listed messages. On the list of commit 2e4ce81:

::

  [103329] ERROR 256th entry, bad CRC at 33 bytes, two behind the take-back: 1 messages listed and 1 aborted for resource, expected 2 and 0
  [103329] ERROR 256th entry, bad CRC at 33 bytes: message 256 of 256 behind the take-back aborted with reason 4
  [105712] ERROR tail of a full list, 1500 cycles: 1296 bytes written to the buffer at 00333b1000, expected 1288, each claimed byte once
  unexpected space: 2 of 19 cases failed

The tail's 8 bytes were written a second time at the next offset of the
buffer, with a second completion. In a copy of the bench that went on past a
failed trial, every kind and length of failing frame (CRC, ``mac_tuser`` and
early ``mac_tlast``, 33 to 90 bytes) and every delay (1,500, 2,000 and 2,500
cycles) failed the same way. With one to twelve idle cycles before the good
messages, or with the list one to five entries short of full, the same trials
passed on that RTL. On commit fc43bc1 all 19 cases pass (about 3 s), and every
other run of the bench passes.

Checks
------

``signoff run signoff/rxm.toml --only lock,design,bench,coverage,mutants`` at
commit c84753f, where ``unexpected_space`` also runs random traffic that
holds the list at 248 entries or more for most of its last case (about 83,000
of its 246,000 cycles, 29,000 of them at 256):

::

  PASS  design       14 of 14 items passed, 14 s
  PASS  bench        16 of 16 items passed, 160 s
  PASS  coverage     7 of 7 items passed, 176 s
  PASS  mutants      2 of 2 items passed, 434 s
  lines 99.893 % (at least 90), 1863 of 1865 covered
  branches 99.618 % (at least 90), 782 of 785 covered
  all 93.333 % (at least 85), 28 of 30 caught
  control 100 % (at least 70), 20 of 20 caught

The survivors are the two of F3 and F4. The walker's resume at the spare
after the list was full is now reached, by the full-list traffic, and the
mutant on bit 2 of it still survives. Of the uncovered points, two are those of
F4 (the rollback of a message without beats and the walker's wait in its
unlink state), and the third is the held link's copy of a write. Because an
entry unlinked from a full list refills the spare in the unlink's own cycle,
the tail's relink is written in the next cycle, before the search can read
again, and a refill from the offered entry follows an unlink too. So by this
order no relink meets a search that reads or holds. The copy keeps the held
link equal to its SRAM word should that order change, and no run reaches it.

The random traffic alone (``+test=full_list``) passed seeds 1 to 30 in 2.7 to
4.2 s each. With the list of commit 2e4ce81, seeds 1 to 24 failed in the
runs of this bench on that RTL, most of them on messages behind a take-back that were
aborted for resource while an entry was free, and seeds 16 and 17 on an
append that was not answered within 6,000 cycles of the command ahead of it.

Size
----

Synthesis of commit 82ad031 gives 151,615 cells and 34,674.8 um2 with the
SRAMs (commit 8b7af45: 150,924 cells and 34,613.6 um2). The floorplan keeps
the core of 328.320 x 205.200 um and the die of 69,695 um2, within the die-area
goal of 70,100 um2 that the outline rule gives for the RTL of commit 8b7af45.
