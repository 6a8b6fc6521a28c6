Slice: clock tree, routing and the first whole sign-off runs
=============================================================

The slice (WINDOW_SLOTS = 18) was carried from placement through the clock
tree, repair at both corners, global and detailed routing, fill, extraction
and the GDS merge, and then given whole sign-off runs.

The clock tree is estimated on M5 and built of BUFx12 to BUFx4f buffers
with a 25 ps skew bound. The SRAM clock pins are taken off the tree before
it is built and hung on leaves of the register tree afterwards, so the
macros are clocked with the flops that talk to them. Setup and hold are
repaired with the slow and the fast views loaded, with a hold margin of
3 ps: the scan paths between neighbouring flops meet hold by a few ps at
the fast corner, and a wider margin padded thousands of them.

.. list-table::
   :header-rows: 1

   * - Figure (routed, final extraction)
     - Result
   * - Cells (without taps, fill and decap)
     - 26,098
   * - Cell area
     - 4,370 um2
   * - Utilization
     - 0.566
   * - SLVT share
     - 1.0%
   * - Setup slack, SS / FF
     - +0.064 ns / +0.217 ns
   * - Hold slack, SS / FF
     - +0.021 ns / +0.006 ns
   * - Router violations, antenna violations
     - 0, 0
   * - Wire length
     - 156 mm

The first whole sign-off run passed 26 checks and failed three. The mutant
check caught 23 of 30 mutants over all modules. The testbench was then
extended (a fourth, empty view that shows a failed zero write-back, every
macro and bin of slice 0's bank 0 counted past 8,192, thresholds read back
as complements, all four border slots of slice 0 filled), and the next run
caught 27 of 30. The structure check listed nine unread inputs: the
decision table never reads the key column or the top bit of the key cycle,
and nothing in the slice reads ``test_mode``. They are now listed with
their reasons. The record check needs a committed ``runs/signoff.csv``.

The third run's figures, from the sign-off command::

   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   FAIL  structure    5 of 6 items passed
   ERROR record       0 of 1 items passed
   setup_slack_ns=0.08124 hold_slack_ns=0.006182 power_mw=34.714
   synth_cells=21166 die_area_um2=13283 cell_area_um2=4370.1

The SRAM timing and power rest on typical-only views, so these are
estimates. The DRC note says the deck ran on 36 of 144 windows and that
16,620 markers lie in rules that stock blocks break too.

With the unread inputs listed, a whole run with ``--record`` (run 7)
passed every check and wrote ``runs/signoff.csv``::

   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  coverage     3 of 3 items passed
   PASS  drc          3 of 3 items passed
   PASS  gatesim      22 of 22 items passed
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS csc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
