# Shift-mode hold repair after the clock tree

source [file dirname [info script]]/common.tcl
source $::env(DESIGN_DIR)/clock.tcl

read_db $build_dir/3_1_tree.odb
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
set ::clock_tree_built 1
set sdc_file [file join [file dirname $sdc_file] $design.shift.sdc]
read_constraints
estimate_parasitics -placement
report_corner_slack "shift mode before its hold repair"

# Repair hold with LVT buffers at both corners
set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]
set_dont_use [get_lib_cells *_ASAP7_75t_SL]
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $hold_margin
set_dont_use [get_lib_cells $hold_cells]
set hold_buffers [expr {[llength [$block getInsts]] - $cells_before}]
puts "hold buffers: $hold_buffers inserted in shift mode"
report_corner_slack "shift mode after its hold repair"

# Legalize and write
detailed_placement
if {[catch {check_placement -verbose -report_file_name $report_dir/cts_shift_legality.rpt} message]} {
  stop_flow "placement is not legal after the shift-mode hold repair ($message)"
}
global_connect
check_supply_pins
write_db $build_dir/3_2_shift.odb
progress "shift-mode hold repaired"
