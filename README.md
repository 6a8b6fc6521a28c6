# nyeri-csc

nyeri-csc is the charge-sharing corrector and energy binner of a
photon-counting CT detector module, in ASAP7 at 900 MHz. It takes the
digitized hits of the module's 2,048 pixels, finds the hits that one photon
spread over neighboring pixels, and counts that photon once, in one of eight
energy bins, in the pixel that took the most charge. Counts of one view
collect in one bank of SRAM while the other bank drains on a 256-bit
AXI4-Stream. The die (`csc_die`) holds eight hardened slices (`csc_slice`,
256 pixels and 10 SRAMs each) in one column, with the input retiming, the
view sequencer, the output packer and the APB4 registers around them.

![Routed csc_slice](doc/images/csc_slice_routed.png)

The routed slice (run 8 of [runs/](runs/runs.rst), drawn by `make pictures`
from its final DEF): the count banks along the north and south edges of the
east half, the trim memory in the west third, the pending ring in the south
half, hits entering on the west edge and the drain leaving on the east edge.
The routed die is in [doc/images/csc_die_routed.png](doc/images/csc_die_routed.png).

## Status

The RTL is frozen at commit `01c4fcb` (see the specification, RTL freeze).
Both levels were rebuilt from it to GDS and signed off in whole runs:
csc_slice ended in SIGNOFF PASS with 28 checks passed (run 8, with
`--record`), and csc_die in SIGNOFF PASS with 30 checks passed (run 10).
`signoff/pending` is empty. `make signoff` on a clean checkout of commit
`986576b` (run 11) rebuilt both levels with the same figures and ended in
SIGNOFF PASS at both levels, with every own check passed. The figures below
come from runs 8 to 10, built from the content of commit `741f6dc` (RTL of
`01c4fcb`), and from the project's own checks on the same databases. SRAM
timing, power and drop rest on the kit's typical-only SRAM views and are
estimates.

| Target (from the requirements) | Measured | Run |
| --- | --- | --- |
| Core clock 900 MHz (1.111 ns), setup at SS with 5% OCV, 35 ps uncertainty | met in both modes at all corners: slice +0.085 ns, die top +0.171 ns; flat across the hierarchy +0.077 ns | sign-off, runs 8 and 10; `make flat-timing` |
| Hold at SS and FF, 8 ps uncertainty | met: slice +0.007 ns, die top +0.006 ns; flat +0.003 ns at FF | sign-off, runs 8 and 10; `make flat-timing` |
| One hit per cycle per slice sustained | 1.0 hit per cycle (`FIGURE hits_per_cycle`) | bench `+test=workload` |
| 7.2 Ghit/s per die | 7.20 Ghit/s (`FIGURE ghits_per_s`) | bench `+test=workload` |
| Hit to count write at most 44 cycles | 44 cycles by construction (specification, Latency); full rate drops no count in any bench run, with one pattern listed as open below | bench `+test=band`, `+test=border`, `+test=review` |
| About 24,000 cells per slice | 22,005 after synthesis, 26,722 routed with scan, spares, tree and repair buffers | run 8 |
| About 13,000 cells at the top | 5,812 after synthesis, 15,084 routed | run 10 |
| Slice utilization 53% | 52.93% (cells after the scan swap and macros, over the core); 57.1% routed | `make layout-checks`, run 8 |
| Channels at most 12 um | 4.32 um | `make layout-checks` |
| SLVT at most 35% of cells | slice 6.4%, die top 4.3% | `make layout-checks` |
| Static IR drop 3% per rail (1% slice, 2% die) | slice 0.77% VDD, 0.56% VSS; die 1.23% VDD, 1.14% VSS; sum 2.00% VDD, 1.70% VSS | sign-off, runs 8 and 10; `make layout-checks` |
| Spare cells about 2%, a flop and a gate group within 20 um | slice 84 groups, 2.0%, farthest point 11.9 um; top 87 groups, 3.7%, 17.6 um (reach binds at the top) | `make layout-checks` |
| Power on the sustained workload | slice 34.7 mW, die 283.0 mW | sign-off, runs 8 and 9 |
| Layers: slice M1-M6, top M1-M7, M8-M9 power | slice M1-M6, die M1-M7 with an M8/M9 mesh | sign-off routing check |
| Scan: every chain shifts | 8 slice chains, 69 die chains, lengths as stitched | `make scan-shift` |
| No control output unknown after reset | none, on the RTL and the gate netlist | `make four-state-check` |
| Coverage at least 90% of lines and branches | die 98.3% lines, 97.8% branches; slice 98.6%, 97.9% | sign-off, runs 8 and 10 |
| Sign-off | csc_slice SIGNOFF PASS; csc_die SIGNOFF PASS | runs 8 and 10 |

Closed: the specification and interface, the design review table (18
findings), the protocol models, the full RTL (frozen), the self-checking
testbench with its reference model, constraints by mode, the flow of both
levels to GDS, the hand-off views (`make handoff`), the project's own checks
(`make own-checks`, each seen to fail on a bad input by `make selftest`), and
the CI checks below.

Open:

- Traffic in which border clusters, whose own hits arrive up to W - 1
  cycles after their halo seeds, complete together with own clusters for
  more than about 10 cycles needs more than one count write a cycle and
  drops counts (`COUNT_DROPS`). No bench run produces it (design review,
  finding 17).
- Mutants that survive: slice 3 of 30 and 1 of 20 control mutants, die 3
  of 20 control mutants. Two are proved equal to the RTL in their context
  (`make mutant-proofs`), and the bank clock enable stuck at 1 fails an RTL
  assertion that the mutant check does not read. Three are masked by the
  design without a proof, and a bit of a lane request's last cycle shows
  only under the pattern above. See runs/008-mutant-survivors.rst.
- The slack reserved for the respin's tie toggle: the winner compare's
  tie-break gates have 98 to 156 ps against 120 ps. The two metal-only
  changes themselves are not begun.
- `scan_out` is defined only in shift, and the four-state check does not
  judge it in functional mode.

## Using it

The test command, which CI runs:

    make test

It runs the sign-off command's lock, design, bench, mutant and coverage
checks on both levels. Other targets:

| Target | What it does |
| --- | --- |
| `make sim` | every bench run in the compiled simulator, with its time |
| `make sim-four-state` | the same runs in the four-state simulator |
| `make model` | the two protocol models and their seeded-bug variants (outside CI) |
| `make ci-place` | the slice from RTL through global placement, with the floorplan and scan check |
| `make slice-equiv` | the placed slice netlist proved equal to the RTL |
| `make die-place` | the die through global placement on the slice's views |
| `make ci-early` | early sign-off (constraints, exceptions, taps) of both placed levels |
| `make signoff` | every level from a clean checkout to GDS, then the sign-off command and the own checks (outside CI) |
| `make own-checks` | the project's own checks on the built levels: layout, flat timing, clock report, scan shift, four-state, hand-off |
| `make selftest` | each own check on bad inputs, where it must fail |
| `make mutant-proofs` | the mutants that the design masks, each proved equal to the RTL in its context (tests/cases/mutants) |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF and SDC of both levels, under `build/handoff/` |
| `make pictures` | the pictures of both routed levels in `doc/images/` |

## Tools

The build needs the installed `signoff` command (the project's sign-off:
only its SIGNOFF PASS signs the design off), the ASAP7 kit under
`$FLOW_HOME/platforms/asap7`, Verilator, Yosys, OpenROAD and KLayout for
pictures and the GDS merge, and the four tools that [tools/](tools/README.rst)
names for synthesis, layout, simulation and equivalence. Everything that
names those four is in `tools/`.

## Where things are

| Folder | Contents |
| --- | --- |
| `doc/` | [specification](doc/specification.rst), [interface](doc/interface.rst), [integration notes](doc/integration.rst), [design review](doc/design_review.rst) |
| `rtl/` | the RTL, one module per file; `rtl/macros/` the SRAM simulation models |
| `tb/`, `model/` | the die testbench, its reference model, and the two protocol models |
| `constraints/` | SDC by level and mode |
| `flow/` | layout scripts by level and stage, driven by `flow/flow.mk` |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `scripts/` | the project's own checks |
| `runs/` | the run table and the records of the runs that decided something |
| `tools/` | tool commands, synthesis script, hooks and versions |
