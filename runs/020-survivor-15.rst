Stepping B: the slice's mutant survivor 15 and stored saturating writes
======================================================================

Runs 29 and 31 left the slice's mutant check of stepping B at 25 of 30
(bar 26), with survivor 15 (bit 2 of a lane request's last cycle stuck at
1) caught only by the probed bench and the RTL assertions, which the
sign-off bench does not have. The specification also listed a fault that
the bench missed: a stored write that finds 65,535 and sets no sticky bit.
This record gives what was tried and kept. The RTL is unchanged (frozen at
``2cec6c8``), and so are the layouts (the rebuilt ``8_final.gds`` and
``8_final.spef`` of both levels have the SHA-256 of
``doc/handoff/MANIFEST.tsv``).

Stored saturating writes
------------------------

``store_saturate`` (part of the sign-off run ``saturation``) brought the
count to 65,535 and then sent a burst of 20 requests for it, but queued
writes of that burst also found 65,535 and set ``STATUS`` bit 8, so a
fault that drops the bit for stored writes alone passed. The case now sends
a burst as in ``back_to_back`` first, whose last 9 yours decisions are for
the saturated count and pass their last cycles while the burst holds the
read-modify-write. The probe counts 9 stored and 0 queued writes that find
65,535 there, and ``STATUS`` bit 8 must be set after them. The fault
``sticky_stored_lost`` (``tests/cases/store_mutants/``) fails that check,
and ``make store-mutants`` catches all 8 faults (wall time 1,411 s on 15
cores beside a sign-off run).

Survivor 15
-----------

The survivors were written into a scratch copy of ``RTL_B_FILES``, each
switched on by a plusarg, with the queue's order assertions taken out, and
built with the bench with and without the probe. Survivor 15 was written
for each close lane alone: lane 0 is the own lane, lane 1 the border lane
(``rtl_b/csc_cluster.v``). ``STORE_PEAK`` per slice, read by the bench:

.. list-table::
   :header-rows: 1

   * - Run
     - Unmutated
     - Own lane
     - Border lane
     - Survivor 29
   * - ``burst`` (slices 1, 3, 5, 7)
     - 9, 9, 9, 5
     - 6, 6, 6, 3
     - 9, 9, 9, 5
     - 9, 9, 9, 5
   * - ``store``, ``lane_cut``, ``saturation``, ``resets``, ``registers``
     - those of ``make sim-b``
     - the same, but 7 in place of 9 in ``resets``
     - the same
     - the same

A request can leave the queues only in a span that ends at its last cycle,
9 cycles for a lane request and 5 for a yours decision at W = 16
(specification, Count queue and bin counter), and the read-modify-write
takes one request a cycle. In slices 1, 3 and 5 ``burst`` gives 30 requests
with last cycles a + 30 to a + 44, whose spans lie in the 23 cycles a + 22
to a + 44, so at least 7 pass their last cycles untaken and wait in the
store; slice 7's 26 spans in the same cycles give 3. Other traffic only
adds to the load, so both are lower bounds. ``burst`` now checks them
(commit ``987c6f2``); the own-lane copy fails with 6.

The sign-off's mutant netlist, though, keeps the two lanes' adders apart,
and its mutant 15 is the border lane's (``u_border.lane_request[14]``):
``burst`` of the sign-off's own mutant bench (``mutants/bench0`` of the
run) with ``+signoff_mutant=15`` still read 9, 9, 9 and 5. The border
lane's requests in ``burst`` are its first four, whose later last cycles
still fall inside the 23 cycles. The new case ``store_border``, chained in
the sign-off run ``store`` (commit ``0d8ffc7``), gives slices 1 to 6 in
turn a burst whose last four requests are border-lane requests: 15 own
photons and 11 yours decisions, then 4 border clusters, with the same 30
last cycles and the same bound of 7. The bursts lie 65 cycles apart, so the
border requests' last cycles take six values of their low three bits.

.. list-table::
   :header-rows: 1

   * - ``store_border``, ``STORE_PEAK`` in slices 1 to 6
     - Result
   * - Unmutated (scratch copy, ``make sim-b``)
     - 9 in every slice, pass
   * - Border lane (scratch copy)
     - 5 in slices 1 to 3, fail
   * - Own lane (scratch copy)
     - 4 to 6 in slices 1, 2, 3, 5, 6, fail
   * - The sign-off's mutant bench rebuilt with this bench, mutant 15, run ``store``
     - 5 or 6 in slices 1, 5 and 6, fail
   * - The same, unmutated, and mutants 0 and 29
     - 9 in every slice, pass

Survivor 29 (the urgent queue's due flag after a shift by three) changed
no ``STORE_PEAK`` in any run: it moves one request into the store a cycle
early or late, and no check of the bench bounds the store from above
tightly enough to see one entry. Survivor 0 stays unreachable at W = 15
and 16 (run record 018).

Sign-off
--------

Runs 32 and 33 are ``signoff run signoff/csc_slice_b.toml --record`` and
``signoff run signoff/csc_die_b.toml --record`` (``make
build/signoff/csc_die_b.verdict SIGNOFF_FLAGS=--record
SIGNOFF_RUN_JOBS=8``) at commit ``16c59ee`` in the working checkout, whose
layouts were rebuilt on an empty build folder and have the SHA-256 of the
manifest for ``8_final.gds`` and ``8_final.spef`` of both levels. Earlier
starts of the same pair at ``f42209a`` and ``987c6f2`` ended their slice
runs in SIGNOFF OPEN with mutants 25 of 30, as run 29 (at ``987c6f2`` the
sign-off's mutant 15 survived the new check of ``burst``, which showed it to
be the border lane's), and their die runs were stopped once the next bench
change was written; a start at ``0d8ffc7`` was stopped in its first minutes
to remove the pending row below.

A row of ``signoff/pending`` under which nothing fails makes the run fail
(``nothing fails under the pending row ...: remove the row``, seen with
``--only design`` on a scratch clone), so the slice's mutant row was
removed before run 32 (commit ``16c59ee``), on the evidence of the
sign-off's own mutant bench above.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``csc_slice_b`` (run 32)
     - ``csc_die_b`` (run 33)
   * - Verdict
     - SIGNOFF OPEN, 27 checks passed; open: goals (outline)
     - SIGNOFF OPEN, 27 checks passed; open: levels (reads run 32's OPEN), goals (outline)
   * - Mutants (all, control)
     - 26 of 30 (86.7%), 19 of 20 (95%); 15 caught by ``test=store``;
       survivors 0, 4, 9, 29 and control 102
     - 29 of 30 (96.7%; 2 more proved equal), 16 of 20 (80%); survivors as run 30
   * - Setup at SS, hold at FF (ns)
     - +0.073, +0.005
     - +0.186, +0.005 (top through the slice views)

``--record`` left ``runs/signoff.csv`` as it was: every recorded figure of
both levels equals that of runs 29 and 30. The pair took 99 minutes on 8
threads, run 33 about 64 of them (its DRC ended 3,877 s into the run).
