Die: first global placement
===========================

The die was synthesized with the eight slices as black boxes under the
slice's placed timing model, floorplanned as a column of eight slices with
4.32 um channels and 6.48 um edge strips, and placed with its spares and
scan chains.

The first placement missed setup by 0.295 ns, and every failing endpoint
(479 of them) lay on the ``scan_en`` tree::

   worst slack -0.295 ns at spare_1_0_flop/SE
   u_slice0/scan_en  -0.181 ns

The layout flow's constraints leave ``scan_en`` and ``test_mode`` free, so
that gated registers are timed in shift as well, and so both pins were
timed against the 1.111 ns core period with half of it given to the
tester. The pins change only in shift mode, whose clocks run at 10 ns, and
are held at 0 in functional mode. The flow constraints now give paths from
both pins the nine core periods that one shift cycle spans. The sign-off
mode files hold the pins by case analysis, so they leave that exception
out, and sign-off times the pins in mode shift at 10 ns.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - WNS
     - -0.295 ns
     - 0 (worst +0.073 ns, ``u_sequencer`` time base)
   * - TNS
     - -48.8 ns
     - 0
   * - Failing endpoints
     - 479
     - 0
   * - Outline
     - 168.912 x 717.120 um
     - 170.208 x 736.560 um (slice outline grew to 155.5 um)
   * - Top cells placed
     - 8,449
     - 8,822

Both early sign-off runs (constraints, exceptions, taps) passed on the
placed databases afterwards. Not run: clock tree, hold and routing.
