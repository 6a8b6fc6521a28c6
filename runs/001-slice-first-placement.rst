Slice: first synthesis and global placement
============================================

The first full-size slice (WINDOW_SLOTS = 16) was synthesized at the slow
corner with LVT first and SLVT allowed, floorplanned, swapped to scan flops,
placed with spares and stitched into eight chains.

Synthesis stopped on the kept-net check. The reserved status bit and the
winner compare's tie-break nets were plain constants in the RTL, and
synthesis folded them away::

   [OUT-014] ... u_regs.status_reserved ... driven by a constant
   synthesis dropped the kept wires above

A wire that a metal-only change must reconnect needs a driver that survives
synthesis, so both now come from tie cells behind the wrappers
``csc_tie_low`` and ``csc_tie_high``. A trial showed that the tie cell keeps
the net's name. With that change the slice ran to placement.

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
   * - Cells after synthesis
     - 20,537 (6,139 registers, 215 clock gates)
   * - Cells placed (without taps)
     - 22,701
   * - Cell and macro area
     - 3,971 um2 and 2,879 um2
   * - Outline
     - 154.224 x 84.240 um (core 152.496 x 82.080 um)
   * - Utilization
     - 0.530 at the floorplan, 0.555 placed
   * - SLVT share
     - 7.1%
   * - WNS, TNS
     - 0, 0 (worst slack +0.031 ns)
   * - Scan
     - 8 chains of 778 flops
   * - Spares
     - 84 groups, 2.23% of cell area, farthest point 8.7 um

The tightest paths were the final adder of the gain multiply in
``u_calib`` (+0.031 ns), the winner compare of the own close lane
(+0.040 ns) and the 32-bit status counters (+0.055 ns). The outline came out
narrower than the plan's 170 x 82 um because its height is set by two
macro rows (2 x 33.6 um) and a 14.8 um band, and its width by area at 53%.

Not run: clock tree, hold, routing. SRAM timing rests on typical-only views.
