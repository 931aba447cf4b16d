"""Verilator build of a netlist bench, rebuilt only when the content of its sources changes."""

import hashlib
import subprocess
import sys
import time


def digest(paths):
    hasher = hashlib.sha256()
    for path in paths:
        hasher.update(str(path).encode())
        hasher.update(path.read_bytes())
    return hasher.hexdigest()


def build(sources, top, folder, jobs, tool, headers=()):
    """Build top from sources in folder/obj and return the binary; exit with a failure line on error.

    Headers are included by the sources, so they count for the rebuild but are not compiled alone."""
    binary = folder / "obj" / "sim"
    stamp = folder / "obj" / "sources.sha256"
    key = digest(list(sources) + list(headers))
    if binary.is_file() and stamp.is_file() and stamp.read_text() == key:
        print(f"{tool}: {binary} is up to date", flush=True)
        return binary
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-MULTIDRIVEN", "--top-module", top, "-j", str(jobs), "--Mdir", str(folder / "obj"),
               "-o", "sim"] + [str(path) for path in sources]
    build_log = folder / "build.log"
    print(f"{tool}: building {top} with Verilator, log {build_log}", flush=True)
    start = time.time()
    with build_log.open("w") as handle:
        handle.write(" ".join(command) + "\n")
        handle.flush()
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not binary.is_file():
        subprocess.run(["tail", "-20", str(build_log)])
        print(f"{tool}: FAIL: Verilator build failed, see {build_log}", flush=True)
        sys.exit(1)
    stamp.write_text(key)
    print(f"{tool}: built in {time.time() - start:.0f} s", flush=True)
    return binary
