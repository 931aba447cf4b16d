#!/usr/bin/env python3
# Memory BIST simulation of the top netlist

import argparse
import re
import subprocess
import sys
import time
from pathlib import Path

from verilator_build import build

# Stuck bits: partition instance, macro path inside its block as the RTL names it, word, bit, value, and the
# MBIST_STATUS fail bit that it must set
FAULTS = {
    "clean": None,
    "part2_bank1": ("u_part2", "g_bank[1].u_bank.u_bank.u_macro", 77, 5, 1, 9),
    "line3": ("", "u_window.g_line[3].u_line.u_macro", 44, 40, 0, 19),
    "overflow1": ("", "u_overflow.g_macro[1].u_bank.u_macro", 200, 127, 1, 24),
}

# A stuck bit with a clean result expected, which must fail
BAD_RUN = "part2_bank1_unexpected"


def log(message):
    print(f"bist_netlist: {message}", flush=True)


def fail(message):
    print(f"bist_netlist: FAIL: {message}", flush=True)
    sys.exit(1)


def macro_names(netlist):
    names = re.findall(r"^\s*(?:fakeram_256x128|fakeregfile_64x64)\s+(\\\S+ |\S+)\s*\(", netlist.read_text(), re.M)
    return [name[1:].rstrip() if name.startswith("\\") else name for name in names]


def fault_path(fault, netlists):
    # A flattened netlist keeps the hierarchy in the instance name, with / between levels
    part, path = fault[0], fault[1]
    for name in macro_names(netlists[1] if part else netlists[0]):
        if name.replace("/", ".") == path:
            path = name
            break
    return f"{part}.{path}" if part else path



def run(binary, folder, name, netlists, period_ns):
    fault = FAULTS["part2_bank1"] if name == BAD_RUN else FAULTS[name]
    expected = 0 if fault is None or name == BAD_RUN else 1 << fault[5]
    command = [str(binary), f"+period_ns={period_ns}", f"+fail_mask={expected:07x}"]
    if fault is not None:
        path = fault_path(fault, netlists)
        _, _, word, bit, value, _ = fault
        command += [f"+mem_fault={path}", f"+mem_fault_word={word}", f"+mem_fault_bit={bit}",
                    f"+mem_fault_value={value}"]
    run_log = folder / f"{name}.log"
    log(f"run {name}: " + ("no fault" if fault is None else f"bit {bit} of word {word} of {path} stuck at {value}")
        + f", expecting fail bits {expected:07x}")
    start = time.time()
    with run_log.open("w") as handle:
        handle.write(" ".join(command) + "\n")
        handle.flush()
        try:
            subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=1200)
        except subprocess.TimeoutExpired:
            fail(f"run {name} timed out, see {run_log}")
    seconds = time.time() - start
    text = run_log.read_text()
    for line in text.splitlines():
        if "bist_top_tb:" in line or "stuck at" in line or "ERROR" in line or "BIST " in line:
            print(f"  {line.strip()}", flush=True)

    # Require the named macro alone to be armed, and the bench's own verdict
    armed = re.findall(r"^(\S+): bit \d+ of word \d+ stuck at \d", text, re.M)
    results = re.findall(r"done (\S), fail bits (\S+)", text)
    problems = []
    if fault is None and armed:
        problems.append(f"faults armed in {armed}")
    if fault is not None and (len(armed) != 1 or not armed[0].endswith(path)):
        problems.append(f"macros armed for {path}: {armed or 'none'}")
    if "BIST PASS" not in text:
        problems.append("no BIST PASS")
    if "BIST FAIL" in text or "ERROR" in text:
        problems.append("the bench reports errors")
    done, fails = results[-1] if results else ("-", "-")
    return {"name": name, "expected": f"{expected:07x}", "done": done, "fails": fails, "armed": armed,
            "seconds": seconds, "problems": problems}


def main():
    parser = argparse.ArgumentParser(description="Run memory BIST through the TAP on the top and partition netlists")
    parser.add_argument("--stage", default="6_final", help="netlist stage under build/<block>/ (default 6_final)")
    parser.add_argument("--out", type=Path,
                        help="folder of the runs (default build/netsim/bist.<stage>, which holds the build)")
    parser.add_argument("--cells", type=Path, default=Path("build/netsim/cells.v"))
    parser.add_argument("--runs", nargs="+", default=list(FAULTS), choices=list(FAULTS) + [BAD_RUN])
    parser.add_argument("--period-ns", default="0.941")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    folder = args.out or Path(f"build/netsim/bist.{args.stage}")
    folder.mkdir(parents=True, exist_ok=True)
    started = time.time()

    netlists = [Path(f"build/pcl_top/{args.stage}.v"), Path(f"build/pcl_part/{args.stage}.v")]
    sources = [args.cells, Path("tb/models/ICGx1_ASAP7_75t_R.sv"), Path("tb/models/fakeram_256x128.sv"),
               Path("tb/models/fakeregfile_64x64.sv")] + netlists
    sources += [Path("tb/pcl_tb_pkg.sv"), Path("tb/pcl_tb_tap.sv"), Path("tb/netlist/bist_top_tb.sv")]
    for path in sources:
        if not path.is_file():
            fail(f"missing {path}")
    log(f"netlists {netlists[0]} and {netlists[1]} (four times)")
    build_folder = Path(f"build/netsim/bist.{args.stage}")
    build_folder.mkdir(parents=True, exist_ok=True)
    binary = build(sources, "bist_top_tb", build_folder, args.jobs, "bist_netlist", [Path("tb/pcl_top_ports.svh")])

    results = [run(binary, folder, name, netlists, args.period_ns) for name in args.runs]

    # Report
    report = folder / "bist.tsv"
    lines = ["run\texpected\tdone\tfail_bits\tseconds\tresult\tproblems"]
    print(f"\n{'run':<24} {'expected':>8} {'done':>4} {'fail bits':>9} {'seconds':>7}  result")
    failed = []
    for result in results:
        verdict = "FAIL" if result["problems"] else "pass"
        if result["problems"]:
            failed.append(result["name"])
        print(f"{result['name']:<24} {result['expected']:>8} {result['done']:>4} {result['fails']:>9} "
              f"{result['seconds']:>7.1f}  {verdict} {'; '.join(result['problems'])}")
        lines.append(f"{result['name']}\t{result['expected']}\t{result['done']}\t{result['fails']}\t"
                     f"{result['seconds']:.1f}\t{verdict}\t{'; '.join(result['problems'])}")
    report.write_text("\n".join(lines) + "\n")
    print()
    log(f"report {report}, {time.time() - started:.0f} s in all")
    if failed:
        print(f"BIST NETLIST FAIL: {args.stage} runs {' '.join(failed)}")
        sys.exit(1)
    print(f"BIST NETLIST PASS: {args.stage}, {len(results)} run(s)")


if __name__ == "__main__":
    main()
