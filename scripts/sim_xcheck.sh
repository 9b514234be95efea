#!/bin/sh
# Four-state check that no control output of itd is unknown after reset.
# usage: scripts/sim_xcheck.sh [rtl_dir]
set -e

rtl=${1:-rtl}
build=build/xcheck
mkdir -p "$build"

iverilog -g2012 -o "$build/itd_xcheck.vvp" -s itd_xcheck_tb \
  "$rtl"/*.v sim/*.v tb/itd_xcheck_tb.v
vvp -n "$build/itd_xcheck.vvp" > "$build/itd_xcheck.log" 2>&1 || true
cat "$build/itd_xcheck.log"

if grep -q "XCHECK FAIL" "$build/itd_xcheck.log"; then
  exit 1
fi
grep -q "^XCHECK PASS" "$build/itd_xcheck.log"
