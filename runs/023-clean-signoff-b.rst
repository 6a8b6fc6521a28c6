Run 34: make signoff on a clean checkout after stepping B's bench changes
========================================================================

Run 34 is ``make signoff SIGNOFF_PARALLEL=2 SIGNOFF_RUN_JOBS=6`` on a clean
clone of commit ``00b8a4a``, with an empty build folder and, through
``env -i``, only ``PATH``, ``FLOW_HOME``, ``PDK_ROOT``, ``PYTHON_EXE``, an
empty ``HOME`` and ``TMPDIR`` set, as run 31 was. It repeats the whole
sign-off of release 1.0 and stepping B after the bench changes of runs 32
and 33 (``store_border``, the ``STORE_PEAK`` lower bounds, stored
saturating writes). It started at 13:45 UTC on 2026-12-21; the sign-off
runs ended at 17:50, slower than run 31's 2 h 16 min because bench runs,
mutant builds and proofs ran beside them. No ``--record``: each run's
record check compared its figures with the committed ``runs/signoff.csv``.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Checks passed
     - Open
   * - ``csc_slice``
     - SIGNOFF PASS
     - 28
     -
   * - ``csc_die``
     - SIGNOFF PASS
     - 29
     -
   * - ``csc_slice_respin``
     - SIGNOFF PASS
     - 29
     -
   * - ``csc_die_respin``
     - SIGNOFF PASS
     - 30
     -
   * - ``csc_slice_tie``
     - SIGNOFF PASS
     - 29
     -
   * - ``csc_slice_sticky``
     - SIGNOFF PASS
     - 29
     -
   * - ``csc_slice_b``
     - SIGNOFF OPEN
     - 27
     - outline goal
   * - ``csc_die_b``
     - SIGNOFF OPEN
     - 27
     - levels (reads the slice's OPEN), outline goal

Every open item is a row of ``signoff/pending``, and every record check
passed, so every figure equals the committed table (runs 24, 32 and 33).
The slice's mutant check of stepping B caught 26 of 30 and 19 of 20 in
control logic (survivors 0, 4, 9, 29 and control 102), the die's 29 of 30
with 2 more proved equal and 16 of 20 (survivors 6 and control 98, 99,
104, 106), as in runs 32 and 33. Stepping B's ``8_final.def``,
``8_final.gds`` and ``8_final.v`` of both levels are byte for byte those of
runs 32 and 33.

Own checks
----------

Every own check passed, and the run ended at 18:41 UTC with::

   signoff: open, with every miss listed in signoff/pending: build/signoff/csc_slice_b.verdict build/signoff/csc_die_b.verdict
   signoff: no sign-off run failed and every own check passed (a run that is OPEN is not signed off)

- Layout checks of 1.0 and stepping B (utilization 52.93% and 52.91%,
  channels, Vt mix, IR sums, spares, the store in the band).
- Flat timing in both modes at both corners of 1.0, the respin and stepping
  B, and the clock reports.
- Scan shift through every chain: 8 slice and 69 die chains of 1.0 (56,138
  scan flops at the die) and of stepping B, each chain equal to its record.
- Four-state checks of base, respin and stepping B on RTL and gate
  netlists; the respin's mutants (15 of 15 caught).
- Layer XOR below M1 (17 layers at both levels), the respin die against
  the base die, spare usage of 1.0 and stepping B (91 slice and 87 top
  groups of stepping B, reach 14.5 and 17.5 um).
- Hand-off of 1.0 and stepping B, and its compare with the manifest::

     HANDOFF COMPARE PASS: 70 files, 64 bit for bit

The respin die's frozen start, tried again
------------------------------------------

``signoff run`` with the respin die's configuration and the base die's
``8_final.def`` as ``[frozen]`` start, ``--only frozen``, on this run's
layouts with signoff 1.6d at 17:55 UTC, stopped as in run 31::

   ERROR frozen       0 of 1 items passed, 4 s
           error run: frozen.start is the final layout itself

The two DEFs are byte for byte equal, and ``make die-respin-same`` goes on
holding placement, layers, pins, pin order and outline.
