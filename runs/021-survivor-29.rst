Stepping B: the slice's mutant survivor 29
==========================================

Run 32 left survivor 29 of stepping B's slice open: the urgent queue's due
flag of the entry that moves to the head when two entries leave late and
the third is taken in one cycle, inverted (``rtl_b/csc_count_queue.v``
line 93 in the sign-off draw). The RTL is unchanged (frozen at
``2cec6c8``), and so is the sign-off bench's list of runs.

Cause
-----

The probe now counts the cycles in which the urgent queue moves an entry
three places to its head with a fourth entry behind. No run of ``make
sim-b`` did so, in any slice: the mutant was never switched on, and its
survival says nothing about masking. The move needs two urgent entries
with one last cycle (a held row-0 photon and a yours decision seeded on
the same cycle) to come due just after the store's last entry is taken,
with at least two more urgent entries behind them. The bursts of the
bench keep the store busy until the last pair is late, so the store is
never empty while a pair comes due.

A sweep of two back-to-back bursts in a scratch copy of the bench (the
second burst 0 to 23 cycles after the first) never moved an entry three
places either: the second burst's pairs come due 28 cycles after the
first's, and the store empties in about 10. Random pairs after a dense
start did: 9 of 48 slice episodes over 12 seeds moved one or more.

What was kept
-------------

- ``urgent_pairs`` (``tb/tb_store.svh``), in ``make sim-b`` and first in
  ``make store-mutants``'s list of runs after ``lane_cut``: four episodes
  in each of slices 1, 3, 5 and 7, each a dense start of 6 to 15 pairs and
  then a pair on about one cycle in two to four, won 8 to 15 cycles after
  the seed, with photons in rows 3 to 28 on a third of the cycles left
  free. Every count is checked against the model, and with the probe the
  run fails unless some urgent queue moves an entry three places. The
  sign-off bench does not take the run, as it does not take ``lane_cut``.
- A check of the late exits in the probe (``tb/csc_store_probe.sv``), made
  at the end of every run of ``make sim-b``: in every cycle, each queue's
  late exits must be exactly its entries whose last cycle is that cycle or
  earlier (specification, Overflow store).
- ``tests/cases/store_mutants/urgent_due_after_shift.patch``: survivor 29
  as a hand-written fault on the urgent queue, with the queue's assertions
  removed as the sign-off mutant run removes them.

The first version of the check passed the fault. Its variables were
declared with initial values inside the probe's ``always`` block, so they
were static and set once at time zero, and the check compared zeros in
every cycle. With the variables assigned in each cycle the fault fails::

   [3927] probe slice 7: late exits urgent 1 lane 0, entries past their last cycle 0 and 0
   [3927] probe slice 3: late exits urgent 0 lane 0, entries past their last cycle 1 and 0
   BENCH FAIL [7899] slice 1: in 2 cycles a queue's late exits were not its entries past their last cycle, first at cycle 4324
   BENCH FAIL [7899] slice 3: in 3 cycles a queue's late exits were not its entries past their last cycle, first at cycle 3927

Slice 7 shows the early exit (an entry not yet due sent to the store) and
slices 1 and 3 the late one (a due entry kept a cycle too long).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Moves by three places in ``make sim-b``
     - 0 in 13 runs
     - 5 in ``urgent_pairs`` (slices 1, 3 and 7), 0 elsewhere
   * - ``make sim-b``
     - 13 runs pass, 114 s
     - 14 runs pass, 132 s, the late exits checked in every run
   * - ``urgent_pairs`` on the frozen RTL
     - 
     - store peaks 7, 5, 6, 7; urgent queue peaks 8, 7, 8, 8; no drop
   * - ``make store-mutants``
     - 8 of 8 caught
     - 9 of 9 caught, survivor 29 by ``urgent_pairs`` (wall time 2,624 s
       on 15 cores beside a sign-off run)
   * - Sign-off mutant check, slice
     - 26 of 30, survivor 29 open
     - 26 of 30: the sign-off bench has no probe, and the fault changes
       no count and no ``STORE_PEAK`` in any run tried

Not done
--------

The sign-off bench still cannot see survivor 29. Its only visible trace
would be a ``STORE_PEAK`` one higher or lower, and only where the store's
peak falls in the cycle of the move; no run was built to force that, and
the expected peak would need a cycle-exact reference of the queues that
the bench does not have.

The urgent queue at W = 13
--------------------------

The same kind of traffic (dense pairs for 10 to 40 cycles, then pairs on
half the cycles, won W - 4 to W - 1 cycles after their seeds) was tried in
a scratch copy at W = 13, 14 and 16, two seeds each. The urgent queue
peaked at 9, 10 and 10 and the store at 3, 6 and 8, with no count dropped,
well below the 13 of the directed trials of runs/018-lane-queue.rst. The
question whether the urgent queue can fill at W = 13 stays open.
