Design review
=============

The architecture was reviewed before any design work, against the
requirements alone. Each fault below was shown with a concrete case worked
through the plan, and the plan was fixed before the specification was
written. A change to the architecture later gets the same review and is added
here.

Severity is high where a photon is miscounted or an access goes wrong in
normal operation, and medium where that happens only after a reset, across a
view cut, in test, or in the layout. The bench runs are runs of
``tb/csc_die_tb.sv`` selected with ``+test=NAME`` (``make sim`` runs them
all), and the protocol models are in ``model/`` (``make model``). Both exist.
The runs marked as planned come with the netlist and the layout.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 28 22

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
     - ``+test=workload``, ``+test=band`` (band-row photons at full rate,
       single counts and the 44-cycle bound), ``model/border.m``
   * - 2
     - Three border clusters that closed against own slots in three
       consecutive cycles overflowed a two-entry close queue. The dropped
       south copy left the photon uncounted in both slices.
     - High
     - No close queue, by the fix of finding 1.
     - ``+test=band`` (four border clusters on one edge within 8 cycles),
       ``+test=workload``
   * - 3
     - A photon split 700 and 900 over rows 31 and 32, arriving in one cycle,
       was seeded on a different hit in each slice. The decision's key then
       matched no held entry, and the north pixel was counted twice.
     - High
     - The south slice is the only authority for a border. A key is the
       cluster's first halo hit, which both slices see in the same cycle,
       and a same-cycle own and halo pair is seeded on the own hit.
     - ``+test=border`` (same-cycle split pair, with each of the two
       winners), ``model/border.m``
   * - 4
     - With halo copies in both directions, three hits at rows 30, 31
       (amplitude 500) and 32 (amplitude 600) formed {30, 31} and {32} in
       the south slice but {31, 32} in the north slice, which then found no
       decision for its copy. The 500 was counted twice, or the 600 was
       lost.
     - High
     - The halo runs north to south only. The north slice holds only
       clusters whose hits all lie in its row 0 and takes the south slice's
       decision for them, so the result equals that of one slice.
     - ``+test=border`` (the three hits, against the reference model)
   * - 5
     - An unmatched decision waited for a free count cycle, which never
       comes at full rate. Its increment landed in a bank that the drain had
       already zeroed and was reported two views late.
     - Medium
     - Count requests wait in a count queue for at most 4 cycles. A request
       that would break the 44-cycle bound is dropped and counted in
       ``COUNT_DROPS``.
     - ``+test=border`` (unmatched decision under full-rate traffic across a
       view cut), ``model/count.m``
   * - 6
     - With W of 1 or 2, the later hits of a four-pixel photon arrive after
       its slot has closed, and the photon is counted twice in wrong bins.
     - High as reported
     - No design change. Full rate up to one cycle of window per slot
       requires the window to be the slot's life in arrival cycles. The
       specification states that hits merge only within W cycles of their
       seed and that a 2x2 photon needs W of at least 4.
     - ``+test=window1``, ``+test=window4`` (multi-pixel photons, against
       the reference model)
   * - 7
     - With a toggle handshake, a core reset alone replayed the last APB
       access when it ended, and an access in the first cycle after either
       reset completed at once with stale data.
     - High
     - Four-phase handshake of levels, each side clearing only its own level,
       and a ready level. Accesses complete with PSLVERR while the core is in
       reset or has not yet seen the request low, and after ``presetn`` the
       APB side waits for the acknowledge to fall.
     - ``+test=core_reset``, ``+test=apb_reset`` (each reset alone in
       mid-traffic and mid-access, then an access in the first cycle after
       it ends)
   * - 8
     - After a core reset 600 cycles after a cut, the next view counted on
       top of the undrained counts of pixels 138 to 255. At power-up the
       banks hold random data.
     - Medium
     - Both banks are cleared after every core reset and at every start,
       and acquisition starts when the clear has ended.
     - ``+test=period`` (reset during a drain, then a full view against the
       model), ``model/count.m``. A gate-level run from a random start
       state is planned with the first netlist.
   * - 9
     - The flow's constraints held ``test_mode`` at 1, so the flow never
       timed, and never repaired, shift hold between flops behind different
       clock gates, which sign-off checks at the fast corner.
     - Medium
     - The flow's constraints leave ``scan_en`` and ``test_mode`` free. Only
       the sign-off mode constraints hold them by case analysis.
     - Planned for the layout milestone: sign-off timing in mode shift at
       the fast corner on every level, and a scan shift simulation through
       every chain
   * - 10
     - At the top, 2% of cell area buys fewer groups of the slice's size
       than the 20 um rule needs over two 740 um strips and seven 12 um
       channels, about 68.
     - Medium
     - Coverage binds at the top. Its groups are smaller (a flop and four
       gates), and the measured share, expected between 1.8% and 2.9%, is
       reported.
     - Planned: the spare-coverage script on the placed database of both
       levels
