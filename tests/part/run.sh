#!/bin/bash
# Build and run the lookup partition smoke test with Verilator.
# PART_LANES=n runs it with LANES changed in a build copy of the package.
# Extra arguments go to the simulation, for example +mem_fault=... to see it fail.
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${PART_BUILD:-$root/build/part/smoke${PART_LANES:-}}
mkdir -p "$out"

package=$root/rtl/pcl_pkg.sv
if [ -n "${PART_LANES:-}" ]; then
  package=$out/pcl_pkg.sv
  sed "s/localparam int LANES = [0-9]*;/localparam int LANES = $PART_LANES;/" "$root/rtl/pcl_pkg.sv" > "$package"
  grep -q "LANES = $PART_LANES;" "$package"
fi

echo "Building in $out"
verilator --binary --timing -j 4 -CFLAGS -O1 --unroll-count 16 -Wno-fatal -Wno-lint -Wno-style \
  --Mdir "$out/obj" -o tb_part \
  "$package" \
  "$root"/rtl/pcl_part*.sv \
  "$root/rtl/pcl_mbist.sv" \
  "$root/rtl/pcl_sram_bank.sv" \
  "$root/tb/models/fakeram_256x128.sv" \
  "$root/tests/part/tb_part.sv" \
  --top-module tb_part > "$out/build.log"

echo "Running"
timeout 600 "$out/obj/tb_part" "$@" | tee "$out/run.log"
grep -q "^PASS" "$out/run.log"
