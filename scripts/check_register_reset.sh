#!/usr/bin/env bash
# ============================================================================
# check_register_reset.sh
# Icarus unit bench of the register handshake across core resets
# ============================================================================
set -euo pipefail
cd "$(dirname "$0")/.."

out=build/register_reset
mkdir -p "$out"
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
test -f "$cells" || { echo "REGISTER RESET FAIL: $cells is missing"; exit 1; }

sources=(rtl/common/stw_pkg.sv rtl/common/stw_sync.sv rtl/common/stw_reset_sync.sv rtl/common/stw_clock_gate.sv
         rtl/top/stw_apb_bridge.sv rtl/top/stw_register_file.sv rtl/top/stw_registers.sv)
iverilog -g2012 -o "$out/register_reset.vvp" -s stw_register_reset_tb \
  "${sources[@]}" tests/registers/stw_register_reset_tb.sv "$cells" >"$out/compile.log" 2>&1 \
  || { cat "$out/compile.log"; echo "REGISTER RESET FAIL: compile"; exit 1; }
vvp -n "$out/register_reset.vvp" | tee "$out/run.log"
grep -q '^REGISTER RESET PASS$' "$out/run.log" && ! grep -q 'REGISTER RESET FAIL' "$out/run.log"
