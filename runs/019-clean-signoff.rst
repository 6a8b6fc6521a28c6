Run 31: make signoff on a clean checkout of 1.0 and stepping B
==============================================================

Run 31 is ``make signoff SIGNOFF_PARALLEL=2 SIGNOFF_RUN_JOBS=6`` on a clean
clone of commit ``c79cbde``, with an empty build folder and, through
``env -i``, only ``PATH``, ``FLOW_HOME``, ``PDK_ROOT``, ``PYTHON_EXE``, an
empty ``HOME`` and ``TMPDIR`` set. It is the first such run that builds
release 1.0 and stepping B from their RTL and ends. It started at 05:28 and
the sign-off runs ended at 07:44 (UTC, 2026-12-21); the own checks followed.
No ``--record``: each run's record check compared its figures with the
committed ``runs/signoff.csv``.

Layouts
-------

All six layouts of 1.0 (``csc_slice``, ``csc_die``, ``csc_slice_respin``,
``csc_die_respin``, ``csc_slice_tie``, ``csc_slice_sticky``) are byte for
byte those of release 1.0 (``cmp`` of each ``8_final.def`` and
``8_final.gds`` against run 24's build). Stepping B's two layouts are byte
for byte those of runs 29 and 30 (``cmp`` of ``8_final.def``,
``8_final.gds``, ``8_final.v`` and ``8_final.spef``).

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
     - 26
     - mutants (83.3%, 25 of 30), outline goal
   * - ``csc_die_b``
     - SIGNOFF OPEN
     - 27
     - levels (reads the slice's OPEN), outline goal

Every open item is a row of ``signoff/pending``. Stepping B's figures equal
those of runs 29 and 30: slice setup +0.073 ns at SS, hold +0.005 ns at FF,
33.4 mW, IR drop 0.58%, 24,982 cells after synthesis and 30,318 placed;
die setup +0.186 ns, hold +0.005 ns, 272.7 mW, IR drop 1.21%, mutants
96.7% and 80% in control logic, 205,590 cells at both levels. Where runs 29
and 30 ended in SIGNOFF FAIL, this run ends OPEN because the slice's
mutant check has since joined ``signoff/pending`` (commit ``e10fe98``).

Own checks
----------

Every own check passed, and the run ended with::

   signoff: open, with every miss listed in signoff/pending: build/signoff/csc_slice_b.verdict build/signoff/csc_die_b.verdict
   signoff: no sign-off run failed and every own check passed (a run that is OPEN is not signed off)

- Layout checks of 1.0 and stepping B: utilization 52.93% and 52.91%,
  channels, SLVT 1.30% and 4.83% (1.0 slice and die), IR sums 1.83% VDD
  and 1.72% VSS (1.0), the store in the band (216 store cells centred
  13.23 um from the read-modify-write), spares.
- Flat timing in both modes at both corners, 1.0, respin and stepping B;
  stepping B's worst setup +55.9 ps at SS in func mode.
- Scan shift through every chain: 8 slice chains (6,683 flops in 1.0, 6,847
  in stepping B) and 69 die chains (56,138 and 57,450 scan flops), each
  chain's length equal to its record.
- Four-state checks of base, respin and stepping B, clock reports, the
  respin mutants (15 of 15), the layer XOR below M1 (17 layers at both
  levels), the respin die against the base, spare usage of 1.0 and
  stepping B.
- Hand-off of 1.0 and stepping B, and its compare against the manifest::

     HANDOFF COMPARE PASS: 70 files, 64 bit for bit

Timing views, one corner a session
----------------------------------

The machine notes now say that a block's timing view written with several
corners loaded gives the fast view the slow clock-to-output. The slice's
views are written one corner a session (``flow/csc_slice/abstract.tcl``,
``flow/common/views.tcl``). In this run's views the first value of every
clock-to-output table (320 arcs a view) lies between:

.. list-table::
   :header-rows: 1

   * - View
     - 1.0 slice
     - Stepping B slice
   * - fast
     - 170.2 to 318.4 ps
     - 164.1 to 309.2 ps
   * - typical
     - 216.7 to 425.5 ps
     - 210.2 to 414.5 ps
   * - slow
     - 295.2 to 615.4 ps
     - 286.1 to 601.0 ps

so each view carries its own corner's delays.

The respin die's frozen start, tried again
------------------------------------------

``signoff run`` on a copy of ``signoff/csc_die_respin.toml`` whose
``[frozen]`` start is the base die's ``8_final.def`` (placement, pins, pin
order, outline and base layers kept as well), ``--only frozen``, with
signoff 1.6d on 2026-12-21, stopped as before::

   ERROR frozen       0 of 1 items passed, 2 s
           error run: frozen.start is the final layout itself

The respin die's DEF is the base die's, byte for byte, so the command has
nothing to compare. ``make die-respin-same`` goes on holding placement,
layers, pins, pin order and outline.
