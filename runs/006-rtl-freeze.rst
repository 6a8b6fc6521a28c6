Both levels at RTL freeze: count queues, reset bypass and top spares
====================================================================

Runs 8 and 9 rebuilt the slice and then the die from the RTL of commit
``01c4fcb`` to GDS, and ran the whole sign-off of each with ``--record``.
Three changes came before them, each from a failing check.

Count requests
--------------

The bench run ``review`` puts one own hit a cycle into slice 3: four held
row-0 photons, twelve isolated photons, and four border clusters that
slice 3's row-31 hits join and win. Own-lane, border-lane and resolution
requests then arrive in the same five cycles. On the RTL before the change
the run failed::

   BENCH FAIL [3618] slice 3 COUNT_DROPS reads 3, model 0 to 0
   BENCH FAIL [3934] view 0 slice 3 pixel 4 (row 0 col 4) bins 0,1: got 0,0 expected 1,0
   BENCH FAIL [3942] view 0 slice 3 pixel 6 (row 0 col 6) bins 0,1: got 0,0 expected 1,0

A resolution is queued 5 cycles before its last cycle and a lane request 10
cycles before it (W = 16), so the single queue, served in order of arrival,
let the resolutions wait behind lane requests until they were too late.
Resolutions and yours decisions now wait in a queue of their own, the head
with the earlier last cycle moves into a head register, and the lane queue
holds 12. A first try with a lane queue of 8 still dropped one request,
because the head register adds a cycle and the queue held 9 at its peak.
With 12 the run passes in both simulators, as do the other 11 runs.

Reset crossing
--------------

The die's first whole run traced ``rst_n`` to 177 core flops in functional
mode. Synthesis had built the reset synchronizer's scan bypass as an OA222
whose redundant term passed the pin with ``test_mode`` held at 0. The bypass
is now an AO22 cell with two inverters, instantiated in
``rtl/csc_reset_sync.v``. The die's crossings check then passed::

   PASS  crossings    6 of 6 items passed, 80 s

Spares at the top
-----------------

The project's spare check found a point 21.2 um from the nearest spare flop
on the previous die, and, once the groups were spaced for 18 um, a point of
the west strip 23.7 um from one: the later stages' legalization had moved
``spare_0_8_flop`` 13 um along its strip. The groups are now spaced for a
reach 2 um short of 20 um and locked once legalized. The rebuilt top's
farthest point lies 17.6 um from a flop and 17.8 um from a gate group.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice before (run 7)
     - Slice (run 8)
     - Die before (run 6)
     - Die (runs 9 and 10)
   * - Setup slack, sign-off, worst mode and corner
     - +0.081 ns
     - +0.085 ns
     - +0.205 ns
     - +0.171 ns
   * - Hold slack, sign-off
     - +0.006 ns
     - +0.007 ns
     - +0.006 ns
     - +0.006 ns
   * - Placed cells (without taps, fill and decap)
     - 26,098
     - 26,722
     - 14,009
     - 15,084
   * - Cell area
     - 4,370 um2
     - 4,502 um2
     - 1,794 um2
     - 1,865 um2
   * - Static drop, VDD / VSS
     - 0.47%
     - 0.77% / 0.56%
     - 5.3% / 2.8%
     - 1.23% VDD, 1.14% VSS
   * - Power on the workload (TT)
     - 34.7 mW
     - 34.7 mW
     - 277.9 mW
     - 283.0 mW
   * - Sign-off verdict
     - PASS
     - PASS, 28 checks
     - FAIL
     - PASS, 30 checks (run 10)

The slice's first run on the new RTL passed every check but ``record``,
whose figures had moved by more than 2% from the row of run 7 (26,722
cells against 26,098). The run with ``--record`` then passed::

   SIGNOFF PASS csc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The die's run 9, with ``--record``, passed 28 checks and failed two, each
only because the pending list still named it::

   FAIL  levels       fail pending/*: nothing fails under the pending row csc_die:levels: remove the row
   FAIL  record       fail pending/*: nothing fails under the pending row csc_die:record: remove the row

With the rows removed, run 10 on the same database passed::

   PASS  ir           drop/VDD 1.2261 % (at most 2), 8.58 mV at u_slice4 (87.912, 403.197)
   PASS  mutants      all 30 of 30 caught (3 others proved equivalent); control 17 of 20
   PASS  drc          ran 258 rules (260 of the die's 1,296 windows)
   SIGNOFF PASS csc_die: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The project's own checks on these databases, from ``make own-checks`` after
run 10 (all passed):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - SLVT share
     - slice 6.4% (1,706 of 26,722 cells), top 4.3% (648 of 15,084)
   * - Slice utilization, cells and macros over the core of the scan netlist
     - 52.93% against 53%
   * - Channels
     - 4.32 um against 12 um
   * - Spares
     - slice 1.96% of cell area, farthest point 12.1 um from a flop and
       11.8 um from a gate group; top 3.74%, 17.6 um from a flop and 17.8 um
       from a gate group
   * - IR drop of both levels together
     - 2.00% on VDD (0.77% slice, 1.23% die), 1.70% on VSS, against 3%
   * - Flat timing of the die (func, slow / fast)
     - setup +77.1 ps / +297.4 ps, hold +18.6 ps / +2.6 ps; through the
       slices' views +170.8 / +331.9 and +17.5 / +5.7, so the views read
       hold 3.1 ps better than flat at the fast corner
   * - Clock at the port registers (slow)
     - slice skew 16.5 ps, die ``clk`` 47.5 ps, ``pclk`` 1.3 ps; the slices'
       registers lie 0.3 to 16.1 ps after the die's port-register mean
   * - Scan shift
     - 8 slice chains (7 of 804 flops and one of 801), 69 die chains, every
       one matching the stitch record
   * - Four-state check
     - no control output unknown after reset, on the RTL and the gate
       netlist
   * - Hand-off views
     - both levels written and read back

Rebuild from a clean checkout
-----------------------------

Run 11 was ``make signoff`` on a clean checkout of commit ``986576b`` with
an empty home folder. It rebuilt both levels, ran both sign-offs and every
own check, and ended::

   SIGNOFF PASS csc_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS csc_die: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   signoff: both levels and every own check passed

Its slack, cell counts, areas, drop and power equal those of runs 8 and 10
to the last digit. The lock check was not applicable there, because that
checkout had no locked limits beside it to compare with; it passed in runs 8
and 10.

Open and unchecked
------------------

- Mutants that survive: in the slice, a store enable of an own slot's
  position 5 stuck at 1 (it loads only a position that is empty), the ring
  node's ``~in_done`` stuck at 1 (a done word never meets its own slice
  again on the ring), and bit 2 of a lane request's last cycle stuck at 1,
  which only a late lane request shows. In the die, the winner compare's
  equality inverted (the tie net is held at 1, which masks it), the drain
  start taken out of ``write_stale`` (no write of the old view comes that
  late within the 44-cycle bound), and a bank clock enable stuck at 1 (power
  only). Only the third slice survivor has an observable effect, and only
  under the burst pattern listed as open in the design review.
- Traffic in which border clusters whose own hits arrive late complete
  together with own clusters for more than about 10 cycles drops counts.
  No bench run produces it.
- The winner compare's tie-break gates have 98 to 156 ps of setup slack at
  the slow corner in the flow's timing, up to 22 ps short of the 120 ps
  reserved for the respin.
- ``scan_out`` is unknown in functional mode until each chain's last flop is
  written. The interface defines it only in shift, and the four-state check
  does not judge it.
