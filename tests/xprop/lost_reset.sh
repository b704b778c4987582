#!/usr/bin/env bash
# The reset X check must fail on RTL whose response valid flop has lost its
# reset. Exits 0 when the check catches the fault.
set -euo pipefail
cd "$(dirname "$0")/../.."

copy=build/xprop_fault
rm -rf "$copy"
mkdir -p "$copy"
cp -r rtl "$copy/rtl"
sed -i 's/^\(\s*\)rsp_valid <= 1.b0;/\1rsp_valid <= rsp_valid;/' "$copy/rtl/rbu_port.sv"
if cmp -s rtl/rbu_port.sv "$copy/rtl/rbu_port.sv"; then
  echo "FAULT TEST ERROR: the fault was not planted"
  exit 1
fi

if RTL_DIR="$copy/rtl" XPROP_OUT="$copy/out" scripts/xprop_check.sh; then
  echo "FAULT TEST FAIL: the reset X check passed RTL with a lost reset"
  exit 1
fi
echo "FAULT TEST PASS: the reset X check caught the lost reset"
