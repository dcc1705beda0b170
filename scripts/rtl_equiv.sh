#!/bin/bash
# RTL comparison of the restructured modules
#
# usage: scripts/rtl_equiv.sh REFERENCE_RTL REVISED_RTL [BUILD_FOLDER]

set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
if [ $# -lt 2 ]; then
  echo "usage: scripts/rtl_equiv.sh REFERENCE_RTL REVISED_RTL [BUILD_FOLDER]"
  exit 2
fi
reference=$(cd "$1" && pwd) || exit 2
revised=$(cd "$2" && pwd) || exit 2
build=$(mkdir -p "${3:-$root/build/rtl_equiv}" && cd "${3:-$root/build/rtl_equiv}" && pwd) || exit 2
models=$root/tests/equiv
modules=${EQUIV_MODULES:-rtc_numbering rtc_bank_slice rtc_dispatch rtc_env_coalescer}
n_bins=${N_BINS:-16}

# Depth of the k-induction, depth of the bounded check from reset, and seconds for each SBY run
induction=${EQUIV_INDUCTION:-4}
bmc_depth=${EQUIV_BMC:-40}
limit=${EQUIV_TIMEOUT:-3600}
export TMPDIR=${TMPDIR:-/tmp}
echo "equiv: reference $reference"
echo "equiv: revised   $revised"

# Check the tools
for tool in yosys sby yosys-smtbmc yices-smt2 python3 timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL all modules: $tool is not installed"
    exit 1
  fi
done
if ! yosys -q -p "help read_slang" > /dev/null 2>&1; then
  echo "FAIL all modules: yosys has no read_slang"
  exit 1
fi

# Check that both versions use the same clock gate. Both read the formal model in
# tests/equiv/rtc_clock_gate.sv instead, a latch and an AND gate that formalff -declockgate
# turns into a clock enable on every register behind the gate.
if ! cmp -s "$reference/rtc_clock_gate.sv" "$revised/rtc_clock_gate.sv"; then
  echo "FAIL all modules: rtc_clock_gate.sv differs between the two versions"
  exit 1
fi

# Compare one module with one set of parameters, leaving its verdict in $verdict. The registers
# of the same name are paired: the revised logic reads the reference register, and the miter
# checks each cycle that the revision would have loaded the same value. Registers of one
# version alone, such as new copies, stay in that version.
compare() {
  local name=$1 top=$2 params=$3
  local work=$build/$name
  rm -rf "$work"
  mkdir -p "$work"
  touch "$work/unpaired.txt"
  verdict=""

  # Read both versions
  local side folder
  for side in reference revised; do
    folder=$reference
    [ "$side" = revised ] && folder=$revised
    if ! EQUIV_TOP=$top EQUIV_SIDE=$side EQUIV_RTL=$folder EQUIV_OUT=$work/$side EQUIV_PARAMS="$params" \
      yosys -q -l "$work/$side.log" -c "$models/prepare.tcl" > "$work/$side.out" 2>&1; then
      grep -m 3 -E "ERROR|error" "$work/$side.log" "$work/$side.out" | sed 's/^/  /'
      verdict="FAIL: the $side version does not elaborate (see $work/$side.log)"
      return
    fi
  done

  # Prove by k-induction, or failing that check a bounded number of cycles from reset. Any
  # register that the revision loads differently is left unpaired and the check run again.
  local task=prove round status failed outputs
  for round in $(seq 1 8); do
    if ! (cd "$work" && python3 "$models/miter.py" --unpaired unpaired.txt) > "$work/miter.log" 2>&1; then
      sed 's/^/  /' "$work/miter.log"
      verdict="FAIL: $(tail -n 1 "$work/miter.log" | sed 's/^miter: //')"
      return
    fi
    echo "  $(cat "$work/miter.log")"
    sed "s/@INDUCTION@/$induction/; s/@BMC@/$bmc_depth/" "$models/miter.sby" > "$work/miter.sby"
    if [ "$task" = prove ]; then
      echo "  proving by k-induction of depth $induction"
    else
      echo "  checking $bmc_depth cycles from reset"
    fi
    status=$(run_sby "$work" "$task")
    case $task.$status in
      prove.PASS)
        verdict="PASS: unbounded, k-induction of depth $induction"
        return ;;
      bmc.PASS)
        verdict="PASS: bounded to $bmc_depth cycles from reset, induction of depth $induction did not close"
        return ;;
      prove.UNKNOWN)
        echo "  induction did not close"
        task=bmc
        continue ;;
      *.FAIL) ;;
      *)
        verdict="FAIL: undecided ($status in $task, see $work/miter_$task/logfile.txt)"
        return ;;
    esac
    failed=$(failed_assertions "$work/miter_$task")
    outputs=$(echo "$failed" | grep '^output_')
    if [ -n "$outputs" ]; then
      verdict="FAIL: outputs differ: $(echo $outputs) (trace in $work/miter_$task/engine_0)"
      return
    fi
    if [ -z "$failed" ]; then
      verdict="FAIL: $task failed on no assertion that could be read (see $work/miter_$task/logfile.txt)"
      return
    fi
    echo "  the revision loads other values into: $(echo $failed | sed 's/register_//g')"
    echo "$failed" | while read -r label; do
      awk -v label="$label" '$1 == label { print $2 }' "$work/registers.txt"
    done >> "$work/unpaired.txt"
  done
  verdict="FAIL: undecided after $round rounds of unpairing registers"
}

# Run one SBY task and print its status, or ERROR or TIMEOUT
run_sby() {
  local work=$1 task=$2
  rm -rf "$work/miter_$task"
  (cd "$work" && timeout "$limit" sby -j 2 miter.sby "$task") > "$work/sby_$task.log" 2>&1
  local code=$?
  if [ $code -eq 124 ]; then
    echo TIMEOUT
  elif [ -s "$work/miter_$task/status" ]; then
    awk '{ print $1; exit }' "$work/miter_$task/status"
  else
    echo ERROR
  fi
}

# List the labels of the assertions that a trace failed
failed_assertions() {
  grep -h "failed assertion" "$1/logfile.txt" | sed -E 's/.*failed assertion miter\.([A-Za-z0-9_]+) .*/\1/' | sort -u
}

# Compare every module, each bank slice once for every bank
results=()
failures=0
record() {
  local module=$1 line=$2 seconds=$3
  echo "$line" | sed "s/^\([A-Z]*\):/\1 $module:/; s/\$/ ($seconds s)/"
  results+=("$(echo "$line" | sed "s/^\([A-Z]*\):/\1 $module:/") ($seconds s)")
  case $line in PASS*) ;; *) failures=$((failures + 1)) ;; esac
}

for module in $modules; do
  start=$SECONDS
  case $module in
    rtc_numbering) variants=("N_BINS=$n_bins") ;;
    rtc_bank_slice) variants=(); for bank in $(seq 0 15); do variants+=("BANK=$bank"); done ;;
    rtc_dispatch | rtc_env_coalescer) variants=("") ;;
    *) record "$module" "FAIL: not one of the compared modules" 0; continue ;;
  esac
  module_verdict=""
  for params in "${variants[@]}"; do
    name=$module${params:+_${params//=/}}
    echo "equiv: $module ${params:-(no parameters)}"
    compare "$name" "$module" "$params"
    echo "  $verdict"
    if [ -z "$module_verdict" ] || [[ $verdict != "PASS: unbounded"* ]]; then
      module_verdict="$verdict${params:+ at $params}"
    fi
    [[ $verdict == PASS* ]] || break
  done
  if [ "$module" = rtc_bank_slice ] && [[ $module_verdict == PASS* ]]; then
    module_verdict="${module_verdict% at BANK=*}, every BANK from 0 to 15"
  fi
  record "$module" "$module_verdict" $((SECONDS - start))
done

echo
echo "equiv summary, $reference against $revised:"
for line in "${results[@]}"; do
  echo "  $line"
done
if [ ${#results[@]} -eq 0 ]; then
  echo "EQUIV FAIL: no module compared"
  exit 1
fi
if [ "$failures" -ne 0 ]; then
  echo "EQUIV FAIL: $failures of ${#results[@]} modules not proven"
  exit 1
fi
echo "EQUIV PASS: all ${#results[@]} modules"
