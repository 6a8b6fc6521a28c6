Runs 42 to 44: the base die's two changes in metal, and the spares' reach judged
=================================================================================

The base die (configuration ``csc_die``) is handed over and signed off
beside the respin, but its top kept two faults that release 1.2 mended in
the respin die and in stepping B only: ``cut = view_end && run`` in
``rtl/csc_sequencer.v`` lost a view completed before a stop first seen in
the next view's first cycle, and ``rtl/csc_core_regs.v`` raised
``core_ready`` as soon as it saw the request low after a core reset and
reset its answer registers with the core (design review, findings 20 and
21). Release 1.3 makes the respin die's two changes of the top on release
1.0's routed top, with release 1.0's slice in its eight places.

The base die's top in metal
---------------------------

``flow/eco.mk`` builds both metal-only revisions of the top from one macro
(``die_eco``): ``build/csc_die_mend`` with ``eco/view_cut.patch`` and
``eco/apb_core_reset.patch`` on ``rtl/`` and the base slice's views, and
``build/csc_die_respin`` as before (its commands and stamps are unchanged,
so nothing of it was built again). The stage (``flow/csc_die/eco.tcl``,
``make die-mend``) timed the unchanged top against the base slice's views
(setup +202.0 ps at slow, hold +5.4 ps at fast), took the NOR2, the
inverter and the NAND2 of group ``spare_0_10``, held 20 pins at a level
(7 on the group's tie, 13 on the inverter, 1 on the NAND2, at most
11.70 um away), ripped up 10 nets and rerouted with no marker left. Its DEF
is the respin die's, byte for byte. Paths through the changed gates
(``reports/eco_paths.rpt``): setup at least +264.1 ps at slow, hold at
least +31.6 ps at fast. ``make die-equiv-mend``: EQUIVALENT against the
patched RTL's synthesis. ``make xor-mend``: no difference on the 17 layers
below M1 against release 1.0's die GDS.

Bench, before and after
-----------------------

The base bench (``make sim``) now builds on the base die's patched RTL with
the define ``TOP_MENDS``, which adds the cases ``view_cut`` and
``reset_access`` to the runs ``period`` and ``resets`` and builds in the
run ``reset_slow_pclk``.

.. list-table::
   :header-rows: 1

   * - Run
     - Release 1.0's top (the rows removed)
     - Base die with the two changes
   * - ``view_cut``
     - ``stop_in_view2_first``: views drained 1, STATUS view number 1
     - passes (3.9 s)
   * - ``reset_access``
     - writes: 28 PSLVERR, 4 OKAY, 4 PSLVERR with effect, 4 OKAY with
       effect; reads: 5 PSLVERR, 23 OKAY, 20 with data other than the
       register's
     - passes (7.6 s)
   * - ``reset_slow_pclk``
     - not built without the define
     - passes (12.2 s)
   * - ``burst``
     - 48 drops, listed as ``sim-burst``
     - the same 48 drops, as listed

With ``sim-view_cut`` and ``sim-reset_access`` still in ``signoff/pending``
the two runs failed (``passes, but signoff/pending still lists it``), and
the rows were removed. The sign-off bench of ``csc_die`` (lock, design,
bench, coverage and mutants, ``make test-die``) passed on the patched RTL
before the whole run.

Spare reach
-----------

``make spare-usage`` now holds the reach that the free spares leave to
every logic cell against the 20 um of the requirements (Targets). Before
the pending rows were added it failed on four levels:

.. list-table::
   :header-rows: 1

   * - Level
     - Spares taken
     - Reach before
     - Reach left
     - Result
   * - ``csc_slice`` tie
     - 101 (22 flops)
     - 9.9 um
     - 25.4 um
     - miss, row ``spare-csc_slice_tie``
   * - ``csc_slice`` sticky
     - 4 (1 flop)
     - 9.9 um
     - 9.9 um
     - pass
   * - ``csc_slice`` respin
     - 105 (23 flops)
     - 9.9 um
     - 25.4 um
     - miss, row ``spare-csc_slice_respin``
   * - ``csc_die`` mend
     - 3
     - 17.5 um
     - 23.8 um
     - miss, row ``spare-csc_die_mend``
   * - ``csc_die`` respin
     - 3
     - 17.5 um
     - 23.8 um
     - miss, row ``spare-csc_die_respin``

Each miss stands in ``signoff/pending`` with its figure
(``Figures: reach_left_um=X``); the check fails where a layout is worse
than its row, where no row is listed, or where a row is listed for a level
that meets the target. Stepping B's levels (``make spare-usage-b``) take no
spare and keep 11.9 and 17.5 um. ``make spare-usage-selftest`` adds three
cases on the tie revision (its row removed, a figure of 20.5 um, no
figure), each seen to fail.

The lowest pclk
---------------

After a core reset ``core_ready`` stays low from the third core edge after
``rst_n`` falls to edge D + 67, D being the reset's length in cycles (at
least 67 cycles, 74 ns, for D = 3). The APB side may start an access on
the ready of before the reset until three ``pclk`` edges after ready fell
(first sampling edge, second stage, one cycle for a late resolution), and
its request reaches the core's ``request_sync`` within three core cycles
(two stages and a late one). The core must see it before edge D + 67,
which for D = 3 is 66 cycles after ready fell: 3 T + 3.3 ns <= 73.3 ns for
T <= 23.3 ns (42.9 MHz). The interface gives 45 MHz (3.3 ns to spare).
This rests on the derivation above: the bench runs ``pclk`` at 100 MHz and
in ``reset_slow_pclk`` at 10 MHz, and no run at 45 MHz was made.

Sign-off run 42
---------------

At commit ``b148ffc``, on the layouts of run 39 (byte for byte: the A and
B chains ran with no input changed) and the base die's changed top:
``make -j 2 signoff-runs SIGNOFF_RUN_JOBS=7 SIGNOFF_FLAGS=--record``, the
sign-off command on all eight configurations, two at a time with 7
threads each, beside single-thread own checks (97 min). ``csc_slice_tie``
failed its bench and every check that runs it: ``f1cd109`` had put
``forget_hand`` behind ``TOP_MENDS`` alone, and the tie revision's bench
(``RESPIN_TIE``) did not build. With the bench mended (``44cb62c``; for
every other define the preprocessed bench is unchanged) ``csc_slice_tie``
was run again with ``--record`` (7 threads, 18 min).

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup at SS (ns)
     - Hold at FF (ns)
     - Power (mW)
     - Mutants (all, control)
     - Coverage (lines, branches)
   * - ``csc_slice``
     - PASS
     - +0.0494
     - +0.0060
     - 34.92
     - 27/30, 19/20
     - 98.6%, 97.9%
   * - ``csc_slice_tie`` (at ``44cb62c``)
     - PASS
     - +0.0496
     - +0.0060
     - 34.93
     - 27/30, 20/20
     - 98.6%, 98.0%
   * - ``csc_slice_sticky``
     - PASS
     - +0.0494
     - +0.0060
     - 34.92
     - 27/30, 19/20
     - 98.6%, 98.0%
   * - ``csc_slice_respin``
     - PASS
     - +0.0495
     - +0.0060
     - 34.87
     - 27/30, 20/20
     - 98.6%, 98.0%
   * - ``csc_die`` (the base die's changed top)
     - PASS, ``[frozen]`` included
     - +0.2168
     - +0.0062
     - 284.42
     - 30/30 (3 proved equal), 16/20
     - 98.3%, 97.8%
   * - ``csc_die_respin``
     - PASS, ``[frozen]`` included
     - +0.2168
     - +0.0062
     - 284.03
     - 30/30, 17/20
     - 98.3%, 97.8%
   * - ``csc_slice_b``
     - OPEN (outline goal)
     - +0.0468
     - +0.0056
     - 33.09
     - 26/30, 19/20
     - 97.6%, 97.2%
   * - ``csc_die_b``
     - OPEN (outline goal; levels on the slice's OPEN)
     - +0.2133
     - +0.0050
     - 269.77
     - 29/30, 15/20
     - 97.6%, 97.2%

Every figure in ``runs/signoff.csv`` outside ``csc_die`` equals run 39's.
For ``csc_die`` the bench takes 9,418 cycles (9,382 in run 39, the runs
``period`` and ``resets`` now joining ``view_cut`` and ``reset_access``),
the patched top synthesizes to 5,799 cells (5,819), setup is +0.2168 ns
(+0.2180) and the wire 113,335 um (113,286); hold, power and the outline
are run 39's. The die's control survivors are 94 (a winner node's key
compare inverted), 99 (``write_stale``'s drain term), 100 (the bank clock
enable held on) and 106 (``'!request_sync' stuck at 1`` in
``core_ready``, which ``reset_slow_pclk`` catches outside the sign-off
bench).

Own checks (run 43)
-------------------

At ``44cb62c`` on the same layouts: ``make layout-checks``,
``flat-timing``, ``flat-timing-respin``, ``clock-report``, ``scan-shift``,
``scan-shift-respin``, ``four-state-check``, ``four-state-check-respin``,
``respin-mutants`` (18 of 18), ``xor`` (three levels, 17 layers below M1
equal in each), ``spare-usage`` (one pass, four misses as listed),
``layout-checks-b``, ``flat-timing-b``, ``clock-report-b``,
``scan-shift-b``, ``four-state-check-b``, ``spare-usage-b``, ``handoff``
and ``handoff-compare`` (72 files, 63 exact, after ``make
handoff-manifest``) all passed. Flat timing of the base die (func): setup
+42.8 ps at SS, hold +6.2 ps at FF, as in run 39; the respin die +42.5 and
+6.3 ps. ``make path-records`` and ``path-records-b`` wrote
``runs/paths.rst`` (the base die now read from ``build/csc_die_mend``) and
``runs/paths_b.rst``. ``make selftest`` then failed in ``respin-mutants-selftest``: its
comment-only mutant no longer applied to the tie patch's text of
``7c7358c``, so the check failed without reporting a survivor. With the
patch made against the current comment the self-test passes; every other
self-test passed (``checks``, ``flat-timing``, ``scan``, ``handoff``,
``handoff-compare``, ``mutant-proofs``, ``xor``, ``die-equiv-respin``,
``spare-usage``, ``band``, ``sim-judge``).

Release bars (run 44)
---------------------

At commit ``0f63bc4``, on the same layouts: ``signoff run --release`` on
``csc_die`` and ``csc_slice_tie``, 7 threads each side by side, each in its
own folder under ``build/signoff/release/``. Both end in SIGNOFF PASS (31
checks at the die, 30 at the slice), with ``record`` equal to run 42's
figures in ``runs/signoff.csv``.

Not checked
-----------

- No bench run drives ``pclk`` between 10 and 100 MHz; the 45 MHz bound is
  derived.
- The die's sign-off survivor ``'!request_sync' stuck at 1`` (106) is
  caught by ``reset_slow_pclk`` and ``make respin-mutants`` only, outside
  the sign-off bench, as in the respin die.
- ``csc_slice``, ``csc_slice_sticky``, ``csc_slice_respin`` and
  ``csc_die_respin`` were not run with ``--release`` again after run 41.
