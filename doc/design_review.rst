Design review
=============

The architecture was reviewed before any design work, against the
requirements alone. Each fault below was shown with a concrete case worked
through the plan, and the plan was fixed before the specification was
written. Findings 11 and 12 came later from the protocol models, finding
13 from working the slice's timing as built, and findings 14 to 18 from a
second review of the plan against the requirements. Findings B1 to B5 came
from the review of stepping B's plan, whose first draft added the store's
old-view entries to the words that the drain reads. Findings 19 to 21 are
faults of release 1.0's laid-out logic and of the respin found after
release, each with the input that shows it; release 1.0 keeps them, and the
respin and stepping B mend them. A change to the architecture gets the same
review and is added here.

Severity is high where a photon is miscounted or an access goes wrong in
normal operation, and medium where that happens only after a reset, across a
view cut, in test, in the layout, or only where hits of two photons meet.
The bench runs are runs of ``tb/csc_die_tb.sv`` selected with
``+test=NAME`` (``make sim`` runs them all). The protocol models and their
variants with a known bug are in ``model/`` (``make model``). Where no
variant is named, the model's own check covers the finding. Runs of the
layout flow are recorded in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 26 26

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - A border slot that closed in the same cycle as an own slot waited for
       a single close stage. At full rate, with every own hit opening a slot,
       a north hit in cycle 0 opens a border slot, a south hit joins it in
       cycle 15, and the slot then waits up to 15 cycles. The north copy
       decided alone, the late decision was counted again, and the count
       was written 55 cycles after the hit.
     - High
     - The close stage has an own lane and a border lane, so a closed slot
       never waits.
     - Bench: ``+test=band`` (band-row photons at full rate, single counts
       and the 44-cycle bound), ``+test=workload``. Model:
       ``model/border.m``, no variant.
   * - 2
     - Three border clusters that closed against own slots in three
       consecutive cycles overflowed a two-entry close queue. The dropped
       south copy left the photon uncounted in both slices.
     - High
     - No close queue, by the fix of finding 1.
     - Bench: ``+test=band`` (four border clusters on one edge within 8
       cycles). Model: ``model/border.m`` (overflow check), no variant.
   * - 3
     - A photon split 700 and 900 over rows 31 and 32, arriving in one cycle,
       was seeded on a different hit in each slice. The decision's key then
       matched no held entry, and the north pixel was counted twice.
     - High
     - The south slice is the only authority for a border. A key is the
       cluster's first halo hit, which both slices see in the same cycle,
       and a same-cycle own and halo pair is seeded on the own hit.
     - Bench: ``+test=border`` (same-cycle split pair, with each of the two
       winners). Model: ``model/border.m``, no variant.
   * - 4
     - With halo copies in both directions, three hits at rows 30, 31
       (amplitude 500) and 32 (amplitude 600) formed {30, 31} and {32} in
       the south slice but {31, 32} in the north slice, which then found no
       decision for its copy. The 500 was counted twice, or the 600 was
       lost.
     - High
     - The halo runs north to south only. The north slice holds only
       clusters whose hits all lie in its row 0 and takes the south slice's
       decision for them. The result then equals that of one slice, apart
       from the two cases in the specification (see finding 11).
     - Bench: ``+test=border`` (rows 30 and 31 with row 32 beside them, in
       three orders, against the reference model). Model:
       ``model/border.m``, no variant.
   * - 5
     - An unmatched decision waited for a free count cycle, which never
       comes at full rate. Its increment landed in a bank that the drain had
       already zeroed and was reported two views late.
     - Medium
     - Count requests wait in a count queue, and each carries the last
       cycle in which it may leave it. A request that would break the
       44-cycle bound is dropped and counted in ``COUNT_DROPS``.
     - Bench: ``+test=border`` (unmatched yours decision under full-rate
       traffic across a view cut). Model: ``model/count.m``, variants
       ``count_early_drain`` and ``count_short_bound``.
   * - 6
     - With W of 1 or 2, the later hits of a four-pixel photon arrive after
       its slot has closed, and the photon is counted twice in wrong bins.
     - High as reported
     - No design change. Full rate up to one cycle of window per slot
       requires the window to be the slot's life in arrival cycles. The
       specification states that hits merge only within W cycles of their
       seed and that a 2x2 photon needs W of at least 4.
     - Bench: ``+test=window`` (W = 1, then W = 4, multi-pixel photons,
       against the reference model). Model: none.
   * - 7
     - With a toggle handshake, a core reset alone replayed the last APB
       access when it ended, and an access in the first cycle after either
       reset completed at once with stale data.
     - High
     - Four-phase handshake of levels, each side clearing only its own level,
       and a ready level. Accesses complete with PSLVERR while the core is in
       reset or has not yet seen the request low, and after ``presetn`` the
       APB side waits for the acknowledge to fall.
     - Bench: ``+test=resets`` (the core reset, then the APB reset, each alone in
       mid-traffic and mid-access, then an access in the first cycle after
       it ends), ``+test=registers``. Model: none.
   * - 8
     - After a core reset 600 cycles after a cut, the next view counted on
       top of the undrained counts of pixels 138 to 255. At power-up the
       banks hold random data.
     - Medium
     - Both banks are cleared after every core reset and at every start,
       and acquisition starts when the clear has ended.
     - Bench: ``+test=period`` (reset during a drain, then a full view
       against the model), ``+test=resets``. Model: ``model/count.m``
       (banks start undefined), no variant. A gate-level run from a random
       start state is planned with the first netlist.
   * - 9
     - The flow's constraints held ``test_mode`` at 1, so the flow never
       timed, and never repaired, shift hold between flops behind different
       clock gates, which sign-off checks at the fast corner.
     - Medium
     - The flow's constraints leave ``scan_en`` and ``test_mode`` free. The
       sign-off mode func holds both at 0, and mode shift holds only
       ``test_mode``, so that the ``scan_en`` tree is timed at 10 ns.
     - Run 3 (``runs/003-die-first-placement.rst``) timed both pins in the
       flow. Run 12 (``runs/007-shift-scan-enable.rst``) timed ``scan_en``
       in mode shift at both corners on every level, and ``make scan-shift``
       shifts through every chain. Bench and model: none.
   * - 10
     - At the top, 2% of cell area buys fewer groups of the slice's size
       than the 20 um rule needs over two 740 um strips and seven 12 um
       channels, about 68.
     - Medium
     - Coverage binds at the top. Its groups are smaller (a flop and four
       gates), and the measured share, expected between 1.8% and 2.9%, is
       reported.
     - Run 1 (``runs/001-slice-first-placement.rst``) for the slice. The
       spare-coverage report of the die's placed database is still to be
       recorded. Bench and model: none.
   * - 11
     - Two slices group row-32 hits differently. A row-31 hit arrives in
       cycle 1, then two hits on one row-32 pixel in cycles 3 and 4
       (W = 3). The south slice puts the first row-32 hit with row 31 and
       counts that cluster. The north slice puts both row-32 hits into one
       piled-up cluster, which the mine decision for the first drops. The
       second row-32 hit is then counted by neither slice, where one slice
       would count it alone. In other orders a count lands in another bin.
     - Medium
     - No design change. Neither slice sees the other's far row, and the
       halo in both directions was rejected by finding 4. The specification
       lists the exact condition next to the three-row case and limits the
       claim of equal results to inputs that meet neither.
     - Model: ``model/border.m`` (compares with one slice except where the
       condition holds), no variant. Bench: no directed case yet. The
       model's counterexamples in ``model/README.rst`` are written for
       ``+test=border``.
   * - 12
     - The plan bounded the wait in the count queue but gave no load, so
       neither its depth nor the claim that the workload drops nothing could
       be checked. A queue of 3 entries overflows on four requests in one
       cycle after four idle cycles, and a bound of 2 cycles of queue wait
       drops a request at that load.
     - Medium
     - The load is one request per cycle on average with bursts of up to
       four. The model's queue of 4 entries then never overflows, and no
       request waits more than 3 cycles. The RTL queue holds 8 entries and
       takes up to 5 requests a cycle.
     - Model: ``model/count.m``, variants ``count_short_queue`` and
       ``count_short_bound``. Bench: ``+test=workload`` and ``+test=band``
       (``COUNT_DROPS`` against the reference model).
   * - 13
     - A south cluster is seeded in row 31 in the last cycle of a view, and
       a larger row-32 hit joins it 12 to 15 cycles later (W = 16), so the
       decision is yours, in the old view. The north slice counts it when
       its key resolves, timed from the key and not from the south seed,
       and the write comes no earlier than the cycle in which the drain of
       the old bank begins. The write is refused and the photon is lost
       (``COUNT_DROPS``).
     - Medium
     - Fixed: a yours decision is counted when it reaches the north
       slice, with its last queue cycle taken from the south seed. The
       count queue takes up to five requests a cycle.
     - Bench: ``+test=border`` (a south seed in the last cycle of view 1
       and a row-32 winner 14 cycles later), which fails on the RTL before
       the fix. Neither model sees it, because the count model takes a ring
       request as a fixed 2 cycles older than a close-lane request.
   * - 14
     - W = 16. A photon's first hit, south pixel (31, 3), enters the window
       in cycle 0 and its larger hit, north row 0 column 3, in cycle 15. The
       north copy closes in cycle 31 and takes the decision only then, so the
       photon is written 52 to 56 cycles after its first hit, against the
       bound of 44.
     - Medium
     - Already handled by the fix of finding 13. A yours decision is counted
       when it arrives, timed from the south seed, and the north copy's key
       only drops the held entry.
     - Bench: ``+test=border`` (the case of finding 13).
   * - 15
     - A view ends in cycle 0 and drains from cycle 48. Acquisition is
       stopped in cycle 100 and started again in cycle 400. If the start
       clears both banks at once, pixels 128 to 255 of the finished view
       leave as zeros in a packet of normal length.
     - Medium
     - Already handled. A start waits for a running drain to end before it
       clears the banks.
     - Bench: ``+test=review`` (stop about 150 cycles after view 0 ends,
       start 400 cycles after it, the packet against the reference model)
       and ``+test=period``. Both pass on the RTL before and after the fix
       of finding 17.
   * - 16
     - W = 16, equal time stamps. North photon A hits (1, 2) and then
       (0, 3), photon B hits (0, 4) and then (0, 5). The south slice sees
       columns 3 to 5 of row 32 as one cluster, too wide to fit, and would
       answer mine under B's key, so B is lost.
     - High as reported
     - Already handled. A cluster of halo hits alone is answered free
       whatever its result.
     - Bench: ``+test=review`` (photons A and B in slice 6, counted by hand).
   * - 17
     - W = 16, one own hit a cycle in one slice: four held row-0 photons,
       twelve isolated photons, and four border clusters that own row-31
       hits join and win. Own-lane, border-lane and resolution requests
       arrive together, a single queue served in order of arrival makes the
       resolutions wait past their last cycle, and three counts are lost.
     - High
     - Fixed. Resolutions and yours decisions wait in a queue of their own,
       the head with the earlier last cycle is served first, and the lane
       queue holds 12. Still open: traffic in which border clusters, whose
       own hits arrive up to W - 1 cycles after their halo seeds, complete
       together with own clusters at one a cycle drops counts, and a burst
       of N requests can lose N - 8. Two requests a cycle to different
       macros, an earlier request and dropping late requests at once were
       judged, and none is lossless within the 44-cycle bound (specification,
       Count queue and bin counter). Charge-sharing traffic drops none.
       Release 1.0 keeps this. Stepping B removes the loss with an overflow
       store (findings B1 to B5, specification, Stepping B).
     - Bench: ``+test=review``, which fails on the RTL before the fix
       (``COUNT_DROPS`` of 3 in slice 3 and two pixels short). Bench
       ``+test=burst``, a listed miss (48 drops). ``make soak`` (0 drops per
       million hits at W = 16 and 8). Model: ``count_load``, ``count_loss``
       and the fix runs in ``model/count.m``. Stepping B: ``+test=burst``
       passes with no count dropped and ``STORE_PEAK`` at least the 7
       (slice 7: 3) that the spans of the burst's requests force (``make
       sim-b``, sign-off of ``csc_slice_b`` and ``csc_die_b``).
   * - 18
     - A slice register read is on the ring when ``presetn`` is asserted
       for one ``pclk`` cycle. An access in the first cycle after it raises a
       new request before the old read has ended, and takes the old read's
       acknowledge as its answer.
     - Medium
     - Already handled. The core side marks an access abandoned when it sees
       the request fall and answers only a request that was never dropped.
       After ``presetn`` the APB side starts no access until the
       synchronized acknowledge is low.
     - Bench: ``+test=resets`` (``presetn`` for 4 cycles) and
       ``+test=review`` (``presetn`` for one cycle in a ring read, then a
       read of another slice register in the first cycle after it).
   * - 19
     - In the respin's first form the first winner rounds took the toggle
       of their own cycle, and a close's tie reached the toggle a cycle
       later. Two tied clusters closing in consecutive cycles were given
       the same side: at W = 8 the second of (5,2)/(5,3) and (9,2)/(9,3)
       was counted at (9,2).
     - High
     - A cluster follows the toggle of its close cycle. The first rounds
       also carry each quad's winner under the opposite rule, which the
       last rounds take when the toggle has flipped since (Prepared
       changes).
     - Bench: ``+test=respin_ties`` (the W = 8 case, consecutive ties in
       one lane and in both, random tied pairs closing in runs of four),
       in ``make sim-tie``, ``sim-respin`` and, inside ``ties``,
       ``sim-b``; ``make respin-mutants`` (``tie_last_rounds_copy``).
   * - 20
     - A stop first seen in a view's first cycle at the hit pins removed
       the cut of the view before it, whose hits had all been taken, so
       that view was never drained.
     - High
     - The view is cut at its end also when the stop is seen in that
       cycle. A stop seen in a view's last cycle still loses that view.
     - Bench: ``+test=view_cut`` (the stop's first untaken hit in the last
       cycle of a view and in the first and second of the next), in the
       base die's, the respin's and stepping B's ``period``.
   * - 21
     - A core reset shorter than a ``pclk`` cycle left ready low too
       briefly for the APB side to see, so an access refused with PSLVERR
       could still be carried out after the reset, and a read answered
       just before a core reset completed without error and with data 0,
       because the reset cleared the answer registers.
     - High
     - Ready rises no earlier than 64 core cycles after the core reset,
       and the answer registers are out of the core reset (interface,
       Where requests meet).
     - Bench: ``+test=reset_access`` (a 3-cycle core reset swept over 40
       writes and 48 reads), in the base die's, the respin's and stepping
       B's ``resets``; ``+test=reset_slow_pclk`` (pclk at 10 MHz).
   * - B1
     - A store entry of the old view that the read-modify-write takes at
       X + 46 has its write refused at X + 48, the drain's first cycle. The
       entry has already left the store, so nothing adds it at the drain and
       the count is lost. Freeing the entry only when its write is accepted
       instead reports a drop that did not happen.
     - High
     - An entry stays in the store until its write is issued, and an
       old-view entry is taken only while its write can still be issued
       before the drain of its bank begins. An increment counts as written
       when it is written to its bank word or enters the store, and every
       stored increment reaches its bank before the bank's drain
       (specification, Stepping B).
     - Bench: ``+test=store_last_write`` (the old view's longest backlog,
       whose last write comes 5 cycles before the drain; a write in the
       cycle before it would need more than the legal backlog), part of the
       sign-off run ``store``, where the probe of ``make sim-b`` also
       holds the last write to the derived X + 52; ``+test=lane_cut``
       (``make sim-b`` only: own-lane and border requests of the old view
       waiting at the cut with the lane queue at its bound of 14). Model:
       the variant that frees an entry when it is taken must fail.
   * - B2
     - With a drain that merges stored entries, old-view entries left at
       X + 48 wait until the drain reaches their pixels, up to X + 1,068,
       while a burst in the next view adds a second backlog: 12 + 12
       entries or more, about twice the draft's bound.
     - High
     - No drain merge. Requests are served in order of their last cycles
       with the store first, which serves the old view first from the cut
       until its last write, so every old-view increment is written before
       the drain. The drain starts later by the margin that the derivation
       needs, within the 27 spare cycles of the minimum view period. The
       store's size covers an old-view burst meeting a new-view burst at the
       cut.
     - Bench: ``+test=store_cut`` (a burst in the old view meeting one in
       the new view at the cut, every count and the occupancy counter
       checked), part of the sign-off run ``store``; ``+test=store_border``
       in the same run and ``+test=burst`` check that ``STORE_PEAK``
       reaches the least that the spans of a burst's requests force. Model:
       the variant that serves the new view first at the cut must fail.
   * - B3
     - The store does not fit the locked outline. Release 1.0 has almost no
       headroom at 53% utilization, 16 slots free about 147 um2 of cells,
       and a store of 32 entries takes about 120 um2 of flops alone and
       about 250 um2 with its logic.
     - Medium
     - ``WINDOW_SLOTS`` is 16. The store is synthesized alone before the
       RTL is final and compared with what 16 slots free. If stepping B
       does not fit at 53%, its slice widens, 1.0's outline goals stay
       pending for stepping B with the figure it needs, and its own outline
       is fixed at its RTL freeze.
     - Trial synthesis of the store (``runs/015-store-trial.rst``).
       Outline and utilization in sign-off and ``make layout-checks-b``.
       Stepping B does not fit: its slice needs 14,338 um2 and its die
       132,593 um2, and both goals stand in ``signoff/pending``.
   * - B4
     - The count model cannot reach the store's peak. The first late
       request needs 9 requests at W = 16, a backlog of 12 entries about
       21, and the 1.0 model reaches 10 or 11 requests in five minutes.
     - Medium
     - Lateness and view length are parameters of the count model, so the
       peak and the cut are reached at a reduced lateness within five
       minutes. The W = 16 figures come from the derivation that the model
       checks at its size.
     - Model: the stepping B runs of ``model/count.m`` and their variants
       with a known bug (``make model``).
   * - B5
     - A drain merge that clamps 65,534 + 2 to 65,535 sets no sticky bit,
       or sets it in the next view, and ``PHOTONS`` misses both photons.
     - Medium
     - No merge (B2). The sticky bit and ``PHOTONS`` follow the bank write,
       as in the respin.
     - Bench: ``+test=store_saturate`` (stored increments to a count at
       65,535, with the sticky bit and ``PHOTONS`` checked against the
       model), part of the sign-off run ``saturation``. A burst whose
       late decisions for the saturated count are written from the store
       alone must set STATUS bit 8; the fault ``sticky_stored_lost`` of
       ``make store-mutants`` (a stored write at 65,535 sets no sticky
       bit) fails it.
