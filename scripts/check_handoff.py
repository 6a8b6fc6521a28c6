#!/usr/bin/env python3
# Hand-off view check

import argparse
import concurrent.futures
import hashlib
import os
import re
import shlex
import shutil
import subprocess
import sys

CORNERS = ("slow", "typical", "fast")
MODES = ("func", "shift")
SESSION_SECONDS = 900
MARK = "handoff check:"


class Check:
    def __init__(self):
        self.faults = []

    def fault(self, text):
        self.faults.append(text)
        print(f"  FAULT {text}", flush=True)

    def step(self, text):
        print(f"checking {text}", flush=True)


def read_text(check, path):
    try:
        with open(path, encoding="utf-8", errors="strict") as handle:
            return handle.read()
    except (OSError, UnicodeDecodeError) as error:
        check.fault(f"{os.path.basename(path)} is unreadable: {error}")
        return None


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def bits(ports):
    names = {}
    for name, (direction, msb, lsb) in ports.items():
        if msb is None:
            names[name] = direction
            continue
        step = 1 if lsb >= msb else -1
        for index in range(msb, lsb + step, step):
            names[f"{name}[{index}]"] = direction
    return names


# Manifest and file list

def check_manifest(check, folder, level, reports):
    check.step("manifest")
    text = read_text(check, os.path.join(folder, "manifest.sha256"))
    if text is None:
        return {}
    listed = {}
    for number, line in enumerate(text.splitlines(), 1):
        match = re.fullmatch(r"([0-9a-f]{64}) [ *]([^/]+)", line)
        if not match:
            check.fault(f"manifest line {number} is not a hash and a file name: {line!r}")
            continue
        listed[match.group(2)] = match.group(1)

    # Require every view, with one SPEF or one a corner
    wanted = [f"{level}.odb", f"{level}.gds", f"{level}.lef", f"{level}.v"]
    wanted += [f"{level}_{report}.txt" for report in reports]
    wanted += [f"{level}_{corner}.lib" for corner in CORNERS]
    wanted += [f"{level}_{mode}.sdc" for mode in MODES]
    corner_spefs = [f"{level}_{corner}.spef" for corner in CORNERS]
    if f"{level}.spef" in listed:
        wanted.append(f"{level}.spef")
    else:
        wanted += corner_spefs
    for name in wanted:
        if name not in listed:
            check.fault(f"manifest does not list {name}")

    for name, digest in listed.items():
        path = os.path.join(folder, name)
        if not os.path.isfile(path):
            check.fault(f"{name} is listed but missing")
        elif sha256(path) != digest:
            check.fault(f"{name} does not match its hash in the manifest")
    print(f"  {len(listed)} files listed", flush=True)
    return listed


# Netlist

def read_netlist_ports(check, path, level):
    check.step(f"netlist {os.path.basename(path)}")
    text = read_text(check, path)
    if text is None:
        return None
    module = re.search(r"^\s*module\s+" + re.escape(level) + r"\s*\((.*?)\)\s*;(.*?)^\s*endmodule",
                       text, re.S | re.M)
    if not module:
        check.fault(f"{os.path.basename(path)} has no module {level}")
        return None
    header = [name.strip() for name in module.group(1).split(",") if name.strip()]
    ports = {}
    for match in re.finditer(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);",
                             module.group(2), re.M):
        msb = int(match.group(2)) if match.group(2) else None
        lsb = int(match.group(3)) if match.group(3) else None
        for name in match.group(4).split(","):
            ports[name.strip()] = (match.group(1), msb, lsb)
    missing = [name for name in header if name not in ports]
    if missing or not ports:
        check.fault(f"{level}'s ports without a declaration: {' '.join(missing[:5]) or 'all'}")
        return None
    print(f"  {len(ports)} ports, {len(bits(ports))} bits", flush=True)
    return ports


# Abstract against the DEF's outline

def read_die_area(check, path):
    units = None
    points = []
    try:
        with open(path, encoding="utf-8") as handle:
            for line in handle:
                match = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
                if match:
                    units = int(match.group(1))
                if line.lstrip().startswith("DIEAREA"):
                    points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
                    break
    except OSError as error:
        check.fault(f"DEF {path} is unreadable: {error}")
        return None
    if units is None or len(points) < 2:
        check.fault(f"DEF {path} has no units or no DIEAREA")
        return None
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    return ((max(xs) - min(xs)) / units, (max(ys) - min(ys)) / units)


def check_lef(check, path, level, ports, die_size):
    check.step(f"abstract {os.path.basename(path)}")
    text = read_text(check, path)
    if text is None:
        return
    macro = re.search(r"^MACRO\s+" + re.escape(level) + r"\s*$(.*?)^END\s+" + re.escape(level) + r"\s*$",
                      text, re.S | re.M)
    if not macro:
        check.fault(f"{os.path.basename(path)} has no MACRO {level}")
        return
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", macro.group(1), re.M)
    if not size:
        check.fault(f"MACRO {level} has no SIZE")
    elif die_size:
        width, height = float(size.group(1)), float(size.group(2))
        if abs(width - die_size[0]) > 0.0005 or abs(height - die_size[1]) > 0.0005:
            check.fault(f"MACRO {level} is {width} by {height} um, the DEF's DIEAREA {die_size[0]} by {die_size[1]} um")
        else:
            print(f"  SIZE {width} BY {height} equals the DIEAREA", flush=True)

    # Compare the signal pins with the netlist's ports
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", macro.group(1), re.S | re.M):
        use = re.search(r"USE\s+(\w+)", match.group(2))
        pins[match.group(1)] = use.group(1) if use else "SIGNAL"
    if ports is not None:
        expected = bits(ports)
        signal = {name for name, use in pins.items() if use not in ("POWER", "GROUND")}
        for name in sorted(set(expected) - signal)[:5]:
            check.fault(f"{os.path.basename(path)} has no pin {name}")
        for name in sorted(signal - set(expected))[:5]:
            check.fault(f"{os.path.basename(path)} has pin {name}, which the netlist lacks")


# Timing models

def check_liberty(check, path, level, corner, ports):
    check.step(f"timing model {os.path.basename(path)}")
    text = read_text(check, path)
    if text is None:
        return
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    if text.count("{") != text.count("}") or not re.search(r"^\s*library\s*\(", text, re.M):
        check.fault(f"{os.path.basename(path)} is not a whole Liberty library")
        return
    library = re.search(r"^\s*library\s*\(\s*\"?([^\")]+)\"?\s*\)", text, re.M).group(1)
    if library != f"{level}_{corner}":
        check.fault(f"{os.path.basename(path)} holds library {library}, not {level}_{corner}")
    cell = re.search(r"^\s*cell\s*\(\s*\"?" + re.escape(level) + r"\"?\s*\)\s*\{", text, re.M)
    if not cell:
        check.fault(f"{os.path.basename(path)} has no cell {level}")
        return

    # Take the cell's group by its braces
    depth = 0
    end = cell.end() - 1
    for end in range(cell.end() - 1, len(text)):
        if text[end] == "{":
            depth += 1
        elif text[end] == "}":
            depth -= 1
            if depth == 0:
                break
    body = text[cell.end():end]
    pins = {}
    for match in re.finditer(r"\bpin\s*\(\s*\"?([^\")]+)\"?\s*\)\s*\{\s*direction\s*:\s*(\w+)", body):
        pins[match.group(1)] = match.group(2)

    # A bus that lists no bit pins has all the bits of its type
    types = {}
    for match in re.finditer(r"\btype\s*\(\s*\"?(\w+)\"?\s*\)\s*\{([^}]*)\}", text):
        bit_from = re.search(r"bit_from\s*:\s*(\d+)", match.group(2))
        bit_to = re.search(r"bit_to\s*:\s*(\d+)", match.group(2))
        if bit_from and bit_to:
            types[match.group(1)] = (int(bit_from.group(1)), int(bit_to.group(1)))
    for match in re.finditer(r"\bbus\s*\(\s*\"?(\w+)\"?\s*\)\s*\{\s*bus_type\s*:\s*\"?(\w+)\"?\s*;\s*"
                             r"direction\s*:\s*(\w+)", body):
        name, kind, direction = match.groups()
        if not any(pin.startswith(name + "[") for pin in pins) and kind in types:
            msb, lsb = types[kind]
            pins.update(bits({name: (direction, msb, lsb)}))

    if ports is None:
        return
    expected = bits(ports)
    for name in sorted(set(expected) - set(pins))[:5]:
        check.fault(f"{os.path.basename(path)}: cell {level} has no pin {name}")
    for name in sorted(set(pins) - set(expected))[:5]:
        check.fault(f"{os.path.basename(path)}: cell {level} has pin {name}, which the netlist lacks")
    for name in sorted(set(pins) & set(expected)):
        if pins[name] != expected[name]:
            check.fault(f"{os.path.basename(path)}: pin {name} is {pins[name]}, the netlist's port {expected[name]}")
            break
    print(f"  cell {level} with {len(pins)} pins", flush=True)


# Parasitics

def check_spef(check, path, level):
    check.step(f"parasitics {os.path.basename(path)}")
    try:
        with open(path, encoding="utf-8") as handle:
            head = "".join(handle.readline() for _ in range(20))
            handle.seek(max(0, os.path.getsize(path) - 4096))
            tail = handle.read()
    except (OSError, UnicodeDecodeError) as error:
        check.fault(f"{os.path.basename(path)} is unreadable: {error}")
        return
    if not head.startswith("*SPEF"):
        check.fault(f"{os.path.basename(path)} has no SPEF header")
    design = re.search(r"^\*DESIGN\s+\"([^\"]+)\"", head, re.M)
    if not design or design.group(1) != level:
        check.fault(f"{os.path.basename(path)} is not for design {level}")
    lines = [line.strip() for line in tail.splitlines() if line.strip()]
    if not lines or lines[-1] != "*END":
        check.fault(f"{os.path.basename(path)} does not end with a whole net")
    elif design and design.group(1) == level:
        print(f"  design {level}, last net whole", flush=True)


# Layout

def check_gds(check, path, level, die_size):
    check.step(f"layout {os.path.basename(path)}")
    try:
        import klayout.db
    except ImportError as error:
        check.fault(f"cannot read {os.path.basename(path)}: {error}")
        return
    layout = klayout.db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        check.fault(f"{os.path.basename(path)} is unreadable: {error}")
        return
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [level]:
        check.fault(f"{os.path.basename(path)} has top cells {tops}, not {level} alone")
        return
    box = layout.cell(level).dbbox()
    print(f"  top cell {level}, {box.width():.3f} by {box.height():.3f} um", flush=True)
    if die_size and (abs(box.width() - die_size[0]) > 0.0005 or abs(box.height() - die_size[1]) > 0.0005):
        check.fault(f"{os.path.basename(path)} spans {box.width()} by {box.height()} um, "
                     f"the DEF's DIEAREA {die_size[0]} by {die_size[1]} um")


# Read-back sessions

def run_session(check, arguments, name, lines):
    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)
    script = os.path.join(work, f"read_{name}.tcl")
    log = os.path.join(work, f"read_{name}.log")
    with open(script, "w", encoding="utf-8") as handle:
        handle.write("\n".join(lines) + "\n")
    command = shlex.split(arguments.session) + [script]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=SESSION_SECONDS)
    except (OSError, subprocess.TimeoutExpired) as error:
        check.fault(f"the session that reads {name} back did not run: {error}")
        return None, None, log
    output = result.stdout + result.stderr
    with open(log, "w", encoding="utf-8") as handle:
        handle.write(output)
    return result.returncode, output.splitlines(), log


# Database

def check_database(check, arguments, path, level, die_size):
    name = os.path.basename(path)
    check.step(f"database {name}")
    if not os.path.isfile(path):
        check.fault(f"{name} is missing")
        return
    marker = "handoff check: block"
    lines = [
        f"read_db {{{os.path.abspath(path)}}}",
        "set block [ord::get_db_block]",
        "set box [$block getDieArea]",
        "set units [expr {double([$block getDbUnitsPerMicron])}]",
        f"puts \"{marker} [$block getName] [expr {{[$box dx] / $units}}] [expr {{[$box dy] / $units}}]"
        " [llength [$block getInsts]]\"",
    ]
    status, printed, log = run_session(check, arguments, name, lines)
    if status is None:
        return
    found = [line.split()[3:] for line in printed if line.startswith(marker)]
    if status != 0 or len(found) != 1 or len(found[0]) != 4:
        check.fault(f"{name} did not read back (exit {status}), see {log}")
        return
    block, width, height, instances = found[0]
    if block != level:
        check.fault(f"{name} holds block {block}, not {level}")
    elif die_size and (abs(float(width) - die_size[0]) > 0.0005 or abs(float(height) - die_size[1]) > 0.0005):
        check.fault(f"{name} has a die of {width} by {height} um, the DEF's DIEAREA {die_size[0]} by {die_size[1]} um")
    else:
        print(f"  block {block}, {width} by {height} um, {instances} instances", flush=True)


# Reports of a metal-only revision

def check_xor(check, path):
    name = os.path.basename(path)
    check.step(f"layer XOR {name}")
    text = read_text(check, path)
    if text is None:
        return
    rows = [line.split() for line in text.splitlines() if line.strip() and not line.startswith("#")]
    if rows and rows[0][:1] == ["layer"]:
        rows = rows[1:]
    if not rows:
        check.fault(f"{name} lists no layer")
        return
    for row in rows:
        if len(row) != 6 or not all(re.fullmatch(r"\d+", field) for field in row[2:5]):
            check.fault(f"{name} has a row that is not a layer, two counts and a difference: {' '.join(row)}")
            return
        if int(row[4]):
            check.fault(f"{name} shows {row[4]} differences on layer {row[0]} ({row[1]})")
    print(f"  {len(rows)} layers", flush=True)


def check_spares(check, path, level):
    name = os.path.basename(path)
    check.step(f"spare usage {name}")
    text = read_text(check, path)
    if text is None:
        return
    lines = [line.strip() for line in text.splitlines() if line.strip()]
    if not lines:
        check.fault(f"{name} is empty")
        return
    if not re.search(r"\b" + re.escape(level) + r"\b", lines[0]):
        check.fault(f"{name} does not name {level} in its first line")
    if not lines[-1].endswith("PASS") and not lines[-1].startswith("spare usage: MISS listed as "):
        check.fault(f"{name} does not end in a pass or a miss listed in the pending list: {lines[-1]}")
    else:
        print(f"  {lines[0]}, {lines[-1]}", flush=True)


# Constraints

def glob_pattern(pattern):
    return re.compile("".join(".*" if char == "*" else "." if char == "?" else re.escape(char)
                              for char in pattern.replace("\\", "")) + r"\Z")


def check_sdc_ports(check, path, ports):
    text = read_text(check, path)
    if text is None or ports is None:
        return
    names = set(bits(ports)) | set(ports)
    patterns = set()
    for match in re.finditer(r"\[get_ports\s+(\{[^}]*\}|[^\s\[\]{}]+)", text):
        patterns.update(pattern for pattern in match.group(1).strip("{}").split() if "$" not in pattern)
    unmatched = [pattern for pattern in sorted(patterns)
                 if not any(glob_pattern(pattern).match(name) for name in names)]
    for pattern in unmatched:
        check.fault(f"{os.path.basename(path)} names port {pattern}, which matches nothing")
    print(f"  {len(patterns) - len(unmatched)} of {len(patterns)} port patterns match", flush=True)


def read_alone(arguments, level, mode):
    # Copy the file into a folder of its own and read it there after the
    # netlist, with a bare environment. Any file that it sources would be
    # missing at the receiver, so the session refuses source.
    name = f"{level}_{mode}.sdc"
    log = os.path.join(arguments.work, f"read_{mode}.log")
    if not os.path.isfile(os.path.join(arguments.dir, name)):
        return None, ["it is missing"], log
    work = os.path.abspath(os.path.join(arguments.work, f"sdc_{mode}"))
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)
    shutil.copy(os.path.join(arguments.dir, name), work)
    script = os.path.join(arguments.work, f"read_{mode}.tcl")
    lines = [f"read_lef {{{os.path.abspath(lef)}}}" for lef in arguments.lefs]
    lines += [f"read_liberty {{{os.path.abspath(lib)}}}" for lib in arguments.libs]
    lines += [
        f"read_verilog {{{os.path.abspath(os.path.join(arguments.dir, level + '.v'))}}}",
        f"link_design {level}",
        "rename source {}",
        "proc source {args} { error \"sources [join $args], which the receiver does not have\" }",
        f"puts {{{MARK} reading}}",
        f"if {{[catch {{read_sdc {name}}} message]}} {{ puts \"{MARK} read error: $message\" }}",
        f"puts {{{MARK} read}}",
        "check_setup -verbose -no_input_delay -no_output_delay -unconstrained_endpoints",
        f"puts {{{MARK} checked}}",
    ]
    os.makedirs(os.path.dirname(script), exist_ok=True)
    with open(script, "w", encoding="utf-8") as handle:
        handle.write("\n".join(lines) + "\n")
    command = shlex.split(arguments.reader)
    program = shutil.which(command[0])
    if program is None:
        return None, [f"the reader {command[0]} is not installed"], log
    environment = {"PATH": "/usr/bin:/bin", "HOME": work, "LC_ALL": "C"}
    try:
        result = subprocess.run([program] + command[1:] + [script], capture_output=True, text=True,
                                timeout=SESSION_SECONDS, cwd=work, env=environment)
    except (OSError, subprocess.TimeoutExpired) as error:
        return None, [str(error)], log
    output = result.stdout + result.stderr
    with open(log, "w", encoding="utf-8") as handle:
        handle.write(output)
    return result.returncode, output.splitlines(), log


def check_sdc_alone(check, arguments, level):
    with concurrent.futures.ThreadPoolExecutor(max_workers=len(MODES)) as pool:
        sessions = {mode: pool.submit(read_alone, arguments, level, mode) for mode in MODES}
    for mode in MODES:
        name = f"{level}_{mode}.sdc"
        check.step(f"constraints {name} read alone")
        status, printed, log = sessions[mode].result()
        if status is None:
            check.fault(f"{name} was not read: {printed[0]}")
            continue
        markers = [f"{MARK} {word}" for word in ("reading", "read", "checked")]
        if status != 0 or any(marker not in printed for marker in markers):
            check.fault(f"{name} did not read back (exit {status}), see {log}")
            continue
        begin, end, checked = (printed.index(marker) for marker in markers)

        # Anything that the read prints is a fault, an unknown command first
        said = [line.strip() for line in printed[begin + 1:end] if line.strip()]
        for line in said[:5]:
            check.fault(f"{name} read back with: {line}")
        if not said:
            print("  read without a message", flush=True)

        # Every port must have its delay. The timer leaves out the clocks and
        # the inputs that case analysis holds.
        findings = [line for line in printed[end + 1:checked] if line.strip()]
        headers = 0
        for index, line in enumerate(findings):
            match = re.fullmatch(r"Warning: There (?:are|is) (\d+) (.*?)\.?", line.strip())
            if match:
                headers += 1
                names = []
                for other in findings[index + 1:]:
                    if not other.startswith("  "):
                        break
                    names.append(other.strip())
                check.fault(f"{name} has {match.group(1)} {match.group(2)}: {' '.join(names[:4])}")
            elif not line.startswith("  ") or not headers:
                check.fault(f"{name}: the port check printed {line.strip()!r}")
        if not findings:
            print("  every input and output but the clocks has its delay", flush=True)

        # Show the registers that the budgets count from
        text = read_text(check, os.path.join(arguments.dir, name)) or ""
        for clock, pin in re.findall(r"-clock (\S+) -reference_pin \[get_pins \{([^}]*)\}\]", text):
            print(f"  budgets on {clock} count from {pin}", flush=True)


def main():
    parser = argparse.ArgumentParser(description="Check the hand-off views of one level.")
    parser.add_argument("--level", required=True, help="top module and cell name")
    parser.add_argument("--dir", required=True, help="folder of the views and manifest.sha256")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the level")
    parser.add_argument("--libs", nargs="+", required=True, help="slow Liberty to read the constraints back with")
    parser.add_argument("--lefs", nargs="+", required=True, help="LEF files to read the constraints back with")
    parser.add_argument("--session", required=True, help="layout tool command that runs a Tcl script")
    parser.add_argument("--reader", required=True, help="timer command that reads the constraints alone")
    parser.add_argument("--work", required=True, help="folder for the read-back scripts and logs")
    parser.add_argument("--xor", action="store_true", help="require LEVEL_xor.txt with no difference")
    parser.add_argument("--spares", action="store_true", help="require LEVEL_spares.txt that ends in a pass")
    arguments = parser.parse_args()
    level = arguments.level
    folder = arguments.dir
    check = Check()
    reports = (["xor"] if arguments.xor else []) + (["spares"] if arguments.spares else [])

    listed = check_manifest(check, folder, level, reports)
    ports = read_netlist_ports(check, os.path.join(folder, f"{level}.v"), level)
    die_size = read_die_area(check, arguments.def_file)
    check_lef(check, os.path.join(folder, f"{level}.lef"), level, ports, die_size)
    for corner in CORNERS:
        check_liberty(check, os.path.join(folder, f"{level}_{corner}.lib"), level, corner, ports)
    for name in sorted(listed):
        if name.endswith(".spef"):
            check_spef(check, os.path.join(folder, name), level)
    check_gds(check, os.path.join(folder, f"{level}.gds"), level, die_size)
    check_database(check, arguments, os.path.join(folder, f"{level}.odb"), level, die_size)
    if arguments.xor:
        check_xor(check, os.path.join(folder, f"{level}_xor.txt"))
    if arguments.spares:
        check_spares(check, os.path.join(folder, f"{level}_spares.txt"), level)
    for mode in MODES:
        path = os.path.join(folder, f"{level}_{mode}.sdc")
        check.step(f"constraints {os.path.basename(path)}")
        check_sdc_ports(check, path, ports)
    check_sdc_alone(check, arguments, level)

    if check.faults:
        count = len(check.faults)
        print(f"HANDOFF FAIL {level} with {count} {'fault' if count == 1 else 'faults'}", flush=True)
        return 1
    print(f"HANDOFF PASS {level}", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
