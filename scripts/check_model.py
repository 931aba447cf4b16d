"""Liberty model against the routed level at its ports."""

import argparse
import os
import re
import subprocess
import sys

TOLERANCE = 5.0
CORNERS = {"SS": "slow", "TT": "typical", "FF": "fast"}
PORT_DELAYS = re.compile(r"^\s*set_(driving_cell|load|input_delay|output_delay|max_delay|min_delay)\b")


def say(message):
    print(f"check_model: {message}", flush=True)


def model_ports(path):
    """Return (port, direction, clocks) for every port bit of a Liberty model."""
    ports = []
    current = None
    related = None
    with open(path) as handle:
        for line in handle:
            # A bus group's own attributes belong to none of its bits
            if re.match(r'\s*bus\(', line):
                current = None
                continue
            match = re.match(r'\s*pin\("?([^")]+)"?\)\s*\{', line)
            if match:
                current = {"name": match.group(1), "direction": None, "clock": False, "clocks": []}
                ports.append(current)
                continue
            if current is None:
                continue
            if re.match(r"\s*timing\(\)", line):
                related = None
            match = re.match(r"\s*direction\s*:\s*(\w+)", line)
            if match:
                current["direction"] = match.group(1)
            if re.match(r"\s*clock\s*:\s*true", line):
                current["clock"] = True
            match = re.match(r'\s*related_pin\s*:\s*"([^"]+)"', line)
            if match:
                related = match.group(1)
            match = re.match(r"\s*timing_type\s*:\s*(\w+)", line)
            if match and related and re.match(r"(setup|hold)_|rising_edge|falling_edge", match.group(1)):
                if related not in current["clocks"]:
                    current["clocks"].append(related)
    if not ports:
        raise RuntimeError(f"{path} has no pins")
    return ports


def netlist_ports(path, module):
    """Return the port declarations of a module in a netlist, in their order."""
    declarations = []
    inside = False
    with open(path) as handle:
        for line in handle:
            if re.match(rf"\s*module\s+{re.escape(module)}\b", line):
                inside = True
                continue
            if not inside:
                continue
            match = re.match(r"\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([\w\\\[\]$]+)\s*;", line)
            if match:
                declarations.append((match.group(1), match.group(2) or "", match.group(3)))
            elif declarations and not line.strip() == "":
                break
    if not declarations:
        raise RuntimeError(f"{path}: no ports of module {module}")
    return declarations


def write_wrapper(path, level, declarations):
    top = f"{level}_model_check"
    names = [name for _, _, name in declarations]
    with open(path, "w") as handle:
        handle.write(f"module {top} ({', '.join(names)});\n")
        for direction, width, name in declarations:
            handle.write(f"  {direction} {width + ' ' if width else ''}{name};\n")
        connections = ", ".join(f".{name}({name})" for name in names)
        handle.write(f"  {level} model ({connections});\nendmodule\n")
    return top


def check_sdc(source, target):
    """Copy the level's constraints without drivers, loads and port delays, which the check sets itself,
    and without delay bounds, which a Liberty model can't hold."""
    lines = []
    with open(source) as handle:
        for line in handle:
            if lines and lines[-1].rstrip("\n").endswith("\\"):
                lines[-1] += line
            else:
                lines.append(line)
    kept = [line for line in lines if not PORT_DELAYS.match(line)]
    if len(kept) == len(lines):
        raise RuntimeError(f"{source}: no port constraints found to take out")
    with open(target, "w") as handle:
        handle.writelines(kept)
    say(f"{target}: {source} without its {len(lines) - len(kept)} driver, load, port delay and bound commands")


def run_session(environment, log):
    # The model needs no technology, which openroad's netlist reader asks for
    tool = ["openroad", "-no_init"] if environment["SIDE"] == "full" else ["sta", "-no_init", "-no_splash"]
    command = tool + ["-exit", "scripts/check_model.tcl"]
    with open(log, "w") as handle:
        result = subprocess.run(command, env={**os.environ, **environment}, stdout=handle, stderr=subprocess.STDOUT)
    with open(log) as handle:
        text = handle.read()
    for line in text.splitlines():
        if line.startswith("check_model: "):
            print(line, flush=True)
    if result.returncode != 0 or "Error" in text:
        tail = "\n".join(line for line in text.splitlines() if "1212" not in line)[-2000:]
        raise RuntimeError(f"session {environment['SIDE']} failed, see {log}:\n{tail}")


def read_slacks(path):
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        for line in handle:
            row = dict(zip(header, line.rstrip("\n").split("\t")))
            rows[(row["port"], row["check"])] = row
    return rows


def value(text):
    return float(text) if text not in ("", None) else None


def compare(full, model, tolerance, early):
    """Compare the model's port slacks with the level's. An output's hold slack is its earliest arrival,
    which the model's clock-to-output arc, timed on the level's latest path, overstates: the level's
    arrival over the model's must not fall below the early allowance that the level that instantiates the
    model applies to its arcs."""
    failures = []
    figures = {}
    ratio = {"value": None, "port": ""}
    for key in sorted(full):
        port, check = key
        direction = full[key]["direction"]
        reference = value(full[key]["slack"])
        derated = value(full[key]["derated"])
        estimate = value(model[key]["slack"]) if key in model else None
        if reference is None and estimate is None:
            continue
        group = f"{direction} {check}"
        entry = figures.setdefault(group, {"ports": 0, "worst": 0.0, "worst_port": "", "derate": 0.0})
        if reference is None or estimate is None:
            side = "the level" if estimate is None else "the model"
            failures.append(f"{port} {check}: timed in {side} only")
            continue
        entry["ports"] += 1
        difference = estimate - reference
        if abs(difference) > abs(entry["worst"]):
            entry["worst"] = difference
            entry["worst_port"] = port
        if derated is not None:
            entry["derate"] = max(entry["derate"], estimate - derated)
        # The model's clock-to-output arcs hold the late arrival only, so output hold is held to the early
        # allowance, not to the tolerance
        if check == "hold" and direction == "output":
            entry["worst"] = max(entry["worst"], difference)
            if estimate <= 0:
                failures.append(f"{port} hold: model arrival {estimate:.1f} ps, no ratio to the level's")
            elif ratio["value"] is None or reference / estimate < ratio["value"]:
                ratio["value"], ratio["port"] = reference / estimate, port
            continue
        if difference > tolerance or (direction == "input" and difference < -tolerance):
            failures.append(f"{port} {check}: model slack {estimate:.1f} ps, level {reference:.1f} ps "
                            f"({difference:+.1f} ps, tolerance {tolerance:.1f} ps)")
    if early is not None:
        if ratio["value"] is None:
            failures.append("early: no output hold was read")
        elif ratio["value"] < early:
            failures.append(f"early {ratio['port']}: level's earliest arrival {ratio['value']:.3f} of the model's, "
                            f"under the early allowance {early:.3f}")
    return figures, failures, ratio


def main():
    parser = argparse.ArgumentParser(prog="check_model.py")
    parser.add_argument("level", choices=["pcl_part", "pcl_top"])
    parser.add_argument("corner", choices=sorted(CORNERS))
    parser.add_argument("model", help="the Liberty model to check")
    parser.add_argument("--spef", required=True)
    parser.add_argument("--out", required=True, help="folder for the sessions' files")
    parser.add_argument("--level-from", help="take the level's port timing from an earlier run's folder")
    parser.add_argument("--tolerance", type=float, default=TOLERANCE)
    parser.add_argument("--early", type=float, required=True,
                        help="the early allowance on the model's clock-to-output arcs (a ratio)")
    arguments = parser.parse_args()

    level, corner = arguments.level, arguments.corner
    try:
        for path in (arguments.model, arguments.spef, f"build/{level}/6_final.odb", f"build/{level}/6_final.v"):
            if not os.path.exists(path):
                raise FileNotFoundError(path)
        os.makedirs(arguments.out, exist_ok=True)
        stem = os.path.join(arguments.out, f"{level}_{corner}")
        say(f"{arguments.model} against build/{level}/6_final.odb at {corner}, tolerance {arguments.tolerance:.1f} ps")

        # List the netlist's ports and the clocks that their model arcs name
        declarations = netlist_ports(f"build/{level}/6_final.v", level)
        names = {name for _, _, name in declarations}
        ports = [port for port in model_ports(arguments.model) if re.sub(r"\[\d+\]$", "", port["name"]) in names]
        with open(f"{stem}.ports.tsv", "w") as handle:
            handle.write("port\tdirection\tclocks\n")
            for port in ports:
                if port["clock"] or port["direction"] not in ("input", "output"):
                    continue
                clocks = port["clocks"] or ["clk"]
                handle.write(f"{port['name']}\t{port['direction']}\t{','.join(clocks)}\n")
        say(f"{len(ports)} model pins, {sum(port['clock'] for port in ports)} of them clocks")

        # Time the level at its ports, unless an earlier run did
        level_stem = os.path.join(arguments.level_from, f"{level}_{corner}") if arguments.level_from else stem
        common = {"BLOCK": level, "BLOCK_DIR": f"build/{level}", "NUM_CORES": "2", "CORNER": CORNERS[corner],
                  "PORTS": f"{stem}.ports.tsv", "CLOCKS": f"{level_stem}.clocks.tsv"}
        if arguments.level_from:
            for path in (f"{level_stem}.level.tsv", f"{level_stem}.clocks.tsv"):
                if not os.path.exists(path):
                    raise FileNotFoundError(path)
            say(f"level's port timing from {level_stem}.level.tsv")
        else:
            check_sdc(f"constraints/{level}.sdc", f"{stem}.sdc")
            run_session({**common, "SIDE": "full", "SPEF": arguments.spef, "CHECK_SDC": f"{stem}.sdc",
                         "OUT": f"{stem}.level.tsv"}, f"{stem}.level.log")

        # Time the model in a wrapper with the same port constraints
        top = write_wrapper(f"{stem}.wrapper.v", level, declarations)
        run_session({**common, "SIDE": "model", "MODEL": arguments.model, "WRAPPER": f"{stem}.wrapper.v",
                     "WRAPPER_TOP": top, "OUT": f"{stem}.model.tsv"}, f"{stem}.model.log")

        figures, failures, ratio = compare(read_slacks(f"{level_stem}.level.tsv"),
                                           read_slacks(f"{stem}.model.tsv"), arguments.tolerance, arguments.early)
    except Exception as error:
        say(f"FAIL: the check could not run: {error}")
        return 1

    for group, entry in sorted(figures.items()):
        say(f"{level} {corner} {group}: {entry['ports']} ports, largest difference {entry['worst']:+.2f} ps "
            f"at {entry['worst_port'] or '-'}, model over the derated level by at most {entry['derate']:.1f} ps")
    if ratio["value"] is not None:
        say(f"{level} {corner} output hold: the level's earliest arrival is at least {ratio['value']:.3f} of the "
            f"model's arc (at {ratio['port']}), early allowance {arguments.early:.3f}")
    for message in failures[:20]:
        say(f"FAIL {message}")
    if len(failures) > 20:
        say(f"FAIL {len(failures) - 20} more ports")
    say(f"{'FAIL' if failures else 'PASS'} {level} {corner}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
