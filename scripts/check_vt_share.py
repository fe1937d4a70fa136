#!/usr/bin/env python3
# =============================================================================
# check_vt_share.py: threshold flavour share of each level
# =============================================================================

import collections
import pathlib
import re
import subprocess
import sys
import tempfile

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from scan_shift_tb import Failure, read_netlist  # noqa: E402

SLVT_LIMIT = 32.0
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
ASAP7 = re.compile(r"_ASAP7_75t_")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
NAMES = {"SL": "SLVT", "L": "LVT", "R": "RVT"}


def netlist_of(path, folder):
    if not path.endswith(".odb"):
        return path
    netlist = str(pathlib.Path(folder) / (pathlib.Path(path).stem + ".v"))
    script = pathlib.Path(folder) / "write.tcl"
    script.write_text(f"read_db {{{path}}}\nwrite_verilog {{{netlist}}}\n")
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", str(script)],
                            capture_output=True, text=True, timeout=600)
    if result.returncode != 0 or not pathlib.Path(netlist).is_file():
        raise Failure(f"write_verilog from {path} failed: {result.stdout[-400:]}{result.stderr[-400:]}")
    return netlist


def line(name, counts):
    total = sum(counts[flavour] for flavour in NAMES)
    if total == 0:
        return 0, 0.0, f"{name}: no standard cells"
    parts = ", ".join(f"{NAMES[flavour]} {counts[flavour]:,} ({100.0 * counts[flavour] / total:.1f}%)"
                      for flavour in ("SL", "L", "R"))
    return total, 100.0 * counts["SL"] / total, f"{name}: {total:,} cells, {parts}"


def main():
    if len(sys.argv) < 2:
        print("check_vt_share: FAIL usage: check_vt_share.py NETLIST_OR_ODB [...]")
        return 1
    failures = 0
    modules = {}
    try:
        with tempfile.TemporaryDirectory() as folder:
            for path in sys.argv[1:]:
                if not pathlib.Path(path).is_file():
                    raise Failure(f"{path} is not readable")
                modules.update(read_netlist(netlist_of(path, folder)))
    except (Failure, subprocess.TimeoutExpired, ValueError) as error:
        print(f"check_vt_share: FAIL {error}")
        return 1
    if not modules:
        print("check_vt_share: FAIL no module found")
        return 1

    # Own cells of each level
    own = {}
    children = {}
    macros = collections.Counter()
    for name, module in modules.items():
        counts = collections.Counter()
        children[name] = collections.Counter()
        for cell, instance, _ in module.instances:
            if cell in modules:
                children[name][cell] += 1
            elif PHYSICAL.match(cell):
                continue
            elif FLAVOUR.search(cell):
                counts[FLAVOUR.search(cell).group(1)] += 1
            elif ASAP7.search(cell):
                print(f"check_vt_share: FAIL {instance} is a {cell} of no known flavour")
                failures += 1
            else:
                macros[cell] += 1
        own[name] = counts

    # Flattened count of each top
    def flat(name):
        counts = collections.Counter(own[name])
        for child, copies in children[name].items():
            for flavour, count in flat(child).items():
                counts[flavour] += copies * count
        return counts

    instantiated = {child for name in children for child in children[name]}
    reports = [(name, own[name]) for name in modules]
    reports += [(f"{name} with its blocks", flat(name)) for name in modules
                if name not in instantiated and children[name]]
    for name, counts in reports:
        total, share, text = line(name, counts)
        if total == 0:
            print(f"check_vt_share: FAIL {text}")
            failures += 1
        elif share > SLVT_LIMIT:
            print(f"check_vt_share: FAIL {text}, SLVT over {SLVT_LIMIT:.0f}%")
            failures += 1
        else:
            print(f"check_vt_share: pass {text}")
    if macros:
        listed = ", ".join(f"{cell} x{count}" for cell, count in sorted(macros.items()))
        print(f"check_vt_share: not counted (macros): {listed}")
    if failures:
        print(f"check_vt_share: {failures} FAILED")
        return 1
    print(f"check_vt_share: SLVT share within {SLVT_LIMIT:.0f}% at every level")
    return 0


if __name__ == "__main__":
    sys.exit(main())
