Shift mode: scan enable timed, and the clock tree plan per level
===============================================================

The sign-off shift modes of both levels held ``scan_en`` and ``test_mode``
at 1 by case analysis. No sign-off run therefore timed the ``scan_en`` tree,
and the path from the last shift edge to the capture edge, across which
``scan_en`` falls, was untimed at both levels. Run 3 had said that sign-off
times the pins in mode shift at 10 ns, which was not so.

The shift modes now hold ``test_mode`` alone. In the slice, ``scan_en``
takes the slice's port budget of 6 ns and reaches 6,913 endpoints. In the
die it takes the tester's 5 ns on ``clk``. The first die run of this kind
showed 93 endpoints in the APB domain (chain 68 and the APB clock gate)
whose ``scan_en`` paths were launched by ``clk`` only, so that the
crossing's maximum delay bounded their setup and left their hold untimed.
In shift mode ``scan_en`` now has a ``pclk`` budget of 5 ns as well, and
those endpoints have hold of +0.223 ns at the slow corner and +0.122 ns at
the fast one.

The crossings check of the die then failed in shift mode::

   FAIL  crossings    7 of 8 items passed
   crossings:unlisted/shift: fail: 220 crossings with no [[crossing]] entry:
   presetn (asynchronous) to u_apb_reset.stage1 (pclk), rst_n (asynchronous)
   to u_sequencer.view_run (clk)

With ``scan_en`` free, the capture after a load sees the reset pins through
the bypass that ``test_mode`` selects. The die's sign-off configuration
lists them for mode shift under the scheme ``other``, as control inputs of
the scan test. The check then passed with 9 of 9 items. The slice has no
reset bypass, and its crossings check passed unchanged.

The figures below are from ``signoff run --only timing`` on the same
databases, before and after the change. Nothing outside mode shift moved.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice before
     - Slice after
     - Die before
     - Die after
   * - ``scan_en`` setup, SS / FF (ns)
     - not timed
     - +3.631 / +3.762
     - not timed
     - +3.888 / +4.340
   * - ``scan_en`` hold, SS / FF (ns)
     - not timed
     - +0.026 / +0.020
     - not timed
     - +0.058 / +0.025
   * - Shift setup, worst, SS (ns)
     - +3.745
     - +3.631
     - +4.648
     - +3.888
   * - Shift hold, worst, SS / FF (ns)
     - +0.020 / +0.007
     - +0.020 / +0.007
     - +0.017 / +0.006
     - +0.017 / +0.006
   * - Port registers judged for skew in shift, clk
     - 310
     - 6,676
     - 543
     - 2,582
   * - Port skew in shift, SS (ns)
     - 0.011
     - 0.012
     - 0.031
     - 0.031
   * - Timed endpoints (figure)
     - 29,678
     - 36,591
     - 13,688
     - 16,382
   * - Endpoints under an exception (figure)
     - 0
     - 0
     - 788
     - 6,176

The excepted endpoints of the die grow because every ``scan_en`` path into
``clk`` now also starts on ``pclk``, and those take the crossing's bound.
The same endpoints are timed from the ``clk`` budget. Both record figures
were renewed with ``--record``.

The ``scan_en`` trees meet every limit without change. The slice's tree
has 309 buffers in 8 levels with at most 64 loads a net, and its worst slew
at an SE pin is 112 ps at the slow corner. The die's has 449 buffers in 24
levels with at most 19 loads, and 54 ps. Flat timing of the die in mode
shift gives +3.874 ns of setup at the slow corner on the same paths.

The same rebuild moved the clock tree of each level into
``flow/csc_slice/clock.tcl`` and ``flow/csc_die/clock.tcl``. Each lists its
sinks and checks the latency at its registers after the tree (slice at most
300 ps, 232.6 to 272.5 ps at the slow corner on placement wires; die at most
550 ps, 445.3 to 469.9 ps), and the die's stops where a slice view gives no
insertion delay. Both checks stopped the stage on a bad input (a limit of
200 ps, and a view without its max clock tree path). Both levels
were rebuilt from synthesis, and every database, DEF, netlist, SPEF, GDS
and view came out byte for byte equal to those before, so the clock report
is unchanged. At the slow corner the slice's port registers lie within
10.7 ps of their mean, and the slices' registers within +0.3 to +16.1 ps of
the mean of the die's port registers.

Not checked: the flow still times ``scan_en`` into the APB domain only
under the nine-period maximum delay and multicycle paths of the layout
constraints, so it does not repair that hold, which sign-off now judges.
The multicycle paths rest on the written reason alone: no testbench run
toggles ``scan_en`` between shift and capture.
