#!/usr/bin/env bash
set -u

cd "$(dirname "$0")/.."

rtl_dir=${RTL_DIR:-rtl}
out_dir=build/reset_x
mkdir -p "$out_dir"

fail() {
  echo "RESET_X FAIL: $1"
  exit 1
}

for tool in iverilog vvp python3; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done

# design files from the design description, read from RTL_DIR
sources=$(python3 -c '
import json, sys
for name in json.load(open("designs/vpu.json"))["files"]:
    print(sys.argv[1] + "/" + name.split("/", 1)[1])
' "$rtl_dir") || fail "cannot read designs/vpu.json"

for source in $sources; do
  [ -f "$source" ] || fail "missing $source"
done

models="tb/models/ICGx2_ASAP7_75t_R.v tb/models/fakeram_256x64.v tb/models/fakeram_256x128.v tb/models/fakeram7_256x256.v"

echo "compiling $rtl_dir"
iverilog -g2012 -o "$out_dir/vpu_reset_x.vvp" -s vpu_reset_x_tb \
  tests/reset_x/vpu_reset_x_tb.sv $sources $models > "$out_dir/compile.log" 2>&1
status=$?
if [ $status -ne 0 ]; then
  grep -v "sorry: constant selects" "$out_dir/compile.log" | tail -20
  fail "compile error, see $out_dir/compile.log"
fi

echo "simulating"
timeout 1200 vvp -n "$out_dir/vpu_reset_x.vvp" > "$out_dir/sim.log" 2>&1
status=$?
grep -E "^(ERROR|phase|unknown|RESET_X)" "$out_dir/sim.log"
[ $status -eq 0 ] || fail "vvp exited with status $status, see $out_dir/sim.log"

grep -q "^RESET_X FAIL" "$out_dir/sim.log" && fail "errors above, see $out_dir/sim.log"
grep -q "^RESET_X PASS" "$out_dir/sim.log" || fail "no result line in $out_dir/sim.log"

echo "RESET_X PASS: $rtl_dir"
