#!/bin/bash
# Runs the top-level testbench at LIST_DEPTH 4 and 8 against the expected data of each depth.
set -u
cd "$(dirname "$0")/.."

design=${1:-designs/eg_finder.json}
build=build/tb/depths/$(basename "$design" .json)
threads=3
status=0

read_list() {
  python3 -c "import json, sys; print(' '.join(json.load(open('$design'))$1))"
}

files=$(read_list '["files"]')
bench=$(read_list '["bench"]["files"]')
models="tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"
cells="$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v $PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v"
runs=$(python3 -c "import json; print('\n'.join(json.load(open('$design'))['bench']['plusargs']))")

for file in $files $bench $models $cells; do
  if [ ! -f "$file" ]; then
    echo "missing $file"
    exit 1
  fi
done

for depth in 4 8; do
  folder=$build/d$depth
  mkdir -p "$folder"
  if ! verilator --binary --timing -Wno-fatal -j "$threads" --top-module eg_finder_tb -Mdir "$folder/obj" \
      +define+EG_LIST_DEPTH=$depth -DFUNCTIONAL -DUNIT_DELAY= -Wno-lint -Wno-style $cells $models $files $bench -o eg_finder_tb > "$folder/build.log" 2>&1; then
    echo "depth $depth: build failed, see $folder/build.log"
    status=1
    continue
  fi
  while read -r run; do
    [ -z "$run" ] && continue
    name=$(echo "$run" | tr -d '+' | tr ' =' '_-')
    log=$folder/$name.log
    timeout 120 "$folder/obj/eg_finder_tb" $run +period_ns=12.5 > "$log" 2>&1
    last=$(grep -v "^- " "$log" | grep -v "^$" | tail -n 1)
    if [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
      echo "depth $depth $run: pass"
    else
      echo "depth $depth $run: FAIL, see $log"
      status=1
    fi
  done <<< "$runs"
done

exit $status
