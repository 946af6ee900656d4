#!/usr/bin/env python3
# BIST and scan results

import argparse
import json
import os
import re
import sys

MBIST_CYCLE_LIMIT = 12000

# Fail bit of each macro, as the register map gives them
MACRO_BITS = (
    (re.compile(r"^u_reference_store\.g_bank\[([01])\]\.g_macro\[([0-3])\]\."), "fakeram_256x128", 0),
    (re.compile(r"^u_original_store\.g_bank\[([01])\]\.g_macro\[([0-3])\]\."), "fakeram_256x64", 8),
    (re.compile(r"^u_prediction_store\.g_macro\[([0-3])\]\."), "fakeram_256x64", 16),
)

SCAN_OK = re.compile(r"^scan_shift: ok +chain (\d+) length (\d+)(, inverted)?$")
SCAN_FAIL = re.compile(r"^scan_shift: FAIL chain (\d+) (.*)$")
SCAN_PASS = re.compile(r"^scan_shift: PASS, (\d+) chains shifted$")
PATTERN = re.compile(r"^scan_pattern: chain (\d+) (in|out) ([0-9a-fA-FxXzZ]+)$")
SHIFT_CYCLES = re.compile(r"^scan_pattern: (\d+) shift cycles$")
FAULT = re.compile(r"^fault: (\S+) bit (\d+) address (-?\d+) stuck at (\d)$")
RESULT = re.compile(r"^mbist: result BIST_STATUS (\S+) BIST_FAIL (\S+) BIST_CYCLES (\S+) closed (\S+)$")


def macro_bit(instance):
    for pattern, kind, base in MACRO_BITS:
        match = pattern.match(instance + ".")
        if match:
            numbers = [int(group) for group in match.groups()]
            offset = 4 * numbers[0] + numbers[1] if len(numbers) == 2 else numbers[0]
            return base + offset, kind
    return None, None


def read_run(folder):
    # Return the log lines and the simulator's exit status, or a reason why they are missing
    log_path = os.path.join(folder, "sim.log")
    exit_path = os.path.join(folder, "sim.exit")
    if not os.path.exists(log_path):
        return None, None, f"no log {log_path}"
    lines = [line.rstrip("\n") for line in open(log_path, errors="replace")]
    if not os.path.exists(exit_path):
        return lines, None, f"no exit status {exit_path}"
    text = open(exit_path).read().strip()
    if not text.isdigit():
        return lines, None, f"unreadable exit status '{text}'"
    return lines, int(text), None


def exit_problem(status):
    if status == 124:
        return "the simulation timed out"
    if status != 0:
        return f"the simulation exited with {status}"
    return None


def judge_scan(folder, chains_path):
    print(f"results: scan shift from {folder}")
    problems = []
    chains = json.load(open(chains_path))["chains"]
    lines, status, missing = read_run(folder)
    if missing:
        problems.append(missing)
    if status is not None and exit_problem(status):
        problems.append(exit_problem(status))
    lines = lines or []

    measured = {}
    failed = {}
    patterns = {}
    shift_cycles = None
    passed_count = None
    for line in lines:
        if match := SCAN_OK.match(line):
            measured[int(match[1])] = (int(match[2]), bool(match[3]))
        elif match := SCAN_FAIL.match(line):
            failed[int(match[1])] = match[2]
        elif match := PATTERN.match(line):
            patterns[(int(match[1]), match[2])] = match[3].lower()
        elif match := SHIFT_CYCLES.match(line):
            shift_cycles = int(match[1])
        elif match := SCAN_PASS.match(line):
            passed_count = int(match[1])

    rows = []
    for index, chain in enumerate(chains):
        length = sum(1 for cell in chain["cells"] if cell["kind"] == "flop")
        lockups = sum(1 for cell in chain["cells"] if cell["kind"] == "lockup")
        inverted = chain.get("inversions", 0) % 2 == 1
        pattern_in = patterns.get((index, "in"))
        pattern_out = patterns.get((index, "out"))
        reasons = []
        if chain.get("fault"):
            reasons.append(f"trace: {chain['fault']}")
        if index in failed:
            reasons.append(failed[index])
        elif index not in measured:
            reasons.append("no result line")
        elif measured[index] != (length, inverted):
            reasons.append(f"length {measured[index][0]} against {length} traced")
        if pattern_in is None or pattern_out is None:
            reasons.append("no pattern line")
        elif re.search(r"[^0-9a-f]", pattern_in + pattern_out):
            reasons.append("unknown bits in the pattern")
        else:
            mask = (1 << (4 * len(pattern_in))) - 1 if inverted else 0
            if int(pattern_in, 16) ^ mask != int(pattern_out, 16):
                reasons.append("pattern out differs from pattern in")
        rows.append({
            "chain": index, "scan_in": chain.get("scan_in"), "scan_out": chain.get("scan_out"), "length": length,
            "lockups": lockups, "inverted": inverted,
            "cycles": measured[index][0] if index in measured else None,
            "in": pattern_in or "-", "out": pattern_out or "-", "reasons": reasons,
        })
        if reasons:
            problems.append(f"chain {index}: {'; '.join(reasons)}")

    if len(chains) != 16:
        problems.append(f"{len(chains)} chains traced, 16 expected")
    if shift_cycles is None:
        problems.append("no shift cycle count")
    if passed_count != len(chains):
        problems.append("the bench did not report every chain shifted")
    return rows, shift_cycles, problems


def judge_mbist(name, folder, instance):
    print(f"results: {name} from {folder}")
    problems = []
    lines, status, missing = read_run(folder)
    if missing:
        problems.append(missing)
    if status is not None and exit_problem(status):
        problems.append(exit_problem(status))
    lines = lines or []

    # Work out the expected fail bits
    expected_bit = None
    kind = None
    if instance != "none":
        expected_bit, kind = macro_bit(instance)
        if expected_bit is None:
            problems.append(f"{instance} is not a macro instance of the block")
    expected = 0 if expected_bit is None else 1 << expected_bit
    expected_status = 0x9 if instance != "none" else 0x1

    faults = [FAULT.match(line) for line in lines if line.startswith("fault:")]
    planted = [match for match in faults if match]
    if len(planted) != len(faults):
        problems.append("an unparsed fault line")
    if instance == "none" and planted:
        problems.append(f"a fault is planted in {planted[0][1]} in the clean run")
    if instance != "none":
        if len(planted) != 1:
            problems.append(f"{len(planted)} planted faults in the log, 1 expected")
        elif planted[0][1].split(".", 2)[-1] != instance:
            problems.append(f"the fault is planted in {planted[0][1]}, not in {instance}")

    results = [RESULT.match(line) for line in lines if line.startswith("mbist: result")]
    result_line = next((line for line in lines if line.startswith("mbist: result")), None)
    figures = None
    if len(results) != 1 or not results[0]:
        problems.append(f"{len(results)} parsed result lines, 1 expected")
    else:
        try:
            figures = {
                "status": int(results[0][1], 16), "fail": int(results[0][2], 16),
                "cycles": int(results[0][3]), "closed": int(results[0][4]),
            }
        except ValueError:
            problems.append(f"unknown value in '{result_line}'")
    if figures:
        if figures["status"] != expected_status:
            problems.append(f"BIST_STATUS {figures['status']:x}, expected {expected_status:x}")
        if figures["fail"] != expected:
            problems.append(f"BIST_FAIL {figures['fail']:05x}, expected {expected:05x}")
        if figures["cycles"] > MBIST_CYCLE_LIMIT or figures["closed"] > MBIST_CYCLE_LIMIT:
            problems.append(f"{figures['closed']} cycles, limit {MBIST_CYCLE_LIMIT}")
    for line in lines:
        if line.startswith("mbist: FAIL"):
            problems.append(line[len("mbist: "):])
    if not any(line.startswith("mbist: bench done") for line in lines):
        problems.append("the bench did not finish")

    return {
        "name": name, "instance": instance, "kind": kind, "expected": expected,
        "fault": planted[0].groups() if len(planted) == 1 else None, "figures": figures,
        "line": result_line, "problems": problems,
    }


def write_scan(path, netlist, rows, shift_cycles, problems):
    with open(path, "w") as out:
        out.write("Scan shift simulation of the final netlist\n\n")
        out.write(f"Netlist: {netlist}\n")
        out.write("Mode: test_mode and scan_en high, clk and ring_clk on one 100 MHz waveform, resets held low\n")
        out.write("Pattern: a 16-bit LFSR a chain (x^16 + x^14 + x^13 + x^11 + 1, seed ACE1 xor 1357 times the "
                  "chain), shifted into every chain at once\n")
        out.write(f"Shift cycles in the run: {shift_cycles if shift_cycles is not None else 'unknown'}\n")
        out.write("Columns: length in flops; cycles, the shift cycle at which the first pattern bit left "
                  "scan_out; in and out, the first 64 pattern bits at scan_in and scan_out, first bit leftmost\n\n")
        out.write(f"{'chain':>5}  {'scan_in':<12} {'scan_out':<13} {'length':>6} {'lockup':>6}  {'inverted':<8} "
                  f"{'cycles':>6}  {'result':<6} {'in':<16}  {'out':<16}\n")
        for row in rows:
            cycles = row["cycles"] if row["cycles"] is not None else "-"
            result = "FAIL" if row["reasons"] else "pass"
            out.write(f"{row['chain']:>5}  {row['scan_in']:<12} {row['scan_out']:<13} {row['length']:>6} "
                      f"{row['lockups']:>6}  {'yes' if row['inverted'] else 'no':<8} {cycles:>6}  {result:<6} "
                      f"{row['in']:<16}  {row['out']:<16}\n")
        out.write("\n")
        for problem in problems:
            out.write(f"FAIL {problem}\n")
        out.write(f"Verdict: {'FAIL' if problems else 'PASS'}\n")


def write_mbist(path, netlist, runs):
    with open(path, "w") as out:
        out.write("MBIST runs of the final netlist\n\n")
        out.write(f"Netlist: {netlist}\n")
        out.write("Each run releases both resets, writes 1 to CONTROL through the register ring, polls "
                  "BIST_STATUS until done and reads BIST_FAIL and BIST_CYCLES. Closed counts the clk cycles for "
                  "which desc_ready was low.\n\n")
        for run in runs:
            if run["fault"]:
                scope, bit, address, value = run["fault"]
                planted = f"{run['kind']} {run['instance']}, data bit {bit} of word {address} stuck at {value}"
            else:
                planted = "none"
            out.write(f"{run['name']}: {'FAIL' if run['problems'] else 'pass'}\n")
            out.write(f"  planted fault: {planted}\n")
            out.write(f"  expected BIST_FAIL {run['expected']:05x}\n")
            out.write(f"  {run['line'] or 'no result line'}\n")
            for problem in run["problems"]:
                out.write(f"  FAIL {problem}\n")
            out.write("\n")


def main():
    parser = argparse.ArgumentParser(description="judge the scan and MBIST runs and write their results")
    parser.add_argument("--output", required=True, help="folder for scan_shift.txt, mbist.txt and summary.txt")
    parser.add_argument("--netlist", required=True, help="netlist that the runs simulated")
    parser.add_argument("--scan", help="folder of the scan shift run")
    parser.add_argument("--chains", help="chain list traced from the same netlist")
    parser.add_argument("--mbist", nargs=3, action="append", default=[], metavar=("NAME", "FOLDER", "INSTANCE"),
                        help="an MBIST run and the macro instance of its planted fault, or none")
    args = parser.parse_args()
    if not args.scan and not args.mbist:
        parser.error("no run given")
    if args.scan and not args.chains:
        parser.error("--scan needs --chains")
    os.makedirs(args.output, exist_ok=True)

    summary = []
    failures = 0

    # Judge the scan run
    if args.scan:
        rows, shift_cycles, problems = judge_scan(args.scan, args.chains)
        write_scan(os.path.join(args.output, "scan_shift.txt"), args.netlist, rows, shift_cycles, problems)
        lengths = [row["length"] for row in rows]
        passed = sum(1 for row in rows if not row["reasons"])
        figures = (f"{passed} of {len(rows)} chains, lengths {min(lengths, default=0)} to {max(lengths, default=0)}, "
                   f"{shift_cycles if shift_cycles is not None else 'unknown'} shift cycles")
        summary.append(("scan_shift", problems, figures))

    # Judge the MBIST runs
    runs = [judge_mbist(name, folder, instance) for name, folder, instance in args.mbist]
    if runs:
        write_mbist(os.path.join(args.output, "mbist.txt"), args.netlist, runs)
    for run in runs:
        if run["figures"]:
            figures = (f"BIST_STATUS {run['figures']['status']:x}, BIST_FAIL {run['figures']['fail']:05x} "
                       f"(expected {run['expected']:05x}), BIST_CYCLES {run['figures']['cycles']}, "
                       f"west ports closed {run['figures']['closed']} cycles")
        else:
            figures = "no result"
        if run["instance"] != "none":
            figures += f", fault in {run['instance']}"
        summary.append((run["name"], run["problems"], figures))

    # Write one line a run
    with open(os.path.join(args.output, "summary.txt"), "w") as out:
        for name, problems, figures in summary:
            out.write(f"{name:<20} {'FAIL' if problems else 'PASS':<5} {figures}\n")
    for name, problems, figures in summary:
        print(f"results: {name} {'FAIL' if problems else 'PASS'}, {figures}")
        for problem in problems:
            print(f"results: FAIL {name}: {problem}")
        failures += bool(problems)
    if failures:
        print(f"results: FAIL, {failures} of {len(summary)} runs")
        return 1
    print(f"results: PASS, {len(summary)} runs, written to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
