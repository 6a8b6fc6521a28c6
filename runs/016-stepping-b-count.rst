Stepping B: queue depths, the lost pick and the store's size
============================================================

Stepping B's first RTL (commit ``9cbaa7d``) took the count unit as first
specified: urgent and lane queues of 8 and 12 entries as in 1.0, a store of
16, and a queue offering only its head to the pick. The bench, the count
model and a whole sign-off run of the slice (run 27) changed four things
before the layout that was signed off.

Urgent queue
------------

The bench run ``store_cut`` (15 held row-0 photons and 15 yours decisions,
one hit a cycle, across the cut) dropped five counts in slice 3::

   [5445] slice 3 drops from cycle 4901: 5 with the urgent queue full, 0 with
          the lane queue full, 0 with the store full, 0 old entries at the
          drain, 0 writes refused

The queues are not served while the store has entries to take, so an
urgent request waits for its whole span. Two requests a seed cycle over the
six last cycles that a queued urgent request can have need 12 entries. The
urgent queue was made 16 deep (``9b40c9d``), which also covers W requests
waiting at any W up to 16. The lane queue, by the same count, needs 20 at
W = 16 (``bbe8e28``, 12 before); no run filled it.

The lost pick
-------------

With the queues deep enough, ``store_last_write`` (four of the old view's
longest backlogs back to back, ending at the cut) reached a store peak of
17 and dropped one count against a store of 16. The queue offered only its
head, so in a cycle in which the head left late and the store had nothing
to take, the read-modify-write took nothing. At one request a cycle no idle
cycle makes up the loss, and the store's peak grew by one with each burst
of the train (14, 15, 16 with a queue of 12). The count model found the
same fault in the rule as first specified. The queue now offers its first
entry that is not leaving late (``3796508``).

.. list-table::
   :header-rows: 1

   * - Run
     - Before
     - After
   * - ``store_last_write``, store peak (slices 3, 5 and 7)
     - 17, one count dropped with a store of 16
     - 13, no drop
   * - ``store_last_write``, old bank's last write
     - cut + 54 (drain at cut + 56)
     - cut + 51
   * - ``store_cut``, store peak (slices 1 and 3)
     - 9 and 14
     - 9 and 13

The store's size and the clock tree
-----------------------------------

The store was first made 20 deep against the peak of 17. With the lost
pick gone the derived peak is E + 3 = 15 at W = 16, and the slice with 20
entries stopped in the clock-tree stage::

   Clock: clk latency at 6909 registers 313.2 to 350.0 ps, limit 300.0 ps

because its core had grown to 169.344 um. With 16 entries (``2cec6c8``)
the tree is 245.0 to 288.6 ps and the slice 169.776 x 84.240 um.

Run 27
------

``signoff run signoff/csc_slice_b.toml --record`` on the layout with queues
of 16 and 20 and a store of 20 (before the lost pick was mended) ended in
SIGNOFF OPEN: 27 checks passed and the outline goal was open (14,266 um2
against 13,575). Setup +68.2 ps, hold +6.4 ps, power 33.1 mW, mutants 26 of
30 and 19 of 20 in control logic. Its bench had already joined the twelve
runs of stepping B (the sign-off bench takes at most twelve), and took 128 s
in all, which the command notes makes gatesim and mutants slow.

Not run here: the die of that layout, whose whole run is part of run 28.
