Slice: size against the number of window slots
===============================================

The window's own slot count is the parameter that moves the slice's size
most (12 to 24 accepted). The slice was synthesized and placed with 16, 18,
20 and 24 slots, the other settings unchanged, to find the count nearest the
trial estimate of 24,000 cells per slice.

.. list-table::
   :header-rows: 1

   * - WINDOW_SLOTS
     - Cells after synthesis
     - Cells placed (without taps)
     - Outline width (um)
     - Worst slack (ns)
   * - 16
     - 20,924
     - 23,195
     - 155.5
     - +0.042
   * - 18
     - 21,855
     - 24,164
     - 160.3
     - +0.052
   * - 20
     - 22,915
     - 25,370
     - 165.5
     - +0.045
   * - 24
     - 24,852
     - 27,610
     - 175.4
     - +0.016

The estimate of 24,000 cells per slice is a count of placed cells: the
module's 205,000 placed cells are eight slices of 24,000 and a top of
13,000. Placed, 18 slots come nearest (24,164). Each slot costs about 500
cells and 2.5 um of slice width. Because the window W is at most 16 cycles,
a slot above the sixteenth is spare capacity and is never needed at full
rate.
