Stepping B: the slice's mutant survivor 4, proved masked
========================================================

Survivor 4 of stepping B's slice (as survivor 4 of 1.0) changes the
clock-gate enable of amplitude position 5 in own slot 5: with
``own_position[5]`` stuck at 1 (``rtl/csc_own_slot.v`` line 169), the slot
loads ``own_amp`` into position 5 on any own join while mask bit 5 is 0.
1.0's record (runs/008-mutant-survivors.rst) left it open: the equivalence
checker found no register correspondence, and a property check of the slot
and its close lane had not ended after 15 minutes. The RTL is unchanged.

What was run
------------

``make mutant-proof-window`` (``scripts/window_proof/run.sh`` on the files
of ``tests/cases/mutants/window/``, whose README gives the method) on
commit ``00b8a4a``'s RTL. The context is stepping B's whole cluster
(``rtl_b/csc_cluster.v``: 16 own and 4 border slots, both close lanes and
the tie toggles), and every cluster output is compared. The plain miter of
two copies never finished: Yices did not end the base case's first step in
5 minutes, with the clock gates' latches or with enables, and ABC's
``scorr`` merged 1 of 8,464 latches. What finished gives both copies one
register wherever they must be equal (3,437 bits, 457 next-value
assertions) and keeps two copies only of the position-5 amplitudes and of
everything after the close select (788 bits).

.. list-table::
   :header-rows: 1

   * - Check
     - Expected
     - Verdict
     - Time
   * - ``icg``: clock gate and cell model against an enable
     - PASS
     - PASS
     - 1 s
   * - ``masked``: mutant 4 in own slot 5
     - PASS
     - PASS, k-induction at depth 3
     - 104 s
   * - ``reload``: ``~mask[5]`` taken out of the same enable
     - FAIL
     - FAIL, lemma ``value_where_masked`` of own slot 5
     - 31 s
   * - ``reload_outputs``: the same, from all registers at 0
     - FAIL
     - FAIL, ``output_close_record`` at step 12; replayed on the RTL in
       Icarus, the records differ in cycle 12
     - 72 s
   * - ``merge_check``: a merged register changed
     - FAIL
     - FAIL, its next-value assertion
     - 17 s

The whole run took 263 s, beside a sign-off run. ``WINDOW_PROOF_FLAGS=--all``
adds the mutant in all 16 own slots (PASS) and two checks of the
assumptions: with the cycle count free, a search finds the cluster's
records different after 12 cycles (``free_cycle``), and a directed
sequence that changes ``WINDOW`` from 16 to 2 while own slot 0 is open
closes own slots 0 and 5 in one cycle, so that the records differ in cycle
22 (``window_change``). Both traces were replayed on the RTL.

What the proof rests on
-----------------------

- ``scan_en`` at 0, and a reset in the first cycle from any common state.
- A cycle count that steps by one and jumps only with a reset, as the
  slice's counter does.
- ``WINDOW`` changes only with a reset or while no own slot is joinable.
  The interface refuses the write while ``CTRL.run`` is 1. That the slots
  have closed by the time a write sent after a stop reaches a slice rests
  on a simulation of 1.0 (40 cycles after the last own slot closed), not on
  a proof.
- The project's own netlist steps ``gates_to_enables.py`` and
  ``merge_registers.py``. The first is backed by ``icg``, the second by its
  next-value assertions, whose self-test fails as it must.

The slice's mutant count in sign-off is unchanged (26 of 30): the sign-off
command does not read this proof. Survivor 97 of 1.0 (own slot 10's
position-6 enable) is not in stepping B's draw and was not tried.
