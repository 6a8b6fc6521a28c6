#!/usr/bin/env python3
# Counterexample replay on the RTL
#
# Drives the inputs of a Yosys witness trace into the two clusters as RTL
# (the real csc_clock_gate with the cell model's latch, no register merge and
# no enable conversion) in Icarus Verilog, from all registers at 0 as in the
# search, and reports the first cycle in which the cluster outputs differ.
# Exits 0 only if they first differ, with known values, in the last cycle of the trace.
import argparse
import json
import pathlib
import subprocess
import sys

sys.path.insert(0, "/usr/local/share/yosys/python3")
from ywio import ReadWitness  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("trace", help="witness trace (.yw), or a JSON list of input values per cycle with --stimulus")
parser.add_argument("--stimulus", action="store_true", help="the trace is a JSON list of {input: integer} per cycle")
parser.add_argument("out", help="output folder")
parser.add_argument("--src", required=True, help="folder with the RTL units and the mutant copies")
parser.add_argument("--netlist", required=True, help="JSON netlist of the pair, for the register list")
parser.add_argument("--rtl-root", required=True)
args = parser.parse_args()

out = pathlib.Path(args.out)
out.mkdir(parents=True, exist_ok=True)
src = pathlib.Path(args.src)
rtl_root = pathlib.Path(args.rtl_root)

# Inputs per cycle
steps = []
if args.stimulus:
    for cycle in json.load(open(args.trace)):
        steps.append({name: format(value, "b") for name, value in cycle.items()})
else:
    with open(args.trace) as f:
        witness = ReadWitness(f)
    inputs = [sig for sig in witness.signals if not sig.init_only and len(sig.path) == 1]
    names = [sig.path[0].lstrip("\\") for sig in inputs]
    for _, values in witness.steps():
        steps.append({name: values[sig] for name, sig in zip(names, inputs)})
cycles = len(steps)

# Registers of both copies, by their RTL path
netlist = json.load(open(args.netlist))
registers = sorted(name[len("$driver$"):] for name, cell in netlist["modules"]["cluster_pair"]["cells"].items()
                   if cell["type"] in ("$dff", "$dffe") and name.startswith("$driver$"))

ports = {
    "rst": 1, "slice_id": 3, "cfg_window": 5, "cfg_thresh": 128, "cycle": 6,
    "own_valid": 1, "own_row": 5, "own_col": 3, "own_time": 12, "own_amp": 14, "own_view": 1,
    "halo_valid": 1, "halo_col": 3, "halo_time": 12, "halo_amp": 14, "halo_view": 1,
}

lines = ["`timescale 1ns/1ps", "module replay_tb;", "", "  reg clk = 1'b0;"]
for name, width in ports.items():
    lines.append(f"  reg [{width - 1}:0] {name};")
for copy in ("base", "mutant"):
    lines += [f"  wire        {copy}_halo_drop;", f"  wire [1:0]  {copy}_close_valid;", f"  wire [73:0] {copy}_close_record;"]
lines.append("")
for copy, module in (("base", "csc_cluster"), ("mutant", "csc_cluster_mutant")):
    lines.append(f"  {module} #(.WINDOW_SLOTS(16)) {copy} (")
    lines.append("    .clk(clk), .scan_en(1'b0),")
    lines.append("    " + ", ".join(f".{name}({name})" for name in ports) + ",")
    lines.append(f"    .halo_drop({copy}_halo_drop), .close_valid({copy}_close_valid), .close_record({copy}_close_record)")
    lines.append("  );")
outputs = "{base_close_record, mutant_close_record, base_close_valid, mutant_close_valid, base_halo_drop, mutant_halo_drop}"
lines += ["", "  always #5 clk = ~clk;", "", "  integer differ = -1;", "", "  initial begin"]
for register in registers:
    lines.append(f"    {register} = 0;")
for t, step in enumerate(steps):
    lines.append(f"    #1;")
    for name in ports:
        value = step.get(name, "0").replace("?", "0")
        lines.append(f"    {name} = {ports[name]}'b{value};")
    lines.append("    #2;")
    lines.append(f"    if ((base_halo_drop !== mutant_halo_drop || base_close_valid !== mutant_close_valid"
                 f" || base_close_record !== mutant_close_record) && differ < 0 && (^{outputs}) !== 1'bx) begin")
    lines.append(f"      differ = {t};")
    lines.append(f"      $display(\"replay: outputs differ in cycle {t}: halo_drop %b/%b close_valid %b/%b\", "
                 f"base_halo_drop, mutant_halo_drop, base_close_valid, mutant_close_valid);")
    lines.append(f"      $display(\"replay:   close_record RTL    %h\", base_close_record);")
    lines.append(f"      $display(\"replay:   close_record mutant %h\", mutant_close_record);")
    lines.append("    end")
    lines.append("    #7;")
lines += [
    f"    $display(\"replay: %0d cycles, first difference in cycle %0d\", {cycles}, differ);",
    f"    if (differ == {cycles - 1})",
    "      $display(\"replay: PASS, the outputs differ in the last cycle of the trace\");",
    "    else",
    "      $display(\"replay: FAIL, the trace does not end in an output difference\");",
    "    $finish;",
    "  end",
    "",
    "endmodule",
]
(out / "replay_tb.v").write_text("\n".join(lines) + "\n")

# Compile the RTL copies with the clock gate and its cell model
units = sorted(str(p) for p in src.glob("csc_*.v") if p.name != "csc_own_slot.patched.v")
files = units + [str(rtl_root / "rtl/csc_clock_gate.v"), str(rtl_root / "tb/models/ICGx1_ASAP7_75t_L.v"),
                 str(out / "replay_tb.v")]
compile_run = subprocess.run(["iverilog", "-g2012", "-o", str(out / "replay.vvp"), "-s", "replay_tb"] + files,
                             capture_output=True, text=True)
if compile_run.returncode != 0:
    print(compile_run.stdout + compile_run.stderr)
    sys.exit("replay: compile failed")
run = subprocess.run(["vvp", "-n", str(out / "replay.vvp")], capture_output=True, text=True)
(out / "replay.log").write_text(run.stdout + run.stderr)
print("\n".join(line for line in run.stdout.splitlines() if line.startswith("replay:")))
sys.exit(0 if "replay: PASS" in run.stdout else 1)
