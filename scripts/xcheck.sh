#!/bin/bash
# Four-state reset check of the collector RTL
#
# usage: scripts/xcheck.sh [RTL_FOLDER [BUILD_FOLDER]]
# RTL_FOLDER replaces rtl/ in the file list of design.json.

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
rtl=$(cd "${1:-$root/rtl}" && pwd)
build=${2:-$root/build/xcheck}
mkdir -p "$build"
kit=$FLOW_HOME/platforms/asap7/verilog

# RTL files in the order of design.json
files=$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" "$root/design.json")
sources=()
for file in $files; do
  sources+=("$rtl/${file#rtl/}")
done
echo "xcheck: $(( ${#sources[@]} )) RTL files from $rtl"

# Icarus cannot parse the edge-sensitive path in the kit models' specify block,
# so the models are read from the kit with that block left out.
for macro in fakeram_256x128 fakeram_256x64; do
  sed '/^ *specify/,/^ *endspecify/d' "$kit/$macro.v" > "$build/$macro.v"
done

echo "xcheck: compiling with iverilog"
if ! iverilog -g2012 -gsupported-assertions -o "$build/xcheck.vvp" -s rtc_xcheck_tb \
  "${sources[@]}" \
  "$build/fakeram_256x128.v" "$build/fakeram_256x64.v" \
  "$root/tb/macros/fakeregfile_128x64.sv" \
  "$root/tb/ICGx1_ASAP7_75t_L.v" \
  "$root/tb/rtc_xcheck_tb.sv" > "$build/compile.log" 2>&1; then
  grep "error" "$build/compile.log" | sed -n 1,10p
  echo "XCHECK FAIL: the RTL does not compile in iverilog (see $build/compile.log)"
  exit 1
fi

echo "xcheck: simulating"
vvp -n "$build/xcheck.vvp" > "$build/xcheck.log" 2>&1 || true
cat "$build/xcheck.log"
if grep -q "^XCHECK PASS" "$build/xcheck.log"; then
  exit 0
fi
grep -q "^XCHECK FAIL" "$build/xcheck.log" || echo "XCHECK FAIL: no verdict"
exit 1
