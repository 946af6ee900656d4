#!/usr/bin/env python3
"""Floorplan check tests"""

import argparse
import re
import subprocess
import sys
import tempfile
from pathlib import Path

CHECK = Path(__file__).resolve().parents[2] / "scripts" / "check_floorplan.py"


def run_check(def_path, arguments, settings=()):
    command = [sys.executable, str(CHECK), "--def", str(def_path), "--config", *arguments.config, *settings,
               "--cell-area", arguments.cell_area, "--lef", *arguments.lef]
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout


def move_macro(text, store, dx, dy, orientation=None):
    pattern = re.compile(r"(- \S*" + store + r"\S* fakeram_\S+ \+ (?:FIXED|FIRM|PLACED) \( )(-?\d+) (-?\d+)( \) )(\S+)")
    match = pattern.search(text)
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    x = int(match.group(2)) + int(dx * dbu)
    y = int(match.group(3)) + int(dy * dbu)
    new = f"{match.group(1)}{x} {y}{match.group(4)}{orientation or match.group(5)}"
    return text[:match.start()] + new + text[match.end():]


def main():
    parser = argparse.ArgumentParser(description="Run the floorplan check on the placed design and on damaged copies.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--config", nargs="+", required=True)
    parser.add_argument("--wrong-utilization", type=float, required=True,
                        help="a starting utilization that the layout must fail, the other releases' figure")
    parser.add_argument("--cell-area", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    arguments = parser.parse_args()
    text = Path(arguments.def_path).read_text()

    cases = [
        ("moved reference macro", lambda t: move_macro(t, "u_reference_store", -5.0, -4.0), "FAIL macros flush"),
        ("mirrored original macro", lambda t: move_macro(t, "u_original_store", 0.0, 0.0, "FS"), "FAIL macro orientation"),
        ("prediction macro into its neighbour's halo", lambda t: move_macro(t, "u_prediction_store", 0.0, -2.0), "FAIL macro halos"),
    ]
    passed = 0
    failed = 0

    def judge(name, status, output, expected):
        nonlocal passed, failed
        if status != 0 and expected in output:
            print(f"  caught: {expected}")
            passed += 1
        else:
            print(f"  missed: expected '{expected}', check exited {status}")
            failed += 1

    with tempfile.TemporaryDirectory() as folder:
        for name, damage, expected in cases:
            print(f"test {name}")
            path = Path(folder) / "damaged.def"
            path.write_text(damage(text))
            status, output = run_check(path, arguments)
            judge(name, status, output, expected)

        # The undamaged layout against the starting utilization of the other releases
        print(f"test starting utilization of {arguments.wrong_utilization:g}%")
        wrong = Path(folder) / "wrong_utilization.mk"
        wrong.write_text(f"export CORE_UTILIZATION = {arguments.wrong_utilization:g}\n")
        status, output = run_check(arguments.def_path, arguments, [str(wrong)])
        judge("wrong utilization", status, output, "FAIL utilization")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
