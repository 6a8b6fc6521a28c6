Die: clock tree, routing and the first whole sign-off run
==========================================================

The die was routed on the routed slice's views: the slices' abstracts
block M1 to M6 over their outlines, so the top crosses them on M7, and the
M8/M9 mesh carries only the supply. The die's clock tree takes the slices'
clock pins as sinks with the insertion delay of their timing models.

.. list-table::
   :header-rows: 1

   * - Figure (routed, final extraction)
     - Result
   * - Top cells (without taps, fill and decap)
     - 14,009
   * - Top cell area
     - 1,794 um2
   * - SLVT share
     - 4.6%
   * - Setup slack, SS / FF
     - +0.205 ns / +0.341 ns
   * - Hold slack, SS / FF
     - +0.022 ns / +0.006 ns
   * - Router violations, antenna violations
     - 0, 0

The first whole sign-off run of the die passed 25 checks and failed five::

   FAIL  structure    unread inputs: apb_pprot[0], apb_pprot[1], apb_pprot[2]
   FAIL  crossings    264 crossings with no [[crossing]] entry
   FAIL  ir           drop/VDD: 5.3351 % (at most 2), 37.3 mV at u_channel4.u_ring.out_data[40]
                      drop/VSS: 2.7644 % (at most 2), 19.4 mV at clkbuf_leaf_54_clk
   FAIL  levels       the slice's report changed since: rtl/csc_border.v ...
   ERROR record       runs/signoff.csv has no row for csc_die

``apb_pprot`` is unused by the interface and is now listed. The APB
handshake's three level synchronizers, the qualified address, data and
response words, and the two reset synchronizers are now listed as
crossings. The drop is open: the worst points lie in the west strip and
the channels, whose rails are fed only through the strip's straps, because
the slices block M1 to M6 beside them. The levels check waits for a passing
slice run on the same GDS and RTL.

The die's power (277.9 mW on the workload, from the sign-off command) and
its drop rest on the typical-only SRAM views and are estimates.
