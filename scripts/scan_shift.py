#!/usr/bin/env python3
# Scan shift simulation of a netlist

import argparse
import csv
import re
import subprocess
import sys
import time
from pathlib import Path

from verilator_build import build

VIEW_COLUMNS = ["chain", "position", "instance", "master", "clock", "kind", "scan_pin", "out_pin", "invert", "length"]
CHAINS = {"pcl_part": 8, "pcl_top": 32}
BENCH = {"pcl_part": "scan_part_tb", "pcl_top": "scan_top_tb"}

# Shift this many cycles past the longest chain. A delay counts only when at least MIN_COMPARED bits agree.
FLUSH_CYCLES = 320
MIN_COMPARED = 256


def log(message):
    print(f"scan_shift: {message}", flush=True)


def fail(message):
    print(f"scan_shift: FAIL: {message}", flush=True)
    sys.exit(1)


def read_view(path, chains):
    if not path.is_file():
        fail(f"no chain view {path}")
    rows = {}
    with path.open() as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header != VIEW_COLUMNS:
            fail(f"{path}: header {header}, expected {VIEW_COLUMNS}")
        for number, fields in enumerate(reader, start=2):
            if len(fields) != len(VIEW_COLUMNS):
                fail(f"{path}:{number}: {len(fields)} fields, expected {len(VIEW_COLUMNS)}")
            row = dict(zip(VIEW_COLUMNS, fields))
            try:
                for key in ("chain", "position", "invert", "length"):
                    row[key] = int(row[key])
            except ValueError:
                fail(f"{path}:{number}: a number field cannot be read: {fields}")
            if row["kind"] not in ("flop", "lockup", "segment") or row["invert"] not in (0, 1) or row["length"] < 0:
                fail(f"{path}:{number}: unexpected kind, invert or length: {fields}")
            rows.setdefault(row["chain"], []).append(row)

    # Sum each chain and check that its positions run from 0 without a gap
    view = {}
    if sorted(rows) != list(range(chains)):
        fail(f"{path}: chains {sorted(rows)}, expected 0 to {chains - 1}")
    for chain, elements in rows.items():
        elements.sort(key=lambda row: row["position"])
        positions = [row["position"] for row in elements]
        if positions != list(range(len(elements))):
            fail(f"{path}: chain {chain} positions are not 0 to {len(elements) - 1}")
        view[chain] = {
            "length": sum(row["length"] for row in elements),
            "parity": sum(row["invert"] for row in elements) % 2,
            "lockups": sum(1 for row in elements if row["kind"] == "lockup"),
            "segments": sum(1 for row in elements if row["kind"] == "segment"),
            "elements": elements,
        }
    return view


def verilog_name(name):
    return name[1:].rstrip() if name.startswith("\\") else name


def view_name(name):
    # The view escapes brackets as the database does
    return name.replace("\\", "")


def element(view, place, kind):
    chain, position = (int(part) for part in place.split(":"))
    if chain not in view or not 0 <= position < len(view[chain]["elements"]):
        fail(f"no element {place} in the chain view")
    row = view[chain]["elements"][position]
    if row["kind"] != kind:
        fail(f"element {place} is a {row['kind']}, not a {kind}")
    return row


def drop_view_row(source, target, row):
    lines = source.read_text().splitlines(keepends=True)
    key = [str(row["chain"]), str(row["position"]), row["instance"]]
    kept = [line for line in lines if line.split("\t")[:3] != key]
    if len(kept) != len(lines) - 1:
        fail(f"{source}: row {row['chain']}:{row['position']} not found once")

    # Renumber the later positions of that chain
    for index, line in enumerate(kept):
        fields = line.split("\t")
        if index > 0 and fields[0] == str(row["chain"]) and int(fields[1]) > row["position"]:
            fields[1] = str(int(fields[1]) - 1)
            kept[index] = "\t".join(fields)
    target.parent.mkdir(parents=True, exist_ok=True)
    target.write_text("".join(kept))
    log(f"{target}: flop {row['instance']} at {row['chain']}:{row['position']} left out of the view")


def swap_scan_inputs(source, target, first, second):
    text = source.read_text()
    found = {}
    for match in re.finditer(r"^\s*(SDFH\w+)\s+(\\\S+ |\S+)\s*\((.*?)\);", text, re.M | re.S):
        name = verilog_name(match.group(2))
        if name in (first, second):
            pin = re.search(r"\.SI\(\s*(\\\S+ |[^\s()]+)\s*\)", match.group(3))
            if pin is None:
                fail(f"{source}: instance {name} has no SI connection")
            found[name] = (match.start(3) + pin.start(1), match.start(3) + pin.end(1), pin.group(1))
    if set(found) != {first, second}:
        fail(f"{source}: scan flops {first} and {second} not both found")

    # Swap the two nets, the later one first so that the earlier offsets stay valid
    spans = sorted(found.values(), reverse=True)
    nets = {found[first][2]: found[second][2], found[second][2]: found[first][2]}
    for start, end, net in spans:
        text = text[:start] + nets[net] + text[end:]
    target.parent.mkdir(parents=True, exist_ok=True)
    target.write_text(text)
    log(f"{target}: SI of {first} ({found[first][2].strip()}) and {second} ({found[second][2].strip()}) swapped")


def bypass_lockup(source, target, name):
    text = source.read_text()
    pattern = r"^\s*(DLL\w+)\s+\\?" + re.escape(name) + r"\s*\((.*?)\);"
    matches = list(re.finditer(pattern, text, re.M | re.S))
    if len(matches) != 1:
        fail(f"{source}: lockup latch {name} found {len(matches)} times")
    match = matches[0]
    pins = dict(re.findall(r"\.(\w+)\(\s*(\\\S+ |[^\s()]+)\s*\)", match.group(2)))
    if "D" not in pins or "Q" not in pins:
        fail(f"{source}: lockup latch {name} has no D or Q connection")
    buffer = f" BUFx2_ASAP7_75t_R {name} (.A({pins['D']}), .Y({pins['Q']}));"
    target.parent.mkdir(parents=True, exist_ok=True)
    target.write_text(text[:match.start()] + buffer + text[match.end():])
    log(f"{target}: lockup latch {name} ({match.group(1)}) replaced by a buffer")




def run(binary, folder, name, cycles, skew_ps, seed):
    trace = folder / f"{name}.trace"
    run_log = folder / f"{name}.log"
    command = [str(binary), f"+cycles={cycles}", f"+trace={trace}", f"+seed={seed}", f"+verilator+seed+{seed}",
               "+verilator+rand+reset+2"]
    if skew_ps is not None:
        command.append(f"+skew_ps={skew_ps}")
    log(f"run {name}: {cycles} shift cycles" + ("" if skew_ps is None else f", pclk {skew_ps:+d} ps from clk"))
    start = time.time()
    with run_log.open("w") as handle:
        handle.write(" ".join(command) + "\n")
        handle.flush()
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=1200)
        except subprocess.TimeoutExpired:
            fail(f"run {name} timed out, see {run_log}")
    text = run_log.read_text()
    if result.returncode != 0 or " done at " not in text or "TAP errors" in text:
        subprocess.run(["tail", "-20", str(run_log)])
        fail(f"run {name} did not finish cleanly, see {run_log}")
    log(f"run {name} finished in {time.time() - start:.1f} s")
    return read_trace(trace, cycles)


def read_trace(path, cycles):
    inputs = []
    outputs = []
    for number, line in enumerate(path.read_text().splitlines(), start=1):
        fields = line.split()
        if len(fields) != 2 or not all(re.fullmatch(r"[0-9a-fA-F]+", field) for field in fields):
            fail(f"{path}:{number}: unknown or unreadable value: {line!r}")
        inputs.append(int(fields[0], 16))
        outputs.append(int(fields[1], 16))
    if len(inputs) != cycles:
        fail(f"{path}: {len(inputs)} cycles, expected {cycles}")
    return inputs, outputs


def bit_stream(values, bit):
    stream = 0
    for cycle, value in enumerate(values):
        stream |= ((value >> bit) & 1) << cycle
    return stream


def find_delay(source, sink, cycles):
    # Return every (delay, parity) for which sink[t] == source[t - delay] ^ parity over the compared cycles
    found = []
    for delay in range(0, cycles - MIN_COMPARED + 1):
        width = cycles - delay
        mask = (1 << width) - 1
        difference = (sink >> delay) ^ (source & mask)
        if difference == 0:
            found.append((delay, 0))
        elif difference == mask:
            found.append((delay, 1))
    return found


def check_run(view, inputs, outputs, chains, cycles):
    results = {}
    sources = [bit_stream(inputs, chain) for chain in range(chains)]
    for chain in range(chains):
        sink = bit_stream(outputs, chain)
        expected = view[chain]
        matches = find_delay(sources[chain], sink, cycles)
        row = {"length": None, "parity": None, "source": chain, "note": ""}
        if len(matches) == 1:
            row["length"], row["parity"] = matches[0]
        elif len(matches) > 1:
            row["note"] = f"ambiguous delays {matches[:4]}"
        else:
            # Look for the pattern of another chain, to name a crossed or cut chain
            for other in range(chains):
                if other == chain:
                    continue
                crossed = find_delay(sources[other], sink, cycles)
                if len(crossed) == 1:
                    row["source"] = other
                    row["length"], row["parity"] = crossed[0]
                    row["note"] = f"returns scan_in[{other}]"
                    break
            else:
                ones = bin(sink).count("1")
                row["note"] = f"pattern not found ({ones} ones in {cycles} cycles)"
        row["pass"] = (row["source"] == chain and row["length"] == expected["length"]
                       and row["parity"] == expected["parity"])
        results[chain] = row
    return results


def main():
    parser = argparse.ArgumentParser(description="Shift a pseudo-random pattern through every scan chain of a netlist")
    parser.add_argument("block", choices=sorted(CHAINS))
    parser.add_argument("--stage", default="6_final", help="netlist stage under build/<block>/ (default 6_final)")
    parser.add_argument("--view", type=Path, help="chain view (default build/<block>/scan_chains.tsv)")
    parser.add_argument("--out", type=Path,
                        help="folder of the runs (default build/netsim/<block>.<stage>, which holds the build)")
    parser.add_argument("--cells", type=Path, default=Path("build/netsim/cells.v"))
    parser.add_argument("--swap-si", nargs=2, metavar="CHAIN:POSITION",
                        help="swap the SI nets of two scan flops of the block in a copy of its netlist")
    parser.add_argument("--drop-flop", metavar="CHAIN:POSITION", help="leave one flop out of a copy of the view")
    parser.add_argument("--bypass-lockup", metavar="CLOCK",
                        help="replace the first lockup latch on this clock by a buffer in a copy of the netlist")
    parser.add_argument("--skew", type=int, nargs="+", default=[150, -150], help="pclk skew after clk in ps (top only)")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    block = args.block
    chains = CHAINS[block]
    view_path = args.view or Path(f"build/{block}/scan_chains.tsv")
    folder = args.out or Path(f"build/netsim/{block}.{args.stage}")
    folder.mkdir(parents=True, exist_ok=True)
    started = time.time()

    # Chain view, or a copy with one flop left out
    view = read_view(view_path, chains)
    if args.drop_flop:
        changed_view = folder / "scan_chains.tsv"
        drop_view_row(view_path, changed_view, element(view, args.drop_flop, "flop"))
        view_path = changed_view
        view = read_view(view_path, chains)
    longest = max(chain["length"] for chain in view.values())
    log(f"{view_path}: {chains} chains, {sum(chain['length'] for chain in view.values())} flops, "
        f"lengths {min(chain['length'] for chain in view.values())} to {longest}")

    # Netlists, the partition's as module pcl_part under the top
    netlist = Path(f"build/{block}/{args.stage}.v")
    netlists = [netlist]
    if block == "pcl_top":
        netlists.append(Path(f"build/pcl_part/{args.stage}.v"))
    for path in netlists + [args.cells]:
        if not path.is_file():
            fail(f"missing {path}")

    # Edit a copy of the block's netlist for a bad input, built in the folder of the runs
    build_folder = Path(f"build/netsim/{block}.{args.stage}")
    if args.swap_si:
        changed = folder / f"{block}.{args.stage}.v"
        first, second = (view_name(element(view, place, "flop")["instance"]) for place in args.swap_si)
        swap_scan_inputs(netlist, changed, first, second)
        netlists[0] = changed
        build_folder = folder
    if args.bypass_lockup:
        changed = folder / f"{block}.{args.stage}.v"
        lockups = [row for chain in sorted(view) for row in view[chain]["elements"]
                   if row["kind"] == "lockup" and row["clock"] == args.bypass_lockup]
        if not lockups:
            fail(f"{view_path}: no lockup latch on {args.bypass_lockup}")
        log(f"lockup latch {lockups[0]['instance']} at {lockups[0]['chain']}:{lockups[0]['position']} to be bypassed")
        bypass_lockup(netlist, changed, view_name(lockups[0]["instance"]))
        netlists[0] = changed
        build_folder = folder

    # Count the scan flops of the netlists, the partition's four times at the top
    counts = [len(re.findall(r"^\s*SDFH\w+\s", path.read_text(), re.M)) for path in netlists]
    scan_flops = counts[0] + (4 * counts[1] if block == "pcl_top" else 0)
    view_flops = sum(chain["length"] for chain in view.values())
    log(f"scan flip-flops: {' + 4 x '.join(f'{count} in {path}' for count, path in zip(counts, netlists))} "
        f"= {scan_flops}, {view_flops} in the view")

    # Build and run the bench
    sources = [args.cells, Path("tb/models/ICGx1_ASAP7_75t_R.sv"), Path("tb/models/fakeram_256x128.sv")]
    if block == "pcl_top":
        sources += [Path("tb/models/fakeregfile_64x64.sv"), Path("tb/pcl_tb_pkg.sv"), Path("tb/pcl_tb_tap.sv")]
    sources += netlists + [Path(f"tb/netlist/{BENCH[block]}.sv")]
    build_folder.mkdir(parents=True, exist_ok=True)
    binary = build(sources, BENCH[block], build_folder, args.jobs, "scan_shift", [Path("tb/pcl_top_ports.svh")])
    cycles = longest + FLUSH_CYCLES
    skews = args.skew if block == "pcl_top" else [None]
    runs = {}
    for skew in skews:
        name = "shift" if skew is None else f"shift_skew{skew:+d}"
        inputs, outputs = run(binary, folder, name, cycles, skew, args.seed)
        runs[name] = check_run(view, inputs, outputs, chains, cycles)

    # Report every chain
    report = folder / "scan_shift.tsv"
    failed = set()
    lines = ["run\tchain\tview_length\tview_parity\tlockups\tsegments\tmeasured_length\tmeasured_parity\tresult\tnote"]
    print(f"\n{'run':<18} {'chain':>5} {'length':>7} {'parity':>6} {'lockups':>7} {'measured':>8} {'parity':>6}"
          "  result")
    for name, results in runs.items():
        for chain in range(chains):
            row = results[chain]
            expected = view[chain]
            verdict = "pass" if row["pass"] else "FAIL"
            if not row["pass"]:
                failed.add(chain)
            measured = "-" if row["length"] is None else str(row["length"])
            parity = "-" if row["parity"] is None else str(row["parity"])
            print(f"{name:<18} {chain:>5} {expected['length']:>7} {expected['parity']:>6} {expected['lockups']:>7} "
                  f"{measured:>8} {parity:>6}  {verdict} {row['note']}")
            lines.append(f"{name}\t{chain}\t{expected['length']}\t{expected['parity']}\t{expected['lockups']}\t"
                         f"{expected['segments']}\t{measured}\t{parity}\t{verdict}\t{row['note']}")
    report.write_text("\n".join(lines) + "\n")
    print()
    log(f"report {report}, {time.time() - started:.0f} s in all")
    causes = []
    if failed:
        causes.append(f"chains {' '.join(str(chain) for chain in sorted(failed))}")
    if scan_flops != view_flops:
        causes.append(f"{scan_flops} scan flip-flops in the netlists, {view_flops} in the view")
    if causes:
        print(f"SCAN SHIFT FAIL: {block} {args.stage} {'; '.join(causes)}")
        sys.exit(1)
    print(f"SCAN SHIFT PASS: {block} {args.stage}, {chains} chains, {len(runs)} run(s)")


if __name__ == "__main__":
    main()
