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

The routed slice (run 13 of [runs/](runs/runs.rst), drawn by `make pictures`
from its final DEF): the count banks along the north and south edges of the
east half, the trim memory in the west third, the pending ring in the south
half, hits entering on the west edge and the drain leaving on the east edge.
The routed die is in [doc/images/csc_die_routed.png](doc/images/csc_die_routed.png).

## Status

The RTL is frozen at commit `01c4fcb` (see the specification, RTL freeze).
Since then only assertions beside the count banks' clock gates were added,
which synthesis ignores (the slice netlist is unchanged). The base revision
of milestone 3 is built from commit `27f27f0`: the shift modes time the
scan-enable trees, the slice keeps a 120 ps reserve at the winner compare in
its layout stages and carries seven more spare groups beside the logic that
the respin joins. On it csc_slice ended in SIGNOFF PASS with 28 checks
passed (run 13, with `--record`), and csc_die passed 28 checks in its whole
run (run 14), which started beside the slice's and found no finished slice
run, so its levels check failed and its power and drop left the slices
out. Those three checks passed when run again after the slice's run (run
15, with `--record`). `make signoff` on a clean checkout of commit
`8879a1d` (run 18) rebuilt both levels with the same figures and ended in
SIGNOFF PASS at both levels (slice 28 checks, die 29 with levels and
record), with every own check passed. The figures below come from runs 13
to 15 and 18 and from the project's own checks on the same databases. SRAM
timing, power and drop rest on the kit's typical-only SRAM views and are
estimates. Later commits add the layer XOR and the respin bench and change
no part of the base design.

| Target (from the requirements) | Measured | Run |
| --- | --- | --- |
| Core clock 900 MHz (1.111 ns), setup at SS with 5% OCV, 35 ps uncertainty | met in both modes at all corners: slice +0.049 ns, die top +0.218 ns; flat across the hierarchy +0.043 ns | sign-off, runs 13 and 14; `make flat-timing` |
| Hold at SS and FF, 8 ps uncertainty | met: slice +0.006 ns, die top +0.006 ns; flat +0.006 ns at FF | sign-off, runs 13 and 14; `make flat-timing` |
| Scan shift at 100 MHz, scan enable timed | shift mode holds test_mode only; scan_en paths: slice setup +3.6 ns, hold +0.020 ns; die +3.4 ns, +0.025 ns | sign-off, runs 12 to 14 |
| One hit per cycle per slice sustained | 1.0 hit per cycle (`FIGURE hits_per_cycle`) | bench `+test=workload` |
| 7.2 Ghit/s per die | 7.20 Ghit/s (`FIGURE ghits_per_s`) | bench `+test=workload` |
| Hit to count write at most 44 cycles | 44 cycles by construction (specification, Latency). Charge-sharing traffic at full rate drops no count (0 per million of 4.2 million hits at W = 16 and at W = 8); the directed burst run drops 48 (open, below) | `make soak`, `make sim` (run `burst`), runs/009-full-rate-loss.rst |
| About 24,000 cells per slice | 22,005 after synthesis, 27,044 routed with scan, spares, tree and repair buffers | run 13 |
| About 13,000 cells at the top | 5,819 after synthesis, 14,437 routed | run 14 |
| Outline: slice at most 13,575 um2, die at most 126,087 um2 (goals) | slice 161.136 x 84.240 um (13,574 um2), die 175.824 x 717.120 um (126,087 um2) | sign-off goals, runs 13 and 14 |
| Slice utilization 53% | 52.93% (cells after the scan swap and macros, over the core) | `make layout-checks`, run 13 |
| Channels at most 12 um | 4.32 um | `make layout-checks` |
| SLVT at most 35% of cells | slice 1.3%, die top 4.8% | `make layout-checks` |
| Static IR drop 3% per rail (1% slice, 2% die) | slice 0.60% VDD, 0.58% VSS; die 1.23% VDD, 1.14% VSS; sum 1.83% VDD, 1.72% VSS | sign-off, runs 13 and 15; `make layout-checks` |
| Spare cells about 2%, a flop and a gate group within 20 um | slice 91 groups, 2.11%, farthest point 12.2 um; top 87 groups, 3.8%, 17.8 um (reach binds at the top) | `make layout-checks` |
| Respin reserve of 120 ps at the winner compare | the trial change's worst tie path +137.7 ps, the compare's endpoints +162.9 ps | respin trial, runs/010-respin-trial.rst (`make eco-respin`) |
| Power on the sustained workload | slice 34.9 mW, die 284.4 mW | sign-off, runs 13 and 15 |
| Layers: slice M1-M6, top M1-M7, M8-M9 power | slice M1-M6, die M1-M7 with an M8/M9 mesh | sign-off routing check |
| Scan: every chain shifts | 8 slice chains, 69 die chains, lengths as stitched | `make scan-shift` |
| No control output unknown after reset | none, on the RTL and the gate netlist | `make four-state-check` |
| Coverage at least 90% of lines and branches | die 98.3% lines, 97.8% branches; slice 98.6%, 97.9% | sign-off, runs 13 and 14 |
| Mutants: 26 of 30 and 14 of 20 control | slice 27 of 30, 19 of 20; die 30 of 30, 17 of 20 | sign-off, runs 13 and 14 |
| Sign-off | csc_slice SIGNOFF PASS; csc_die SIGNOFF PASS | runs 13 to 15, and run 18 (`make signoff` on a clean checkout) |

The ten worst setup and hold paths of each level and mode, and the global
route's congestion, are in [runs/paths.rst](runs/paths.rst).

Closed: the specification and interface, the design review table (18
findings), the protocol models (the count model now as built), the full
RTL (frozen), the self-checking testbench with its reference model and a
charge-sharing soak, constraints by mode with the scan enable timed in
shift, each level's clock tree plan in `flow/LEVEL/clock.tcl`, the flow of
both levels to GDS, the respin's two changes as a trial on the routed
slice (`make eco-respin`, runs/010-respin-trial.rst) with its layer XOR
(`make xor-slice`, no difference on 17 layers below M1), the hand-off views (`make handoff`), the
project's own checks (`make own-checks`, each seen to fail on a bad input
by `make selftest`), and the CI checks below.

Open:

- Full-rate count loss (design review, finding 17). Legal traffic in which
  border clusters, whose own hits arrive up to W - 1 cycles after their
  halo seeds, complete together with own clusters at one a cycle drops
  counts, which `COUNT_DROPS` shows. A burst of N requests can lose N - 8
  (count model, `model/README.rst`). The run `burst` drops 48 and is
  listed in `signoff/pending` as `sim-burst`. It is kept out of the
  sign-off bench, because sign-off's coverage and mutant checks stop beside
  a failing run, and `make sim` and CI run it as a listed miss. Two count
  writes a cycle to different macros, an earlier request and dropping late
  requests at once were judged, and none is lossless within the 44-cycle
  bound (runs/009-full-rate-loss.rst). Charge-sharing traffic drops none.
- Mutants that survive: slice 3 of 30 and 1 of 20 control mutants, die 3
  of 20 control mutants. Two are proved equal to the RTL in their context
  (`make mutant-proofs`), and the bank clock enable stuck at 1 fails an RTL
  assertion that the mutant check does not read. Two store enables of the
  window's own slots and the drain start in `write_stale` have neither a
  test nor a proof, and a bit of a lane request's last cycle shows only in
  the run `burst`. See runs/008-mutant-survivors.rst.
- The respin itself (milestone 4): the trial (runs/010-respin-trial.rst) changed the slice
  of this base in metal only, and the bench runs the respin's rules on the
  patched RTL (`make sim-respin`), but no XOR report of the die, spare
  usage list or hand-off of the respin exists yet, and `make signoff` does
  not build it.
- `scan_out` is defined only in shift, and the four-state check does not
  judge it in functional mode.

## Using it

The test command, which CI runs:

    make test

It runs the sign-off command's lock, design, bench, mutant and coverage
checks on both levels. Other targets:

| Target | What it does |
| --- | --- |
| `make sim` | every bench run in the compiled simulator, with its time, and the listed misses |
| `make soak` | the random full-rate soak at W = 16 and W = 8, with its drop figures |
| `make sim-four-state` | the same runs in the four-state simulator |
| `make sim-respin` | the bench with the respin's rules (define `RESPIN`) on the patched RTL, its runs `respin_ties` and `respin_sticky` ahead of the others |
| `make model` | the two protocol models and their seeded-bug variants (outside CI) |
| `make ci-place` | the slice from RTL through global placement, with the floorplan and scan check |
| `make slice-equiv` | the placed slice netlist proved equal to the RTL |
| `make die-place` | the die through global placement on the slice's views |
| `make ci-early` | early sign-off (constraints, exceptions, taps) of both placed levels |
| `make signoff` | every level from a clean checkout to GDS, then the sign-off command and the own checks (outside CI) |
| `make own-checks` | the project's own checks on the built levels: layout, flat timing, clock report, scan shift, four-state, hand-off |
| `make selftest` | each own check on bad inputs, where it must fail |
| `make eco-respin` | the respin trial: both changes in metal on the routed slice (`eco-tie`, `eco-sticky` for each alone), `make eco-equiv-respin` proves it |
| `make xor-slice` | the layer XOR of the base and respin slice GDS below M1 (`make xor-selftest` shows it fails on one moved cell) |
| `make path-records` | the worst paths and congestion of both levels into `runs/paths.rst` |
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
