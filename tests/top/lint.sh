#!/bin/bash
# Lint and parse check of the top level
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${TOP_BUILD:-$root/build/top_rtl}/lint
rtl=${TOP_RTL:-$root/rtl}
mkdir -p "$out"

# Read the partition as a port-only stub, so that only the top's own warnings count
echo "Writing the partition stub"
python3 - "$root/rtl/pcl_part.sv" "$out/pcl_part_stub.sv" <<'PY'
import sys
text = open(sys.argv[1]).read()
head = text[text.index("module pcl_part"):]
head = head[:head.index(");") + 2]
open(sys.argv[2], "w").write("(* blackbox *)\n" + head + "\nendmodule\n")
PY

files=("$root/rtl/pcl_pkg.sv" "$root/rtl/pcl_sync.sv" "$root/rtl/pcl_clock_gate.sv" "$root/rtl/pcl_sram_line.sv"
       "$root/rtl/pcl_sram_bank.sv" "$root/rtl/pcl_mbist.sv" "$out/pcl_part_stub.sv" "$rtl"/pcl_top*.sv
       "$root/tests/top/macro_stubs.sv")

# Fail on any warning in a pcl_top file
echo "Running verilator --lint-only -Wall"
verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module pcl_top "${files[@]}" > "$out/verilator.log" 2>&1 || true
if grep -E "^%(Warning|Error)" "$out/verilator.log" | grep -v "Exiting due to" | grep -E "/pcl_top[a-z_]*\.sv:|^%Error" ; then
  echo "FAIL lint: see $out/verilator.log"
  exit 1
fi
echo "Warnings outside the top's files: $(grep -c "^%Warning" "$out/verilator.log" || true) (stubs and shared wrappers)"

echo "Parsing with yosys read_slang"
yosys -q -l "$out/yosys.log" -p "read_slang ${files[*]} --top pcl_top; hierarchy -check -top pcl_top" > /dev/null 2>&1 || {
  echo "FAIL parse: see $out/yosys.log"
  exit 1
}
echo "PASS lint"
