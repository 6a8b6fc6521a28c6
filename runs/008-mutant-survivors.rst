Mutant survivors at RTL freeze
==============================

The mutant checks of both levels were run again on the frozen RTL with
``signoff run ... --only mutants -j 3``. The slice caught 27 of 30 mutants
of the whole draw and 17 of 20 in control logic, and the die caught 30 of
30 (3 more proved equivalent by the check) and 17 of 20. Each survivor was
then either caught by a new case in the bench run ``review``, proved equal
to the RTL within the logic that masks it, or left open with its reason.
The mutant draw and the design's function are unchanged.

Caught by new review cases
--------------------------

Slice mutant 93 holds ``has_halo`` of own slot 10 at 1 from the cycle
after the slot opens. A row-32 hit that joins the slot later then finds the
flag set, so its key is never stored, the decision goes north under a stale
key, and slice 1 counts its held copy as well. No run had a row-32 hit join
an own slot of slice 0 two or more cycles after its seed. The review run now
puts twenty such clusters on border 0, one every two cycles with the row-32
hit three cycles after the row-31 seed. Twenty is more than the 18 slots of
a slice, so every slot takes one. The mutant now fails::

   BENCH FAIL [3798] slice 1 BORDER_ALONE reads 1, model 0 to 0
   BENCH FAIL [3942] view 0 slice 1 pixel 6 (row 0 col 6) bins 0,1: got 1,0 expected 0,0 (beat 24, cycle 3942)

Slice mutant 91 takes ``~own_matched_top`` out of the window's shared
``pair`` term. A row-31 hit that joins a slot seeded in row 30, beside a
row-32 hit of the same cycle that matches nothing, is then taken for a pair.
The own hit opens no slot because it joined one, and the row-32 hit opens no
border slot, so slice 1 finds no decision for its held copy and counts it
alone. The count is the same and only slice 1's ``BORDER_ALONE`` shows the
difference. The run ``border`` has this case on border 1, but the slice's
mutants are placed in slice 0 alone, and ``review`` read ``BORDER_ALONE``
only in slices 2 to 6. The review run now has the case on border 0 and
reads the counters of slices 0 to 6::

   BENCH FAIL [3798] slice 1 BORDER_ALONE reads 1, model 0 to 0

Proved equal in their context
-----------------------------

``make mutant-proofs`` applies a patch from ``tests/cases/mutants`` to one
RTL file and proves the result equal to the RTL with the equivalence
checker, and ``make mutant-proofs-selftest`` requires a paired patch of the
same line to be found different. Both passed. The log lines are kept in
``tools/README.rst``.

Slice mutant 8 holds ``~in_done`` at 1 in the ring node's ``addressed``.
The context ``csc_ring_context`` holds the core registers, the ring entry
stage, the port registers of slice 0 and its ring node, with every other
input free. The core registers send each word with the done bit at 0, so
slice 0 never receives a done word, and the mutant is proved equal. With
``~in_done`` held at 0 instead, the checker finds the difference. The proof
covers slice 0, where the slice's mutants are placed. A context of all
eight slices ended without an answer after 9 minutes, so for slices 1 to 7
the argument rests on the ring order, in which a served word moves north
only and returns to the core registers after slice 7.

Die mutant 94 inverts ``upper_key == lower_key`` in ``csc_winner_node``.
The module drives its tie net from its own tie-high cell, which stays until
the respin, and with the net at 1 the tie term is 0 with either comparison.
The module with its cell is proved equal. Inverting the tie net in the term
instead gives a difference.

Bank clock enable
-----------------

Die mutant 100 holds the enable of both bank clock gates of slice 4 at 1.
This only costs power, and no port shows it, because the macros' read data
is used only in the cycle after its read. Two immediate assertions now sit
next to ``u_bank_gate`` in ``rtl/csc_count.v`` (lines 272 to 281). The
first lets the bank clock run only when a macro of the bank reads or
writes, or when a request for the bank is in the head or write register,
and the second lets a macro be accessed only with its clock running. With
the enable held at 1 by hand in the RTL,
``review`` and ``saturation`` fail at once in the compiled simulator::

   %Error: csc_count.v:277: Assertion failed in csc_die_tb.dut.u_slice0.u_count.gen_bank[0]: bank 0 clock enabled while the bank is idle

and the four-state simulator exits 1 with the same message from the end of
the reset on. Every run passes on the unchanged RTL in both simulators, and
synthesis of ``csc_count`` gives the same 3,267 cells with and without the
assertions. The mutant check, however, reads the RTL without assertions
(``--ignore-assertions`` and ``chformal -remove`` in its read script), its
mutated netlist holds no trace of them, and mutant 100 run by hand from
``mutants/runs/100.log.cmd`` still ends in BENCH PASS. It stays a survivor
of the count.

Still open
----------

Slice mutant 4 lets own slot 5 load the amplitude of position 5 on any own
join while that position is empty. The close lane masks every amplitude
with its occupancy bit, and for a fixed window one own slot closes a cycle,
so the load is never read. A difference at the slice's ports needs the
window register written while slots are open. In the die a stop and a
window write sent back to back over APB reached slice 0 40 cycles after its
last own slot had closed (a simulation outside the bench). The equivalence
checker found no relation in a context of the slot and its close lane and
stopped at its budget after 201 s, and a property check of the same context
with Yosys and SymbiYosys (PDR) had not finished after 15 minutes.

Slice mutant 97 lets own slot 10 reload the amplitude of position 6 on a
second hit there. That hit marks the cluster piled up, so its record is not
counted. Its bin and winner column still go north in a "mine" decision,
whose kind alone the north slice reads, and into the pending ring, where a
piled-up entry is never counted. A proof would span two slices and the ring
memory, and none was tried.

Slice mutant 14 holds bit 2 of a lane request's last cycle at 1, which
shows only when a lane request would be late, under the burst pattern of
design review finding 17. It is left to the burst run being added.

Die mutant 99 takes ``view_drain`` out of ``write_stale``, so a write of
the old view in the first cycle of its drain would no longer be refused.
The latest count write of a view is issued 41 cycles after its hit sat in
the slice's input register, and the drain starts 48 cycles after the cut,
so no such write exists. A proof needs the whole count path and the
sequencer, and none was tried. ``csc_count.v`` is being rewritten, so its
mutants will be drawn again.

Results
-------

.. list-table::
   :header-rows: 1

   * - Mutant
     - Place
     - Answer
     - Result
   * - Slice 93 (control)
     - ``csc_own_slot.v:223``, ``has_halo`` of own slot 10 stuck at 1
     - Test: late row-32 joins on border 0 in ``review``
     - Caught by ``review``
   * - Slice 91 (control)
     - ``csc_window.v:336``, ``~own_matched_top`` stuck at 1 in ``pair``
     - Test: row 30, 31 and 32 on border 0 in ``review``, counters of
       slices 0 and 1 read
     - Caught by ``review``
   * - Slice 8
     - ``csc_ring_node.v:44``, ``~in_done`` stuck at 1
     - Proof in ``csc_ring_context`` (slice 0)
     - Equal; the paired patch differs
   * - Die 94 (control)
     - ``csc_winner_node.v:21``, ``upper_key == lower_key`` inverted
     - Proof of the node with its tie cell
     - Equal; the paired patch differs
   * - Die 100 (control)
     - ``csc_count.v:263``, bank clock enable stuck at 1
     - RTL assertions beside ``u_bank_gate``
     - Fails both simulators by hand; survives the mutant check, which
       drops assertions
   * - Slice 4
     - ``csc_own_slot.v:169``, position 5 store enable of own slot 5
     - None
     - Open, masked by the occupancy bit; no proof finished
   * - Slice 97 (control)
     - ``csc_own_slot.v:167``, position 6 store enable of own slot 10
     - None
     - Open, masked because piled-up records are not counted
   * - Slice 14
     - ``csc_border.v:87``, bit 2 of a lane request's last cycle
     - Burst run, being added
     - Open
   * - Die 99 (control)
     - ``csc_count.v:175``, ``view_drain`` in ``write_stale``
     - None
     - Open, masked by the 48-cycle drain start

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Slice, whole draw
     - 27 of 30
     - 27 of 30
   * - Slice, control logic
     - 17 of 20
     - 19 of 20
   * - Die, whole draw
     - 30 of 30 (3 proved equivalent)
     - 30 of 30 (3 proved equivalent)
   * - Die, control logic
     - 17 of 20
     - 17 of 20
   * - Survivors with a proof or a catching check of the project
     - none
     - 3 of 7 (8, 94 and 100)

The design, bench and coverage checks pass at both levels after the
change. Coverage is unchanged: slice 98.6% of lines and 97.9% of branches,
die 98.3% and 97.8%. The die's bench check noted 47 s for all runs, over
the 40 s that it asks for, with the machine loaded. Run one after another
on the same machine, the 12 runs took 51.0 and 51.5 s before the change and
50.6 and 54.9 s after it, so the new cases add no measurable time and the
budget was already exceeded under that load.
