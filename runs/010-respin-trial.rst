Respin trial: both changes in metal on the routed slice
======================================================

The respin's two changes were written as patches to the RTL and made as a
metal-only change of the routed slice, first on the base of run 8 and then
on a changed base. Both trials passed the sign-off checks that a metal-only
change touches. On the base of run 8 the toggle's paths kept only 72 ps of
the 120 ps that the specification reserves, and on the changed base they
keep at least 137 ps.

The change
----------

``eco/tie_toggle.patch`` and ``eco/sticky_saturation.patch`` change a copy
of the RTL under ``build/csc_slice_REVISION/rtl``. ``make eco-tie``,
``make eco-sticky`` and ``make eco-respin`` synthesize that copy with the
base slice's script and settings, and run ``flow/csc_slice/eco.tcl`` on
``build/csc_slice/8_final.odb``. The script takes for each gate the free
spare of its kind nearest to the logic that it joins, moves the spare's
pins off the group's tie net, frees the kept tie-break and status nets from
their tie cells, reroutes the touched nets and writes the final views as
the base flow does. ``make eco-equiv-REVISION`` then proves the changed
netlist equal to the patched RTL.

The tie toggle needs the equality and the winner select of each of the 13
compare nodes. ``scripts/eco_nets.py`` finds them by simulating the routed
netlist from the compare's registers with tied keys, and checks each choice
on a second draw. On both bases 10 equalities exist as a net or its
complement, and 3 only as a product of three partial terms
(``own.eq01 = _13179_ & _13195_ & _13186_``). Every select exists in both
polarities. The sticky bit takes a spare flop and two gates beside the
count unit and an inverter at the status read mux. Both changes together
take 45 spare cells, 7 of them flops, and none of the 13 tie cells or the
status tie stays connected.

A cluster's compare spans the close stage's second and third cycles, so
the change keeps a copy of the toggle, one cycle late, for the last rounds.
Without it a cluster whose rounds straddle a flip could be given a tied
pixel that is neither the lowest nor the highest. The tie flags of the
first rounds reach the last rounds on spare flops. The toggle is cleared
with the close stage, by the core reset or a clear.

The trial on the base of run 8
------------------------------

All 13 checks of the trial passed, and the change's own paths were the
slice's slowest::

   Endpoint: spare_5_6_flop (rising edge-triggered flip-flop clocked by clk)
       19   10.9933    0.0661    0.0408    1.1050 ^ _30850_/Y (INVx2_ASAP7_75t_SL)
        1    2.5172    0.0378    0.0452    1.1502 ^ spare_4_6_ao22/Y (AO22x1_ASAP7_75t_L)
        1    0.6833    0.0219    0.0159    1.1661 v spare_5_6_nor2/Y (NOR2x1_ASAP7_75t_L)
        1    0.6343    0.0147    0.0124    1.1785 ^ spare_5_6_inv0/Y (INVx1_ASAP7_75t_L)
                                            0.0725   slack (MET)

The tie flag of a quad is taken from the node's winner select (``_30850_``
above, the own lane's node 0123), which arrives at 1.105 ns, and passes an
AO22, a NOR2 and an inverter to its flop. At 72 to 76 ps these paths fell short of the 120 ps reserved for the
toggle, and four spares lay 11 to 16 um from the logic that they join,
because the grid's groups near the own lane's compare ran out of NAND2 and
NOR2 gates.

The base changes
----------------

The layout stages now time the winner compare's endpoints
(``middle_quad*``, ``record_row`` and ``record_col`` of both lanes) with
120 ps more setup uncertainty than the clock's. The sign-off mode files set
``mode_name`` and leave it out, as does synthesis. A first try let synthesis
see it too. That netlist had 224 more cells, its core came out one width
step wider, and the outline grew to 161.568 um against the locked
161.136 um, so synthesis keeps the frozen netlist and only repair in layout
works for the reserve.

Seven spare groups are placed at points found by query: three at the centre
of the cells on the own lane's tie-break nets, two at the border lane's,
one at the status read mux and one at the count unit's saturation event.
They are numbered as a row after the grid. The grid stays at 12 x 7, so the
slice has 91 groups.

One rebuild with the reserve left no tie-break net at the border lane's
node 0123, because repair had folded its tie cell into the gate that it
fed, and the net search stopped there::

   FAIL no net or product of nets gives border.uw0123

The placement stage now marks the four kinds of kept net and their tie
cells dont_touch. All 13 tie-break nets then survive, and so does
``view_boundary``, which every earlier layout had merged away. On the base
of run 8 the change takes the view cut from the inverter on ``view_cut_q``
instead.

Results
-------

Slack is from the trial's sign-off timing (func, SS for setup and FF for
hold), per endpoint. Distances are from each spare to the nearest base cell
that it connects to. The gate that joins the view cut to the sticky bit
sits beside the sticky flop, about 50 um from the view cut's driver, in
both trials, and is left out of the distances.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (base of run 8)
     - After (changed base)
   * - Tie flags of the first rounds, setup
     - +72.5, +75.7, +73.5 ps
     - +156.4, +137.7, +166.3 ps
   * - Tie detect to the toggle's D, setup
     - +145.0 ps
     - +175.4 ps
   * - Compare endpoints (``middle_quad*``, ``record_row``, ``record_col``),
       setup
     - +92.1 ps
     - +162.9 ps
   * - Sticky bit's D, setup
     - +249.5 ps
     - +243.8 ps
   * - Hold at the change's flops, worst
     - +32.2 ps (toggle)
     - +37.6 ps (toggle)
   * - Slice worst setup / hold
     - +0.0725 / +0.0067 ns (the change's path)
     - +0.0495 / +0.0060 ns (status counter, a base path)
   * - Routing, DRC
     - 0 markers, 0 (15,889 stock markers)
     - 0 markers, 0 (16,277 stock markers)
   * - Frozen
     - 7 of 7, 104 nets rerouted
     - 7 of 7, 109 nets rerouted
   * - Equivalence (sign-off, and ``make eco-equiv-respin``)
     - pass, EQUIVALENT
     - pass, EQUIVALENT
   * - Spares used, farthest from their logic
     - 45, 16.0 um (4 over 10 um)
     - 45, 6.0 um
   * - Spare groups, share of cell area, farthest point from a flop
     - 84, 1.96%, 12.1 um
     - 91, 2.11%, 12.2 um
   * - Base cells, cell area
     - 26,722, 4,501.9 um2
     - 27,044, 4,537.8 um2

Both trials ended::

   SIGNOFF PARTIAL csc_slice_respin (not signed off): 13 passed; not run: lock, design, bench, ...

The frozen check counts 14 cells as removed, which are the tie cells that
now connect nothing and so drop out of the netlist. They stay placed, and
``base_layers`` passes. A KLayout XOR of the base and respin GDS on the 17
layers below M1 found no differing shape. The proof of the changed netlist
took 12 s once each spare flop in the proof's copy carried the name of the
register that it stands for. Under the spare names it ended INCONCLUSIVE
after 90 s, and after 24 minutes with the reset named. With two inputs of
the own lane's tie mux swapped, it ended NOT-EQUIVALENT (exit 1). The tie
and sticky revisions alone were proved EQUIVALENT on the changed base.

Run times on 4 threads: the base from synthesis to GDS in about a minute,
each revision's change in about 35 s (net search 12 s, change and route
9 s, final views 9 s, report 4 s), the resynthesis in 6 s, the proof in 12
to 45 s, and the trial's sign-off checks in 10 to 12 minutes.

Open and unchecked
------------------

- The base's own worst path, the status counters' increment, moved from
  +0.085 ns at sign-off (run 8) to +0.050 ns on the changed base. The
  base's whole sign-off was not rerun, and its record check will fail until
  the run is recorded again.
- No bench ran on the patched RTL. The base bench's tie run expects the
  lower-address rule. The tie and sticky revisions were proved but not put
  through the trial.
- The specification should state that a cluster takes the toggle's value
  from its first compare cycle, and that a clear also resets the toggle.
- ``scripts/eco_nets.py`` picks nets by simulation. A base whose compare
  holds an equality only as a product of more than three terms, or a
  select only as a product, stops the change with an error.
- ``eco/sticky_saturation.patch`` changes ``rtl/csc_count.v`` in two
  places, and must be made again if that file changes there.

Layer XOR
---------

``make xor-slice`` (``scripts/layer_xor.py``) compares the base and respin
GDS of the slice on every layer below M1, found from the kit's layer map:
M1 and the layers above it in the technology LEF take their GDS numbers
from the map, and every other layer of the kit's layer list is compared.
On the respin trial of the base of run 13 it compared 17 layers (well,
fin, gate, gate cut, active, both selects, LIG, LISD, V0, SDT, both Vt
marks, boundary, die area and two pin layers) and found no difference, in
60 s on one thread. ``make xor-selftest`` requires it to fail on a copy
with one logic cell moved by one site (15 layers differ), on a copy with
one layer deleted, on a missing and on a cut file, and to pass on the base
against itself. The die is not compared yet, because no respin die exists.
