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
        components += [(flop, "SDFHx1_ASAP7_75t_L", "PLACED", 30000, 3000) for flop in flops]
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
               "drc_violations": 0, "router_violations": 0}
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


def command(before, after, lef, extra=()):
    arguments = [sys.executable, str(TOOL), "--lef", str(lef)]
    for side, folder in (("before", before), ("after", after)):
        arguments += [f"--{side}-name", side.capitalize(), f"--{side}-build", str(folder),
                      f"--{side}-stage-root", ".", f"--{side}-signoff", "signoff/report.json",
                      f"--{side}-mbist", "signoff/mbist.json", f"--{side}-chains", "checks/chains.json",
                      f"--{side}-slvt-log", "checks/slvt.log"]
    return arguments + list(extra)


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
               "Timing-repair buffers", "22 (13 place, 9 CTS, 0 route)", "Hold cells", "28 (20 CTS, 6 route, 2 ECO)",
               "2 to 3 (50.00%)", "32.65 (16 of 49)", "+24.5", "1.900", ".. generated by flow/release_table.py"])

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
