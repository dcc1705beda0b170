#!/bin/sh
# Run rtc_collector synthesis
set -eu
cd "$(dirname "$0")/../.."

export N_BINS="${N_BINS:-16}"
export SYNTH_DIR="${SYNTH_DIR:-build/rtc_collector/synth}"
export LIB_DIR="${LIB_DIR:-$SYNTH_DIR/lib}"
export TMPDIR="${TMPDIR:-/tmp}"

# Keep Yosys on one thread. splitnets makes its nets in the order of their memory addresses,
# and worker threads moved the heap from run to run, so the netlist changed between runs. A run
# from another directory or environment lays out the heap differently and can still differ.
export YOSYS_MAX_THREADS=1
mkdir -p "$SYNTH_DIR"

# Take the sources in the order of design.json unless RTL_FILES is given
if [ -z "${RTL_FILES:-}" ]; then
  RTL_FILES=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
fi
export RTL_FILES

echo "synth.sh: N_BINS=$N_BINS, log in $SYNTH_DIR/yosys.log"
/usr/bin/time -v -o "$SYNTH_DIR/time.txt" yosys -q -l "$SYNTH_DIR/yosys.log" -c flow/synth/synth.tcl
grep -E "Elapsed|Maximum resident" "$SYNTH_DIR/time.txt"
