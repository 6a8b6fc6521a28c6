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

Release 1.0 is not signed off at the full-rate target of the requirements.
A slice does not keep full rate for every legal traffic at W = 16, because
a legal burst of count requests loses counts (design review finding 17: the
bench run `burst` drops 48). The six configurations of 1.0 pass the
sign-off command with a sign-off bench that leaves `burst` out, and the run
stands in `signoff/pending` as a listed miss. Stepping B, in work on this
branch, is the stepping that removes the loss (specification, Stepping B).

Release 1.0 holds two revisions, each passing sign-off at both levels: the base,
built from the RTL frozen at commit `01c4fcb` (see the specification, RTL
freeze), and the respin, which makes the tie toggle and the sticky
saturation bit in metal only on the routed base slice, and places the
respin slice eight times under the base die's unchanged top. Either change
can also ship alone, as the slice revisions `csc_slice_tie` and
`csc_slice_sticky`. The [release notes](doc/release_notes.rst) say what the
release holds.

The figures below come from the content of commit `691ea2a`. `make signoff
SIGNOFF_FLAGS=--release` on a clean checkout of it (run 24) rebuilt every
level and revision from the RTL, bit for bit equal to the builds of runs 13
to 22, and ended in SIGNOFF PASS with `--release` for all six
configurations, with every own check passed, in 114 minutes
([runs/014-release-1.0.rst](runs/014-release-1.0.rst)). In that clean clone
the lock check had no locked files beside it to compare and was not
applicable; it passed in runs 19 to 23 and 25 in the working checkout. The
base figures are those of runs 13 to 15, the respin's those of runs 19 to
22 ([runs/013-respin-signoff.rst](runs/013-respin-signoff.rst)). Commits
after `691ea2a` add the scan and four-state checks of the respin, which
passed on the same builds, and documents. CI (`.ci/run`) passed on a clean
clone of commit `9c8360a` with an empty home folder in 1,344 s. SRAM timing,
power and drop rest on the kit's typical-only SRAM views and are estimates.

| Target (from the requirements) | Base | Respin | Run |
| --- | --- | --- | --- |
| Core clock 900 MHz (1.111 ns), setup at SS with 5% OCV, 35 ps uncertainty | slice +0.049 ns, die top +0.218 ns, flat +0.043 ns | slice +0.049 ns (tie and sticky alone +0.049 ns), die top +0.218 ns, flat +0.043 ns; paths through the spares at least +125.3 ps | sign-off, runs 13, 14, 19 to 22; `make flat-timing`, `make flat-timing-respin`; `eco_paths.rpt` |
| Hold at SS and FF, 8 ps uncertainty | slice +0.006 ns, die top +0.006 ns, flat +0.006 ns | the same; through the spares at least +19.2 ps | as above |
| Scan shift at 100 MHz, scan enable timed | slice setup +3.6 ns, die +3.4 ns | the same | sign-off, runs 13, 14, 19, 20 |
| One hit per cycle per slice sustained | 1.0 hit per cycle | 1.0 | bench `+test=workload` |
| 7.2 Ghit/s per die | 7.20 Ghit/s | 7.20 Ghit/s | bench `+test=workload` |
| Hit to count write at most 44 cycles | 44 cycles by construction; the soak drops no count, the directed `burst` run drops 48 (open, below) | the same | `make soak`, `make sim`, runs/009-full-rate-loss.rst |
| About 24,000 cells per slice | 22,005 after synthesis, 27,044 routed | the same 27,044 cells, 45 spares connected | runs 13, 19 |
| About 13,000 cells at the top | 5,819 after synthesis, 14,437 routed | the same top, byte for byte | runs 14, 20; `make die-respin-same` |
| Outline: slice at most 13,575 um2, die at most 126,087 um2 | slice 13,574 um2, die 126,087 um2 | the same LEF | sign-off goals |
| Slice utilization 53% | 52.93% | the same | `make layout-checks` |
| Channels at most 12 um | 4.32 um | the same | `make layout-checks` |
| SLVT at most 35% of cells | slice 1.3%, die top 4.8% | the same | `make layout-checks` |
| Static IR drop 3% per rail (1% slice, 2% die) | slice 0.60% VDD, 0.58% VSS; die 1.23%, 1.14% | slice 0.60%, die 1.23% (VDD) | sign-off, runs 13, 15, 19, 20 |
| Spare cells about 2%, a flop and a gate group within 20 um | slice 91 groups, 2.11%; top 87 groups, 3.8%, 17.8 um | slice 73 groups whole, 1.98% left, a free spare of every role within 13.7 um of each cell; top none taken | `make layout-checks`, `make spare-usage` (runs/012-spare-usage.rst) |
| Respin reserve of 120 ps at the winner compare | kept in the layout stages | the tie flags at +125.3 ps, the toggle's D and the compare's endpoints above it | `eco_paths.rpt` of `make eco-respin` |
| Every layer below M1 equal to the base | | no difference on 17 layers at either level | `make xor` (runs/reports/) |
| Power on the sustained workload | slice 34.9 mW, die 284.4 mW | the same | sign-off, runs 13, 15, 19, 20 |
| Layers: slice M1-M6, top M1-M7, M8-M9 power | as required | the same | sign-off routing check |
| Scan: every chain shifts | 8 slice chains, 69 die chains | the same 69 chains at the base's lengths, 56,138 scan flops; every spare flop taken keeps its chain place | `make scan-shift`, `make scan-shift-respin`, `make spare-usage` |
| No control output unknown after reset | none, on the RTL and the gate netlists | none, on the patched RTL and the respin netlists | `make four-state-check`, `make four-state-check-respin` |
| Coverage at least 90% of lines and branches | die 98.3%, 97.8%; slice 98.6%, 97.9% | die 98.3%, 97.8% | sign-off, runs 13, 14, 20 |
| Mutants: 26 of 30 and 14 of 20 control | slice 27/30, 19/20; die 30/30, 17/20 | slice 27/30, 19/20; die 30/30, 18/20; the respin's logic 15 of 15 | sign-off; `make respin-mutants` |
| Equivalence to the (patched) RTL | sign-off equiv and rtl | sign-off, and EQUIVALENT for tie, sticky and respin | `make eco-equiv-REV` |
| Sign-off | csc_slice, csc_die SIGNOFF PASS | csc_slice_respin, csc_die_respin, csc_slice_tie, csc_slice_sticky SIGNOFF PASS | runs 13 to 15, 19 to 22, 24 (`--release`) |

The ten worst setup and hold paths of each base level and mode, and the
global route's congestion, are in [runs/paths.rst](runs/paths.rst). The
layer XOR reports and the spare usage of the respin are committed in
[runs/reports/](runs/reports/).

Closed: the specification and interface, the design review table (18
findings), the protocol models, the full RTL (frozen), the testbench with
its reference model, the respin's rules by change and a charge-sharing soak,
constraints by mode with the scan enable timed in shift, the flow of both
levels to GDS with a scripted ECO stage for each, the three slice revisions
and the respin die in sign-off, the layer XOR, the spare usage, the hand-off
of both revisions with its manifest, the project's own checks (each seen to
fail on a bad input by `make selftest`), and the CI checks.

Open:

- Full-rate count loss (design review, finding 17). Legal traffic in which
  border clusters, whose own hits arrive up to W - 1 cycles after their
  halo seeds, complete together with own clusters at one a cycle drops
  counts, which `COUNT_DROPS` shows. A burst of N requests can lose N - 8
  (count model, `model/README.rst`). The run `burst` drops 48 on both
  revisions and is listed in `signoff/pending` as `sim-burst`. It is kept
  out of the sign-off bench, because sign-off's coverage and mutant checks
  stop beside a failing run, and `make sim` and CI run it as a listed miss.
  No change judged was lossless within the 44-cycle bound
  (runs/009-full-rate-loss.rst). Charge-sharing traffic drops none.
- Mutants that survive: slice 3 of 30 and 1 of 20 control mutants, die 3
  (respin 2) of 20 control mutants. Two are proved equal to the RTL in their
  context (`make mutant-proofs`), and the bank clock enable stuck at 1 fails
  an RTL assertion that the mutant check does not read. Two store enables
  of the window's own slots and the drain start in `write_stale` have
  neither a test nor a proof, and a bit of a lane request's last cycle shows
  only in the run `burst`. See runs/008-mutant-survivors.rst.
- The respin die's `[frozen]` holds ports, netlist, logic and clock tree in
  sign-off, from the base die's netlist. The sign-off command refuses the
  base DEF as start because it equals the final layout ("frozen.start is
  the final layout itself"), and cannot read the base database. Placement,
  layers, pins, pin order and outline are held instead by `make
  die-respin-same`, which compares the two DEFs byte for byte and fails on a
  cell moved by a site.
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
| `make sim-tie`, `sim-sticky`, `sim-respin` | the bench of each revision (defines `RESPIN_TIE`, `RESPIN_STICKY`, `RESPIN`) on its patched RTL |
| `make soak` | the random full-rate soak at W = 16 and W = 8, with its drop figures |
| `make sim-four-state` | the base runs in the four-state simulator |
| `make model` | the two protocol models and their seeded-bug variants (outside CI) |
| `make ci-place` | the slice from RTL through global placement, with the floorplan and scan check |
| `make slice-equiv` | the placed slice netlist proved equal to the RTL |
| `make die-place` | the die through global placement on the slice's views |
| `make ci-early` | early sign-off (constraints, exceptions, taps) of both placed levels |
| `make slice-final`, `make die-final` | the base levels to GDS |
| `make eco` | the slice revisions `eco-tie`, `eco-sticky`, `eco-respin` on the routed base, each proved equal to its patched RTL (`eco-equiv-REV`), and the respin die (`die-respin`) |
| `make signoff` | every level and revision from a clean checkout to GDS, the sign-off command on all six configurations, and the own checks (outside CI); `SIGNOFF_FLAGS=--release` for the release bars |
| `make own-checks` | layout, flat timing, clock report, scan shift and four-state checks of base and respin, respin mutants, layer XOR, respin die against base, spare usage, hand-off and manifest |
| `make selftest` | each own check on bad inputs, where it must fail |
| `make respin-mutants` | 15 faults of the respin's logic, each of which the respin bench must catch |
| `make mutant-proofs` | the mutants that the design masks, each proved equal to the RTL in its context |
| `make xor` | the layer XOR below M1 of base and respin GDS at both levels (`xor-slice`, `xor-die`) |
| `make spare-usage` | spares taken per change and level, flops' clock leaf and chain place, spares left and their reach |
| `make handoff` | database, GDS, LEF, Liberty per corner, netlist, SPEF and SDC per mode of base and respin at both levels, under `build/handoff/` |
| `make handoff-compare` | the built hand-off against `doc/handoff/MANIFEST.tsv` (`make handoff-manifest` writes it) |
| `make path-records` | the worst paths and congestion of both base levels into `runs/paths.rst` |
| `make pictures` | the pictures of both routed levels in `doc/images/` |

To rebuild and check the hand-off from a clean checkout, run `make signoff`
(or `make slice-final`, `make slice-abstract die-final`, `make eco`,
`make xor spare-usage`, then `make handoff handoff-compare`). The compare
reports each file as the same or, for the reports that name the build's
own folder, as equal with the folder cut from each path
([doc/handoff/README.rst](doc/handoff/README.rst)).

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
| `doc/` | [specification](doc/specification.rst), [interface](doc/interface.rst), [integration notes](doc/integration.rst), [design review](doc/design_review.rst), [release notes](doc/release_notes.rst), [hand-off notes and manifest](doc/handoff/README.rst) |
| `rtl/` | the RTL, one module per file; `rtl/macros/` the SRAM simulation models |
| `eco/` | the respin's two changes as patches to the RTL |
| `tb/`, `model/` | the die testbench, its reference model, and the two protocol models |
| `constraints/` | SDC by level and mode |
| `flow/` | layout scripts by level and stage, driven by `flow/flow.mk`, and the ECO stage of each level (`flow/eco.mk`) |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `scripts/` | the project's own checks |
| `tests/` | bad inputs of the own checks: mutant proofs and the respin's mutants |
| `runs/` | the run table and the records of the runs that decided something |
| `tools/` | tool commands, synthesis script, hooks and versions |
