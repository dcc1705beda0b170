# Finishing stage

source [file dirname [info script]]/common.tcl

read_db $build_dir/6_2_eco.odb

# Fill any gap left in the rows
# Decap went in before routing. Only plain fillers, which carry nothing but the rails,
# are added here, in every flavour so that each matches its neighbours' implant.
set fill_cells {}
foreach flavour {L R SL} {
  lappend fill_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement -prefix FILL_ $fill_cells
if {[catch {check_placement -verbose -report_file_name $report_dir/final_legality.rpt} message]} {
  stop_flow "final placement is not legal ($message)"
}
check_macros
global_connect
check_supply_pins

# Count the fill
set fill 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
    incr fill
  }
}
puts "fill: $fill cells"

# Rename nets that share a name with an instance
# A Verilog reader takes an instance and a net of one name as one signal and stops, so
# each such net gets a name of its own before the netlist is written.
set renamed 0
foreach net [[ord::get_db_block] getNets] {
  if {[[ord::get_db_block] findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
    incr renamed
  }
}
puts "nets renamed: $renamed"

# Write the final database and DEF ahead of any extraction, which drops the router's patches
write_db $build_dir/final.odb
write_def $build_dir/final.def
progress "final database written"

# Report wire length by layer
tee -quiet -variable length "report_wire_length -detailed_route -summary"
set file [open $report_dir/final_wire_length.rpt w]
puts $file $length
close $file
set total 0.0
foreach line [split $length "\n"] {
  if {[regexp {^(M[0-9]+)\s+([0-9.]+)um} $line -> layer microns]} {
    puts "wire length $layer: $microns um"
    set total [expr {$total + $microns}]
  }
}
if {$total == 0} {
  puts "FLOW WARNING: the final database has no detailed routes"
}
puts [format "wire length: %.0f um" $total]
tee -quiet -variable area report_design_area
puts "area: [string trim $area]"
