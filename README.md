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

The routed slice (run 5 of [runs/](runs/runs.rst), drawn by
`flow/common/picture.tcl` from its final DEF with `PICTURE_WIDTH=720`): the
count banks along the north and south edges of the east half, the trim
memory in the west third, the pending ring in the south half, hits entering
on the west edge and the drain leaving on the east edge.

## Status

The design is **not signed off**: the slice passes, the die does not yet.
Both levels have been synthesized at full size, placed on their floorplans,
routed and streamed to GDS, and each has had whole sign-off runs. The
slice's last whole run (run 7, with `--record`) ended in SIGNOFF PASS with
28 checks passed. The die's last run left its reset crossing, levels and
record checks open. What is still open is listed in `signoff/pending`
and below. The figures come from the runs named in each row, which used the
RTL and testbench of commit `a948a43` and the flow of commit `7870f44`.
SRAM timing, power and drop rest on the kit's typical-only SRAM views and
are estimates.

| Target (from the requirements) | Measured | Run |
| --- | --- | --- |
| Core clock 900 MHz (1.111 ns), setup at SS with 5% OCV, 35 ps uncertainty | met in both modes at both corners: slice +0.081 ns, die top +0.135 ns | sign-off, runs 5 and 6 |
| Hold at SS and FF, 8 ps uncertainty | met: slice +0.006 ns, die top +0.007 ns | sign-off, runs 5 and 6 |
| One hit per cycle per slice sustained | 1.0 hit per cycle (`FIGURE hits_per_cycle`) | bench `+test=workload` |
| 7.2 Ghit/s per die | 7.20 Ghit/s (`FIGURE ghits_per_s`) | bench `+test=workload` |
| Hit to count write at most 44 cycles | 44 cycles by construction (specification, Latency) | bench `+test=band`, `+test=border` |
| About 24,000 cells per slice | 24,164 placed with 18 window slots (21,166 after synthesis, 26,098 routed) | runs 2 and 5 |
| About 13,000 cells at the top | 5,824 after synthesis, 14,009 routed with buffers and spares | runs 3 and 6 |
| Slice utilization 53% | 0.553 placed, 0.566 routed (cells and macros) | runs 2 and 5 |
| Channels at most 12 um | 4.32 um | run 3 |
| SLVT at most 35% of cells | slice 1.0%, die top 4.6% | runs 5 and 6 |
| Static IR drop 3% per rail (1% slice, 2% die) | slice 0.47%; die 1.10% on VDD and 1.28% on VSS after the denser mesh (5.3% before) | sign-off, runs 5 and 6 |
| Spare cells about 2%, a flop and a gate group within 20 um | slice 84 groups, 2.2% of cell area, farthest point 9.3 um; top 76 groups, 4.3%, 19.6 um | runs 1 and 3 |
| Power on the sustained workload | slice 34.7 mW, die 277.9 mW | sign-off, runs 5 and 6 |
| Layers: slice M1-M6, top M1-M7, M8-M9 power | slice M1-M6, die M1-M7 with an M8/M9 mesh | flow settings, floorplan check |
| Sign-off | csc_slice SIGNOFF PASS; csc_die open (reset crossing, levels, record) | run 7, `signoff/pending` |

Closed so far: the specification and interface, the design review table,
the protocol models, the full RTL, the self-checking testbench with its
reference model, constraints by mode, the flow of both levels to GDS, and
the CI checks below.

Open:

- The die's reset crossing: synthesis builds the reset bypass mux with a
  redundant term, so `rst_n` is traced to 177 core flops.
- The sign-off record (`runs/signoff.csv`) and the die's levels check, which
  waits for a passing slice run on the same GDS and RTL.
- The project's own scripts for flat timing across the hierarchy, the scan
  shift simulation through every chain, the four-state check of control
  outputs after reset, and the IR-drop split; the RTL freeze.
- The slack reserved for the respin's tie toggle on the winner compare, and
  the two metal-only changes themselves.

## Using it

The test command, which CI runs:

    make test

It runs the sign-off command's lock, design, bench and mutant checks on
both levels. Other targets:

| Target | What it does |
| --- | --- |
| `make sim` | every bench run in the compiled simulator, with its time |
| `make sim-four-state` | the same runs in the four-state simulator |
| `make model` | the two protocol models and their seeded-bug variants (outside CI) |
| `make ci-place` | the slice from RTL through global placement, with the floorplan and scan check |
| `make slice-equiv` | the placed slice netlist proved equal to the RTL |
| `make die-place` | the die through global placement on the slice's views |
| `make ci-early` | early sign-off (constraints, exceptions, taps) of both placed levels |
| `make signoff` | every level from a clean checkout to GDS, then the sign-off command (outside CI) |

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
