Runs 35 to 41: tie toggle, view cut at a stop and APB access across a core reset
=================================================================================

Three faults of laid-out logic were found by bench inputs after release 1.1
(design review, findings 19 to 21), and a fault of the hand-off flow: its
SDC sourced the sign-off command's helper, so no other timer could read
it. Release 1.0's RTL (``rtl/``) is taped out and stays as it is; the
mends reach 1.0's silicon as metal changes of the respin, and stepping B's
RTL takes them for its next layout.

Causes and mends
----------------

- Tie toggle (respin, tie revision, stepping B). The first winner rounds
  took the tie rule from the toggle of their own cycle, but a close's tie
  is found in its last rounds, in the same cycle as the next cluster's
  first rounds, and reached the toggle a cycle later. Two tied clusters
  closing in consecutive cycles got the same side. Passing the flip of
  that cycle into the first rounds would have put both halves of the
  compare on one path. Instead each first-round node also gives the winner
  under the opposite rule, the lanes carry the quads' opposite-rule
  winners on free-running flops, and the last rounds take them when the
  toggle has flipped since the first rounds; the last rounds' rule comes
  from the toggle itself.
- View cut (all builds). ``cut = view_end && run`` removed the cut of a
  view whose last hit had been taken when the stop was first seen in the
  next view's first cycle. The cut is now ``view_end``.
- APB across a core reset (all builds). A reset of a few core cycles held
  ``core_ready`` low for less than a ``pclk`` period, so the APB side could
  raise a request on a ready whose fall it had not seen; the core took it,
  and the APB side then answered PSLVERR. The core also reset its answer
  registers while an acknowledge was crossing. Ready now rises no earlier
  than 64 core cycles after the reset (``time_base[6]``), and the answer
  registers are out of the core reset.

Bench runs, before and after
----------------------------

Each run fails on the build without its mend: the tie revision and the
respin with the first tie patch (``eco/retired/``), stepping B with the
files of ``b0be97f``, and release 1.0 for the view cut and the core reset.

.. list-table::
   :header-rows: 1

   * - Run
     - Without the mend
     - With it (respin, stepping B)
   * - ``respin_ties``, W = 8 case
     - ``view 0 slice 0 pixel 74 (row 9 col 2) bins 4,5: got 1,0
       expected 0,0``: the second tied cluster counted at (9,2)
     - passes, counted at (9,3)
   * - ``view_cut``, first untaken hit in view 2's first cycle
     - views drained 1, STATUS view number 1: view 1 lost
     - view 1 drained with 1,100 counts
   * - ``reset_access``, 40 writes
     - 28 PSLVERR and 4 OKAY with no effect, 4 PSLVERR with effect, 4 OKAY
       with effect
     - 36 PSLVERR and 4 OKAY (answered before the reset) with no effect
   * - ``reset_access``, 48 reads
     - 5 PSLVERR, 23 OKAY with the value, 20 OKAY with data 0
     - 5 PSLVERR, 43 OKAY with the value

On release 1.0 ``view_cut`` and ``reset_access`` stay in as listed misses
with these figures (``signoff/pending``), and the judge of listed runs
(``scripts/judge_run.py``) fails them on any other figure. In the respin
and stepping B the sign-off runs ``period`` and ``resets`` carry them, so
the sign-off benches keep their run counts. The bench's runs take longer:
96 to 170 s per configuration in sign-off, against 52 to 57 s for the base.

Stepping B layout (run 35)
--------------------------

Both levels from commit ``7c7358c``. The slice's synthesized cells grew
past one width step of the floorplan (8 sites), so the slice is 0.432 um
wider: 170.208 x 84.240 um (14,338 um2) and the die 184.896 x 717.120 um
(132,593 um2). The flow's final timing in sign-off mode func:

.. list-table::
   :header-rows: 1

   * - Level
     - Setup at SS
     - Hold at FF
     - Worst setup path
   * - ``csc_slice_b``
     - +32.4 ps
     - +6.2 ps
     - ``middle_quad0_key[1]`` to ``record_row[5]`` through the last rounds
   * - ``csc_die_b``
     - +205.8 ps
     - +4.7 ps
     - ``u_packer`` word to ``scan_out[67]``

The sign-off timing (``--only slack,electrical``) gave +0.047 ns and
+0.006 ns for the slice and +0.213 ns and +0.005 ns for the die, against
+0.073 and +0.186 ns at ``2cec6c8``: the opposite-rule mux in the last
rounds lengthens the slice's worst path.

Respin slice (run 36)
---------------------

The tie change on the routed base slice takes 101 spare cells (22 flops)
from 27 groups in the tie revision and, with the sticky bit, 105 cells (23
flops) in the respin. No cell is added, moved or removed, the router
leaves 0 markers and 0 antenna faults, and both are EQUIVALENT to their
patched RTL (the old layout against the new patch is not). Through the
spares:

.. list-table::
   :header-rows: 1

   * - Revision
     - Setup at SS
     - Hold at FF
   * - tie
     - +48.5 ps
     - +16.0 ps
   * - respin
     - +48.2 ps
     - +16.0 ps

After the respin a free spare of every role lies within 25.4 um of every
slice logic cell, against 9.9 um before: the change empties the groups
around the close lanes. ``make respin-mutants`` catches 17 of 17 faults.

Respin die (run 37)
-------------------

The top takes 3 cells of group ``spare_0_10`` (NOR2, inverter, NAND2) and
the group's tie: the NOR2 gates ``core_ready``'s rise, the inverter's high
output and the tie take the core reset off the 19 gates where it enters
the answer registers, and the NAND2 holds the cut gate's ``run`` input
high. 10 nets are rerouted, with 0 markers and 0 antenna faults. Through
the change setup is +264.1 ps at SS and hold +31.6 ps at FF; the top's
worst stays +202.0 ps and +5.4 ps. ``make die-equiv-respin`` ends
EQUIVALENT once the answer registers carry the patched synthesis's names
(with the base's names it ended undecided), and NOT-EQUIVALENT with one
connection undone. The spares left reach every top logic cell within
23.8 um, against 17.5 um before.

Sign-off (run 38)
-----------------

Run 38 is ``make -j 3 signoff-runs SIGNOFF_RUN_JOBS=5 SIGNOFF_FLAGS=--record``
at commit ``48297a9``, with ``csc_slice_tie`` and ``csc_slice_sticky`` in
a second ``make`` beside it. The machine was shut down before it ended,
and the build folder went with it. What is known:

- ``csc_slice_respin`` and ``csc_slice_b`` reached their record step and
  wrote their figures to ``runs/signoff.csv``: respin slice setup
  +0.049497 ns at SS, hold +0.006043 ns at FF, 34.87 mW, 22,773 synthesis
  cells; stepping B's slice setup +0.046816 ns, hold +0.005634 ns,
  33.09 mW, 25,223 cells, 14,338.3 um2. Their verdict lines were lost.
- ``csc_slice_tie`` and ``csc_slice_sticky`` had passed every check that
  had ended when the log was last read; no verdict was kept.
- ``csc_slice`` failed its routing check: ``openroad exited with -9``, the
  router killed with about 25 threads asked of 15 cores and memory shared
  by five runs. It is a failure of the run, not of the layout, and stands
  until the run is repeated with fewer runs beside it.
- ``csc_die``, ``csc_die_respin`` and ``csc_die_b`` were not run.

Run 39 below repeats the whole sign-off.

Sign-off (run 39)
-----------------

Every layout was built again from an empty build folder at commit
``d5eda1c`` (``make slice-final``, ``slice-abstract die-final``, ``eco``,
``slice-b-final``, ``slice-b-abstract die-b-final``, 8 threads, two chains
side by side); the four ECO proofs ended EQUIVALENT, and the base GDS of
both levels have the SHA-256 of the hand-off manifest. Run 39 is then
``make -j 2 signoff-runs SIGNOFF_RUN_JOBS=7 SIGNOFF_FLAGS=--record`` on
those layouts, alone on the machine, in 97 minutes.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup at SS (ns)
     - Hold at FF (ns)
     - Power (mW)
     - Mutants, all and control
     - Lines and branches (%)
   * - ``csc_slice``
     - PASS, 28 checks
     - +0.0494
     - +0.0060
     - 34.92
     - 27/30, 19/20
     - 98.6, 97.9
   * - ``csc_slice_tie``
     - PASS, 29 checks
     - +0.0496
     - +0.0060
     - 34.93
     - 27/30, 20/20
     - 98.6, 98.0
   * - ``csc_slice_sticky``
     - PASS, 29 checks
     - +0.0494
     - +0.0060
     - 34.92
     - 27/30, 19/20
     - 98.6, 98.0
   * - ``csc_slice_respin``
     - PASS, 29 checks
     - +0.0495
     - +0.0060
     - 34.87
     - 27/30, 20/20
     - 98.6, 98.0
   * - ``csc_die``
     - PASS, 29 checks
     - +0.2180
     - +0.0062
     - 284.42
     - 30/30, 17/20
     - 98.3, 97.8
   * - ``csc_die_respin``
     - PASS, 30 checks (``frozen`` included)
     - +0.2168
     - +0.0062
     - 284.03
     - 30/30, 17/20
     - 98.3, 97.8
   * - ``csc_slice_b``
     - OPEN, 27 checks passed, open: ``goals`` (outline, pending)
     - +0.0468
     - +0.0056
     - 33.09
     - 26/30, 19/20
     - 97.6, 97.2
   * - ``csc_die_b``
     - OPEN, 27 checks passed, open: ``goals`` (outline, pending) and
       ``levels`` (the slice's OPEN)
     - +0.2133
     - +0.0050
     - 269.77
     - 29/30, 15/20
     - 97.6, 97.2

The respin die's ``[frozen]`` section, which starts from the base die's
routed DEF and keeps ports, clock tree, placement, base layers, pins, pin
order and outline, passed its 7 items: the first sign-off run to judge it
since the top took spare cells.

The mutant draws left one survivor in logic that these mends added: in
both the respin die (survivor 106) and stepping B's die (survivor 109),
``'!request_sync' stuck at 1`` in ``u_core_regs.core_ready``, which lets
ready rise after the hold-off while a request from before the reset is
still high. Run 40 below gives it a run that catches it. The other
survivors are those of earlier runs (``csc_count`` ``write_stale`` and
``bank_enable`` at both dies, stepping B's store and queue survivors).

The own checks on the same layouts passed: ``make layout-checks``,
``layout-checks-b``, ``flat-timing`` (func at SS +42.8 ps setup, hold at
FF +6.2 ps), ``flat-timing-respin`` (+42.5, +6.3 ps), ``flat-timing-b``
(+32.4, +6.0 ps), ``clock-report``, ``clock-report-b``, ``scan-shift``,
``scan-shift-respin``, ``scan-shift-b``, ``four-state-check`` with its
respin and stepping B forms, ``respin-mutants`` (17 of 17, before run
40), ``xor`` (17 layers below M1 equal at both levels), ``spare-usage``
and ``spare-usage-b``, ``handoff`` and ``handoff-compare``. The hand-off
manifest (``doc/handoff/MANIFEST.tsv``) was written again from this build
by ``make handoff-manifest``: the base GDS, LEF, netlist, SPEF and Liberty
rows are unchanged, the SDC rows of every level changed with the resolved
budgets, and the respin and stepping B rows changed with their layouts.
The reports in ``runs/reports/`` and the worst paths in ``runs/paths.rst``
and ``runs/paths_b.rst`` come from this build, and the pictures of
stepping B were drawn again from it.

Core ready at a slow pclk (run 40)
----------------------------------

Commit ``2e9d144``. Survivor 106 of run 39 changes nothing at the 100 MHz ``pclk`` of the
requirements: the APB side sees ready low and drops its request within
about 30 core cycles, before the 64-cycle hold-off ends, so the request is
low whenever the hold-off lets ready rise. The mutant shows only where the
APB side sees ready low after the hold-off. The bench run
``reset_slow_pclk`` (respin and stepping B) runs ``pclk`` at 10 MHz and
places a 3-cycle core reset 35 to 180 core cycles after the setup edge of
20 writes (CTRL and THRESH0 of each slice), while the request is high or
about to rise. On the respin and stepping B it passes: 18 PSLVERR and 2
OKAY (answered before the reset), none with effect. With the mutant it
fails: 14 PSLVERR and 6 OKAY, all 20 with effect. The mutant joins
``make respin-mutants`` (``apb_ready_ignores_request``, caught by
``reset_slow_pclk`` after the other runs pass) and ``make store-mutants``
for stepping B (caught by the same run). Resets that fall earlier than
about 27 core cycles after the setup edge are not placed at 10 MHz: there
the hold-off ends before the APB side has seen ready low, which is the
limit stated under Not checked.

Hand-off SDC
------------

The view step now reads each mode on the routed database and writes the
constraints with the helper's source line and calls replaced by the
register whose clock arrival is nearest the mean at every corner
(``-reference_pin``). The hand-off check reads each file alone in the open
timer; the old text fails with 8 faults a level (the source line, 168 slice
inputs and 160 outputs without a delay in func).

APB access phase
----------------

The interface's longest access phases come from a scratch copy of the
bench at ``b0be97f`` (release 1.0's RTL) that printed the wait states of
every access, in the runs ``registers`` and ``workload``: 4 for a top
register, 7 for a slice register and 234 for ``TRIM_FILL``, and 7 for the
first access after ``presetn``. The bench's clocks keep one phase, so no
run saw a synchronizer resolve a cycle late; the interface adds that cycle.

Release bars (run 41)
---------------------

At commit ``731307e``, on run 39's layouts: ``signoff run --release`` on
``csc_slice_respin``, ``csc_slice_tie`` and ``csc_slice_sticky`` (4 to 6
threads each, beside CI and each other) and on ``csc_die_respin`` (after
the respin slice's run 39 report). All four end in SIGNOFF PASS (30
checks at each slice, 31 at the die, with ``record`` equal to run 39's
figures in ``runs/signoff.csv``). Each went to its own folder under
``build/signoff/release/``. The die's mutant draw is run 39's, with
survivor 106, which run 40's bench run catches outside the sign-off
bench. Release 1.0's ``csc_slice`` and ``csc_die``, whose layouts are
unchanged byte for byte, were not run again with ``--release``; stepping
B's two cannot pass it while their outline rows are pending.

Not checked
-----------

- After the respin, the spares left no longer reach every logic cell
  within the 20 um that the requirements give for the base's spares
  (25.4 um in the slice, 23.8 um at the top).
- The hold-off of 64 core cycles covers ``pclk`` down to about 54 MHz (four
  ``pclk`` cycles for the APB side to see ready low and drop a request).
  The bench runs ``pclk`` at 100 MHz, the requirements' frequency, except
  in ``reset_slow_pclk`` (10 MHz), which places its resets only where the
  request is high or about to rise.
