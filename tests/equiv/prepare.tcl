# Formal model of one module for the RTL comparison

yosys -import

set top $::env(EQUIV_TOP)
set side $::env(EQUIV_SIDE)
set rtl $::env(EQUIV_RTL)
set out $::env(EQUIV_OUT)
set here [file dirname [file normalize [info script]]]

# Take every RTL file but the clock gate and the memory wrappers, which the models here replace
set sources {}
foreach file [lsort [glob -directory $rtl *.sv]] {
  set name [file tail $file]
  if {$name eq "rtc_clock_gate.sv" || [string match rtc_sram_* $name] || [string match rtc_regfile_* $name]} {
    continue
  }
  lappend sources $file
}
set overrides [concat {*}[lmap value $::env(EQUIV_PARAMS) { list -G $value }]]
puts "prepare: $side $top from $rtl ([llength $sources] files) $::env(EQUIV_PARAMS)"

# Read the memory wrappers as black boxes, then the RTL
read_verilog -lib $here/memories.v
read_slang --top $top {*}$overrides --ignore-assertions --no-implicit-memories -j 1 {*}$sources $here/rtc_clock_gate.sv
hierarchy -check -top $top
yosys proc
flatten -noscopeinfo

# Drop undefined mux inputs, then read any undefined bit left as 0, as synthesis does
opt_expr -mux_undef
setundef -zero
opt_clean

# Turn each gated clock into a clock enable
formalff -declockgate
opt_clean
select -assert-none t:\$dlatch t:\$_DLATCH*

select -assert-none t:\$mem*

# Check that every register runs on the port clock
set ff_types {t:$dff t:$dffe t:$sdff t:$sdffe t:$sdffce t:$adff t:$adffe t:$aldff t:$aldffe t:$dffsr t:$dffsre}
select -set registers {*}$ff_types
select -assert-none @registers {%x:+[CLK]} @registers %d w:clk %d
select -assert-none t:\$adff t:\$adffe t:\$aldff t:\$aldffe t:\$dffsr t:\$dffsre

# Write each next state as logic in front of a plain flip-flop, so that the hold path of a
# paired register reads the pair and not its own copy
dffunmap

# Turn each memory into ports, so that both versions see the same read data
expose -evert t:rtc_sram_* t:rtc_regfile_*
hierarchy -top $top
opt_clean
select -assert-none t:rtc_sram_* t:rtc_regfile_*

yosys rename $top $side
write_rtlil $out.il
write_json $out.json
tee -q -o $out.stat stat
