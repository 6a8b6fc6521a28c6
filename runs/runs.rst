Runs
====

One row a run that reached a stage worth recording. Slack is at the slow
corner (SS, 0.63 V, 100 C, 5% OCV, 35 ps setup uncertainty) with ideal
clocks and placement parasitics until the clock tree is built. Hold,
overflow and DRC are filled in from the first routed run on. Cell counts
exclude tap and end-cap cells. SRAM timing rests on typical-only views, so
every slack here is an estimate.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cells
     - Cell area (um2)
     - Record
   * - 1
     - csc_slice
     - global placement
     - 0.000 (worst +0.031)
     - 0.000
     - not run
     - not run
     - not run
     - 22,701
     - 3,971
     - `001-slice-first-placement.rst <001-slice-first-placement.rst>`_
   * - 2
     - csc_slice
     - global placement, WINDOW_SLOTS 16 to 24
     - 0.000 (worst +0.016 to +0.052)
     - 0.000
     - not run
     - not run
     - not run
     - 23,195 to 27,610
     - see record
     - `002-window-slots.rst <002-window-slots.rst>`_
   * - 3
     - csc_die
     - global placement
     - -0.295
     - -48.8
     - not run
     - not run
     - not run
     - 8,449
     - 1,530
     - `003-die-first-placement.rst <003-die-first-placement.rst>`_
   * - 4
     - csc_die
     - global placement
     - 0.000 (worst +0.073)
     - 0.000
     - not run
     - not run
     - not run
     - 8,822
     - 1,454
     - `003-die-first-placement.rst <003-die-first-placement.rst>`_
   * - 5
     - csc_slice
     - routed, sign-off
     - 0 (worst +0.064 SS, +0.217 FF)
     - 0
     - +0.021 SS, +0.006 FF
     - 0 (global routing stops on any overflow)
     - 0
     - 26,098
     - 4,370
     - `004-slice-routed.rst <004-slice-routed.rst>`_
   * - 6
     - csc_die
     - routed, sign-off
     - 0 (worst +0.205 SS, +0.341 FF)
     - 0
     - +0.022 SS, +0.006 FF
     - 0 (global routing stops on any overflow)
     - 0
     - 14,009
     - 1,794
     - `005-die-routed.rst <005-die-routed.rst>`_
   * - 7
     - csc_slice
     - whole sign-off with ``--record``: SIGNOFF PASS
     - +0.081 (sign-off, worst mode and corner)
     - 0
     - +0.006 (sign-off)
     - 0
     - 0 (deck)
     - 26,098
     - 4,370
     - `004-slice-routed.rst <004-slice-routed.rst>`_
   * - 8
     - csc_slice
     - RTL freeze, routed, whole sign-off: FAIL (record only), then with
       ``--record``: SIGNOFF PASS
     - +0.085 (sign-off, worst mode and corner)
     - 0
     - +0.007 (sign-off)
     - 0
     - 0 (deck)
     - 26,722
     - 4,502
     - `006-rtl-freeze.rst <006-rtl-freeze.rst>`_
   * - 9
     - csc_die
     - RTL freeze, routed, whole sign-off with ``--record``: FAIL (levels and
       record, each only for a pending row with nothing left under it)
     - +0.171 (sign-off, worst mode and corner)
     - 0
     - +0.006 (sign-off)
     - 0
     - 0 (deck, 260 of 1,296 windows)
     - 15,084
     - 1,865
     - `006-rtl-freeze.rst <006-rtl-freeze.rst>`_
   * - 10
     - csc_die
     - the same database, whole sign-off with the pending list empty:
       SIGNOFF PASS, 30 checks
     - +0.171 (sign-off, worst mode and corner)
     - 0
     - +0.006 (sign-off)
     - 0
     - 0 (deck, 260 of 1,296 windows)
     - 15,084
     - 1,865
     - `006-rtl-freeze.rst <006-rtl-freeze.rst>`_
   * - 11
     - both
     - ``make signoff`` on a clean checkout of ``986576b``: SIGNOFF PASS at
       both levels and every own check passed, in 84 minutes
     - slice +0.085, die +0.171 (equal to runs 8 and 10)
     - 0
     - slice +0.007, die +0.006
     - 0
     - 0 (deck)
     - 26,722 and 15,084
     - 4,502 and 1,865
     - `006-rtl-freeze.rst <006-rtl-freeze.rst>`_
   * - 12
     - both
     - the same databases, rebuilt byte for byte with the clock tree plan
       per level; ``--only timing`` and ``crossings`` with ``scan_en`` timed
       in mode shift: PASS
     - slice +0.085, die +0.171 (shift: +3.631 and +3.888)
     - 0
     - slice +0.007, die +0.006
     - 0
     - not run
     - 26,722 and 15,084
     - 4,502 and 1,865
     - `007-shift-scan-enable.rst <007-shift-scan-enable.rst>`_
   * - 13
     - csc_slice
     - base revision of milestone 3 (commit ``27f27f0``): scan enable
       timed in shift, 120 ps reserve at the winner compare in layout, 91
       spare groups; whole sign-off with ``--record``: SIGNOFF PASS, 28
       checks
     - +0.049 (sign-off; the status counters' increment)
     - 0
     - +0.006 (sign-off)
     - 0
     - 0 (deck, 36 of 153 windows)
     - 27,044
     - 4,538
     - `011-base-revision.rst <011-base-revision.rst>`_
   * - 14
     - csc_die
     - the same commit, whole sign-off started beside run 13: 28 checks
       passed, levels failed and power and drop left the slices out, because
       no finished slice run existed yet
     - +0.218 (sign-off)
     - 0
     - +0.006 (sign-off)
     - 0
     - 0 (deck)
     - 14,437
     - 1,831
     - `011-base-revision.rst <011-base-revision.rst>`_
   * - 15
     - csc_die
     - the same database, power, drop and levels after run 13, with
       ``--record``: all three pass, 284.4 mW, drop 1.23% VDD and 1.14% VSS
     - not run
     - not run
     - not run
     - not run
     - not run
     - 14,437
     - 1,831
     - `011-base-revision.rst <011-base-revision.rst>`_
   * - 16
     - csc_slice
     - trial before run 13, not taken: two count writes a cycle to
       different macros (``runs/009-dual-issue.patch``), to GDS; the flow
       derives a core 4.32 um wider than the fixed outline
     - +0.078 (sign-off ``slack`` check)
     - 0
     - +0.007
     - 0
     - not run
     - 28,707
     - 4,727
     - `009-full-rate-loss.rst <009-full-rate-loss.rst>`_
   * - 17
     - csc_slice
     - respin trial before run 13: both changes in metal on the routed
       base of run 8 and on the base of run 13; equiv, timing, frozen,
       routing, DRC and LVS pass (13 checks each)
     - +0.073 on the base of run 8 (the change's tie flags), +0.049 on the
       base of run 13 (a base path)
     - 0
     - +0.006
     - 0
     - 0 (deck)
     - 27,044 (base of run 13)
     - 4,538
     - `010-respin-trial.rst <010-respin-trial.rst>`_
   * - 18
     - both
     - ``make signoff`` on a clean checkout of ``8879a1d``: SIGNOFF PASS at
       both levels (slice 28 checks, die 29 with levels and record) and
       every own check passed, in 57 minutes
     - slice +0.049, die +0.218 (equal to runs 13 and 14)
     - 0
     - slice +0.006, die +0.006
     - 0
     - 0 (deck)
     - 27,044 and 14,437
     - 4,538 and 1,831
     - `011-base-revision.rst <011-base-revision.rst>`_
   * - 19
     - csc_slice_respin
     - whole sign-off of the respin slice (both changes in metal on the base of run 13), with ``--record``: SIGNOFF PASS, 29 checks
     - +0.049 (a base path)
     - 0
     - +0.006
     - 0
     - 0 (deck)
     - 27,044 (45 spares connected)
     - 4,538
     - `013-respin-signoff.rst <013-respin-signoff.rst>`_
   * - 20
     - csc_die_respin
     - whole sign-off of the respin die (the base top with the respin slice), with ``--record``: SIGNOFF PASS, 30 checks, levels against run 19
     - +0.218
     - 0
     - +0.006
     - 0
     - 0 (deck)
     - 14,437 (the base top)
     - 1,831
     - `013-respin-signoff.rst <013-respin-signoff.rst>`_
   * - 21
     - csc_slice_tie
     - whole sign-off of the tie toggle alone, with ``--record``: SIGNOFF PASS, 29 checks
     - +0.049
     - 0
     - +0.006
     - 0
     - 0 (deck)
     - 27,044 (41 spares connected)
     - 4,538
     - `013-respin-signoff.rst <013-respin-signoff.rst>`_
   * - 22
     - csc_slice_sticky
     - whole sign-off of the sticky bit alone, with ``--record``: SIGNOFF PASS, 29 checks
     - +0.049
     - 0
     - +0.006
     - 0
     - 0 (deck)
     - 27,044 (4 spares connected)
     - 4,538
     - `013-respin-signoff.rst <013-respin-signoff.rst>`_
   * - 23
     - csc_slice
     - ``signoff run signoff/csc_slice.toml --release`` on the base of run 13: SIGNOFF PASS, 29 checks
     - +0.049
     - 0
     - +0.006
     - 0
     - 0 (deck)
     - 27,044
     - 4,538
     - `013-respin-signoff.rst <013-respin-signoff.rst>`_
   * - 24
     - all six
     - ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of ``691ea2a``: every level and revision rebuilt byte for byte, SIGNOFF PASS with ``--release`` for csc_slice, csc_die and the four revisions, every own check passed, in 114 minutes
     - slice +0.049, die +0.218 (all revisions)
     - 0
     - slice +0.006, die +0.006
     - 0
     - 0 (deck)
     - 27,044 and 14,437
     - 4,538 and 1,831
     - `014-release-1.0.rst <014-release-1.0.rst>`_
   * - 25
     - csc_die
     - ``signoff run signoff/csc_die.toml --release`` in the working checkout on the base of run 14: SIGNOFF PASS, 30 checks, lock compared
     - +0.218
     - 0
     - +0.006
     - 0
     - 0 (deck)
     - 14,437
     - 1,831
     - `014-release-1.0.rst <014-release-1.0.rst>`_
   * - 26
     - csc_slice, stepping B
     - synthesis and floorplan sizing only: the store alone (1,423 cells, 192.9 um2), the count unit alone, the slice at 16 and 18 slots; the flow derives a core 2.160 um wider than 1.0's (outline 13,756 um2)
     - -0.204 (synthesis estimate, ideal clocks; not placed)
     - not run
     - not run
     - not run
     - not run
     - 23,283 synthesized
     - 3,675 synthesized, 4,146 at the floorplan
     - `015-store-trial.rst <015-store-trial.rst>`_
   * - 27
     - csc_slice, stepping B
     - ``signoff run signoff/csc_slice_b.toml --record`` on the layout with queues of 16 and 20 and a store of 20, before the lost pick was mended: SIGNOFF OPEN, 27 checks passed, the outline goal open (14,266 um2)
     - +0.068
     - 0
     - +0.006
     - 0
     - 0 (deck)
     - 27,358
     - 4,895 (sign-off)
     - `016-stepping-b-count.rst <016-stepping-b-count.rst>`_
   * - 28
     - all, 1.0 and stepping B
     - ``make signoff`` on a clean clone of ``0cd2d8c``: every layout built, 1.0's six byte for byte as released; ``csc_slice_b`` failed one slew item (hold buffer, 0.333 ns against 0.32); stopped before the die runs and own checks
     - not complete
     - not complete
     - not complete
     - 0
     - not complete
     - as runs 24 and 29
     - as runs 24 and 29
     - `017-stepping-b-signoff.rst <017-stepping-b-signoff.rst>`_
   * - 29
     - csc_slice, stepping B
     - ``signoff run signoff/csc_slice_b.toml --record`` at ``df0d7b6`` (frozen RTL, slew repaired after the hold repair): SIGNOFF FAIL, 26 checks passed, mutants 25 of 30 (bar 26), outline goal open (14,302 um2)
     - +0.073
     - 0
     - +0.005
     - 0
     - 0 (deck)
     - 30,318
     - 4,918
     - `017-stepping-b-signoff.rst <017-stepping-b-signoff.rst>`_
   * - 30
     - csc_die, stepping B
     - ``signoff run signoff/csc_die_b.toml --record`` at ``ad1ac0d`` (assertions on after the reset in the bench): SIGNOFF FAIL, 27 checks passed, levels failed because run 29 failed, outline goal open (132,283 um2); gatesim passes from random states
     - +0.186
     - 0
     - +0.005
     - 0
     - 0 (deck)
     - 14,760
     - 1,847
     - `017-stepping-b-signoff.rst <017-stepping-b-signoff.rst>`_
   * - 31
     - all, 1.0 and stepping B
     - ``make signoff`` on a clean clone of ``c79cbde``: all eight layouts byte for byte as release 1.0 and runs 29 and 30; the six 1.0 configurations SIGNOFF PASS, ``csc_slice_b`` and ``csc_die_b`` SIGNOFF OPEN (mutants, outline, levels; all pending), figures as runs 24, 29 and 30
     - as runs 24, 29 and 30
     - 0
     - as runs 24, 29 and 30
     - 0
     - 0 (deck)
     - as runs 24, 29 and 30
     - as runs 24, 29 and 30
     - `019-clean-signoff.rst <019-clean-signoff.rst>`_
   * - 32
     - csc_slice, stepping B
     - ``signoff run signoff/csc_slice_b.toml --record`` at ``16c59ee`` (bench: ``store_border`` in ``store``, ``STORE_PEAK`` lower bound in ``burst``, stored saturating writes in ``store_saturate``; RTL and layout as run 29): SIGNOFF OPEN, 27 checks passed, mutants 26 of 30 and 19 of 20, outline goal open (14,302 um2)
     - +0.073
     - 0
     - +0.005
     - 0
     - 0 (deck)
     - 30,318
     - 4,918
     - `020-survivor-15.rst <020-survivor-15.rst>`_
   * - 33
     - csc_die, stepping B
     - ``signoff run signoff/csc_die_b.toml --record`` at ``16c59ee`` after run 32: SIGNOFF OPEN, 27 checks passed, levels open on run 32's OPEN, outline goal open (132,283 um2); mutants 29 of 30 and 16 of 20
     - +0.186
     - 0
     - +0.005
     - 0
     - 0 (deck)
     - 14,760
     - 1,847
     - `020-survivor-15.rst <020-survivor-15.rst>`_
   * - 34
     - all, 1.0 and stepping B
     - ``make signoff`` on a clean clone of ``00b8a4a`` (bench of runs 32 and 33): all eight layouts built, stepping B's byte for byte those of runs 32 and 33; the six 1.0 configurations SIGNOFF PASS, ``csc_slice_b`` and ``csc_die_b`` SIGNOFF OPEN (outline, levels; all pending), every record check passed; every own check passed, hand-off equal to its manifest
     - as runs 24, 32 and 33
     - 0
     - as runs 24, 32 and 33
     - 0
     - 0 (deck)
     - as runs 24, 32 and 33
     - as runs 24, 32 and 33
     - `023-clean-signoff-b.rst <023-clean-signoff-b.rst>`_
   * - 35
     - csc_slice and csc_die, stepping B
     - stepping B laid out again from the RTL frozen at ``7c7358c`` (the three mends): slice 170.208 x 84.240 um, die 184.896 x 717.120 um; flow's final slack, and partial sign-off (timing) slice +0.047 / +0.0056 ns, die +0.213 / +0.005 ns
     - +0.032 (slice), +0.206 (top)
     - 0
     - +0.006 (slice), +0.005 (top)
     - 0
     - 0
     - see record
     - see record
     - `024-tie-cut-reset.rst <024-tie-cut-reset.rst>`_
   * - 36
     - csc_slice, respin and tie
     - ECO of the tie toggle's new form in spare cells on the routed base slice (tie 101 cells, respin 105); EQUIVALENT; 17 of 17 respin mutants; through the spares setup +48.2 ps at SS, hold +16.0 ps at FF
     - +0.0495 (partial sign-off)
     - 0
     - +0.0060
     - 0
     - 0
     - as base, 105 spares connected
     - as base
     - `024-tie-cut-reset.rst <024-tie-cut-reset.rst>`_
   * - 37
     - csc_die, respin
     - ECO of the view cut and the APB crossing in 3 spare cells of the top; 10 nets rerouted, 0 DRC and antenna markers; EQUIVALENT; through the change +264.1 / +31.6 ps
     - +0.202 (top)
     - 0
     - +0.0054 (top)
     - 0
     - 0
     - as base
     - as base
     - `024-tie-cut-reset.rst <024-tie-cut-reset.rst>`_
   * - 38
     - all eight configurations
     - ``make -j 3 signoff-runs SIGNOFF_FLAGS=--record`` at ``48297a9``, ended with its machine: ``csc_slice_respin`` and ``csc_slice_b`` wrote their figures, verdicts lost; ``csc_slice`` failed routing (router killed, -9); the dies not run
     - +0.0495 (respin), +0.0468 (B)
     - 0
     - +0.0060 (respin), +0.0056 (B)
     - 0
     - not known
     - 22,773 and 25,223 after synthesis
     - see record
     - `024-tie-cut-reset.rst <024-tie-cut-reset.rst>`_
   * - 39
     - all eight configurations
     - every layout built again from an empty build folder at ``d5eda1c``, then ``make -j 2 signoff-runs SIGNOFF_RUN_JOBS=7 SIGNOFF_FLAGS=--record``, 97 minutes: csc_slice, csc_slice_tie, csc_slice_sticky, csc_slice_respin, csc_die, csc_die_respin SIGNOFF PASS (the respin die's ``[frozen]`` judged and passed); csc_slice_b and csc_die_b SIGNOFF OPEN on the outline goal (and levels at the die); every own check passed; hand-off manifest written again
     - +0.0494 (slice), +0.0495 (respin), +0.0468 (B); tops +0.218, +0.217, +0.213
     - 0
     - +0.0060 (slices), +0.0056 (B); tops +0.0062, +0.0062, +0.0050
     - 0
     - 0
     - 22,005, 22,773 and 25,223 after synthesis
     - see record
     - `024-tie-cut-reset.rst <024-tie-cut-reset.rst>`_
   * - 40
     - respin and stepping B, bench
     - at ``2e9d144``: run ``reset_slow_pclk`` (pclk at 10 MHz, 20 writes with a core reset while the request is high): passes on both; the run-39 survivor ``'!request_sync' stuck at 1`` fails it with 20 writes in effect; ``make respin-mutants`` 18 of 18, ``make store-mutants`` with it
     - 
     - 
     - 
     - 
     - 
     - 
     - 
     - `024-tie-cut-reset.rst <024-tie-cut-reset.rst>`_
   * - 41
     - release 1.2 configurations
     - ``signoff run --release`` at ``731307e`` on run 39's layouts: csc_slice_respin, csc_slice_tie, csc_slice_sticky, csc_die_respin SIGNOFF PASS, record equal to run 39's
     - as run 39
     - 0
     - as run 39
     - 0
     - 0
     - as run 39
     - see record
     - `024-tie-cut-reset.rst <024-tie-cut-reset.rst>`_
   * - 42
     - all eight configurations; the base die's top in metal
     - ECO of the base die's top (``make die-mend``, the respin top's three spares, the same DEF), then ``signoff run --record`` at ``b148ffc``: csc_slice, csc_slice_sticky, csc_slice_respin, csc_die (``[frozen]`` against release 1.0's DEF), csc_die_respin SIGNOFF PASS; csc_slice_b, csc_die_b OPEN (outline); csc_slice_tie FAIL on a bench that did not build for it, then PASS at ``44cb62c``
     - +0.0494 (slice), +0.0495 (respin), +0.0468 (B); tops +0.217 (base and respin), +0.213 (B)
     - 0
     - +0.0060 (slices), +0.0056 (B); tops +0.0062, +0.0062, +0.0050
     - 0
     - 0
     - 5,799 after synthesis of the patched top
     - see record
     - `025-base-die-mend.rst <025-base-die-mend.rst>`_
   * - 43
     - own checks on run 42's layouts
     - at ``44cb62c``: every own check passed; flat timing of the base die +42.8 / +6.2 ps; layer XOR of the base die 17 layers equal; spare reach judged against 20 um, four misses listed (25.4, 25.4, 23.8, 23.8 um); hand-off manifest written again
     - +0.0428 (flat)
     - 0
     - +0.0062 (flat)
     - 0
     - 0
     - as run 42
     - see record
     - `025-base-die-mend.rst <025-base-die-mend.rst>`_
   * - 44
     - csc_die and csc_slice_tie, release bars
     - ``signoff run --release`` at ``0f63bc4`` on run 42's layouts: both SIGNOFF PASS, record equal to run 42's
     - as run 42
     - 0
     - as run 42
     - 0
     - 0
     - as run 42
     - see record
     - `025-base-die-mend.rst <025-base-die-mend.rst>`_
   * - 45
     - all eight configurations, bench with every field of a counting word at 65,535
     - at ``8d1fb0e``, on layouts built again from an empty build folder: ``make -j 2 signoff-runs SIGNOFF_RUN_JOBS=7``, 120 min; csc_slice, csc_slice_tie, csc_slice_sticky, csc_slice_respin, csc_die, csc_die_respin SIGNOFF PASS (``[frozen]`` included where configured); csc_slice_b, csc_die_b OPEN (outline); every ``record`` check passed, every figure as run 42
     - as run 42
     - 0
     - as run 42
     - 0
     - 0
     - as run 42
     - see record
     - `026-write-mask.rst <026-write-mask.rst>`_
   * - 46
     - own checks on run 45's layouts
     - ``make store-mutants``: 11 of 11 caught (``write_mask_top_bit_lost`` by ``saturation``), 3,114 s; ``make xor``, ``spare-usage`` (four misses listed), ``spare-usage-b``; ``make handoff-compare``: PASS, 72 files, 63 bit for bit
     - as run 43
     - 0
     - as run 43
     - 0
     - 0
     - as run 42
     - see record
     - `026-write-mask.rst <026-write-mask.rst>`_
   * - 47
     - csc_die and csc_slice_tie, release bars
     - ``signoff run --release`` at ``b716b2c`` (the bench of ``8d1fb0e``) on run 45's layouts: both SIGNOFF PASS, record equal to run 42's
     - as run 42
     - 0
     - as run 42
     - 0
     - 0
     - as run 42
     - see record
     - `026-write-mask.rst <026-write-mask.rst>`_
