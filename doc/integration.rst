Integration
===========

``csc_die`` is handed to chip integration as a hard block: one column of
eight slices with the top logic beside them, with every signal pin on its
west and east edges. The outline is 175.824 x 717.120 um (126,087 um2),
fixed at RTL freeze from the routed die of run 10 in the run table (``runs/runs.rst``), and
every later change fits inside it. Hits, APB, clocks, resets and scan
come in on the west edge, and the count stream leaves on the east edge. The
ports and registers are specified in the `interface document
<interface.rst>`__, and the design itself in the `specification
<specification.rst>`__.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Pin
     - What you connect
   * - ``clk``
     - Core clock, 900 MHz, at the middle of the west edge. The die's own
       tree balances it to every slice and top flop.
   * - ``pclk``
     - APB clock, 45 to 100 MHz, with no phase relation to ``clk``
   * - ``rst_n``
     - Core reset, active low. It may be asserted and released at any time,
       because it is taken through a reset synchronizer on ``clk``.
   * - ``presetn``
     - APB reset, active low, taken through a reset synchronizer on
       ``pclk``
   * - ``scan_en``, ``test_mode``
     - Held at 0 in function. In a scan test ``test_mode`` stays at 1, and
       ``scan_en`` is 1 while the chains shift and 0 for each capture, timed
       as the specification gives under Scan and clock gating.

Every flop resets synchronously, so both clocks must run while their reset
is low. The minimum reset lengths are given in the specification, under
Clocks, modes and reset. Each reset may also be applied alone at any time,
and the interface document states what it does.

Reset sequencing
----------------

1. Start ``clk`` and ``pclk``, and hold ``rst_n`` and ``presetn`` low for at
   least their minimum length.
2. Release both resets, in either order. The core clears both count banks of
   every slice, and APB accesses complete with PSLVERR until the core side is
   ready. Read ``ID`` until it answers without PSLVERR.
3. Write the trim memory (``TRIM_FILL`` or the ``TRIM`` words), the
   thresholds, ``WINDOW`` and ``VIEW_PERIOD``. Every slice needs the same
   ``WINDOW``, as the specification explains under Border decisions.
4. Write 1 to ``CTRL.run``. View 0 begins when the clear that the start
   triggers has ended, and hits are taken from then on.

Port budgets
------------

The budgets below are the delays outside the die, measured at its pins from
the clock edge at the pin. The minimum delay of every port is 0.

.. list-table::
   :header-rows: 1
   :widths: 40 14 46

   * - Ports
     - Clock
     - Budget outside the die
   * - ``hit_valid``, ``hit_data``
     - ``clk``
     - Input delay at most 500 ps
   * - ``m_axis_tvalid``, ``m_axis_tdata``, ``m_axis_tlast``,
       ``m_axis_tuser``
     - ``clk``
     - Output delay at most 445 ps
   * - ``apb_*`` inputs
     - ``pclk``
     - Input delay at most 5 ns
   * - ``apb_*`` outputs
     - ``pclk``
     - Output delay at most 5 ns

Every hit bit goes straight into a retiming flop at the west edge, and every
stream bit leaves from a flop at the east edge.

Views and the drain
-------------------

The count stream has no TREADY, and the die takes it as 1. Your receiver must
therefore accept every beat. A view drains as 1,024 consecutive beats of 256
bits (32 KiB), which begin ``DRAIN_LAG`` cycles after the first cycle of the
next view at the hit pins, as the interface document states. A new drain
starts every ``VIEW_PERIOD`` cycles while acquisition runs, so your receiver
sees the stream busy for 1,024 of every ``VIEW_PERIOD`` cycles. ``TUSER``
carries the view number, and ``TLAST`` marks the last beat.

Hand-off views
--------------

``make handoff`` builds every view from a clean checkout, for the base and
for the respin, under ``build/handoff/REVISION/LEVEL/``. The `hand-off
notes <handoff/README.rst>`__ list each file, and
``doc/handoff/MANIFEST.tsv`` gives its size and SHA-256, so that
``make handoff-compare`` can tell a rebuild from the released files.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - View
     - Contents
   * - Database
     - Routed database of the level, as the final layout stage wrote it
   * - GDS
     - Layout of ``csc_die``, with its own revision's slice placed eight
       times and the SRAM macros merged in
   * - LEF
     - Outline, pins and obstructions for the die's placement and routing
   * - Liberty
     - Timing of the die's ports, one file per corner: slow (SS, 0.63 V,
       100 C), typical (TT) and fast (FF, 0.77 V, 0 C), each written in a
       session with only that corner loaded
   * - Netlist
     - Verilog of the routed die, with the eight slices as instances
   * - SPEF
     - Parasitics of the routed die, and of the slice in its own folder
   * - SDC
     - Constraints of the die in modes func and shift

Timing figures at the macro pins rest on typical-only SRAM models and are
estimates, as the specification explains under Memories.

Layers and power
----------------

The die routes its signals on M1 to M7, and nothing of it lies on M8 or M9
but its supply mesh. You connect the bump array to that M8 and M9 mesh, which
feeds the slices' supply pins below it. The static IR-drop limit of 3% per
rail is counted from the bumps, and the die uses all of it (2% in its own
grid and 1% inside each slice), so any drop in the package and the bumps
comes on top of it. The macro power assumed for it is given in the
specification, under Power.

Base
----

The base is release 1.0's slice and its die, whose top takes two changes in
metal from its spare cells:

- A stop whose first untaken hit is in the first cycle of a view keeps the
  view before it, which is drained on schedule.
- After a core reset, APB accesses complete with PSLVERR for at least 64
  core cycles, until the core side is ready. An access that meets a core
  reset completes with PSLVERR and no effect, or with the core's answer
  (interface, Where requests meet).

The die adds and moves no cell, and keeps release 1.0's clock tree, scan
chains, pins, outline and every layer below M1, which the layer XOR in
``build/handoff/base/csc_die/`` shows. Its netlist, routing, SPEF and GDS
are new.

Respin
------

The respin changes metal only. Inside the slice it adds and moves no cell,
and leaves the clock tree, the scan chains, the pins and the outline as they
were; its die's top is the base's. Every layer below M1 matches release
1.0's GDS at both levels, which the layer XOR in the respin's hand-off
folders shows.

What stays the same for the chip:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Item
     - Respin against base
   * - Pins and outline
     - The same LEF, byte for byte, at both levels
   * - Die top
     - The base's, with the same two changes in the same spare cells (the
       same DEF)
   * - Timing views
     - New Liberty files, to be swapped in. The die's port timing and the
       budgets are unchanged: the die's setup and hold slack through the
       respin slice's models equal the base's
   * - Supplies
     - The same grid and pins. Slice power on the workload is 34.9 mW in
       both, and the drop is unchanged
   * - GDS
     - New, from M1 up inside each slice only

What changes for firmware:

- Bit 8 of each slice's ``STATUS`` is the sticky saturation bit. It is set
  when a count write finds its count at 65,535, and cleared by the core
  reset and at every view cut. A saturation in the cycle of a cut sets it.
  In the base it reads 0. The interface document gives the register.
- Ties in the winner compare alternate. A per-slice toggle, 0 after the core
  reset and cleared at a start, gives a tie to the lowest tied pixel while
  it is 0 and to the highest while it is 1, and flips after every close that
  found a tie in either lane, so that ties closed in consecutive cycles
  alternate. A sum of counts over both tied pixels is the
  same as in the base, and a reconstruction that assumed the lower pixel
  must not.

Either slice change can ship alone. ``make eco-tie`` and ``make eco-sticky``
build the slice with one change, and each is signed off at slice level, as
the README shows.

Stepping B
----------

Stepping B is a new layout of both levels from its own RTL (specification,
Stepping B). It counts every count request at full rate, carries the
respin's two changes in its logic, and is handed over in
``build/handoff/b/`` beside the views of release 1.0.

What changes for the chip:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Item
     - Stepping B against 1.0
   * - Outline and pins
     - A new LEF at both levels. The slice is 170.208 x 84.240 um and the die
       184.896 x 717.120 um, wider than 1.0 because the overflow store does not fit
       1.0's slice at 53% utilization. The pins keep their edges and their
       order.
   * - Drain start
     - ``DRAIN_LAG`` is 64 cycles, 8 more than in 1.0. The first beat of
       every view leaves the die 8 cycles later after the cut, and the
       stream receiver must expect it there. The beats, their order and
       ``VIEW_PERIOD``'s minimum of 1,100 are unchanged.
   * - Timing views and budgets
     - New Liberty files for every corner. The port budgets are 1.0's.
   * - Supplies
     - The same grid and supply pins.
   * - GDS
     - New on every layer

What changes for firmware:

- A late count request no longer costs a count. ``COUNT_DROPS`` stays 0 for
  every legal traffic, so a nonzero value means traffic outside the
  specification or a fault.
- The slice register ``STORE_PEAK`` (0x0A4) gives the highest occupancy of
  the slice's overflow store since the counters were last cleared. Legal
  traffic keeps it at or below 15, against a store of 16 entries.
- ``STATUS`` bit 8 is the sticky saturation bit, ties alternate, the stop in
  a view's first cycle keeps the view before it, and APB accesses that meet
  a core reset behave, as in the base and the respin (above).
