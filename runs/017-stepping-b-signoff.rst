Stepping B: sign-off and the clean checkout
===========================================

Run 28 is ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_PARALLEL=4
SIGNOFF_RUN_JOBS=4 TOOL_THREADS=4`` on a clean clone of commit
``0cd2d8c`` with an empty build and home folder. Runs 29 and 30 are the
whole sign-off of stepping B's slice and die in the working checkout at
commit ``df0d7b6``, whose layout differs from run 28's in one repair step.

Run 28, clean checkout
----------------------

The run built every level and revision of 1.0 and stepping B from the RTL.
The six layouts of 1.0 are byte for byte those of release 1.0 (``cmp`` of
each ``8_final.def`` and ``8_final.gds`` against run 24's build), although
the flow's shared scripts gained stepping B's settings.

The sign-off of ``csc_slice_b`` failed one item::

   FAIL  electrical   11 of 13 items passed, 1025 s
           fail slew/func/SS: 1 pins over; worst hold4540/Y 0.3326 ns (at most 0.32)

A weak hold buffer (``HB1xp67``) that the hold repair on the global routes
had put in drove the write address of three bank macros. Stepping B's
settings now repair the slew once more after that hold repair
(``flow/csc_slice_b/settings.tcl``, ``repair_after_hold``), which makes the
buffer a ``BUFx2`` (commit ``071c0ac``). 1.0's slice rebuilt with the
changed script is byte for byte the same.

The run was then stopped, to leave the machine to runs 29 and 30, with the
four slice runs of 1.0 part way, with no failure: ``csc_slice`` had passed
13 checks (bench and coverage among them), ``csc_slice_respin`` 19,
``csc_slice_tie`` 23 and ``csc_slice_sticky`` 10. The die runs, the hand-off
compare and the own checks of run 28 did not run. ``make signoff`` on a
clean checkout that builds 1.0 and stepping B and ends is therefore not
done.

Runs 29 and 30
--------------

Run 29 is ``signoff run signoff/csc_slice_b.toml --record`` at ``df0d7b6``.
It ended in SIGNOFF FAIL: 26 checks passed, the outline goal was open, and
the mutant check failed::

   FAIL  mutants      1 of 2 items passed, 2544 s
           fail all: 83.333 % (at least 85), 25 of 30 caught

The survivors are listed in the specification (Verification of stepping
B). Two are new in stepping B's queues: the lane queue's append to one
deep position, which no run reaches, and the urgent queue's due flag after
a shift by three, whose error changes no count. The item now stands in
``signoff/pending``, so the next whole run of the slice is OPEN unless a
test catches one more mutant.

Run 30 is ``signoff run signoff/csc_die_b.toml --record`` at ``ad1ac0d``.
A first attempt at ``df0d7b6`` started while run 29 was still going, and
stopped with two errors and a failure that it showed::

   ERROR power        error run: macro.report: there is no file build/signoff/csc_slice_b/report.json
   FAIL  gatesim      fail synth/test=workload: ... Assertion failed in csc_die_tb.dut.u_u_slice4.u_count.u_store:
                      count store holds 54 entries, more than 16

The die's gate-level run simulates the slices as their RTL from random
states, and the store's occupancy check fired in the first cycle, before
any reset. The bench now turns the design's assertions on once the core
reset has reached every flop (``ad1ac0d``). The run then ended in SIGNOFF FAIL with 27 checks passed, the outline
goal open, and one failure that follows from run 29::

   FAIL  levels       0 of 1 items passed, 0 s
           fail csc_slice: build/signoff/csc_slice_b/report.json says FAIL

Every other check of the die passes, gatesim from random states among
them.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``csc_slice_b`` (run 29)
     - ``csc_die_b`` (run 30)
   * - Verdict
     - FAIL (mutants), outline open
     - FAIL (levels, from run 29), outline open
   * - Setup at SS, hold at FF (ns)
     - +0.073, +0.005
     - +0.186, +0.005 (top through the slice views)
   * - Outline (um2)
     - 14,302 (goal 13,575)
     - 132,283 (goal 126,087)
   * - Cells after synthesis, placed
     - 24,982, 30,318
     - 5,821, 14,760 (205,590 at both levels)
   * - Power on the workload, IR drop (VDD, VSS)
     - 33.4 mW, 0.55%, 0.58%
     - 272.7 mW, 1.18%, 1.21%
   * - Coverage (lines, branches)
     - 97.5%, 97.1%
     - 97.6%, 97.2%
   * - Mutants (all, control)
     - 25/30, 19/20
     - 29/30 (2 more proved equal), 16/20
   * - DRC (deck), router violations
     - 0, 0
     - 0, 0

Flat timing of the die with both netlists and every SPEF (``make
flat-timing-b``) passes: +55.9 ps setup at SS and +5.9 ps hold at FF in
the functional mode. The layout checks (``make layout-checks-b``) pass,
with the drops adding to 1.73% on VDD and 1.79% on VSS. Scan shift passes
through 8 slice chains (6,847 flops) and 69 die chains (57,450 scan flops),
the four-state check finds no control output unknown after reset, and the
spares are all free (slice 91 groups, 1.94%, 14.5 um; top 87 groups,
3.78%, 17.5 um).
