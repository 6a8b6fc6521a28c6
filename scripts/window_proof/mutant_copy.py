#!/usr/bin/env python3
# Mutant cluster copy
#
# Writes renamed copies of the patched own slot, the window and the cluster,
# so that both clusters can be elaborated side by side. The window copy puts
# the patched slot only into the slots that the condition selects and keeps
# the RTL slot elsewhere. Every other line stays as it is in the RTL.
import argparse
import pathlib
import sys


def replace_once(text, old, new, name):
    count = text.count(old)
    if count != 1:
        sys.exit(f"mutant_copy: expected one '{old.strip()}' in {name}, found {count}")
    return text.replace(old, new)


parser = argparse.ArgumentParser()
parser.add_argument("--slot", required=True, help="patched own slot module (csc_own_slot.v after the patch)")
parser.add_argument("--window", required=True, help="RTL csc_window.v")
parser.add_argument("--cluster", required=True, help="RTL csc_cluster.v of stepping B")
parser.add_argument("--condition", required=True, help="generate condition on 'slot' that picks the patched slot")
parser.add_argument("--out", required=True, help="output folder")
args = parser.parse_args()

out = pathlib.Path(args.out)
out.mkdir(parents=True, exist_ok=True)

# Rename the patched slot
slot = pathlib.Path(args.slot).read_text()
slot = replace_once(slot, "module csc_own_slot (", "module csc_own_slot_mutant (", args.slot)
(out / "csc_own_slot_mutant.v").write_text(slot)

# Rename the window and pick the slot module by index
window = pathlib.Path(args.window).read_text()
window = replace_once(window, "module csc_window #(", "module csc_window_mutant #(", args.window)
start = window.find("      csc_own_slot u_slot (\n")
end = window.find("      );\n", start)
if start < 0 or end < 0 or window.count("csc_own_slot u_slot (") != 1:
    sys.exit("mutant_copy: own slot instance not found once in " + args.window)
end += len("      );\n")
instance = window[start:end]
mutant_instance = instance.replace("csc_own_slot u_slot (", "csc_own_slot_mutant u_slot (", 1)
picked = (
    f"      if ({args.condition}) begin : pick\n"
    + "".join("  " + line + "\n" for line in mutant_instance.splitlines())
    + "      end else begin : pick\n"
    + "".join("  " + line + "\n" for line in instance.splitlines())
    + "      end\n"
)
window = window[:start] + picked + window[end:]
(out / "csc_window_mutant.v").write_text(window)

# Rename the cluster and its window
cluster = pathlib.Path(args.cluster).read_text()
cluster = replace_once(cluster, "module csc_cluster #(", "module csc_cluster_mutant #(", args.cluster)
cluster = replace_once(cluster, "  csc_window #(", "  csc_window_mutant #(", args.cluster)
(out / "csc_cluster_mutant.v").write_text(cluster)
