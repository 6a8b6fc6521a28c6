Respin sign-off
===============

Runs 19 to 22 signed off the metal-only revisions built on the final base
of runs 13 to 15: the three slice revisions (``make eco``) and the respin
die (``make die-respin``), from the working tree of commit ``2a05b24`` and,
for the benches of the tie and sticky revisions, of commit ``30dcd14``.
Each run was whole and wrote its figures with ``--record``. The base
itself was not rebuilt: its databases are those of runs 13 to 15, and
``signoff run signoff/csc_slice.toml --release`` on them passed too
(run 23).

The ECO stages
--------------

The slice's ECO stage connects spare cells on ``build/csc_slice/8_final.odb``
and reroutes the nets that it touched. Each revision took under a minute
to build, final stage and GDS included, and the equivalence checker found
each one equal to its own resynthesized patched RTL
(``make eco-equiv-REV``, EQUIVALENT for tie, sticky and respin).

The die's stage holds the respin slice's abstract to the base's, which is
byte for byte the same file, and times the routed base top against the
respin slice's models. Its report (``build/csc_die_respin/reports/eco_timing.rpt``):

::

   slow  setup   202.0 ps  hold    23.9 ps
   fast  setup   340.3 ps  hold     5.4 ps
   spare cells taken: 0

These equal the base die's final report, so the top needed no change. The
respin die's DEF, netlist and SPEF are the base's byte for byte
(``make die-respin-same``), and its GDS differs only inside the slices.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Configuration
     - Verdict
     - Setup, hold (ns)
     - Frozen
     - Power, drop
   * - 19
     - ``csc_slice_respin``
     - SIGNOFF PASS, 29 checks
     - +0.049, +0.006
     - 7 of 7; 0 added, 14 removed, 0 moved, 109 nets rerouted
     - 34.9 mW, 0.60%
   * - 20
     - ``csc_die_respin``
     - SIGNOFF PASS, 30 checks (levels against run 19)
     - +0.218, +0.006
     - 4 of 4; 0 added, 0 removed
     - 284.4 mW, 1.23%
   * - 21
     - ``csc_slice_tie``
     - SIGNOFF PASS, 29 checks
     - +0.049, +0.006
     - 7 of 7; 0 added, 13 removed, 0 moved, 100 nets rerouted
     - 34.9 mW, 0.60%
   * - 22
     - ``csc_slice_sticky``
     - SIGNOFF PASS, 29 checks
     - +0.049, +0.006
     - 7 of 7; 0 added, 1 removed, 0 moved, 9 nets rerouted
     - 34.9 mW, 0.60%

The worst setup and hold paths of every slice revision are the base's
(the status counter's increment and a scan-in hold path). The frozen check
counts as removed the tie cells whose nets the change took over: the 13
tie-break ties of the winner compare and the tie of ``status_reserved``.
They stay placed with no pin connected, which the placement and base-layer
items of the same check confirm, and which the netlist shows as
``TIEHIx1_ASAP7_75t_L ... ()``. No ``except`` entry was needed.

The die's ``[frozen]`` takes its start from the base die's netlist. With
the base DEF as start the check stopped with::

   ERROR frozen       0 of 1 items passed, 5 s
           error run: frozen.start is the final layout itself

because the respin die's DEF is the base's, and the base database itself
cannot be read by the sign-off command's layout tool (``incompatible
database schema revision 0.139 > 0.129``). The netlist start holds ports,
netlist, logic and clock tree, and ``make die-respin-same`` holds
placement, every layer, pins, pin order and outline by comparing the two
DEFs byte for byte. It fails on a copy with one cell moved by a site and
on one with its SPEF missing (``make die-respin-same-selftest``).

Mutants and benches
-------------------

The slice revisions keep the base's mutant draw: 27 of 30 and 19 of 20
caught, with the base's survivors (slice 4, 8, 14 and 97). The respin die
caught 30 of 30 and 18 of 20, with survivors 98 (``view_drain_q`` stuck at
0 in ``write_stale``) and 99 (``clear_active`` stuck at 1 in
``bank_enable``). These are the base die's survivors 99 and 100 under new
numbers, and the respin's patches do not touch either. The respin's own logic
has 15 hand-written mutants (``make respin-mutants``), all caught.

Flat timing of the respin die (``make flat-timing-respin``) gives +42.6 ps
of setup at SS and +6.2 ps of hold at FF in the functional mode, against
+42.8 ps and +6.2 ps for the base.

Not checked
-----------

- The die's ``[frozen]`` layout kinds rest on the project's byte compare,
  not on the sign-off command.
- Slack through the spares is taken from the ECO stage's own report
  (``eco_paths.rpt``, worst +125.3 ps setup and +19.2 ps hold); sign-off
  judges the whole slice and does not list these paths apart.
