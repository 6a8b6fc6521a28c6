"""Placed design for the layout checks"""

import re
import sys

from check_floorplan import box_of, read_def, read_lef, read_settings


class CannotRun(Exception):
    pass


def read_placed(def_path, lef_paths):
    """Components and masters of a DEF, every component placed and known"""
    masters = read_lef(lef_paths)
    if not masters:
        raise CannotRun(f"no master in {' '.join(lef_paths)}")

    # Name a missing section before the reader trips over it
    with open(def_path) as text:
        content = text.read()
    for pattern in (r"^UNITS DISTANCE MICRONS \d+", r"^DIEAREA ", r"^COMPONENTS \d+ ;", r"^END COMPONENTS",
                    r"^PINS \d+ ;", r"^END PINS", r"^NETS \d+ ;", r"^END NETS"):
        if not re.search(pattern, content, re.M):
            raise CannotRun(f"{def_path} has no line {pattern.lstrip('^')}")
    header = re.search(r"^COMPONENTS (\d+) ;", content, re.M)
    del content
    design = read_def(def_path)

    # Hold the parsed components to the count in the section header, because
    # the reader passes over an entry that it can't parse
    if int(header.group(1)) != len(design["components"]):
        raise CannotRun(f"{def_path} declares {header.group(1)} components, "
                        f"of which {len(design['components'])} are read as placed")

    unknown = sorted({entry["master"] for entry in design["components"].values() if entry["master"] not in masters})
    if unknown:
        raise CannotRun(f"masters without a LEF: {', '.join(unknown[:5])}")
    return design, masters


def is_macro(master):
    return master["class"] == "BLOCK"


def is_logic(master):
    """A standard cell with a signal pin, which leaves out fill, decap and tap cells"""
    return not is_macro(master) and any(pin["signal"] for pin in master["pins"])


def is_tap(name):
    return name.startswith("TAPCELL")


def area(master):
    width, height = master["size"]
    return width * height


def core_box(design, settings):
    die_x0, die_y0, die_x1, die_y1 = design["die"]
    return (die_x0 + settings["die_margin_x"], die_y0 + settings["die_margin_y"],
            die_x1 - settings["die_margin_x"], die_y1 - settings["die_margin_y"])


def run(name, main):
    """Exit with 0 on a pass, 1 on a miss and 2 when the check can't run"""
    try:
        status = main()
    except CannotRun as error:
        print(f"{name}: cannot run: {error}")
        print(f"{name}: FAIL, cannot run")
        sys.exit(2)
    except Exception as error:
        print(f"{name}: cannot run: {type(error).__name__}: {error}")
        print(f"{name}: FAIL, cannot run")
        sys.exit(2)
    sys.exit(status)

