Release notes
=============

Release 1.3
-----------

Release 1.3 mends the base die (configuration ``csc_die``) in metal only:
release 1.0's routed top takes the respin die's two changes of the top,
from the same three spare cells of group ``spare_0_10``, with release 1.0's
slice in its eight places.

- A stop whose first untaken hit is in the first cycle of a view keeps the
  view before it, which is drained on schedule.
- An APB access that meets a core reset completes with PSLVERR and no
  effect or with the core's answer. Ready stays low for at least 64 core
  cycles after a core reset.

The base die adds and moves no cell; every layer below M1 equals release
1.0's (layer XOR, 17 layers), and its DEF equals the respin die's. Its
netlist, SPEF, GDS, Liberty and SDC in ``build/handoff/base/csc_die/`` are
new, with the layer XOR and the spare usage beside them. The base slice,
the respin and stepping B are unchanged.

The interface now gives ``pclk`` as 45 to 100 MHz, the range in which the
ready's hold-off covers an access started across a core reset, gives the
longest access phases in the APB standard's count (7, 10 and 237 cycles),
and says that the first access after a ``presetn`` that cut a
``TRIM_FILL`` waits until that fill has ended. The spare usage holds the
reach of the spares left against 20 um: the respin slice and the tie
revision (25.4 um) and both dies' top (23.8 um) miss it, and each miss
stands in ``signoff/pending`` with its figure.

Its RTL patches and layout scripts are those of commit ``b148ffc``, and
its bench that of ``44cb62c``. Sign-off run 42 (`run record
<../runs/025-base-die-mend.rst>`__) ran the sign-off command with
``--record`` on all eight configurations, on run 39's layouts and the base
die's changed top: ``csc_slice``, ``csc_slice_tie`` (again at ``44cb62c``,
after a bench fix for the tie revision alone), ``csc_slice_sticky``,
``csc_slice_respin``, ``csc_die`` and ``csc_die_respin`` end in SIGNOFF
PASS, both dies' ``[frozen]`` checks included (base die top +0.217 ns at
SS, +0.006 ns at FF, 284.4 mW, mutants 30 of 30 and 16 of 20). Stepping
B's two end in SIGNOFF OPEN on the outline goal alone. Every figure outside
the base die equals run 39's. The own checks (run 43) passed on the same
layouts, and the hand-off manifest was written again: only the base die's
files and the spare reports changed. With the release bars (``signoff run
--release``, run 44 at ``0f63bc4``), ``csc_die`` and ``csc_slice_tie`` end
in SIGNOFF PASS.

The bench of commit ``8d1fb0e`` counts every 16-bit field of a counting
word to 65,535 in the run ``saturation`` (`run record
<../runs/026-write-mask.rst>`__); the design files are unchanged. Sign-off
run 45 repeated the sign-off of all eight configurations with it: the same
verdicts, every figure equal to run 42's, and the hand-off files equal to
the manifest. With the release bars at ``b716b2c`` (run 47), ``csc_die``
and ``csc_slice_tie`` end in SIGNOFF PASS.

Release 1.2
-----------

Release 1.2 mends three faults of laid-out logic and the hand-off's
constraints (design review, findings 19 to 21). Release 1.0 keeps its RTL
and layouts, and the respin carries the mends in metal only:

- Ties closed in consecutive cycles alternate in the respin and the tie
  revision. The first form gave them the same side.
- A stop whose first untaken hit is in the first cycle of a view no longer
  loses the view before it, in the respin die.
- An APB access that meets a core reset completes with PSLVERR and no
  effect or with the core's answer, in the respin die. Ready stays low for
  at least 64 core cycles after a core reset.
- Every hand-off SDC reads alone, with its port budgets resolved on the
  routed layout.

The respin slice takes 105 spare cells (1.0's respin took 45), and the
respin die's top now takes 3 spare cells of its own. Stepping B's RTL takes
the same mends at commit ``7c7358c`` and is laid out again, 0.432 um wider
at both levels: slice 170.208 x 84.240 um (14,338 um2), die
184.896 x 717.120 um (132,593 um2).

Its RTL, patches and layout scripts are those of commit ``d5eda1c``
(``48297a9`` with a placement fix for stepping B's die on placed slice
views, which changes no routed layout). Sign-off run 39 built every layout
again from an empty build folder at ``d5eda1c`` and ran the sign-off
command with ``--record`` on all eight configurations (`run record
<../runs/024-tie-cut-reset.rst>`__): ``csc_slice``, ``csc_slice_tie``,
``csc_slice_sticky``, ``csc_slice_respin``, ``csc_die`` and
``csc_die_respin`` end in SIGNOFF PASS, the respin die's ``[frozen]``
check included (respin slice setup +0.0495 ns at SS, hold +0.0060 ns at
FF, 34.9 mW; respin die top +0.217 ns, +0.006 ns, 284.0 mW). Stepping B's
two end in SIGNOFF OPEN on the outline goal alone, as in release 1.1
(slice +0.047 ns, +0.0056 ns, 33.1 mW; die top +0.213 ns, +0.005 ns,
269.8 mW). Every own check passed on the same layouts, and the hand-off
manifest was written from them: release 1.0's GDS, LEF, netlist, SPEF and
Liberty are unchanged, and every SDC changed with its resolved budgets.
The run ``reset_slow_pclk`` (run 40) was added after run 39 for a mutant
of the ready mend that run 39's draw left: it runs outside the sign-off
bench, and the sign-off bench's runs are unchanged. With the release bars
(``signoff run --release``, run 41 at ``731307e`` on run 39's layouts),
``csc_slice_respin``, ``csc_slice_tie``, ``csc_slice_sticky`` and
``csc_die_respin`` end in SIGNOFF PASS.

Release 1.1
-----------

Release 1.1 adds stepping B to release 1.0. Stepping B is a full-layer
stepping of both levels from its own RTL (``rtl_b/`` with the units that it
shares with 1.0), frozen at commit ``2cec6c8``. It counts every count
request at full rate: a request whose last cycle passes waits in an
overflow store and is written before its bank drains, so the run ``burst``
that loses 48 counts on 1.0 passes in stepping B's sign-off bench. It also
carries the respin's tie toggle and sticky saturation bit in its logic.
Release 1.0 is unchanged and rebuilds byte for byte from the same tree.

The content is that of commit ``16c59ee``. Its figures come from the whole
sign-off runs 32 (``csc_slice_b``) and 33 (``csc_die_b``) at that commit in
the working checkout (`run record <../runs/020-survivor-15.rst>`__), and
from runs 29 and 30 and the own checks on the same layouts (`run record
<../runs/017-stepping-b-signoff.rst>`__): the RTL and the layouts are those
of runs 29 and 30, and commits since ``ad1ac0d`` change the bench only
(``store_border`` in the run ``store``, a lower bound of ``STORE_PEAK`` in
``burst``, stored saturating writes in ``store_saturate``). ``make
signoff`` on a clean clone of ``c79cbde`` (run 31, `run record
<../runs/019-clean-signoff.rst>`__) rebuilt all eight layouts byte for byte
(release 1.0's six and those of runs 29 and 30) and passed the six
configurations of 1.0; it ran stepping B's configurations on the bench
before those changes. ``make signoff`` on a clean clone of ``00b8a4a``
(run 34, `run record <../runs/023-clean-signoff-b.rst>`__), whose sign-off
bench is that of ``16c59ee``, repeated it with that bench: the six
configurations of 1.0 in SIGNOFF PASS, stepping B's two in SIGNOFF OPEN on
their pending rows with every figure equal to runs 32 and 33, every own
check passed, and the hand-off equal to its manifest.

Stepping B is not signed off. Its outline does not fit the outline goals
of 1.0 that its configurations include (slice 14,302 um2 against 13,575,
die 132,283 um2 against 126,087), both goals stand in ``signoff/pending``,
and its runs end in SIGNOFF OPEN with every other check passed.
``signoff run --release``, which allows nothing open, therefore fails on
both of its configurations on the outline goal alone.

What changes against 1.0
~~~~~~~~~~~~~~~~~~~~~~~~

- The count unit: an overflow store of 16 entries, deeper queues (urgent
  16, lane 20), the queues offering the entry behind one that leaves late,
  and a take gate for the old view's entries (specification, Stepping B).
- The drain starts 8 cycles later: ``DRAIN_LAG`` is 64 (interface).
- The slice register ``STORE_PEAK`` (0x0A4).
- ``STATUS`` bit 8 is the sticky saturation bit, and ties alternate, as in
  the respin.
- ``WINDOW_SLOTS`` is 16 (1.0: 18).
- A new layout: slice 169.776 x 84.240 um, die 184.464 x 717.120 um, with
  new LEF, GDS and timing views (integration notes, Stepping B).

Figures of stepping B
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice
     - Die
   * - Sign-off verdict (runs 32 and 33)
     - OPEN: outline pending; 27 checks passed, mutants 26 of 30 and 19
       of 20 in control logic
     - OPEN: outline pending, levels open on the slice's OPEN; 27 checks
       passed, mutants 29 of 30 and 16 of 20 in control logic
   * - Setup at SS, hold at FF
     - +0.073 ns, +0.005 ns
     - +0.186 ns, +0.005 ns; flat +0.056 ns, +0.006 ns
   * - Outline
     - 169.776 x 84.240 um (14,302 um2)
     - 184.464 x 717.120 um (132,283 um2)
   * - Power, IR drop
     - 33.4 mW, 0.55% VDD
     - 272.7 mW, 1.18% VDD
   * - Count drops in the bench and the soak
     - none
     - none

What stays open
~~~~~~~~~~~~~~~

- The outline goals of stepping B, above.
- The slice's mutant survivors 0 and 29 of stepping B, listed in the
  specification (Verification of stepping B); the check passes without
  them.
- Whether the urgent queue can fill at W = 13 (specification, Store size,
  queue depths and drain start).


Release 1.0
-----------

Release 1.0 holds two revisions of nyeri-csc, each at both levels: the base,
which is the layout of the frozen RTL, and the respin, which adds the tie
toggle and the sticky saturation bit in metal only. Either change can also
ship alone, as the slice revisions ``csc_slice_tie`` and
``csc_slice_sticky``. The content signed off is that of commit
``691ea2a``. ``make signoff`` on a clean checkout of it (run 24)
rebuilt every revision of both levels from the RTL, byte for byte equal to
the layouts of runs 13 to 22, and ended in SIGNOFF PASS for all six
configurations with ``--release``, with the layer XOR clean, the hand-off
equal to its manifest and every own check passed (`run record
<../runs/014-release-1.0.rst>`__). Later commits add the scan and
four-state checks of the respin, which passed on the same builds, and
documents.

What the release holds
~~~~~~~~~~~~~~~~~~~~~~

- The RTL (``rtl/``, frozen at ``01c4fcb``) and the respin's two patches
  (``eco/``), which the build applies to a copy.
- The reference model and testbench, with the respin's rules behind the
  defines ``RESPIN_TIE``, ``RESPIN_STICKY`` and ``RESPIN``.
- Constraints by level and mode, and the layout flow of both levels with
  the scripted ECO stage of each (``flow/csc_slice/eco.tcl``,
  ``flow/csc_die/eco.tcl``).
- The sign-off configurations: ``csc_slice``, ``csc_die``,
  ``csc_slice_respin``, ``csc_die_respin``, ``csc_slice_tie`` and
  ``csc_slice_sticky``, all on the locked limits.
- The hand-off of base and respin at both levels, built by ``make handoff``
  and listed with sizes and SHA-256 in ``doc/handoff/MANIFEST.tsv``
  (`hand-off notes <handoff/README.rst>`__).
- The specification, interface, integration notes and design review in
  ``doc/``, and the run records in ``runs/``.

Figures
~~~~~~~

Slack is from sign-off: setup at SS and hold at FF, both modes. Power is on
the sustained workload at TT.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Respin
   * - Slice setup, hold
     - +0.049 ns, +0.006 ns
     - +0.049 ns, +0.006 ns
   * - Die top setup, hold
     - +0.218 ns, +0.006 ns
     - +0.218 ns, +0.006 ns
   * - Flat setup, hold (func)
     - +42.8 ps, +6.2 ps
     - +42.6 ps, +6.2 ps
   * - Slice cells routed, cell area
     - 27,044, 4,538 um2
     - the same cells, 45 spares connected
   * - Die top cells routed, cell area
     - 14,437, 1,831 um2
     - the same
   * - Outline, slice and die
     - 13,574 um2, 126,087 um2
     - the same
   * - Power, slice and die
     - 34.9 mW, 284.4 mW
     - 34.9 mW, 284.4 mW
   * - Static drop, slice and die (VDD)
     - 0.60%, 1.23%
     - 0.60%, 1.23%
   * - Spares, slice
     - 91 groups, 2.11%
     - 73 groups whole, 1.98% left, reach 13.7 um
   * - Spares, die top
     - 87 groups, 3.81%
     - none taken
   * - Layer XOR below M1 (17 layers)
     - not applicable
     - no difference at either level
   * - Mutants, slice and die
     - 27/30 and 19/20; 30/30 and 17/20
     - 27/30 and 19/20; 30/30 and 18/20; respin logic 15 of 15

The tie revision alone has setup +0.049 ns and hold +0.006 ns and takes 41
spares (6 flops). The sticky revision alone has setup +0.049 ns and hold +0.006 ns and takes 4
spares (one flop). Run records 13 to 22 and 24 give the details
(`runs <../runs/runs.rst>`__).

What stays open
~~~~~~~~~~~~~~~

- Full-rate count loss (design review, finding 17). The directed run
  ``burst`` drops 48 counts on both revisions and stays listed as
  ``sim-burst`` in ``signoff/pending``. A burst of N count requests can lose
  N - 8, while the charge-sharing soak at full rate drops none. The
  specification names a bounded-loss change for a later stepping.
- Mutant survivors with neither a test nor a proof: slice 4 and 97 (store
  enables of the window's own slots), slice 14 (a lane request's last-cycle
  bit, seen only in ``burst``) and the die's ``write_stale`` drain term.
- ``scan_out`` is defined only in shift, and the four-state check does not
  judge it in functional mode.
- The die's ``[frozen]`` layout kinds are held by the project's byte
  compare of the DEFs, because the sign-off command refuses a start equal
  to the final layout.
- SRAM timing, power and drop rest on the kit's typical-only SRAM views.
