Base revision of milestone 3
============================

Runs 13 to 15 rebuilt both levels from commit ``27f27f0`` and signed them
off. The RTL is that of the freeze, with assertions beside the count banks'
clock gates, which synthesis ignores: the slice's synthesized netlist is the
same file as before them. Three changes came in since runs 8 and 10:

- The shift modes hold ``test_mode`` alone, so that sign-off times the
  scan-enable trees against the 10 ns shift period at both corners
  (``007-shift-scan-enable.rst``).
- The slice's layout stages time the winner compare's endpoints with 120 ps
  more setup uncertainty, and seven spare groups stand beside the logic
  that the respin joins (``010-respin-trial.rst``).
- The placement stage holds the kept nets and their tie cells, which
  repair had folded into their loads on one rebuild.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Runs 8 and 10 (RTL freeze)
     - Runs 13 to 15
   * - Slice setup, hold (sign-off)
     - +0.085 ns, +0.007 ns
     - +0.049 ns, +0.006 ns
   * - Slice cells routed, cell area
     - 26,722, 4,502 um2
     - 27,044, 4,538 um2
   * - Slice SLVT share
     - 6.4%
     - 1.3%
   * - Slice spare groups, share, farthest point
     - 84, 1.96%, 12.1 um
     - 91, 2.11%, 12.2 um
   * - Slice power, drop (VDD, VSS)
     - 34.7 mW, 0.77%, 0.56%
     - 34.9 mW, 0.60%, 0.58%
   * - Die setup, hold (sign-off)
     - +0.171 ns, +0.006 ns
     - +0.218 ns, +0.006 ns
   * - Die top cells routed, cell area
     - 15,084, 1,865 um2
     - 14,437, 1,831 um2
   * - Die power, drop (VDD, VSS)
     - 283.0 mW, 1.23%, 1.14%
     - 284.4 mW, 1.23%, 1.14%
   * - Drop of both levels together (VDD, VSS)
     - 2.00%, 1.70%
     - 1.83%, 1.72%
   * - Flat timing, func: setup at SS, hold at FF
     - +77.1 ps, +2.6 ps
     - +42.8 ps, +6.2 ps
   * - Outline goals (slice, die)
     - not yet goals
     - 13,574 um2, 126,087 um2, both pass

The slice's worst path is now the increment of a status counter
(``u_regs.gen_counter[5]``, 30 cells, +49.4 ps). At RTL freeze the worst was
the own lane's charge sum at +0.085 ns, and the compare's endpoints, which
the reserve now covers, keep 162.9 ps. The counter's path was not compared
between the two builds. Flat timing of the die reads the own lane's charge
sum in slice 2 at +42.8 ps, 6.6 ps below the slice's own worst path.

The die's whole run (run 14) started 5 s after the slice's (run 13) and
judged the slices before run 13 had ended::

   FAIL  levels       0 of 1 items passed, 0 s
           fail csc_slice: no run of its own has judged this GDS; see 'signoff help levels'

Its power check then counted the top alone (5.06 mW), and its drop left the
slices' current out. Run 15 repeated power, drop and levels after run 13
with ``--record``::

   PASS  power        4 of 4 items passed, 93 s
           note: each csc_slice counts with the 34.92 mW of its own run
   PASS  ir           2 of 2 items passed, 212 s
   PASS  levels       1 of 1 items passed, 0 s

Every other check of the die passed in run 14. ``make signoff`` runs the
slice first for this reason.

The project's own checks passed on the same databases: layout checks
(SLVT, utilization 52.93%, channels, spares, the drop of both levels),
flat timing in both modes at both corners, the clock report (clk skew at
the port registers 19.7 ps), scan shift through 8 slice and 69 die chains
(56,138 flops), the four-state check on the RTL and the gate netlist, and
the hand-off views of both levels. The ten worst paths of each level, mode
and corner and the global route's congestion are in ``paths.rst``.

Not run
-------

The respin trial was not repeated on these databases, because the slice's
final DEF of run 13 is the same file as the changed base of the trial
(equal checksums), so its figures stand for this base.

Clean rebuild
-------------

``make signoff`` on a clean checkout of commit ``8879a1d`` (run 18) rebuilt
both levels from RTL to GDS, ran the slice's sign-off and then the die's,
and then every own check, in 57 minutes on 8 threads. Every figure equals
that of runs 13 to 15, and both record checks compared them::

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS csc_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS csc_die: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   signoff: both levels and every own check passed

The lock check had nothing to compare in that checkout, which stands
outside the folder that holds the locked limits; runs 13 to 15 compared it
and passed.
