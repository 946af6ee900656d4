#!/usr/bin/env python3
# Release table tests

import hashlib
import json
import os
import subprocess
import sys
import tempfile
from pathlib import Path

TOOL = Path(__file__).resolve().parents[2] / "flow" / "release_table.py"
CHAINS = 16

LEF = """VERSION 5.8 ;
PROPERTYDEFINITIONS
  MACRO width INTEGER ;
END PROPERTYDEFINITIONS
SITE core
  CLASS CORE ;
  SIZE 0.054 BY 0.270 ;
END core
MACRO SDFHx1_ASAP7_75t_L
  CLASS CORE ;
  SIZE 1.08 BY 0.27 ;
  PIN CLK
    DIRECTION INPUT ;
  END CLK
  PIN SI
    DIRECTION INPUT ;
  END SI
  PIN QN
    DIRECTION OUTPUT ;
  END QN
END SDFHx1_ASAP7_75t_L
MACRO BUFx2_ASAP7_75t_SL
  CLASS CORE ;
  SIZE 0.54 BY 0.27 ;
  PIN A
    DIRECTION INPUT ;
  END A
  PIN Y
    DIRECTION OUTPUT ;
  END Y
END BUFx2_ASAP7_75t_SL
MACRO TAPCELL_ASAP7_75t_L
  CLASS CORE ;
  SIZE 0.108 BY 0.27 ;
END TAPCELL_ASAP7_75t_L
MACRO FILLER_ASAP7_75t_L
  CLASS CORE ;
  SIZE 0.054 BY 0.27 ;
END FILLER_ASAP7_75t_L
MACRO ram
  CLASS BLOCK ;
  PROPERTY width 8 ;
  SIZE 10 BY 20 ;
END ram
END LIBRARY
"""


def layout(width_sites, rows, long_chain):
    # Route 16 chains of two flops and a buffer, one chain a flop longer
    components = [("ram_0", "ram", "FIXED", 5000, 5000), ("TAP_0", "TAPCELL_ASAP7_75t_L", "PLACED", 2160, 2160),
                  ("FILLER_0", "FILLER_ASAP7_75t_L", "PLACED", 2268, 2160)]
    nets = [("clk", [("PIN", "clk")])]
    for chain in range(CHAINS):
        flops = [f"flop_{chain}_{index}" for index in range(3 if chain == long_chain else 2)]
        components += [(flop, "SDFHx1_ASAP7_75t_L", "PLACED", 30000 + 2160 * index, 3000 + 270 * chain)
                       for index, flop in enumerate(flops)]
        components.append((f"buffer_{chain}", "BUFx2_ASAP7_75t_SL", "PLACED", 31000, 3000))
        nets[0][1].extend((flop, "CLK") for flop in flops)
        nets.append((f"scan_in[{chain}]", [("PIN", f"scan_in[{chain}]"), (flops[0], "SI")]))
        nets.append((f"to_buffer_{chain}", [(flops[0], "QN"), (f"buffer_{chain}", "A")]))
        nets.append((f"from_buffer_{chain}", [(f"buffer_{chain}", "Y"), (flops[1], "SI")]))
        for index in range(1, len(flops) - 1):
            nets.append((f"link_{chain}_{index}", [(flops[index], "QN"), (flops[index + 1], "SI")]))
        nets.append((f"scan_out[{chain}]", [(flops[-1], "QN"), ("PIN", f"scan_out[{chain}]")]))
    lines = ["VERSION 5.8 ;", "DESIGN azurite_ame ;", "UNITS DISTANCE MICRONS 1000 ;",
             f"DIEAREA ( 0 0 ) ( {2160 * 2 + width_sites * 54} {2160 * 2 + rows * 270} ) ;"]
    lines += [f"ROW ROW_{row} core 2160 {2160 + row * 270} N DO {width_sites} BY 1 STEP 54 0 ;" for row in range(rows)]
    lines.append(f"COMPONENTS {len(components)} ;")
    lines += [f"    - {name} {master} + SOURCE DIST + {status} ( {x} {y} ) N ;"
              for name, master, status, x, y in components]
    lines += ["END COMPONENTS", "PINS 0 ;", "END PINS", f"NETS {len(nets)} ;"]
    for name, pins in nets:
        escaped = name.replace("[", "\\[").replace("]", "\\]")
        lines.append(f"    - {escaped} " + " ".join(f"( {inst} {pin} )" for inst, pin in pins) + " + USE SIGNAL")
        lines.append("      + ROUTED M2 ( 1000 2000 ) ( 3000 * ) M3_M2 ;")
    lines += ["END NETS", "END DESIGN", ""]
    return "\n".join(lines)


def report(die, core, digest, placed):
    figures = {"die_width_um": die[0], "die_height_um": die[1], "core_width_um": core[0], "core_height_um": core[1],
               "utilisation_pct": 40.0, "wire_length_um": 1000.0, "placed_cells": placed, "power_mw": 10.0,
               "macro_power_mw": 7.5, "cell_area_um2": 41.5, "drc_violations": 0, "router_violations": 0}
    for mode in ("func", "mbist", "shift"):
        for corner in ("SS", "TT", "FF"):
            figures[f"setup_slack_{mode}_{corner}_ns"] = 0.0245
            figures[f"hold_slack_{mode}_{corner}_ns"] = 0.0119
    drops = [{"name": f"drop/{rail}", "status": "pass", "text": f"{value} % (at most 3), 13 mV at ram_0 (5, 5)"}
             for rail, value in (("VDD", 1.9), ("VSS", 1.8))]
    return {"verdict": "PASS", "release": True, "figures": figures, "checks": {"ir": {"items": drops}},
            "inputs": {"build/final/azurite_ame.def": digest}}


def build(folder, width_sites, rows, long_chain):
    # Write the stage files and reports of one build folder
    folder = Path(folder)
    for stage in ("floorplan", "place", "cts", "route", "eco", "final", "signoff", "checks"):
        (folder / stage).mkdir(parents=True)
    (folder / "floorplan" / "cell_area.rpt").write_text("cells 49 area_um2 40.0 macros 200.0\n")
    (folder / "place" / "place.log").write_text("[INFO RSZ-0038] Inserted 3 buffers in 2 nets.\n"
                                                "[INFO RSZ-0040] Inserted 10 buffers.\n")
    (folder / "cts" / "cts.log").write_text("[INFO RSZ-0027] Inserted 4 BUFx3_ASAP7_75t_SL input buffers.\n"
                                            "[INFO RSZ-0028] Inserted 5 BUFx3_ASAP7_75t_SL output buffers.\n"
                                            "[INFO RSZ-0032] Inserted 20 hold buffers.\n")
    (folder / "route" / "route.log").write_text("route: 7 gcell edges over their adjusted capacity\n"
                                                "[INFO RSZ-0032] Inserted 6 hold buffers.\n"
                                                "route: 2 gcell edges over their adjusted capacity after repair\n")
    (folder / "eco" / "eco.log").write_text("eco: round 1, flop_0_1/SI at 9.5 ps took a delay buffer\n"
                                            "eco: round 2, flop_3_1/SI at 14.1 ps took a delay buffer\n")
    text = layout(width_sites, rows, long_chain)
    (folder / "final" / "azurite_ame.def").write_text(text)
    digest = hashlib.sha256(text.encode()).hexdigest()
    die = (width_sites * 0.054 + 4.32, rows * 0.27 + 4.32)
    core = (width_sites * 0.054, rows * 0.27)
    placed = 2 * CHAINS + 1 + CHAINS
    (folder / "signoff" / "report.json").write_text(json.dumps(report(die, core, digest, placed)))
    (folder / "signoff" / "mbist.json").write_text(json.dumps(report(die, core, digest, placed)))
    chains = [{"cells": [{"name": f"flop_{chain}_{index}", "kind": "flop"}
                         for index in range(3 if chain == long_chain else 2)]} for chain in range(CHAINS)]
    (folder / "checks" / "chains.json").write_text(json.dumps({"chains": chains}))
    (folder / "checks" / "slvt.log").write_text(
        "slvt: build/final/azurite_ame.def\n"
        f"slvt: {placed} standard cells ({placed - CHAINS} LVT, 0 RVT, {CHAINS} SLVT), 2 tap, fill and decap cells "
        "left out, 1 macros and other instances left out\n"
        "slvt: PASS, SLVT share 32.65% within the limit of 28%\n")
    (folder / "checks" / "capture.log").write_text(
        "capture: ring_rst_n setup slow 6468.0 ps, hold fast -18.8 ps\n"
        "capture: setup slow WNS 4666.5 ps, hold fast WNS -18.8 ps, hold slow WNS -27.1 ps, "
        "1 hold endpoints below 0 at fast\n")
    (folder / "checks" / "hold_cells.json").write_text(json.dumps(hold_count(digest), indent=1))


def hold_count(digest):
    # Count 28 hold cells on the layout, as the hold cell count writes them
    by_class_stage = {"SRAM input": {"clock tree": 12, "routing": 2}, "scan input": {"clock tree": 6, "ECO": 2},
                      "data input": {"routing": 4}, "reset": {"clock tree": 2}, "other": {}}
    by_class = {name: sum(stages.values()) for name, stages in by_class_stage.items()}
    by_stage = {"clock tree": 20, "routing": 6, "ECO": 2}
    return {"def": "build/final/azurite_ame.def", "def_sha256": digest, "total": 28, "by_class": by_class,
            "by_stage": by_stage, "by_scene": {"func FF": 26, "shift FF": 2},
            "by_class_stage": by_class_stage, "by_class_scene": {}, "endpoints_by_class": {"SRAM input": 5},
            "sram_inputs": {"inputs": 8, "inputs_with_cells": 5, "cells_per_input": 1.75},
            "classes": list(by_class_stage)}


def command(before, after, lef, new_sides=("before", "after")):
    arguments = [sys.executable, str(TOOL), "--lef", str(lef)]
    for side, folder in (("before", before), ("after", after)):
        arguments += [f"--{side}-name", side.capitalize(), f"--{side}-build", str(folder),
                      f"--{side}-stage-root", ".", f"--{side}-signoff", "signoff/report.json",
                      f"--{side}-mbist", "signoff/mbist.json", f"--{side}-chains", "checks/chains.json",
                      f"--{side}-slvt-log", "checks/slvt.log"]
        if side in new_sides:
            arguments += [f"--{side}-capture-log", "checks/capture.log", f"--{side}-hold-cells",
                          "checks/hold_cells.json"]
    return arguments


def edit(path, old, new):
    text = Path(path).read_text()
    if old not in text:
        raise SystemExit(f"release_table_tests: error: '{old}' is not in {path}")
    Path(path).write_text(text.replace(old, new, 1))


def main():
    passed = 0
    failed = 0

    def judge(name, result, status, expected):
        nonlocal passed, failed
        output = result.stdout + result.stderr
        if (result.returncode == 0) == (status == 0) and all(text in output for text in expected):
            print(f"release_table_tests: PASS {name}")
            passed += 1
        else:
            print(f"release_table_tests: FAIL {name}: exit {result.returncode}, expected {status} and {expected}")
            print(output[-2000:])
            failed += 1

    # Damage one copy of the after release at a time
    cases = [
        ("missing sign-off report", lambda b: os.remove(b / "signoff" / "report.json"),
         ["release_table: error: cannot read", "signoff/report.json"]),
        ("missing mbist report", lambda b: os.remove(b / "signoff" / "mbist.json"), ["signoff/mbist.json"]),
        ("missing eco stage", lambda b: os.rename(b / "eco", b / "eco_old"), ["no stage folder eco"]),
        ("missing figure", lambda b: edit(b / "signoff" / "report.json", '"hold_slack_shift_FF_ns"', '"other"'),
         ["has no figure hold_slack_shift_FF_ns"]),
        ("missing rail", lambda b: edit(b / "signoff" / "mbist.json", '"drop/VSS"', '"drop/VCC"'),
         ["has no item drop/VSS"]),
        ("unread drop", lambda b: edit(b / "signoff" / "report.json", '"1.9 % (at', '"high (at'),
         ["cannot read the drop of VDD"]),
        ("unread repair line", lambda b: edit(b / "cts" / "cts.log", "Inserted 4 BUF", "Inserted four BUF"),
         ["cts.log: cannot read"]),
        ("no overflow after repair", lambda b: edit(b / "route" / "route.log", " after repair", ""),
         ["route.log has no line 'route: N ... after repair'"]),
        ("unread delay buffer", lambda b: edit(b / "eco" / "eco.log", "at 9.5 ps", "at some ps"),
         ["eco.log: cannot read"]),
        ("unread cell area", lambda b: edit(b / "floorplan" / "cell_area.rpt", "area_um2", "area"),
         ["expected one line 'cells N area_um2 A macros M'"]),
        ("layout cut short", lambda b: edit(b / "final" / "azurite_ame.def", "END NETS\nEND DESIGN\n", ""),
         ["is cut short"]),
        ("report of another layout", lambda b: edit(b / "final" / "azurite_ame.def", "( 3000 * )", "( 3001 * )"),
         ["was not made from"]),
        ("unknown master", lambda b: edit(b / "final" / "azurite_ame.def", "BUFx2_ASAP7_75t_SL", "BUFx9_ASAP7_75t_SL"),
         ["master BUFx9_ASAP7_75t_SL of buffer_0 is in none of the LEF files"]),
        ("cut chain", lambda b: edit(b / "final" / "azurite_ame.def", "( buffer_5 Y ) ( flop_5_1 SI )",
                                     "( buffer_5 Y )"), ["chain 5:"]),
        ("chain list of another layout", lambda b: edit(b / "checks" / "chains.json", '"flop_0_1", "kind": "flop"',
                                                         '"flop_0_1", "kind": "lockup"'), ["lists chain lengths"]),
        ("SLVT count of another layout", lambda b: edit(b / "checks" / "slvt.log", "0 RVT, 16 SLVT", "0 RVT, 17 SLVT"),
         ["counts 17 SLVT"]),
        ("missing cell area", lambda b: edit(b / "signoff" / "report.json", '"cell_area_um2"', '"other"'),
         ["has no figure cell_area_um2"]),
        ("missing macro power", lambda b: edit(b / "signoff" / "report.json", '"macro_power_mw"', '"other"'),
         ["has no figure macro_power_mw"]),
        ("chain cell not in the layout", lambda b: edit(b / "checks" / "chains.json", '"flop_4_1"', '"flop_4_9"'),
         ["cell flop_4_9 of chain 4 is not placed"]),
        ("missing capture log", lambda b: os.remove(b / "checks" / "capture.log"), ["checks/capture.log"]),
        ("unread capture line", lambda b: edit(b / "checks" / "capture.log", "hold slow WNS -27.1",
                                               "hold slow WNS n/a"),
         ["capture.log: expected one line 'capture: setup slow WNS"]),
        ("two capture lines", lambda b: edit(b / "checks" / "capture.log", "ps\ncapture: setup",
                                             "ps\ncapture: setup slow WNS 1.0 ps\ncapture: setup"),
         ["found 2"]),
        ("missing hold cell count", lambda b: os.remove(b / "checks" / "hold_cells.json"), ["checks/hold_cells.json"]),
        ("hold cell count cut short", lambda b: edit(b / "checks" / "hold_cells.json", '"classes"', '"class'),
         ["hold_cells.json is not JSON"]),
        ("hold cell count without a key", lambda b: edit(b / "checks" / "hold_cells.json", '"by_stage"', '"stages"'),
         ["has no 'by_stage'"]),
        ("hold cell count of another layout", lambda b: edit(b / "checks" / "hold_cells.json", '"def_sha256": "',
                                                             '"def_sha256": "0'),
         ["counts the DEF with SHA-256 0"]),
        ("hold cell total not adding up", lambda b: edit(b / "checks" / "hold_cells.json", '"total": 28',
                                                         '"total": 29'),
         ["'by_class' adds up to 28, not to the total of 29"]),
        ("hold cell stages not adding up", lambda b: edit(b / "checks" / "hold_cells.json", '"routing": 6',
                                                          '"routing": 7'),
         ["'by_stage' adds up to 29"]),
        ("hold cell class stages not adding up", lambda b: edit(b / "checks" / "hold_cells.json", '"ECO": 2\n  }',
                                                                '"ECO": 3\n  }'),
         ["the stages of class 'scan input' add up to 9"]),
    ]

    with tempfile.TemporaryDirectory() as folder:
        folder = Path(folder)
        lef = folder / "cells.lef"
        lef.write_text(LEF)
        before = folder / "before"
        build(before, 800, 100, 15)

        # Compare two good releases
        print("release_table_tests: good releases")
        after = folder / "good"
        build(after, 700, 90, 3)
        result = subprocess.run(command(before, after, lef), capture_output=True, text=True)
        judge("good releases", result, 0,
              ["Die area (um2)", "1,166 (43.200 x 27.000)", "Starting utilization (%)", "20.58",
               "Timing-repair buffers", "22 (13 place, 9 CTS, 0 route)",
               "Hold cells, from the stage logs", "28 (20 CTS, 6 route, 2 ECO)",
               "Hold cells on the final DEF", "28 (20 clock tree, 6 routing, 2 ECO)",
               "Hold cells, SRAM input", "14 (12 clock tree, 2 routing)", "Hold cells, other", "none",
               "1.75 (5 of 8 inputs with cells)", "Standard cell area, sign-off (um2)", "Scan wire length (um)", "37 ",
               "Capture hold slack, FF (ps)", "-18.8", "Capture setup slack, SS (ps)", "+4666.5",
               "Capture hold endpoints below 0 at FF", "Standard cell power, func (mW)", "2.50",
               "counted twice", "2 to 3 (50.00%)", "32.65 (16 of 49)", "+24.5", "1.900",
               ".. generated by flow/release_table.py"])

        # Leave out the new inputs, on one side and then on both
        print("release_table_tests: new inputs on the after release only")
        result = subprocess.run(command(before, after, lef, ("after",)), capture_output=True, text=True)
        judge("new inputs on the after release only", result, 0,
              ["Hold cells on the final DEF", "not given", "Capture hold slack, SS (ps)"])
        print("release_table_tests: no new inputs")
        result = subprocess.run(command(before, after, lef, ()), capture_output=True, text=True)
        judge("no new inputs", result, 0, ["Hold cells  ", "28 (20 CTS, 6 route, 2 ECO)", "Scan wire length (um)"])
        if "Capture" in result.stdout or "final DEF  " in result.stdout:
            print("release_table_tests: FAIL no new inputs: the table shows rows of inputs that were not given")
            failed += 1

        for index, (name, damage, expected) in enumerate(cases):
            print(f"release_table_tests: {name}")
            after = folder / f"case_{index}"
            build(after, 700, 90, 3)
            damage(after)
            result = subprocess.run(command(before, after, lef), capture_output=True, text=True)
            judge(name, result, 1, ["release_table: error:"] + expected)

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
