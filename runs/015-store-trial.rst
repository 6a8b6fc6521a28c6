Stepping B: the count store in synthesis
========================================

Stepping B adds an overflow store of 16 entries to each slice's count unit
and returns ``WINDOW_SLOTS`` to 16. The store, the count unit and the whole
slice were synthesized at the slow corner to see whether the slice still
fits the outline fixed for 1.0 (13,575 um2 at 53%). It does not: the flow
derives a core 2.160 um wider than 1.0's.

What was run
------------

``make unit-synth`` synthesizes one top with the level's settings (slow
corner, cells not to use, kept nets, register policy). A unit alone takes
``constraints/csc_unit.sdc``, which gives every port a fifth of the period.
A slice takes its own constraints. On the frozen RTL the target gives the
same slice as the 1.0 build (22,015 cells, 6,386.012 um2). ``make
unit-floorplan`` runs the slice's floorplan script on each slice netlist and
reports the outline that it derives::

   make unit-synth UNIT=csc_count_store
   make unit-synth UNIT=csc_count
   make unit-synth UNIT=csc_count UNIT_RTL='$(RTL_FILES)' UNIT_TAG=1.0
   make unit-synth UNIT=csc_slice UNIT_SDC=constraints/csc_slice.sdc UNIT_REPORT_TO='*u_urgent_queue* *u_normal_queue* *u_store* *head_data*'
   make unit-synth UNIT=csc_slice UNIT_SDC=constraints/csc_slice.sdc UNIT_PARAMETERS=WINDOW_SLOTS=18 UNIT_TAG=b-slots18
   make unit-synth UNIT=csc_slice UNIT_SDC=constraints/csc_slice.sdc UNIT_RTL='$(RTL_FILES)' UNIT_TAG=1.0 UNIT_REPORT_TO='*u_urgent_queue* *u_normal_queue* *head_data*'
   make unit-floorplan UNIT=csc_slice UNIT_TAG=b

The store alone reported::

   cells 1423
   registers 216
   area 192.937

and the floorplan of the stepping B slice::

   Floorplan: cells 4145.8 um2, macros 2879.2 um2, core 161.568 x 82.080 um, utilization 0.530

Results
-------

Cells and cell area leave out the ten SRAM macros (2,820.7 um2 in
synthesis). The floorplan counts every flop at the size of its scan twin.

.. list-table::
   :header-rows: 1

   * - Design
     - Cells
     - Cell area (um2)
     - Registers
     - Cells at the floorplan (um2)
     - Core (um)
   * - Store alone, 16 entries
     - 1,423
     - 192.9
     - 216
     - not run
     - not run
   * - Count unit, 1.0
     - 3,195
     - 447.8
     - 560
     - not run
     - not run
   * - Count unit, stepping B
     - 4,997
     - 689.9
     - 785
     - not run
     - not run
   * - Slice, 1.0 (18 slots)
     - 22,005
     - 3,565.3
     - 6,592
     - 4,045.9
     - 159.408 x 82.080
   * - Slice, stepping B (16 slots)
     - 23,283
     - 3,675.4
     - 6,452
     - 4,145.8
     - 161.568 x 82.080
   * - Slice, stepping B with 18 slots
     - 24,180
     - 3,855.6
     - 6,844
     - 4,354.5
     - 166.320 x 82.080

The count unit grows by 1,802 cells and 242.1 um2. The store alone is
192.9 um2, of which 63.0 um2 are its 216 flops. The rest is the exit of two
entries a cycle from each queue, the due flags, the pick's third source,
the from-store flags of the pipeline and the take gate.

Against stepping B with 18 slots, 16 slots free 897 cells and 180.2 um2,
or 208.7 um2 and 4.752 um of width at the floorplan. That is about what
the store costs, but the rest of the count unit and the respin's two
changes are not paid for. Stepping B's slice has 99.9 um2 more cell area at
the floorplan than 1.0.

The outline
-----------

At 53%, the 1.0 core holds 4,055.4 um2 of cells, 9.5 um2 more than 1.0
uses. Stepping B needs 4,145.8 um2, so in the 1.0 outline it would stand at
53.7%. The flow rounds the core up to 161.568 um, five width steps more,
which gives a slice outline of 163.296 x 84.240 um (13,756 um2, 182 um2
more than the locked 13,575). With the channels and edge strips of 1.0 the
die grows from 175.824 to 177.984 um wide (127,636 um2 against the locked
126,087). As the stepping plan provides, the slice takes that width, and
the outline goals of 1.0 stay pending for stepping B until its outline is
fixed at its own RTL freeze.

Timing in synthesis
-------------------

These slacks come from the slice synthesis, with ideal clocks, wires
estimated by fan-out and no repair, so they are estimates. Paths into the
SRAM pins read about -1,240 ps in both slices and are left out. The worst
path of the 1.0 slice, in the window, read -359 ps here and was closed in
layout.

A first version compared each queue entry's last cycle with the arrival
cycle counter in the same cycle as the exits. The store's allocation read
-164 ps and the urgent queue -146 ps, starting at the counter, whose fan-out
alone cost 205 ps. Each queue now keeps the due flags of its first three
entries in registers, set a cycle ahead, and the paths read:

.. list-table::
   :header-rows: 1

   * - Worst path into
     - 1.0 (ps)
     - Stepping B (ps)
     - Path in stepping B
   * - Urgent queue
     - +2
     - -60
     - Store's in-flight count, pick, pop, queue allocation
   * - Lane queue
     - -4
     - -31
     - Arrival cycle counter, a margin, the due flag's source select
   * - Store
     - none
     - +5
     - Queue due flags, store allocation of four pushes
   * - Head register
     - +510
     - +484
     - Store, urgent and lane heads through the pick
   * - Any register
     - -359
     - -204
     - Window, as in 1.0

Not run
-------

Placement, routing and timing of stepping B's slice were not run, so the
placed cell count and its buffers, hold cells and spares are not known.
The outline figure rests on the floorplan's sum and holds as long as
synthesis in the flow gives the same netlist. SRAM timing rests on
typical-only views. The store depth may change with the count model's
derivation, at about 12 um2 an entry on average.
