Stepping B: the lane queue's bound and the slice's mutant survivors
==================================================================

Run 29 left three survivors of stepping B's own RTL in the slice's mutant
check (25 of 30 caught, bar 26): mutant 0 (the lane queue's append to its
sixteenth entry stuck off), 15 (bit 2 of a lane request's last cycle stuck
at 1) and 29 (the urgent queue's due flag of the entry that moves to the
head after a shift by three, inverted). This record gives what was tried
on them and what was kept. The RTL is unchanged (frozen at ``2cec6c8``).

Trials
------

The three survivors were written into a scratch copy of ``RTL_B_FILES``,
each switched on by a plusarg, with the RTL assertions taken out as the
sign-off mutant run takes them out, and built with stepping B's probed
bench. Mutant 0 was written for each of the lane queue's two pushes. The
copy with no plusarg passed every run tried. None of the three changed a
count in ``store``, ``burst``, ``review``, ``registers``, ``workload`` or
``band``. Mutant 15 failed ``resets`` only through the probe (the store was
empty when the core reset came in ``store_flush``), and with the
assertions left in it fails ``store`` and ``burst`` on the queue's order
assertion ("count queue entry due behind one that is not").

A lane queue deeper than in any earlier run needs the read-modify-write held
by the store while lane requests arrive. A first pattern (own-lane photons
and border clusters after back-to-back bursts) reached 9 or 10: the store
had emptied to 7 entries when the lane requests came. The pattern kept as
``lane_cut`` puts own-lane photons on the old view's last 15 cycles and
border clusters seeded on its last 4 cycles behind three of the old view's
longest backlogs, with yours decisions of the new view after the cut.

Scratch trials of that pattern, slice 3, normal copy (lag W - 1 in every
late request):

.. list-table::
   :header-rows: 1

   * - W
     - Lane queue peak
     - Urgent queue peak
     - Store peak
   * - 16
     - 14
     - 11
     - 13
   * - 15
     - 13
     - 13
     - 11
   * - 14
     - 12
     - 14
     - 9
   * - 13
     - 11
     - 13
     - 7
   * - 12
     - 10
     - 12
     - 5

Variants at W = 16 (0 to 4 border clusters, 0 to 15 new-view requests,
held photons in place of the first new keys, 2 to 5 bursts in front) gave
at most 14. The old bank's last write came 45 to 51 cycles after the cut on
the normal copy and 55 with mutant 15 in every variant, the cycle before
the drain, and no count was lost. Mutants 0 and 29 changed nothing
in any variant.

Why 14 is the bound
-------------------

At W = 16 a lane request reaches its queue 10 cycles before its last cycle,
and it leaves the queue late once that cycle passes. Own slots open at most
one a cycle, so at most 10 own requests can wait; only 4 border slots exist,
each living W cycles, so at most 4 border requests can wait. The lane queue
therefore holds at most 14 at W = 16 and, by the same count, 26 - W + 4 for
W from 13 to 16: 15 at W = 15, 16 at W = 14. Mutant 0 changes the sixteenth
entry, which no traffic reaches at W = 15 or 16. At W = 14 or less the bound
allows it, but no run has filled the queue that deep (12 at W = 14 above).
This is an argument, not a proof. The specification (Stepping B) now gives
14 as the lane queue's bound at W = 16 and 20 as built.

What was kept
-------------

- ``lane_cut`` (``tb/tb_store.svh``), in ``make sim-b``: the pattern above
  at W = 16 in slices 3 and 5. Every count is checked against the model and
  no drop is allowed; with the probe the lane queue's peak must equal the
  bound of 14 and the old bank's last write must come at most 52 cycles
  after the cut, the specification's X + 40 + E. Result on the frozen RTL:
  lane queue peak 14 in both slices, store peak 13, last old write 51
  cycles after the cut, drain 56 after it. The sign-off bench keeps its
  twelve runs and does not take ``lane_cut``, which would catch none of the
  three survivors without the probe.
- ``store_last_write`` now checks the same bound of X + 52.
- The probe reads all 20 lane queue entries (it read 16 before) and gives
  the peaks of both queues.
- ``tests/cases/store_mutants/lane_last_cycle_late.patch``: mutant 15 as a
  hand-written fault, with the queue's order assertions removed as the
  sign-off mutant run removes them. ``make store-mutants`` tries
  ``lane_cut`` first, and it must catch the fault on the X + 52 check.

The urgent queue at W = 13
--------------------------

The specification leaves open whether the urgent queue (16 entries) can
fill at W = 13, where the bounds give 17. Scratch trials in the same copy
put groups of 8 to 12 held row-0 photons, each with a yours decision
seeded on its cycle and won 8 to 12 cycles later, behind 0 to 4 of the
longest backlogs at W = 13 (lag 12), in slices 3 and 5. The urgent queue
peaked at 13 and the store at 7, with no count dropped; the same pattern at
W = 14 peaked at 14. The trials that failed did so only on planning (two
hits of one slice in one cycle). The item stays open.

Survivors after this record
---------------------------

- 0: unreachable at W = 15 and 16 by the argument above; open at smaller
  W.
- 15: caught by the probed bench and by the RTL assertion, neither of which
  the sign-off mutant check runs; in sign-off it still survives.
- 29: open; the wrong flag moves one request into the store a cycle early
  or late, which changed no count in any run.

The slice's mutant check therefore stays at 25 of 30 for run 29's draw, and
``csc_slice_b:mutants:all`` stays in ``signoff/pending``.
