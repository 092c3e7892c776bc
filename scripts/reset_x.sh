#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=$root/build/reset_x
patch_file=
time_limit=300

while [ $# -gt 0 ]; do
  case $1 in
    --out) out=$2; shift 2 ;;
    --patch) patch_file=$(realpath "$2"); shift 2 ;;
    --time-limit) time_limit=$2; shift 2 ;;
    *) echo "usage: $0 [--out DIR] [--patch FILE] [--time-limit SECONDS]"; exit 2 ;;
  esac
done

fail() {
  echo "reset_x: FAIL, $1"
  exit 1
}

for tool in yosys iverilog vvp python3 timeout; do
  command -v $tool >/dev/null || fail "$tool not found"
done

cell_models=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
cell_library=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
sram_model=$root/tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v
bench=$root/tb/reset_x_tb.sv
design=$root/designs/eg_finder.json

for file in $design $bench $sram_model $cell_library $cell_models/primitives.v $cell_models/sky130_fd_sc_hd.v ${patch_file:+"$patch_file"}; do
  [ -f "$file" ] || fail "missing $file"
done

rtl_files=$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" $design)
[ -n "$rtl_files" ] || fail "no RTL files in $design"

rm -rf "$out"
mkdir -p "$out"

# a bad case is a patch on a copy of the RTL
source=$root
if [ -n "$patch_file" ]; then
  command -v patch >/dev/null || fail "patch not found"
  source=$out/source
  mkdir -p $source
  (cd $root && cp --parents $rtl_files $source)
  patch -p1 -d $source < $patch_file > $out/patch.log || fail "patch $patch_file does not apply"
fi
for file in $rtl_files; do
  [ -f "$source/$file" ] || fail "missing $source/$file"
done

# Icarus 13 cannot elaborate the loop-indexed bit and part selects of the packed word array in
# isolation.sv, so slang reads the RTL unchanged and yosys writes it back as word-level Verilog.
# Every if and case becomes a multiplexer there, so an unknown select spreads as it does
# through gates rather than taking one branch.
# the SRAM and the clock gate cell stay black boxes here and get their models in Icarus
netlist=$out/eg_finder_rtl.v
(cd $source && yosys -q -l $out/convert.log -p "
  read_verilog -lib $sram_model
  read_liberty -lib $cell_library
  read_slang --top eg_finder $rtl_files
  hierarchy -check -top eg_finder
  proc
  pmuxtree
  bwmuxmap
  write_verilog -noattr $netlist
") > /dev/null 2>&1 || fail "conversion failed, see $out/convert.log"

# zero-delay cell models
iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY= -s reset_x_tb -o $out/reset_x.vvp \
  $bench $netlist $sram_model $cell_models/primitives.v $cell_models/sky130_fd_sc_hd.v \
  > $out/compile.log 2>&1 || fail "compile error, see $out/compile.log"
if grep -E "sorry|error" $out/compile.log; then
  fail "unsupported construct, see $out/compile.log"
fi

set +e
(cd $out && timeout $time_limit vvp -n reset_x.vvp > sim.log 2>&1)
status=$?
set -e
cat $out/sim.log
[ $status -ne 124 ] || fail "time-out after $time_limit s"
[ $status -eq 0 ] || fail "vvp exit status $status"
grep -q "^reset_x: FAIL" $out/sim.log && exit 1
grep -q "^reset_x: PASS" $out/sim.log || fail "no verdict in $out/sim.log"
