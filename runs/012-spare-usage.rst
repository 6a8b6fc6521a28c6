Spare usage of the metal-only revisions
=======================================

The tie and sticky changes take 45 spare cells in the slice, 7 of them
flops, and the die's top takes none. Every flop that a change took keeps
its clock leaf and its place in the scan chain, and no placed instance
moved, appeared or went away at either level. After the respin the slice
keeps 73 of its 91 groups whole and 1.98% of its cell area in spares, and
every logic cell still has a free spare of every role within 13.7 um.

The figures were made by ``make spare-usage`` on the layouts built from
the working tree at <lead will fill in>.

The report
----------

``make spare-usage`` runs ``scripts/spare_usage.py`` once for each slice
revision (tie, sticky, respin) against ``build/csc_slice/8_final.def``,
and once for the respin die against ``build/csc_die/8_final.def``. It
writes ``build/spares/DESIGN_REVISION.txt`` for each and one line each in
``build/spares/summary.txt``. To read layouts from another build folder,
set ``SPARE_BUILD``.

A spare gate counts as taken once an input leaves its group's tie net or
its output joins a net, and a flop once its D pin leaves the tie net. The
set found this way must equal the instances in the change's
``eco_spares.rpt``. The labels of the respin are given to a change by the
records of the tie and sticky revisions, which made each change alone.
Timing per spare is read from ``eco_paths.rpt``.

For every spare flop the report compares the net on CLK and on SE, the
scan cell that feeds SI and the SI pin or port that the output reaches,
following buffers, hold buffers and inverters on the way. The script fails
(exit 1) on any difference there, on any component of the revision whose
name, master, location or orientation differs from the base, and on a
taken spare that the record does not list. It exits 2 on a missing or
unreadable input and then writes no report.

Spare area counts every spare cell with its group's tie cell, against the
area of the logic cells, which are the standard cells with a signal pin.
Fill, decap and tap cells are left out, as in the layout check. The area
left counts the free cells and the tie of every group that still has a
free cell. Reach is the distance from the centre of every logic cell that
is not a spare to the centre of the nearest free spare of each role, and
"every role" is the largest of these at each cell.

What each change took
---------------------

The respin takes exactly the cells that the tie and sticky revisions take
alone. Distances are those that the change recorded, from the spare to the
nearest base cell that it joins. Setup is at SS and hold at FF, in the
functional mode of the change's own report.

.. list-table::
   :header-rows: 1

   * - Change
     - Cells
     - Flops
     - Groups
     - Gates by role
     - Farthest from its logic
     - Worst setup, hold
   * - tie_toggle
     - 41
     - 6
     - 16
     - 7 nand2, 7 nor2, 5 inv0, 5 inv1, 6 ao22, 1 xor2, 4 buf
     - 6.02 um (``own_t08``)
     - +125.3 ps, +19.2 ps
   * - sticky_saturation
     - 4
     - 1
     - 2
     - 1 nor2, 1 inv1, 1 ao22
     - 48.67 um (``sticky_kept``)
     - +227.4 ps, +56.8 ps

The NOR2 that joins the view cut to the sticky bit is placed beside the
sticky flop, about 49 um from the view cut's driver, as in run 10. The
AO22 and the inverter of that change lie within 1.3 um of their logic.
Made alone, the tie change reads +125.4 ps of setup and the sticky change
+56.9 ps of hold. The respin's figures differ from these by the rerouting
of the other change's nets.

Clock leaf and scan chain of the flops taken
--------------------------------------------

Each of these reads the same in the base and in the respin, and so do the
scan enable nets. The script checks the other 84 spare flops in the same
way, and none of them changed.

.. list-table::
   :header-rows: 1

   * - Flop
     - Label
     - Clock leaf
     - Scan in from
     - Scan out to
   * - ``spare_3_4_flop``
     - middle_toggle
     - ``clknet_leaf_108_clk``
     - ``u_window.own[4].u_slot.mask[5]`` QN
     - ``u_window.own[6].u_slot.mask[1]`` SI
   * - ``spare_4_4_flop``
     - toggle
     - ``clknet_leaf_121_clk``
     - ``u_window.own[13].u_slot.mask[2]`` QN
     - ``u_window.own[1].u_slot.pileup`` SI
   * - ``spare_5_2_flop``
     - border_q1
     - ``clknet_leaf_117_clk``
     - ``u_window.border[2].u_slot.store[0].value[9]`` QN
     - ``u_window.border[0].u_slot.store[0].value[0]`` SI, through a hold
       buffer
   * - ``spare_7_0_flop``
     - own_q1
     - ``clknet_leaf_123_clk``
     - ``u_own_lane.middle_quad1_key[1]`` QN, through two inverters
     - ``u_own_lane.middle_quad1_key[10]`` SI, through a hold buffer
   * - ``spare_7_1_flop``
     - own_q0
     - ``clknet_leaf_123_clk``
     - ``u_own_lane.middle_quad1_key[4]`` QN
     - ``u_own_lane.middle_quad1_key[2]`` SI, through two hold buffers
   * - ``spare_7_3_flop``
     - border_q0
     - ``clknet_leaf_117_clk``
     - ``u_border_lane.middle_quad0_key[6]`` QN
     - ``u_border_lane.middle_quad0_key[12]`` SI, through a hold buffer
   * - ``spare_7_6_flop``
     - sticky
     - ``clknet_leaf_127_clk``
     - ``u_count.last_value[3]`` QN
     - ``u_count.last_value[2]`` SI, through two hold buffers

The first six are in ``u_cluster``. In every base, each of the slice's 91
and the die's 87 spare flops sits on a clock leaf, with exactly one scan
neighbour on each side (one slice flop takes the chain's scan-in port).

Spares left and reach
---------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice base
     - tie
     - sticky
     - respin
     - Die base
     - Die respin
   * - Spare cells taken
     - 0
     - 41
     - 4
     - 45
     - 0
     - 0
   * - Groups with every cell free
     - 91
     - 75
     - 89
     - 73
     - 87
     - 87
   * - Free flops
     - 91
     - 85
     - 90
     - 84
     - 87
     - 87
   * - Fewest free cells of one role
     - 91
     - 84 (nand2, nor2)
     - 90
     - 83 (nor2)
     - 87
     - 87
   * - Spare share of cell area
     - 2.11%
     - 1.99%
     - 2.09%
     - 1.98%
     - 3.81%
     - 3.81%
   * - Reach to a free flop, farthest and 95th percentile
     - 9.9, 7.4 um
     - 13.7, 8.3 um
     - 9.9, 7.4 um
     - 13.7, 8.3 um
     - 17.5, 16.0 um
     - 17.5, 16.0 um
   * - Reach to every role, farthest and 95th percentile
     - 9.9, 7.9 um
     - 13.7, 10.3 um
     - 9.9, 7.9 um
     - 13.7, 10.3 um
     - 17.5, 16.3 um
     - 17.5, 16.3 um

The share is of 4,537.8 um2 of logic in the slice and 1,830.7 um2 in the
die's top, with 95.5 um2 and 69.8 um2 of spares in the bases. The tie
change uses up the spares in the middle of the cluster stage, so the
respin's farthest cell, ``_26757_`` at (61.51, 48.20), is 13.7 um from a
free flop, where the base's farthest, the input buffer ``input1693`` at
(1.11, 36.04), was 9.9 um. Reach by role in the respin:

.. list-table::
   :header-rows: 1

   * - Role
     - Base farthest, 95th percentile
     - Respin farthest, 95th percentile
   * - nand2
     - 9.0, 7.4 um
     - 13.4, 8.0 um
   * - nor2
     - 9.1, 7.4 um
     - 11.7, 8.0 um
   * - inv0
     - 9.2, 7.4 um
     - 12.0, 8.0 um
   * - inv1
     - 9.1, 7.4 um
     - 13.7, 8.2 um
   * - ao22
     - 9.2, 7.4 um
     - 11.9, 7.7 um
   * - xor2
     - 9.5, 7.4 um
     - 11.7, 7.6 um
   * - buf
     - 9.0, 7.4 um
     - 9.0, 7.4 um
   * - flop
     - 9.9, 7.4 um
     - 13.7, 8.3 um

The layout check reads the bases' farthest point as 12.2 um from a slice
flop and 17.8 um from a die gate group, over a 0.5 um grid of the core
outside the macros. This report reads 9.9 um and 17.5 um, because it
measures from cell centres instead. The slice check's farthest point,
(160.27, 47.34) on the core's east edge, lies 12.22 um from a spare flop
by both methods, but no cell stands there: the nearest, ``output1764``,
is 6.3 um away and 9.3 um from a flop. In the die the two methods differ
by less than 0.3 um. Its farthest cell is the input buffer ``input1917``
at (1.11, 205.88) on the west edge, and the check's farthest points lie on
the core's edges at (0.86, 2.16) and (6.85, 375.56).

Self-test
---------

``make spare-usage-selftest`` copies the tie revision's DEF and requires::

   spare usage selftest: moved exits 1, expected 1
   FAIL components moved: 1, the first spare_0_0_flop
   spare usage selftest: clock exits 1, expected 1
   FAIL spare_7_1_flop changed its clock
   spare usage selftest: missing exits 2, expected 2
   spare usage: cannot run: no spare record .../selftest/absent.rpt
   spare usage selftest: cut exits 2, expected 2
   spare usage selftest: same exits 0, expected 0

The moved copy has ``spare_0_0_flop`` one site (54 database units) east.
The clock copy has the CLK pin of the first flop in the tie change's record
moved from its clock leaf onto its group's tie net. The cut copy ends
inside the COMPONENTS section. The same case is the tie revision as built.
``make spare-usage`` takes 15 s and the self-test 17 s, on one thread.

Open and unchecked
------------------

- The die's respin DEF is the base die's file unchanged, with the respin
  slice as the same abstract. The die report therefore covers the top's
  own spares only, and the spares inside each slice are those of the slice
  report.
- Reach is measured at cell centres. The requirement that a flop and a
  gate group lie within 20 um of any point was not checked over the core
  grid for the spares left after a change, only for the base, by the
  layout check.
- The chain is compared by its neighbours in the netlist. No scan shift
  simulation was run on the revisions here.
- Slack is taken from the change's own report, not from sign-off, and
  rests on typical-only SRAM views like every slack in these records.
