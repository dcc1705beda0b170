# rtc_collector synthesis

yosys -import

set top rtc_collector
set n_bins [expr {[info exists ::env(N_BINS)] ? $::env(N_BINS) : 16}]
set synth_dir $::env(SYNTH_DIR)
set kit_libs $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
puts "synth: $top with N_BINS = $n_bins into $synth_dir"

# Unpack the LVT slow-corner cells in a fixed order. Yosys caches the merged ABC library by the set
# of files and not by their order, and a merge in another order left ABC without an inverter and crashed it.
set lib_dir $::env(LIB_DIR)
file mkdir $lib_dir
set cell_libs {}
foreach name {AO_LVT_SS_nldm_211120 INVBUF_LVT_SS_nldm_220122 OA_LVT_SS_nldm_211120 SIMPLE_LVT_SS_nldm_211120} {
  set lib $lib_dir/asap7sc7p5t_$name.lib
  if {![file exists $lib]} { exec gunzip -c $kit_libs/asap7sc7p5t_$name.lib.gz > $lib }
  lappend cell_libs $lib
}
set seq_lib $kit_libs/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
lappend cell_libs $seq_lib
set macro_libs [lmap name {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} { string cat $kit_libs/$name.lib }]

# Read cells and macros as black boxes
foreach lib [concat $cell_libs $macro_libs] {
  read_liberty -lib $lib
}

# Read the RTL with its hierarchy, parsing on one thread for the same reason as in synth.sh
puts "synth: reading [llength $::env(RTL_FILES)] files"
read_slang --top $top --keep-hierarchy -G N_BINS=$n_bins --ignore-assertions -j 1 {*}$::env(RTL_FILES)
hierarchy -check -top $top

# Count the reset copies and mark their flops. read_slang gives each instance a module of its
# own, so the count of cells is the count of instances.
yosys proc
set reset_copies [regexp -all -line {\S+} [tee -q -s result.string select -list t:rtc_reset_copy*]]
puts "synth: $reset_copies reset copies in the RTL"
setattr -set reset_copy 1 {rtc_reset_copy*/t:$*dff*}

# Keep each reset and select copy a module of its own until mapping is done. Flat, Yosys
# merges the copies that share a D input into one flop.
set select_copies [regexp -all -line {\S+} [tee -q -s result.string select -list t:rtc_select_copy*]]
puts "synth: $select_copies select copies in the RTL"
setattr -set select_copy 1 {rtc_select_copy*/t:$*dff*}
setattr -mod -set keep_hierarchy 1 rtc_reset_copy* rtc_select_copy*

# Flatten the rest and count the clock gates
flatten -noscopeinfo
set clock_gates [regexp -all -line {\S+} [tee -q -s result.string select -list t:ICGx1_ASAP7_75t_L]]
puts "synth: $clock_gates clock gates in the RTL"

# Map arrays to word registers before any optimisation, as the RTL comparison reads the RTL.
# Yosys otherwise widens an array that is written as a whole into one word, and names its
# flops by a flat index (batch_row[0][5] for batch_row[1][0]).
opt_expr -keepdc
opt_clean
wreduce -keepdc
opt_clean
memory_collect
memory_map
opt_clean

# Split the flops to bits, each output on a net of its own. When Yosys later merges the names
# of a net, the register's own name then wins over those of the nets that it drives
# (u_config.entry_shader over table_shader).
simplemap {t:$*dff*} {t:$*dlatch*}
splitnets {t:$_*DFF*} {%co:+[Q]} w:* %i
yosys rename -wire {t:$_*DFF*}

# Map to generic gates, keeping don't-care bits
# The RTL comparison starts every register at a value of its own. Without -keepdc, opt merges
# flops that load the same value and may tie off a flop whose D is constant, since it takes their
# unknown power-up values as equal, and the comparison then finds them different.
opt -keepdc -nodffe -nosdff
opt -keepdc
wreduce -keepdc
peepopt
opt_clean
alumacc
share
opt -keepdc
memory -nomap
opt_clean
opt -keepdc -fast -full
memory_map
opt -keepdc -full
techmap
opt -keepdc -fast
hierarchy -check -top $top
opt_clean -purge

# Name each flop after the register it holds, so that equivalence checks can pair them.
splitnets
yosys rename -wire t:*DFF*
select -assert-none {t:$_*DFF*} {n:$*} %i

# DFFHQx4 has no scan twin and no flop may have an asynchronous reset.
dfflibmap -liberty $seq_lib -dont_use DFFHQx4_ASAP7_75t_L -dont_use DFFASRHQNx1_ASAP7_75t_L
opt -keepdc

# Load each ABC output with four BUFx2 inputs
set constraints $synth_dir/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_L"
puts $file "set_load 3.898"
close $file

# ABC hangs when TERM is unset, so give it one.
if {![info exists ::env(TERM)] || $::env(TERM) eq ""} { set ::env(TERM) dumb }

# Map the logic for delay
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}
abc -script [file dirname [file normalize [info script]]]/abc.script -constr $constraints \
  {*}[concat {*}[lmap lib $cell_libs {list -liberty $lib}]] \
  {*}[concat {*}[lmap cell $dont_use {list -dont_use $cell}]]
opt_clean -purge

# Flatten the reset copies
setattr -mod -unset keep_hierarchy
flatten -noscopeinfo
hierarchy -top $top

# Tie constants and buffer feed-throughs
setundef -zero
hilomap -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
splitnets
opt_clean -purge
insbuf -buf BUFx2_ASAP7_75t_L A Y

# Check that every clock gate and reset copy survived and all is mapped
select -assert-count $clock_gates t:ICGx1_ASAP7_75t_L
set copy_flops [regexp -all -line {\S+} [tee -q -s result.string select -list t:DFF* a:reset_copy %i]]
if {$copy_flops != $reset_copies} {
  error "synth: $copy_flops flops for $reset_copies reset copies, so some copies were merged or removed"
}
puts "synth: $reset_copies reset copies kept"
set copy_flops [regexp -all -line {\S+} [tee -q -s result.string select -list t:DFF* a:select_copy %i]]
if {$copy_flops != $select_copies} {
  error "synth: $copy_flops flops for $select_copies select copies, so some copies were merged or removed"
}
puts "synth: $select_copies select copies kept"
tee -o $synth_dir/check.txt check -mapped -assert

# Write the netlist
write_verilog -noattr -noexpr -nohex -nodec $synth_dir/$top.v

# Count cells by class
set area_report [tee -q -s result.string -o $synth_dir/stat_full.txt stat {*}[concat {*}[lmap lib [concat $cell_libs $macro_libs] {list -liberty $lib}]]]
set chip_area 0
regexp {Chip area for module '\\rtc_collector': ([0-9.]+)} $area_report -> chip_area
set counts {}
foreach line [split [tee -q -s result.string stat -top $top] "\n"] {
  if {[regexp {^\s+(\d+)\s+(\S+_ASAP7_75t_\S+|fake\S+)\s*$} $line -> number cell]} {
    dict incr counts $cell $number
  }
}

proc class_of {cell} {
  foreach {pattern class} {
    DFF* "flip-flops" ICG* "clock gates" fake* "SRAM macros" BUF* "buffers" HB* "buffers"
    INV* "inverters" TIE* "tie cells"
  } {
    if {[string match $pattern $cell]} { return $class }
  }
  return "other logic"
}

set classes {"flip-flops" 0 "clock gates" 0 "other logic" 0 "inverters" 0 "buffers" 0 "tie cells" 0 "SRAM macros" 0}
dict for {cell number} $counts { dict incr classes [class_of $cell] $number }
set standard [expr {[tcl::mathop::+ {*}[dict values $classes]] - [dict get $classes "SRAM macros"]}]
set unbuffered [expr {$standard - [dict get $classes buffers]}]

# Write the cell count
set file [open $synth_dir/stat.txt w]
puts $file "rtc_collector synthesis, N_BINS = $n_bins, ASAP7 LVT at the SS corner"
puts $file ""
puts $file [format "%-16s %8d" "standard cells" $standard]
puts $file [format "%-16s %8d" "without buffers" $unbuffered]
dict for {class number} $classes {
  puts $file [format "%-16s %8d" $class $number]
}
puts $file [format "%-16s %8.0f um2, macros included" "area" $chip_area]
puts $file ""
foreach cell [lsort [dict keys $counts]] {
  puts $file [format "%-32s %8d" $cell [dict get $counts $cell]]
}
close $file
puts "synth: $standard standard cells, $unbuffered without buffers, [dict get $classes flip-flops] flip-flops, $clock_gates clock gates"
