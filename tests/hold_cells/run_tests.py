#!/usr/bin/env python3
# Hold cell count tests

import json
import subprocess
import sys
import tempfile
from pathlib import Path

TOOL = Path(__file__).resolve().parents[2] / "flow" / "hold_cells.py"
SCENES = ["slow", "fast", "shift_slow", "shift_fast"]

# Cells as name, master, x and y in DEF units
CELLS = [("hold1", "BUFx2_ASAP7_75t_L", 10000, 2700), ("hold2", "BUFx2_ASAP7_75t_L", 10540, 2700),
         ("hold3", "BUFx4_ASAP7_75t_L", 20000, 5400), ("eco_hold4", "BUFx2_ASAP7_75t_L", 30000, 8100)]
OTHER_CELLS = [("ram", "fakeram_256x64", "FIXED", 40000, 2160), ("flop", "SDFHx1_ASAP7_75t_L", "PLACED", 21000, 5400),
               ("reset_flop", "SDFHx1_ASAP7_75t_L", "PLACED", 31000, 8100)]

# Scan hops as scan input, capture, launch, leaves, length, chain cells, launch, capture, credit, slack, start and the
# nominal launch and capture
# The hop into flop/SI has a skew of 181.0 - 2.0 - 172.5 = 6.5 ps; the other has -1.0 ps and no cell.
HOPS = ["hop\tflop/SI\tflop\tother_flop\tQN\tleaf_1\tleaf_2\t3.240\t1\t172.50\t181.00\t-2.00\t17.25\tother_flop"
        "\t181.00\t184.00",
        "hop\treset_flop/SI\treset_flop\tflop\tQN\tleaf_1\tleaf_1\t1.080\t0\t170.00\t171.00\t-2.00\t15.10\tflop"
        "\t179.00\t179.00"]


def write_def(path, cells):
    lines = ["VERSION 5.8 ;", "DESIGN azurite_ame ;", "UNITS DISTANCE MICRONS 1000 ;",
             "DIEAREA ( 0 0 ) ( 60000 20000 ) ;", f"COMPONENTS {len(cells) + len(OTHER_CELLS)} ;"]
    for name, master, x, y in cells:
        lines.append(f"    - {name} {master} + SOURCE TIMING + PLACED ( {x} {y} ) N ;")
    for name, master, status, x, y in OTHER_CELLS:
        lines.append(f"    - {name} {master} + {status} ( {x} {y} ) N ;")
    lines += ["END COMPONENTS", "END DESIGN", ""]
    path.write_text("\n".join(lines))


def write_cell_file(path):
    # The chain hold1 to hold2 ends on a macro input; hold3 passes a logic gate to a scan input
    lines = ["design\tazurite_ame", "macro_inputs\t74", "scenes\t" + "\t".join(SCENES),
             "endpoint\tram/addr_in[0]\tmacro\tram\taddr_in[0]\tfakeram_256x64\tflop/QN\t40.10\t21.30\t45.00\t21.30",
             "endpoint\tflop/SI\tregister\tflop\tSI\tSDFHx1_ASAP7_75t_L\tother_flop/QN\t30.00\t17.25\t30.00\t17.25",
             "endpoint\treset_flop/D\tregister\treset_flop\tD\tSDFHx1_ASAP7_75t_L\tring_rst_n\tnone\tnone\t60.00\t12.00",
             "through\tgate/A\tflop/SI"]
    for name, master, x, y in CELLS:
        load = {"hold1": "ram/addr_in[0]", "hold2": "ram/addr_in[0]", "hold3": "through:gate/A",
                "eco_hold4": "reset_flop/D"}[name]
        lines.append(f"cell\t{name}\t{master}\t{x / 1000:.3f}\t{y / 1000:.3f}\t{load}")
    lines += HOPS
    lines.append(f"end\t{len(CELLS)}\t3\t{len(HOPS)}")
    path.write_text("\n".join(lines) + "\n")


def write_stage_lists(folder):
    paths = []
    for stage, names in (("cts", ["hold1"]), ("route", ["hold1", "hold2", "hold3"]),
                         ("eco", ["hold1", "hold2", "hold3", "eco_hold4"])):
        path = folder / f"{stage}.txt"
        path.write_text("\n".join(names + [f"end {len(names)}"]) + "\n")
        paths.append(path)
    return paths


def run(folder, def_path, cell_path, stage_paths):
    command = [sys.executable, str(TOOL), "--def", str(def_path), "--cells", str(cell_path),
               "--stage-lists", *map(str, stage_paths), "--out", str(folder / "out")]
    return subprocess.run(command, capture_output=True, text=True)


def main():
    failures = 0
    with tempfile.TemporaryDirectory() as name:
        folder = Path(name)
        def_path = folder / "good.def"
        cell_path = folder / "good.txt"
        write_def(def_path, CELLS)
        write_cell_file(cell_path)
        stage_paths = write_stage_lists(folder)

        # Pass on the good input
        result = run(folder, def_path, cell_path, stage_paths)
        print(f"hold_cells test: good input, exit {result.returncode}")
        summary = json.loads((folder / "out" / "hold_cells.json").read_text()) if result.returncode == 0 else {}
        expected = {"total": 4, "by_class": {"SRAM input": 2, "reset": 1, "scan input": 1, "data input": 0, "other": 0},
                    "by_stage": {"clock tree": 1, "routing": 2, "ECO": 1, "later": 0},
                    "sram_inputs": {"inputs": 74, "inputs_with_cells": 1, "cells_per_input": 0.03}}
        wrong = [key for key, value in expected.items() if summary.get(key) != value]
        scan = summary.get("by_class_scene", {}).get("scan input", {})
        if result.returncode != 0 or wrong or scan.get("every mode fast") != 1:
            print(result.stdout + result.stderr)
            print(f"hold_cells test: good input gave wrong figures for {wrong or 'the tied scan scene'}")
            failures += 1

        # Check the scan hops of the good input
        hops = summary.get("scan_hops", {})
        with_cells = hops.get("with_cells", {})
        without_cells = hops.get("without_cells", {})
        found = (with_cells.get("cells"), with_cells.get("by_skew", {}).get("5 to 10", {}).get("cells"),
                 with_cells.get("median_skew_ps"), with_cells.get("shared_leaf", {}).get("hops"),
                 without_cells.get("by_skew", {}).get("<= 0", {}).get("hops"),
                 without_cells.get("shared_leaf", {}).get("hops"), with_cells.get("median_nominal_skew_ps"),
                 without_cells.get("by_nominal_skew", {}).get("<= 0", {}).get("hops"))
        print(f"hold_cells test: good input, scan hops {found}")
        if found != (1, 1, 6.5, 0, 1, 1, 3.0, 1):
            print("hold_cells test: good input gave wrong scan hop figures, expected (1, 1, 6.5, 0, 1, 1, 3.0, 1)")
            failures += 1
        rows = (folder / "out" / "hold_cells.csv").read_text().splitlines() if result.returncode == 0 else []
        if not any(row.startswith("hold3,") and ",other_flop,172.50,181.00,-2.00,6.50,3.00,3.240,no" in row for row in rows):
            print("hold_cells test: the CSV does not describe the scan hop of hold3")
            failures += 1

        # Build the bad inputs
        cases = []
        cases.append(("missing stage list", def_path, cell_path, stage_paths[:2] + [folder / "absent.txt"]))
        cut = folder / "cut.txt"
        cut.write_text("\n".join(cell_path.read_text().splitlines()[:-2]) + "\n")
        cases.append(("cut per-cell file", def_path, cut, stage_paths))
        extra_def = folder / "extra.def"
        write_def(extra_def, CELLS + [("hold5", "BUFx2_ASAP7_75t_L", 50000, 2700)])
        cases.append(("DEF with a hold cell more", extra_def, cell_path, stage_paths))
        moved_def = folder / "moved.def"
        write_def(moved_def, CELLS[:-1] + [("eco_hold4", "BUFx2_ASAP7_75t_L", 30054, 8100)])
        cases.append(("DEF with a hold cell moved", moved_def, cell_path, stage_paths))
        unparsed = folder / "unparsed.txt"
        lines = cell_path.read_text().splitlines()
        unparsed.write_text("\n".join(lines[:4] + ["endpoint\tflop/D\tregister"] + lines[4:]) + "\n")
        cases.append(("unparsed line in the per-cell file", def_path, unparsed, stage_paths))
        bad_stage = folder / "bad_stage.txt"
        bad_stage.write_text("hold1\nbuffer7\nend 2\n")
        cases.append(("unparsed line in a stage list", def_path, cell_path, [bad_stage] + stage_paths[1:]))
        lost = folder / "lost.txt"
        lost.write_text(cell_path.read_text().replace("\tthrough:gate/A", "\tthrough:gate/B"))
        cases.append(("cell reaching an unlisted logic input", def_path, lost, stage_paths))
        no_hop = folder / "no_hop.txt"
        no_hop.write_text(cell_path.read_text().replace(HOPS[0] + "\n", "").replace("\t3\t2\n", "\t3\t1\n"))
        cases.append(("scan input cell with no scan hop line", def_path, no_hop, stage_paths))
        bad_time = folder / "bad_time.txt"
        bad_time.write_text(cell_path.read_text().replace("\t181.00\t", "\t181,00\t"))
        cases.append(("scan hop time that is no number", def_path, bad_time, stage_paths))
        untimed = folder / "untimed.txt"
        untimed.write_text(cell_path.read_text().replace("\t172.50\t181.00\t-2.00\t17.25\t", "\tnone\tnone\tnone\tnone\t"))
        cases.append(("scan input cell on an untimed hop", def_path, untimed, stage_paths))
        short_hop = folder / "short_hop.txt"
        short_hop.write_text(cell_path.read_text().replace("\t-2.00\t17.25\tother_flop", "\t-2.00\t17.25"))
        cases.append(("scan hop line with a field missing", def_path, short_hop, stage_paths))
        no_nominal = folder / "no_nominal.txt"
        no_nominal.write_text(cell_path.read_text().replace("\t179.00\t179.00", "\tnone\tnone"))
        cases.append(("scan hop with no arrivals without derates", def_path, no_nominal, stage_paths))

        # Fail on every bad input
        for case, case_def, case_cells, case_stages in cases:
            result = run(folder, case_def, case_cells, case_stages)
            errors = [line for line in result.stdout.splitlines() if line.startswith("hold_cells: error")]
            print(f"hold_cells test: {case}, exit {result.returncode}: {errors[0] if errors else 'no error line'}")
            if result.returncode != 1 or not errors:
                print(result.stdout + result.stderr)
                print(f"hold_cells test: {case} must fail with an error line")
                failures += 1

    print(f"hold_cells test: {'all passed' if failures == 0 else f'{failures} failed'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
