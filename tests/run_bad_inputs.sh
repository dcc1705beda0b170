#!/bin/bash
# Own checks on bad inputs, each of which must fail

set -uo pipefail
cd "$(dirname "$0")/.."
export DESIGN_CONFIG=flow/rtc_collector/setup.tcl DESIGN_DIR=flow/rtc_collector BUILD_DIR=build/rtc_collector
export TMPDIR=/tmp
build=build/bad_inputs
mkdir -p "$build"
failures=0

# Expect a command to fail and print a given line
expect_failure() {
  local name=$1 pattern=$2
  shift 2
  echo "bad input: $name"
  if "$@" > "$build/$name.log" 2>&1; then
    echo "  FAIL: the check passed on a bad input"
    failures=$((failures + 1))
  elif ! grep -q "$pattern" "$build/$name.log"; then
    echo "  FAIL: the check failed without '$pattern' (see $build/$name.log)"
    failures=$((failures + 1))
  else
    echo "  ok: failed with '$pattern'"
  fi
}

# Check the SLVT share on a netlist with too many SLVT cells
expect_failure vt_share "SLVT" python3 scripts/vt_share.py tests/cases/vt_share_slvt_heavy.v

# Check the reset copy count of synthesis on RTL with a copy that drives nothing
expect_failure synth_reset_copies "reset copies, so some copies were merged or removed" \
  env SYNTH_DIR="$build/synth_reset_copies" RTL_FILES="rtl/rtc_reset_copy.sv tests/cases/reset_copy_unused.sv" \
  flow/synth/synth.sh

# Check the select copy count of synthesis on RTL with a copy that drives nothing
expect_failure synth_select_copies "select copies, so some copies were merged or removed" \
  env SYNTH_DIR="$build/synth_select_copies" RTL_FILES="rtl/rtc_select_copy.sv tests/cases/select_copy_unused.sv" \
  flow/synth/synth.sh

# Check the four-state reset check on RTL whose dispatch valid has lost its reset
rm -rf "$build/rtl"
cp -r rtl "$build/rtl"
sed -i "s/      r6_valid <= 1'b0;/      r6_valid <= r6_valid;/" "$build/rtl/rtc_dispatch.sv"
expect_failure xcheck "XCHECK FAIL" scripts/xcheck.sh "$build/rtl" "$build/xcheck"

# Check the four-state reset check on an AHB slave whose data-phase flag ignores HREADY
rm -rf "$build/rtl_flag"
cp -r rtl "$build/rtl_flag"
sed -i 's/ && !ahb_hready);/);/' "$build/rtl_flag/rtc_ahb_slave.sv"
if grep -qF 'assign open_next = select || (open && !ahb_hreadyout);' "$build/rtl_flag/rtc_ahb_slave.sv"; then
  expect_failure xcheck_flag "unknown AHB slave state" scripts/xcheck.sh "$build/rtl_flag" "$build/xcheck_flag"
else
  echo "bad input: xcheck_flag"
  echo "  FAIL: the edit of the data-phase flag in rtc_ahb_slave.sv matched nothing"
  failures=$((failures + 1))
fi

# Check the RTL comparison on a dispatch whose output register free condition is inverted
rm -rf "$build/rtl_equiv"
cp -r rtl "$build/rtl_equiv"
sed -i 's/assign r6_free = !r6_valid/assign r6_free = r6_valid/' "$build/rtl_equiv/rtc_dispatch.sv"
expect_failure rtl_equiv "FAIL rtc_dispatch: outputs differ" env EQUIV_MODULES=rtc_dispatch \
  scripts/rtl_equiv.sh rtl "$build/rtl_equiv" "$build/rtl_equiv_work"

# Check the floorplan check on a database with one bank turned
GOOD_ODB=build/rtc_collector/2_2_global.odb BAD_ODB=$build/rotated.odb \
  openroad -no_splash -exit tests/cases/rotate_bank.tcl > "$build/rotate.log" 2>&1
expect_failure check_floorplan "FAIL" env CHECK_ODB=$build/rotated.odb \
  openroad -no_splash -exit scripts/check_floorplan.tcl

# Check the chain check on a database with broken chains, each rule seen to fail
GOOD_ODB=build/rtc_collector/2_3_stitch.odb BAD_ODB=$build/broken_chains.odb \
  openroad -no_splash -exit tests/cases/break_chains.tcl > "$build/break_chains.log" 2>&1
expect_failure check_chains "FAIL clocks" env CHECK_ODB=$build/broken_chains.odb \
  openroad -no_splash -exit scripts/check_chains.tcl
for item in "chain_0: .*another clock" "chain_14: .*another clock" "balance_core_clk" \
  "synchronizer_ends" "synchronizer_pairs" "coverage" "scan_enable"; do
  echo "bad input: check_chains ${item%%:*}"
  if grep -q "FAIL $item" "$build/check_chains.log"; then
    echo "  ok: failed with 'FAIL $item'"
  else
    echo "  FAIL: no 'FAIL $item' in $build/check_chains.log"
    failures=$((failures + 1))
  fi
done

# Check the chain check on a database whose synchronizers lost their names
GOOD_ODB=build/rtc_collector/2_3_stitch.odb BAD_ODB=$build/renamed_synchronizers.odb \
  openroad -no_splash -exit tests/cases/rename_synchronizers.tcl > "$build/rename_synchronizers.log" 2>&1
expect_failure check_chains_synchronizers "FAIL synchronizers" env CHECK_ODB=$build/renamed_synchronizers.odb \
  openroad -no_splash -exit scripts/check_chains.tcl

# Check the pin order, the abstract and the netlist view on a database with one pin
# missing and one on the wrong edge
mkdir -p "$build/pins/views"
ln -sf "$PWD/build/rtc_collector/2_2_global.odb" "$build/pins/final.odb"
echo "good input: pin_order"
if ! env BUILD_DIR=$build/pins openroad -no_splash -exit scripts/pin_order.tcl > "$build/pin_order_good.log" 2>&1; then
  echo "  FAIL: the pin order failed on the globally placed database (see $build/pin_order_good.log)"
  failures=$((failures + 1))
fi
mkdir -p "$build/misplaced"
GOOD_ODB=build/rtc_collector/2_2_global.odb BAD_ODB=$build/misplaced/final.odb \
  openroad -no_splash -exit tests/cases/misplace_pins.tcl > "$build/misplace_pins.log" 2>&1
expect_failure pin_order "PIN ORDER FAILED: 2 pins" env BUILD_DIR=$build/misplaced \
  openroad -no_splash -exit scripts/pin_order.tcl
expect_failure views_layout "port tex_valid has no pin shape" env BUILD_DIR=$build/misplaced THREADS=4 \
  openroad -no_splash -exit flow/lib/views_layout.tcl

# Check the abstract check on an abstract that blocks every layer the block uses
echo 'read_db $::env(GOOD_ODB); write_abstract_lef -bloat_occupied_layers $::env(LEF)' > "$build/bloat.tcl"
GOOD_ODB=build/rtc_collector/2_2_global.odb LEF=$build/bloated.lef openroad -no_splash -exit "$build/bloat.tcl" \
  > "$build/bloat.log" 2>&1
expect_failure check_abstract "goes round the block" env BUILD_DIR=$build/pins CHECK_LEF=$build/bloated.lef \
  CHECK_DIR=$build/check_abstract THREADS=4 openroad -no_splash -exit scripts/check_abstract.tcl

# Check the timing model on constraints that still drive the inputs
rm -rf "$build/liberty"
mkdir -p "$build/liberty"
cp constraints/*.sdc "$build/liberty/"
sed -i 's/^if {!\[info exists ::timing_model_view\] || !\$::timing_model_view} {/if {1} {/' "$build/liberty/rtc_collector.common.sdc"
ln -sf "$PWD/build/rtc_collector/2_2_global.odb" "$build/liberty/final.odb"
expect_failure views_liberty "the constraints still drive the inputs" env BUILD_DIR=$build/liberty \
  SDC=$build/liberty/rtc_collector.func.sdc VIEW_CORNER=ff ESTIMATE_PARASITICS=1 THREADS=4 \
  openroad -no_splash -exit flow/lib/views_liberty.tcl

# Check the GDS view on a layout without fill
echo 'read_db $::env(GOOD_ODB); write_def $::env(DEF)' > "$build/def.tcl"
GOOD_ODB=build/rtc_collector/2_2_global.odb DEF=$build/unfilled.def openroad -no_splash -exit "$build/def.tcl" \
  > "$build/def.log" 2>&1
klayout -zz -r scripts/stream_gds.py -rd def=$build/unfilled.def -rd gds=$build/unfilled.gds > "$build/stream.log" 2>&1
expect_failure views_gds "not the filled final layout" klayout -zz -r scripts/views_gds.py \
  -rd gds=$build/unfilled.gds -rd def=$build/unfilled.def -rd view=$build/unfilled_view.gds

if [ "$failures" -ne 0 ]; then
  echo "bad inputs: $failures checks did not fail"
  exit 1
fi
echo "bad inputs: every check failed as it must"
