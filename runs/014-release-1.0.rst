Release 1.0
===========

Run 24 is ``make signoff SIGNOFF_FLAGS=--release TOOL_THREADS=8`` on a clean
clone of commit ``691ea2a``, with an empty build folder and an empty home
folder. It built every level and revision from the RTL, ran the whole
sign-off of the six configurations with the release bars, two at a time, and
then every own check. Commits after ``691ea2a`` add the scan and four-state
checks of the respin and documents, and change no input of the layout or of
the sign-off runs.

Builds
------

Every database and GDS of the run is byte for byte the same as the one that
runs 13 to 22 signed off: the base slice and die, the three slice
revisions and the respin die (``cmp`` of each ``8_final.def`` and
``8_final.gds``). The whole layout of both levels and revisions, equivalence
proofs included, took about three minutes. The sign-off runs took most of
the rest.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup, hold (ns)
     - Power (mW)
     - Mutants, control
   * - ``csc_slice``
     - SIGNOFF PASS (release), 28 checks
     - +0.049, +0.006
     - 34.9
     - 27/30, 19/20
   * - ``csc_slice_respin``
     - SIGNOFF PASS (release), 29 checks
     - +0.049, +0.006
     - 34.9
     - 27/30, 19/20
   * - ``csc_slice_tie``
     - SIGNOFF PASS (release), 29 checks
     - +0.049, +0.006
     - 34.9
     - 27/30, 19/20
   * - ``csc_slice_sticky``
     - SIGNOFF PASS (release), 29 checks
     - +0.049, +0.006
     - 34.9
     - 27/30, 19/20
   * - ``csc_die``
     - SIGNOFF PASS (release), 29 checks
     - +0.218, +0.006
     - 284.4
     - 30/30, 17/20
   * - ``csc_die_respin``
     - SIGNOFF PASS (release), 30 checks
     - +0.218, +0.006
     - 284.4
     - 30/30, 18/20

The record check of each run compared its figures with ``runs/signoff.csv``
and passed. The lock check had nothing to judge in the clean clone, which
has no copy of the locked files beside it, and was not applicable there. It
passed in runs 19 to 23, and in a ``--release`` run of ``csc_die`` in the
working checkout on the same databases (run 25).

Own checks
----------

Every own check of ``make signoff`` passed, in this order:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``layout-checks``
     - kept nets, Vt mix, utilization, channels, spares and drop: PASS
   * - ``flat-timing``, ``flat-timing-respin``
     - PASS in both modes at both corners; func setup +42.8 ps (base) and
       +42.6 ps (respin) at SS, hold +6.2 ps at FF in both
   * - ``clock-report``
     - written for both levels at both corners
   * - ``scan-shift``, ``four-state-check``
     - 8 slice and 69 die chains at their stitched lengths; no unknown
       control output on the RTL or the gate netlists
   * - ``respin-mutants``
     - all 15 caught (10 by ``respin_ties``, 5 by ``respin_sticky``), 422 s
   * - ``xor``
     - 17 layers below M1, no difference at either level
       (``runs/reports/xor_*.txt``)
   * - ``die-respin-same``
     - DEF, netlist and SPEF of the respin die equal the base's
   * - ``spare-usage``
     - PASS for the three slice revisions and the respin die
       (``runs/reports/spares_*.txt``)
   * - ``handoff``
     - HANDOFF PASS for base and respin at both levels
   * - ``handoff-compare``
     - HANDOFF COMPARE PASS, 48 files, 42 bit for bit and the other six
       equal with the checkout's folder cut from their paths

The whole run took 114 minutes on 15 cores. ``make scan-shift-respin`` and
``make four-state-check-respin``, added after ``691ea2a``, were run in the
same clone once it was brought to ``5e438df``, on the same builds: every
chain of the respin netlists flushes at the base's lengths (56,138 scan
flops in the die), and no control output is unknown on the patched RTL or
the respin netlists.

Not run here
------------

- ``make selftest`` ran in the working checkout on the same builds and
  passed: every own check failed on each of its bad inputs.
- CI (``.ci/run``) is not part of this run. It passed on a clean clone of
  commit ``9c8360a`` with an empty home folder in 1,344 s.
