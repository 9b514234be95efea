#!/bin/bash
# usage: scripts/scan_shift_sim.sh [DATABASE] [CHAIN_TSV]
set -euo pipefail

results=build/itd/results/asap7/itd/base
database=${1:-$results/6_final.odb}
chains=${2:-$results/scan_chains.tsv}
out=build/scan_sim
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

for file in "$database" "$chains"; do
  if [ ! -f "$file" ]; then
    echo "SCAN FAIL: $file is missing"
    exit 1
  fi
done
mkdir -p "$out"

# netlist without the physical-only cells
cat > "$out/netlist.tcl" <<TCL
read_db $database
set physical {}
foreach master [[ord::get_db] getLibs] {
  foreach cell [\$master getMasters] {
    if {[string match "TAPCELL*" [\$cell getName]] || [string match "FILLER*" [\$cell getName]] || [string match "DECAP*" [\$cell getName]]} {
      lappend physical [\$cell getName]
    }
  }
}
write_verilog -remove_cells \$physical $out/netlist.v
TCL
openroad -exit -no_splash "$out/netlist.tcl" > "$out/netlist.log" 2>&1
test -s "$out/netlist.v" || { echo "SCAN FAIL: no netlist written"; exit 1; }

# cell models for the three flavours, from the kit's RVT models at run time
cat "$cells"/asap7sc7p5t_*_RVT_*.v > "$out/cells_R.v"
for flavour in L SL; do
  awk '/^primitive/ {skip = 1} !skip {print} /^endprimitive/ {skip = 0}' "$out/cells_R.v" \
    | sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" > "$out/cells_$flavour.v"
done

# lengths, then output polarity: scan_out is the QN of the last flop, so it is the
# shifted bit inverted unless that flop holds the complement
awk -F'\t' 'NR > 1 {length_of[$1] = $2 + 1; last[$1] = $5}
  END {
    for (c = 0; c < 8; c++) printf "%x\n", length_of[c];
    for (c = 0; c < 8; c++) printf "%x\n", (last[c] == 0) ? 1 : 0;
  }' "$chains" > "$out/chains.hex"

iverilog -g2012 -o "$out/scan.vvp" -s itd_scan_tb \
  tb/itd_scan_tb.v "$out/netlist.v" "$out/cells_R.v" "$out/cells_L.v" "$out/cells_SL.v" \
  sim/fakeram7_256x256.v sim/fakeram_256x128.v sim/fakeregfile_128x64.v > "$out/compile.log" 2>&1 \
  || { tail -20 "$out/compile.log"; echo "SCAN FAIL: netlist does not compile"; exit 1; }
vvp -n "$out/scan.vvp" +chains="$out/chains.hex" | tee "$out/run.log"
grep -q "^SCAN PASS" "$out/run.log"
