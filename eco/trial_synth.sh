#!/bin/bash
# Synthesizes the frozen tile and a copy with the ownership-rule patch, and fails if the
# patch changes the number of flip-flops.
set -eu
cd "$(dirname "$0")/.."

folder=${ECO_TRIAL_FOLDER:-build/eco_trial}
units="eg_pkg.sv clock_gate.sv row_input.sv window_sum.sv seed_test.sv isolation.sv exchange.sv ownership.sv sort_list.sv list_output.sv eg_tile.sv"
cell_model="$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd__blackbox.v"
rm -rf "$folder"
mkdir -p "$folder/frozen" "$folder/eco"
cp rtl/*.sv "$folder/frozen/"
cp rtl/*.sv "$folder/eco/"
patch -s -d "$folder/eco" -p2 < "${1:-eco/ownership_rule.patch}"

count() {
  local source=$1
  local files=""
  for unit in $units; do
    files="$files $source/$unit"
  done
  yosys -q -p "read_verilog -lib $cell_model; read_slang $files --top eg_tile; synth -top eg_tile -flatten; splitnets; rename -wire t:\$_*DFF*; tee -q -o $source/flops.txt select -list t:\$_*DFF*" > "$source/yosys.log" 2>&1
  sort -u "$source/flops.txt" | grep -v '^$' > "$source/flops.sorted"
  wc -l < "$source/flops.sorted"
}

# the patch may leave flip-flops unread, but it must not need one that the frozen tile lacks
frozen=$(count "$folder/frozen")
eco=$(count "$folder/eco")
added=$(comm -13 "$folder/frozen/flops.sorted" "$folder/eco/flops.sorted" | wc -l)
echo "flip-flops: frozen $frozen, with the ownership-rule patch $eco, of which $added are new"
comm -13 "$folder/frozen/flops.sorted" "$folder/eco/flops.sorted" | head -20
if [ "$frozen" -eq 0 ] || [ "$added" -ne 0 ]; then
  echo "eco trial: FAIL"
  exit 1
fi
echo "eco trial: pass"
