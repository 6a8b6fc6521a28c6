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
stands in `signoff/pending` as a listed miss.

Release 1.2 mended three faults in the laid-out logic and the hand-off
SDC: tied closes in consecutive cycles alternate (the respin slice and the
tie revision in spare cells, stepping B in its RTL), a stop first seen in a
view's first cycle keeps the cut of the view before it, and an APB access
that meets a core reset either completes with PSLVERR and no effect or is
answered from before the reset. Release 1.3
([release notes](doc/release_notes.rst)) makes the last two on the base
die as well: release 1.0's routed top takes them from the same three spare
cells as the respin die's top, with release 1.0's slice in its eight
places (`build/csc_die_mend`, configuration `csc_die`). Every die now
carries them: the base die and the respin die in metal on one top (the
same DEF), stepping B in its RTL. The hand-off SDC is written with every
port budget resolved to numbers.

Sign-off run 42 ran the sign-off command with `--record` on all eight
configurations at commit `b148ffc`, on run 39's layouts and the base die's
changed top ([runs/025-base-die-mend.rst](runs/025-base-die-mend.rst)):
`csc_slice`, `csc_slice_sticky`, `csc_slice_respin`, `csc_die` and
`csc_die_respin` end in SIGNOFF PASS, the base die's and the respin die's
`[frozen]` checks included; `csc_slice_b` and `csc_die_b` end in SIGNOFF
OPEN on the outline goal alone (the die's levels check is open because it
reads the slice's OPEN). `csc_slice_tie` failed there on a bench that did
not build for the tie revision alone; with the bench mended (`44cb62c`)
its run at that commit ends in SIGNOFF PASS. Every figure of run 42
outside the base die equals run 39's. Every own check passed on the same
layouts (run 43), and the hand-off manifest was written again from them.
With the release bars (`signoff run --release`, run 44 at `0f63bc4` on
the same layouts), `csc_die` and `csc_slice_tie` end in SIGNOFF PASS, their
`record` checks equal to run 42's figures.

The bench run `saturation` now counts every 16-bit field of a counting
word to 65,535 in one view, so that a write mask that loses a bit shows at
the drain port; before, only bins 0 and 1 passed 32,767, and a mask
declared one bit short passed every run
([runs/026-write-mask.rst](runs/026-write-mask.rst)). Sign-off run 45
ran the command again on all eight configurations at commit `8d1fb0e`
with that bench, on layouts built again from an empty build folder:
the same verdicts, every `record` check passed, and every figure read
equals run 42's; `make store-mutants` caught the fault with the other ten
(run 46), and the hand-off files compare equal to the manifest. With the
release bars at commit `b716b2c` (run 47), `csc_die` and `csc_slice_tie`
end in SIGNOFF PASS again.

Stepping B, the next full-layer stepping, removes the loss: a count request
whose last cycle passes waits in an overflow store of registers and is
written before its bank drains (specification, Stepping B). Its bench runs
`burst` in sign-off with no count dropped. It does not fit 1.0's outline at
53% utilization: its slice needs 14,338 um2 against 13,575 and its die
132,593 um2 against 126,087, so both outline goals stand in
`signoff/pending`, and stepping B is not signed off.

The table's figures come from run 42 at commit `b148ffc` (layouts of
commit `d5eda1c`, and the base die's top of `b148ffc`) and the own checks
of run 43, unless a cell names another run; run 45 at commit `8d1fb0e`
read the same figures with the current bench. Run 42's figures of the slices
and of the respin die equal run 39's, and those of release 1.0's slice
equal release 1.0's (commit `691ea2a`, runs 13 to 25,
[runs/014-release-1.0.rst](runs/014-release-1.0.rst)). CI
(`.ci/run`) passed on a clean clone of commit `b716b2c` with an empty
build and home folder under `env -i`, in 791 s; later commits change
documents only.

SRAM timing, power and drop rest on the kit's typical-only SRAM views and
are estimates.

| Target (from the requirements) | Base (1.0 slice, die top with two changes) | Respin | Stepping B | Runs |
| --- | --- | --- | --- | --- |
| Core clock 900 MHz (1.111 ns), setup at SS with 5% OCV, 35 ps uncertainty | slice +0.049 ns, die top +0.217 ns, flat +0.043 ns; through the top's spares +264.1 ps | slice +0.049 ns (tie +0.050, sticky +0.049), die top +0.217 ns, flat +0.043 ns; through the slice's spares +48.2 ps (run 36), through the top's +264.1 ps (run 37) | slice +0.047 ns, die top +0.213 ns, flat +0.032 ns | 42; `make flat-timing`, `flat-timing-respin`, `flat-timing-b` |
| Hold at SS and FF, 8 ps uncertainty | slice +0.006 ns, die top +0.006 ns, flat +0.006 ns; through the top's spares +31.6 ps | the same; through the slice's spares +16.0 ps (run 36), the top's +31.6 ps (run 37) | slice +0.0056 ns, die top +0.0050 ns, flat +0.006 ns | as above |
| Scan shift at 100 MHz, scan enable timed | slice setup +3.6 ns, die +3.4 ns | the same | die +3.7 ns flat | sign-off mode shift, `make flat-timing-b` |
| One hit per cycle per slice sustained, 7.2 Ghit/s per die | 1.0 hit per cycle, 7.20 Ghit/s | the same | 1.0 hit per cycle, 7.20 Ghit/s | bench `+test=workload` |
| Full rate for every legal traffic at W = 16 (no count lost) | not met: `burst` drops 48 | not met, the same | met in the bench: `burst` and the store runs drop none, and the count model finds no loss at its sizes | `make sim`, `make sim-b`, `make model` |
| Hit to count write at most 44 cycles | 44 cycles by construction | the same | 44 cycles to the write or to the store | specification, Latency and Stepping B |
| Drops per million hits, charge-sharing soak at W = 16 and W = 8 | 0 and 0 (128 views) | the same | 0 and 0 (32 views, store peak 0) | `make soak`, `make soak-b` |
| About 24,000 cells per slice | 22,005 after synthesis, 27,044 routed | 22,773 after synthesis of the patched RTL; the base's 27,044 cells, 105 spares connected | 25,223 after synthesis, 30,614 routed | 13, 19, 39 |
| About 13,000 cells at the top | 5,819 after synthesis of 1.0's top, 14,437 routed; 5,799 after synthesis of the patched top, 3 spares connected | the base die's top | 5,795 after synthesis, 13,676 routed | 14, 20, 39 |
| Outline: slice at most 13,575 um2, die at most 126,087 um2 | slice 13,574 um2, die 126,087 um2 | the same LEF | not met: slice 14,338 um2 (170.208 x 84.240 um), die 132,593 um2 (184.896 x 717.120 um), pending | sign-off goals |
| Slice utilization 53% | 52.93% | the same | 52.91% | `make layout-checks`, `layout-checks-b` |
| Channels at most 12 um | 4.32 um | the same | 4.32 um | as above |
| SLVT at most 35% of cells | slice 1.3%, die top 4.8% | the same | slice 2.5%, die top 5.0% | as above |
| Static IR drop 3% per rail (1% slice, 2% die) | slice 0.60%, die 1.23% | slice 0.60%, die 1.23% | slice 0.42%, die 1.19% | sign-off |
| Spare cells about 2%, a flop and a gate group within 20 um | slice 91 groups, 2.11%, within 9.9 um; top 86 of 87 groups whole, 3.80% left, reach 23.8 um: not met, pending | slice 62 groups whole, 1.73% left, reach 25.4 um (tie 25.4 um): not met, pending; top as the base | slice 91 groups, 1.94%, within 11.9 um; top 87 groups, 3.94%, 17.5 um | `make layout-checks`, `spare-usage`, `spare-usage-b` |
| Every layer below M1 equal to release 1.0 (metal-only changes) | die: no difference on 17 layers | no difference on 17 layers at either level | not applicable, every mask is new | `make xor` |
| Power on the sustained workload | slice 34.9 mW, die 284.4 mW | slice 34.9 mW, die 284.0 mW | slice 33.1 mW, die 269.8 mW | sign-off |
| Layers: slice M1-M6, top M1-M7, M8-M9 power | as required | the same | as required | sign-off routing check |
| Scan: every chain shifts | 8 slice chains, 69 die chains | the same, 56,138 scan flops | 8 slice chains (6,847 flops), 69 die chains (57,450 scan flops) | `make scan-shift`, `scan-shift-respin`, `scan-shift-b` |
| No control output unknown after reset | none | none | none, on the RTL and the gate netlists | `make four-state-check`, `-respin`, `-b` |
| Coverage at least 90% of lines and branches | die 98.3%, 97.8%; slice 98.6%, 97.9% | die 98.3%, 97.8%; slice 98.6%, 98.0% | slice 97.6%, 97.2%; die 97.6%, 97.2% | sign-off |
| Mutants: 26 of 30 and 14 of 20 control | slice 27/30, 19/20; die 30/30, 16/20 (the patched top's draw); the top's changes 18 of 18 in the respin bench (`make respin-mutants`) | slice 27/30, 20/20; die 30/30, 17/20; the respin's logic 18 of 18 (run 40) | slice 26/30, 19/20; die 29/30, 15/20; the store's own logic, the ready mend and the counting word's write mask 11 of 11 (run 46) | sign-off; `make respin-mutants`, `store-mutants` |
| Equivalence to the RTL | sign-off equiv and rtl; EQUIVALENT for the changed top (`make die-equiv-mend`) | sign-off, and EQUIVALENT for tie, sticky, respin and the respin die | sign-off equiv and rtl | sign-off |
| Sign-off | csc_slice, csc_die SIGNOFF PASS; csc_die also with `--release` (run 47) | csc_slice_respin, csc_die_respin, csc_slice_sticky SIGNOFF PASS, csc_slice_tie SIGNOFF PASS (at `44cb62c`); with `--release` all four PASS (run 41, release 1.2's bench; csc_slice_tie again in runs 44 and 47) | csc_slice_b SIGNOFF OPEN (outline pending); csc_die_b SIGNOFF OPEN (outline pending, levels open on the slice's OPEN); every other check of both passes | 42, 45 (current bench) |

The ten worst setup and hold paths of each level and mode, and the global
route's congestion, are in [runs/paths.rst](runs/paths.rst) for the base
(its die with the two changes) and [runs/paths_b.rst](runs/paths_b.rst) for
stepping B, from run 42's sign-off parasitics. The layer XOR reports and
the spare usage of the respin and the base die are in
[runs/reports/](runs/reports/). The routed stepping B slice is drawn in
[doc/images/csc_slice_b_routed.png](doc/images/csc_slice_b_routed.png) and
its die in [doc/images/csc_die_b_routed.png](doc/images/csc_die_b_routed.png).

Closed: the specification and interface, the design review table (21
findings and B1 to B5), the protocol models, the 1.0 RTL (frozen) and
stepping B's RTL (frozen again at `7c7358c`), the testbench with its
reference model for 1.0, the respin and stepping B, constraints by mode,
the flow of both levels of both steppings to GDS with a scripted ECO stage
for 1.0, the base die's two changes of the top in metal, the base and the
respin in sign-off (run 42; the tie revision at `44cb62c`; again with the current bench in run 45), the layer XOR,
the spare usage with its reach judged, the hand-off of the base, the
respin and stepping B with its manifest, the project's own checks (each seen to
fail on a bad input by `make selftest`), and the CI checks.

Open:

- Stepping B's outline goals. The slice needs 14,338 um2 and the die
  132,593 um2, against the outlines of 1.0 (13,575 and 126,087 um2) that
  its configurations include. The rows stand in `signoff/pending`, so
  stepping B is SIGNOFF OPEN and cannot pass `--release` until its outline
  is the limit. The overflow store (16 entries) and the deeper queues
  (urgent 16, lane 20), which the bench and the count model showed legal
  traffic to need, outweigh what 16 window slots free
  ([runs/015-store-trial.rst](runs/015-store-trial.rst),
  [runs/016-stepping-b-count.rst](runs/016-stepping-b-count.rst)).
- Release 1.0's full-rate count loss (design review, finding 17), as
  above. The run `burst` drops 48 on the base and the respin and is listed
  as `sim-burst`.
- The spare reach after the metal changes: the spares left reach every
  logic cell of the respin slice and the tie revision within 25.4 um and
  of both dies' top within 23.8 um, against the 20 um of the requirements.
  The routed spare groups are fixed below M1, so each miss stands in
  `signoff/pending` with its figure (`spare-csc_slice_tie`,
  `spare-csc_slice_respin`, `spare-csc_die_mend`,
  `spare-csc_die_respin`), and `make spare-usage` fails where a layout is
  worse than its row (run 43).
- The interface gives pclk as 45 to 100 MHz: `core_ready`'s hold-off of at
  least 67 core cycles after a core reset covers an access started across
  it down to 42.9 MHz, by the derivation in
  [runs/025-base-die-mend.rst](runs/025-base-die-mend.rst). The bench runs
  pclk at the required 100 MHz, and at 10 MHz only in `reset_slow_pclk`,
  which places its resets where the request is high or about to rise; no
  run is made between them.
- Stepping B's slice mutant survivors 0 and 29 (the check passes at 26
  of 30): the lane queue's sixteenth entry, which no traffic at
  W = 15 or 16 reaches (the lane queue holds at most 14 at W = 16, which
  `lane_cut` reaches), and an urgent-queue due flag whose error sends one
  request into the store a cycle early or late. Survivor 29 is caught by
  the probed bench (run `urgent_pairs` and the check of every queue's late
  exits, `make store-mutants`), but the sign-off bench has no probe and
  it changed no count and no `STORE_PEAK` in any run (specification,
  Verification of stepping B;
  [runs/018-lane-queue.rst](runs/018-lane-queue.rst),
  [runs/021-survivor-29.rst](runs/021-survivor-29.rst)). Stepping B's
  survivor 4 (an own slot's store enable, as 1.0's) is proved masked on
  stepping B's whole cluster by `make mutant-proof-window`, provided
  `WINDOW` changes only while no own slot is open, which rests on the
  interface's refusal while running and on simulation
  ([runs/022-survivor-4.rst](runs/022-survivor-4.rst)); survivor 9 is
  proved equal as in 1.0. On 1.0's RTL, survivors 4 and 97 stay as before
  (runs/008-mutant-survivors.rst). The dies' survivor `'!request_sync'
  stuck at 1` (106 in the base die's run 42, as in the respin die's run 39)
  is caught by `reset_slow_pclk` only, outside the sign-off bench (run 40).
- Stepping B's urgent queue at W = 13: the bounds derived give 17 entries
  there against 16 built. Neither the model nor the bench runs that window
  at full load; scratch trials reached 13 entries with no drop
  ([runs/018-lane-queue.rst](runs/018-lane-queue.rst)).
- The count model checks stepping B's store at a lateness of up to 7
  cycles (E up to 4); the W = 16 figures (store peak 15, queues, drain)
  rest on the derivation that those runs confirm (model/README.rst).
- `scan_out` is defined only in shift, and the four-state check does not
  judge it in functional mode.

## Using it

The test command, which CI runs:

    make test

It runs the sign-off command's lock, design, bench, mutant and coverage
checks on both levels of the base (the die on its patched RTL), the
respin's bench, and stepping B's design and bench checks, in two streams
(the base die's checks beside the rest). Other targets:

| Target | What it does |
| --- | --- |
| `make sim` | every bench run in the compiled simulator on the base die's patched RTL (define `TOP_MENDS`), with its time, and the listed misses |
| `make sim-tie`, `sim-sticky`, `sim-respin` | the bench of each revision (defines `RESPIN_TIE`, `RESPIN_STICKY`, `RESPIN`) on its patched RTL |
| `make sim-b` | stepping B's bench (define `STEPPING_B`) on `rtl_b/` with the count unit's probes |
| `make soak` | the random full-rate soak at W = 16 and W = 8, with its drop figures |
| `make soak-b` | the same soak on stepping B, with the store's peak |
| `make store-mutants` | eleven faults of stepping B's count unit and registers, each of which its probed bench must catch |
| `make sim-four-state` | the base runs in the four-state simulator |
| `make model` | the two protocol models and their seeded-bug variants (outside CI) |
| `make ci-place` | the slice from RTL through global placement, with the floorplan and scan check |
| `make slice-equiv` | the placed slice netlist proved equal to the RTL |
| `make die-place` | the die through global placement on the slice's views |
| `make ci-early` | early sign-off (constraints, exceptions, taps) of both placed levels |
| `make slice-final`, `make die-final` | release 1.0's levels to GDS (the routed top that the dies' metal changes start from) |
| `make slice-b-final`, `make slice-b-abstract die-b-final` | stepping B's levels to GDS |
| `make ci-place-b`, `slice-b-equiv`, `ci-early-b` | stepping B's slice through global placement with its checks, its equivalence, and early sign-off of both placed levels |
| `make eco` | the slice revisions `eco-tie`, `eco-sticky`, `eco-respin` on the routed base, each proved equal to its patched RTL (`eco-equiv-REV`), the base die's top with its two changes (`die-mend`, `die-equiv-mend`) and the respin die (`die-respin`, `die-equiv-respin`) |
| `make signoff` | every level and revision of the base, the respin and stepping B from a clean checkout to GDS, the sign-off command on all eight configurations, and the own checks (outside CI); each run's verdict is PASS, OPEN or FAIL |
| `make own-checks` | layout, flat timing, clock report, scan shift and four-state checks of base, respin and stepping B, respin mutants, layer XOR, spare usage of the metal changes and stepping B, hand-off and manifest |
| `make selftest` | each own check on bad inputs, where it must fail |
| `make respin-mutants` | 18 faults of the respin's logic, each of which the respin bench must catch |
| `make die-equiv-respin` | the respin die's routed top proved equal to its patched synthesis |
| `make sim-judge-selftest` | the listed-miss judge against a row whose figures differ from the run's, where it must fail |
| `make mutant-proofs` | the mutants that the design masks, each proved equal to the RTL in its context; `mutant-proof-window` proves stepping B's slice mutant 4 masked on the whole cluster (`WINDOW_PROOF_FLAGS=--all` adds the checks of its assumptions) |
| `make xor` | the layer XOR below M1 of release 1.0's GDS against the respin at both levels (`xor-slice`, `xor-die`) and against the base die (`xor-mend`) |
| `make spare-usage` | spares taken per change and level, flops' clock leaf and chain place, spares left, and their reach held to 20 um or to its pending row |
| `make handoff` | database, GDS, LEF, Liberty per corner, netlist, SPEF and SDC per mode of base, respin and stepping B at both levels, under `build/handoff/` |
| `make handoff-compare` | the built hand-off against `doc/handoff/MANIFEST.tsv` (`make handoff-manifest` writes it) |
| `make path-records`, `path-records-b` | the worst paths and congestion of both levels into `runs/paths.rst` (base) and `runs/paths_b.rst` (stepping B) |
| `make pictures`, `pictures-b` | the pictures of both routed levels in `doc/images/` |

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
| `rtl/` | the 1.0 RTL, one module per file; `rtl/macros/` the SRAM simulation models |
| `rtl_b/` | stepping B's units that differ from 1.0; every other unit comes from `rtl/` |
| `eco/` | the metal-only changes as patches to the RTL: the slice's two and the top's two |
| `tb/`, `model/` | the die testbench, its reference model, and the two protocol models |
| `constraints/` | SDC by level and mode |
| `flow/` | layout scripts by level and stage, driven by `flow/flow.mk`, and the ECO stage of each level (`flow/eco.mk`) |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `scripts/` | the project's own checks |
| `tests/` | bad inputs of the own checks: mutant proofs, the respin's mutants and stepping B's store mutants |
| `runs/` | the run table and the records of the runs that decided something |
| `tools/` | tool commands, synthesis script, hooks and versions |
