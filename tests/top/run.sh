#!/bin/bash
# Top-level smoke test
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${TOP_BUILD:-$root/build/top_rtl}/smoke
mkdir -p "$out"

# Write a two-row frame, and rows of 1 to 64 beats over two frames with a frame start in mid-row
echo "Writing the cases to $out"
python3 "$root/tests/top/make_smoke.py" "$out/frame"
python3 "$root/tests/top/make_smoke.py" "$out/varied" --varied

echo "Building"
verilator --binary --timing -j 4 -CFLAGS -O1 -Wno-fatal -Wno-lint -Wno-style \
  --Mdir "$out/obj" -o tb_top \
  "$root/rtl/pcl_pkg.sv" \
  "$root"/rtl/pcl_*.sv \
  "$root"/tb/models/*.sv \
  "$root/tests/top/tb_top.sv" \
  --top-module tb_top > "$out/build.log" 2>&1

# Run both cases; extra arguments go to the simulation, for example +stall
for case in frame varied; do
  echo "Running $case"
  "$out/obj/tb_top" +dir="$out/$case" "$@" | tee "$out/$case.log"
  grep -q "^PASS" "$out/$case.log"
done
