# rtc_collector flow settings

set design rtc_collector
set netlist_file [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "build/$design/synth/$design.v"}]
set sdc_file [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/$design.func.sdc"}]

# Libraries
set site asap7sc7p5t
set vt_default LVT
set vt_repair SLVT
set slvt_share_max 0.32
set macro_masters {fakeram_256x128 fakeram_256x64 fakeregfile_128x64}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*}

# Hold delay cells
# The HB delay cells are barred with the other *xp* cells except during hold repair. A BUFx2
# delays about 12 ps at FF, so the ingress inputs took strings of about eight of them each
# under the north pins (comb-1: 2,938 hold buffers within 60 x 27 um there).
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# Outline
# The strip is sized for 48% starting utilization, (macro area + cell area) / core area,
# at a width to height ratio near 4. Macros and placed cells of the frozen RTL take
# 47,932 um2, so the core needs about 99,860 um2. The 2.16 um margin is a whole number
# of rows and of M4 tracks.
set die_area {0 0 636.0 162.0}
set core_margin 2.16
set utilization_target 0.48

# Placement must land within 3 points of the target. Three points of this core are
# about 2,800 um2, some 14% of the cell area, which covers the repair buffers added
# at placement. A larger change means that the outline no longer fits the netlist
# and must be derived again.
set utilization_window {0.45 0.51}
set aspect_window {3.6 4.4}

# Macro row
# Each slice channel holds two bank slices, about 950 um2 of cells in the scan
# netlist. At the placement density below that needs 22 um of rows, so the channel
# is 26 um between the pin edges, halos included.
set bank_channel 26.0
set centre_gap 40.0
set pair_gap 2.16
set coalescer_gap 2.16
# The two coalescer SRAMs stand one above the other. Abutted, the lowest pin of the upper
# one (rd_out[0], M4, 48 to 72 nm above its bottom edge) lies 48 nm from the lower one's
# M4 obstruction, and the router left a spacing marker there in full-b, full-c and
# route-d. They are stacked with 0.96 um (20 M4 tracks) between them.
set coalescer_stack_gap 0.96
set regfile_pin_room 4.0
set south_split_offset 30.0
set macro_halo 2.0

# Pins, on the platform's pin layers
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_margin 1.0

# Taps
# Taps stand 25 um apart in a checkerboard, so that every cell is within 30 um of
# a tap along both of its wells, short rows beside the macros included.
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set tap_reach_max 30

# Power grid
set followpin_width 0.018
set m5_strap {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set regfile_m5_strap {width 0.12 spacing 0.072 pitch 1.08 offset 0.3}
set m6_strap {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
set m7_strap {width 0.544 spacing 0.416 pitch 21.6 offset 4.0}
set m8_strap {width 1.6 spacing 0.8 pitch 21.6 offset 4.0}
set m9_strap {width 1.6 spacing 0.8 pitch 21.6 offset 4.0}
set supply_layers {M8 M9}

# Routing
# M1 holds the cell pins and rails, so signals are routed from M2 up.
set signal_layers M2-M7
set clock_layers M4-M7
set top_signal_layer M7
# Global-route capacity held back on each layer. Over the bank row M6 is the only
# horizontal layer, and the buses need about 560 of its 1,090 free tracks in each half,
# so the upper layers keep most of their capacity.
set routing_adjustment {M2 0.25 M3 0.25 M4 0.15 M5 0.10 M6 0.10 M7 0.10}

# Port buffers, one at each port that meets logic, sized and swapped by the repairs
set port_buffer_cell BUFx4_ASAP7_75t_L

# Scan
set scan_fanout 32
set scan_buffer BUFx4_ASAP7_75t_L

# Placement
# The logic gathers round the centre of the south channel and leaves its ends empty.
# A lower target density spreads it along the channel.
set place_density 0.45
