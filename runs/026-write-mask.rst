Runs 45 to 47: every field of a counting word at 65,535
=======================================================

A count unit whose counting-word write mask is declared one bit short
(``wire [63:1] write_mask`` at line 258 of ``rtl_b/csc_count.v``) passed
every run that CI makes at commit ``4179d35``. The declaration keeps the
low 63 bits of the shifted mask, so bit 63 of the bank's mask is 0: bit 15
of bins 3 and 7 is never written by a count, the clear leaves it 0, and the
drained count of those bins is the true count modulo 32,768. Forwarding
hides the loss while a bin is counted in consecutive cycles; the drain
reads the bank.

No RTL was changed. The bench run ``saturation`` counted past 32,767 only
in bins 0 and 1 (slice 2, row 10 col 3; slice 4, row 20 col 5), and slice
0's counts in every macro stay below 10,000, so no run wrote a 1 into bit
15 of the two upper 16-bit fields of a word.

The bench
---------

``test_saturation`` (``tb/tb_tests.svh``) now also counts, in the same view
and at a gain of 3 (``TRIM`` 0x3000):

- slice 6, row 12 col 4 (pixel 100, macro 0), amplitude 1,500: bin 3, the
  top field of the word, 65,535 hits;
- slice 7, row 22 col 2 (pixel 178, macro 3), amplitude 2,500: bin 6, the
  third field, 65,535 hits.

With slices 2 and 4, each of the four fields of a counting word is counted
to 65,535, so every bit of the mask is written as 1 and read at the die's
drain port, where every drained count is compared with the model. The
model's counts of both pixels are checked by hand (``expect_hand``), and
``PHOTONS`` and ``COUNT_DROPS`` of slices 6 and 7 join the counter check.

.. list-table::
   :header-rows: 1

   * - Bench, run ``saturation``
     - Unmutated
     - ``wire [63:1] write_mask``
   * - stepping B (``make sim-b``'s probed build, with ``respin_sticky``
       and ``store_saturate``)
     - BENCH PASS, 67.6 s (59.2 s before the change)
     - BENCH FAIL: view 0 slice 6 pixel 100 (row 12 col 4) bins 2,3: got
       0,32767 expected 0,65535 (beat 401, cycle 68651)
   * - release 1.0's mended RTL (``make sim``'s build, ``TOP_MENDS``), the
       same change at line 177 of ``rtl/csc_count.v``, built by hand in a
       scratch folder
     - BENCH PASS, 22.5 s
     - BENCH FAIL: the same count, at cycle 68643

Before the change the mutant's stepping B bench passed ``saturation``
(61.2 s). The fault joins ``make store-mutants`` as
``tests/cases/store_mutants/write_mask_top_bit_lost.patch``, with
``saturation`` last in the list of runs, so that the other faults are
caught by the runs that caught them before.

``make test`` (the CI test command) passed at the change, in 599 s with 7
threads a stream: the sign-off bench, coverage and mutant figures of
``csc_slice``, ``csc_die`` and ``csc_die_respin`` equal run 42's; the
stepping B bench's runs took 108 s together (the command notes any total
over 40 s, as before).

Sign-off run 45
---------------

At commit ``8d1fb0e``, on layouts built again from an empty build folder
(chains A and B, 8 threads each, with no input changed since run 39):
``make -j 2 signoff-runs SIGNOFF_RUN_JOBS=7``, the sign-off command on all
eight configurations without ``--record``, two at a time, beside
``make store-mutants`` (2 at a time) and the layer XOR (120 min). Every ``record``
check passed, so every figure lies within the record of run 42; the
figures read from each report are those of run 42.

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
   * - ``csc_slice_tie``
     - PASS, ``[frozen]`` included
     - +0.0496
     - +0.0060
     - 34.93
     - 27/30, 20/20
     - 98.6%, 98.0%
   * - ``csc_slice_sticky``
     - PASS, ``[frozen]`` included
     - +0.0494
     - +0.0060
     - 34.92
     - 27/30, 19/20
     - 98.6%, 98.0%
   * - ``csc_slice_respin``
     - PASS, ``[frozen]`` included
     - +0.0495
     - +0.0060
     - 34.87
     - 27/30, 20/20
     - 98.6%, 98.0%
   * - ``csc_die``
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
     - 30/30 (2 proved equal), 17/20
     - 98.3%, 97.8%
   * - ``csc_slice_b``
     - OPEN (outline goal)
     - +0.0468
     - +0.0056
     - 33.09
     - 26/30, 19/20
     - 97.6%, 97.2%
   * - ``csc_die_b``
     - OPEN (outline goal; levels read the slice's OPEN)
     - +0.2133
     - +0.0050
     - 269.77
     - 29/30 (2 proved equal), 15/20
     - 97.6%, 97.2%

No sign-off draw holds a mutant of the write mask's line (258 in
``rtl_b/csc_count.v``, 177 in ``rtl/csc_count.v``; each run's
``mutants/mutants.csv``), so the mutant figures stay those of run 42.

Own checks, run 46
------------------

``make store-mutants`` (2 at a time, beside run 45): the unmutated copy
passed all eleven runs (155.7 s, ``saturation`` 74.4 s), and every fault
was caught, in 3,114 s:

.. list-table::
   :header-rows: 1

   * - Fault
     - Caught by
   * - ``peak_never_raised``
     - ``lane_cut``
   * - ``peak_kept_at_start``
     - ``store_flush``
   * - ``drain_unshifted``
     - ``lane_cut``
   * - ``store_forward_lost``
     - ``lane_cut``
   * - ``store_head_drop_early``
     - ``lane_cut``
   * - ``stored_photon_lost``
     - ``lane_cut``
   * - ``lane_last_cycle_late``
     - ``lane_cut``
   * - ``sticky_stored_lost``
     - ``store_saturate``
   * - ``urgent_due_after_shift``
     - ``urgent_pairs``
   * - ``apb_ready_ignores_request``
     - ``reset_slow_pclk``
   * - ``write_mask_top_bit_lost``
     - ``saturation`` (87.1 s of runs)

On the same layouts, after run 45: ``make xor`` (17 layers below M1
equal at the slice, the respin die and the base die; the base die's
comparison 810 s), ``make spare-usage`` (PASS, with the four reach misses
of ``signoff/pending`` and no figure other than theirs, result LISTED),
``make spare-usage-b`` (PASS, 11.9 and 17.5 um), and
``make handoff-compare`` against the committed manifest: HANDOFF COMPARE
PASS, 72 files, 63 bit for bit and the rest equal once the checkout's folder
is cut from their paths. The layouts, views and hand-off files are those of
run 42. The other own checks were not run again: the layout checks, flat timing,
clock reports and scan shift read the layouts, the four-state checks run
their own bench (``tb/csc_die_xcheck.sv``), and ``make respin-mutants``
runs none of ``saturation``.

Release bars (run 47)
---------------------

At commit ``b716b2c`` (the bench of ``8d1fb0e``), on the same layouts:
``signoff run --release`` on ``csc_die`` and ``csc_slice_tie``, 7 threads
each side by side, each in its own folder under ``build/signoff/release/``
(42 min). Both end in SIGNOFF PASS (31 checks at the die, 30 at the slice),
with ``record`` equal to run 42's figures in ``runs/signoff.csv``.
``csc_slice``, ``csc_slice_sticky``, ``csc_slice_respin`` and
``csc_die_respin`` were not run with ``--release`` after run 41.

What this run does not show
---------------------------

- Only the one fault named here was planted; other one-line faults of the
  count unit's write path were not tried.
