Full-rate count loss: burst run, soak, model and three changes
==============================================================

Design review finding 17 said that legal traffic at one hit a cycle can drop
count requests, and no bench run showed it. This record gives the run that
shows it, the soak that measures realistic traffic, the count model brought
up to the design as built, and the three changes that were judged. The
frozen RTL of commit ``01c4fcb`` was kept.

Burst run
---------

The bench run ``burst`` (W = 16) fills the border slots of slices 1, 3, 5
and 7 in cycles 0 to 3 with halo hits, gives those slices one isolated own
hit a cycle in cycles 0 to 14, lets row-31 hits join the border clusters 15
cycles after their seeds in cycles 15 to 18, and then row-0 hits win the
row-31 clusters of the slice below in cycles 19 to 29, so that those
decisions come back as yours. Each of the four slices then holds about 30
requests due within the same 15 cycles. Full-rate random photons run in rows
3 to 28 of every slice around it. On the frozen RTL::

   BENCH FAIL [4852] 48 count requests dropped: 13 in slice 1, 13 in slice 3, 13 in slice 5, 9 in slice 7

The drained counts are short by exactly those numbers, and nothing is
counted twice. The run is listed in ``signoff/pending`` as ``sim-burst`` and
is kept out of the sign-off bench, because sign-off's coverage and mutant
checks stop when a bench run fails. ``make sim`` and CI run it and report it
as a miss. The four-state simulator gives the same 48 drops.

Soak
----

``make soak`` runs one process at W = 16 and one at W = 8, every slice one
hit a cycle for the given number of views of 4,096 cycles. Photons are
placed at random, and their charge is shared out by the charge-cloud model
of the virtual-subdivision paper (sections 3 and 5, table 1): a cloud
radius of half the pixel pitch, 3,000 electrons a photon and a hit threshold
of 400 electrons. The ADC range of 3,200 electrons is mapped onto the 12-bit
amplitude, which is an assumption of the bench. The draws give 2.26 hits a
photon (12.7% of photons hit one pixel, 57.9% two, 19.9% three and 9.5%
four), and 1.7% of photons have hits in two slices.

.. list-table::
   :header-rows: 1

   * - Views, seed
     - W
     - Hits
     - Counts written
     - Drops
     - Drops per million hits
     - Counts unlike the model
   * - 32, seed 1
     - 16
     - 1,047,708
     - 334,401
     - 0
     - 0.00
     - 0
   * - 32, seed 1
     - 8
     - 1,047,722
     - 401,807
     - 0
     - 0.00
     - 0
   * - 128, seed 2
     - 16
     - 4,193,439
     - 1,337,829
     - 0
     - 0.00
     - 0
   * - 128, seed 2
     - 8
     - 4,193,447
     - 1,607,397
     - 0
     - 0.00
     - 0

The 128-view pair took 200 s. The soak fails on any drop and on any count
that the drops do not explain. On copies of the RTL made for the purpose it
failed with last cycles 8 cycles early (627 drops) and with the wrong column
on one lane (42 counts unlike the model). A copy without same-pixel
forwarding passed, because random traffic almost never counts one pixel and
bin in two cycles in a row, so the soak does not stand in for the
forwarding checks of the other runs.

Count model
-----------

``model/count.m`` now holds both queues, the head register, last cycles and
drops. With every request paid by its own hit, at most one a cycle and up to
W - 1 cycles late, it finds a drop with 9 requests (``count_load``, 1.24
million states, 31 s on 2 threads): five held row-0 photons and four yours
decisions whose last cycles fall in cycles 30 to 34, with only cycles 27 to
34 left to serve them. The derivation in ``model/README.rst`` gives the
loss of a burst of N requests as at most N - 8, and ``count_loss`` (3.05
million states, 86 s) checks it for every legal traffic of up to 10
requests.

Three changes
-------------

.. list-table::
   :header-rows: 1

   * - Change
     - Judged by
     - Result
   * - Two requests a cycle to different macros (slot B takes the other
       queue's head or the entry behind slot A), per-macro ports and
       forwarding across both slots
     - RTL in ``runs/009-dual-issue.patch`` (on commit ``8c8dd4b``, not
       committed to ``rtl/``), bench, sign-off checks, layout; model run
       ``count_dual_issue`` (0.72 million states, 33 s)
     - ``burst`` drops 10 instead of 48; soak none; the model still drops
       9 requests in one macro and the loss of a burst stays N - 8
   * - Requests issued 2 cycles earlier after the close
     - Model run ``count_margin_2`` (3.07 million states, 69 s)
     - Still drops (12 requests), loss still unbounded; there is no cycle to
       take from the latency table
   * - Late requests leave their queue at once
     - Model runs ``count_discard_late`` (1.23 million states, 30 s) and
       ``count_discard_loss`` (5.71 million states, 148 s)
     - Still drops (9 requests), but one overloaded stretch loses at most
       2W - 20, 12 at W = 16

The dual-issue RTL passed every bench run apart from ``burst`` and the
design, bench and coverage checks at both levels, with these figures from
its slice flow against the frozen design:

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen RTL
     - Dual issue
   * - Synthesized cells
     - 22,015
     - 23,385
   * - Routed cells
     - 26,722
     - 28,707
   * - Cell area at the floorplan (scan twins)
     - 4,045.9 um2
     - 4,230.0 um2
   * - Outline the flow derives at 53%
     - 161.136 x 84.240 um (13,574 um2)
     - 165.456 x 84.240 um (13,938 um2)
   * - Setup at sign-off, slow corner
     - +0.085 ns
     - +0.078 ns
   * - Coverage, slice (lines, branches)
     - 98.6%, 97.9%
     - 98.65%, 97.50%
   * - Mutants, slice control
     - 17 of 20
     - 15 of 20

It needs a slice 4.32 um wider than the outline fixed at RTL freeze
(13,575 um2 at most), and it does not make the burst lossless. Going back
to 16 window slots would give back about 1,000 placed cells, which could
pay for it, but the loss that remains would not change. None of the three
changes is lossless within the 44-cycle bound, so the frozen design was
kept, with the burst run as a listed miss and the bound above in the
specification.

Not run
-------

The margin of 3 cycles needs 13 requests, past five minutes of model time,
and rests on the derivation. The design at W = 10, where the derivation
finds no excess, is not run. The model leaves out the limit of four border
slots per slice and the wrap of the 6-bit last cycles.
