#!/usr/bin/env bash
# Four-state reset check in Icarus: no control output of the top is unknown
# after both resets. Icarus does not read the RTL's SystemVerilog, so Yosys
# first flattens it to plain Verilog (processes kept, nothing mapped).
# RTL_DIR points at another copy of rtl/ (the fault test uses it).
set -euo pipefail
cd "$(dirname "$0")/.."

out=${XPROP_OUT:-build/xprop}
rtl_dir=${RTL_DIR:-rtl}
mkdir -p "$out"
models="tb/xprop/icg_model.v tb/xprop/fakeram_256x128_model.v tb/models/fakeram7_64x256.sv"
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' | sed "s|rtl/|$rtl_dir/|g")

yosys -q -l "$out/yosys.log" -p "read_verilog -sv -lib $models; read_slang --ignore-assertions $rtl --top thurso_rbu; \
  hierarchy -top thurso_rbu; proc; flatten; bwmuxmap; demuxmap; opt_clean; write_verilog -noattr $out/flat.v" >/dev/null || {
  tail -5 "$out/yosys.log"
  echo "XPROP FAIL: Yosys could not read the RTL"
  exit 1
}

iverilog -g2012 -o "$out/xprop.vvp" -s rbu_xprop_tb tb/xprop/rbu_xprop_tb.sv $models "$out/flat.v" >"$out/build.log" 2>&1 || {
  tail -5 "$out/build.log"
  echo "XPROP FAIL: the flattened RTL does not build in Icarus"
  exit 1
}

vvp -n "$out/xprop.vvp" >"$out/run.log" 2>&1 || true
tail -5 "$out/run.log"
grep -q "^XPROP PASS" "$out/run.log"
