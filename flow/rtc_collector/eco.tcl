# rtc_collector ECO settings

# Rounds
# Each round extracts the routed database, repairs both modes and routes the changes. A
# round that finds nothing to fix ends its pass early, and the extraction after the last
# round gives the figures that are reported. The first round runs in a pass of its own
# (6_eco.odb), and the later rounds in a second pass (6_1_eco.odb). ECO_ROUNDS sets the
# count of all rounds.
set eco_rounds [expr {[info exists ::env(ECO_ROUNDS)] ? $::env(ECO_ROUNDS) : 2}]

# Margins
# Changed nets are timed on estimates until the next extraction, so the first round
# repairs hold with the same 10 ps as after the clock tree. A larger margin costs more
# than it gains: at 35 ps the hold repair added some 68,000 buffers, which could not all
# be legalized (DPL-0036). ECO_HOLD_MARGIN sets another figure.
set eco_setup_margin 0
set eco_hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 10}]
set eco_slew_margin 0
set eco_cap_margin 0

# Repair limits
# The defaults are the tool's own (every violating endpoint, unlimited passes, hold buffers
# up to 20% of the instances). ECO_SETUP_TNS, ECO_SETUP_PASSES and ECO_HOLD_BUFFER_PERCENT
# cap them when a database is too far from closure for a full repair to end in hours.
set eco_setup_tns [expr {[info exists ::env(ECO_SETUP_TNS)] ? $::env(ECO_SETUP_TNS) : 100}]
set eco_setup_passes [expr {[info exists ::env(ECO_SETUP_PASSES)] ? $::env(ECO_SETUP_PASSES) : 10000}]
set eco_hold_buffer_percent [expr {[info exists ::env(ECO_HOLD_BUFFER_PERCENT)] ? $::env(ECO_HOLD_BUFFER_PERCENT) : 20}]

# Global route of the changed nets
# The routed database keeps the overflow of its own global route, which passes over the
# changed nets alone do not clear, so five passes are run and the detailed router takes
# what is left.
set eco_congestion_iterations 5

# Memory
# The router starts only once the machine has this much free beside what the session
# already holds. The first round's route peaks near 32 GB at 8 threads.
set eco_route_peak_gb 34

# Route of the changes
# ECO_ROUTE chooses how the first round routes its changes:
#   full     every signal wire is destroyed and the block is routed again from a new global
#            route, which also changes the clock nets' routes and the port-register balance
#   changed  the changed nets alone are routed globally (incremental) and in detail, the
#            other wires kept
#   guides   the changed nets are routed globally (incremental), every other net keeps the
#            global route of the routed stage, and then every signal wire is destroyed and
#            the block is routed in detail again along those guides
# The first round changes a few thousand nets, whose routes alone end with markers under
# the ingress pins, so it routes along the guides. A route that stops on a pin without an
# access point (DRT-1231) in changed-nets mode is run again with that net's wire destroyed,
# at most eco_access_retries times.
set eco_route [expr {[info exists ::env(ECO_ROUTE)] ? $::env(ECO_ROUTE) : "guides"}]
if {$eco_route ni {full changed guides}} {
  stop_flow "ECO_ROUTE must be full, changed or guides, not $eco_route"
}
set eco_full_reroute [expr {$eco_route eq "full"}]
set eco_access_retries 3

# Later rounds
# Routing every signal net again moves the timing of nets that the round never touched,
# by up to 17 ps at SS. A later round therefore repairs on the extracted wires and routes
# only the nets that it changed, so that every other wire, and the timing that it
# repaired against, stays as it was. Its hold margin covers only the estimated wires of
# its own cells.
set eco_later_route changed
set eco_later_hold_margin 5

# Port registers
# Sign-off holds every register on a port path within 5% of the period of the mean arrival
# of its clock, at every corner. The stage reports them after each extraction. A later
# round balances them again with the tree stage's procedure, on the extracted clock wires,
# in one pass of moves for the registers beyond eco_port_balance_window alone. With the
# tree stage's 30 ps window and six passes the balance moved most port registers at once
# and did not settle. ECO_PORT_BALANCE=0 leaves them.
set eco_port_window 47.15
set eco_port_balance [expr {[info exists ::env(ECO_PORT_BALANCE)] ? $::env(ECO_PORT_BALANCE) : 1}]
set eco_port_balance_window 40.0
set eco_port_balance_passes 2

# Late port registers
# The stage swaps the leaf buffer of each port register later than eco_port_speed_offset
# at SS, and the buffers eco_port_speed_levels above it, to SLVT. The flavours share
# outline and pins, so no cell moves and no wire changes. ECO_PORT_SPEED=0 leaves them.
set eco_port_speed [expr {[info exists ::env(ECO_PORT_SPEED)] ? $::env(ECO_PORT_SPEED) : 1}]
set eco_port_speed_offset 40.0
set eco_port_speed_levels 2

# Clock-pin slew
# Sign-off holds clock pins to 60 ps at TT, and their slew reads 5 to 10% higher at SS on
# the same wires. The stage hangs every clock pin over eco_sink_slew_ps at SS on a buffer
# of its own beside it, port registers left out, since their arrival is held to the window.
set eco_sink_slew [expr {[info exists ::env(ECO_SINK_SLEW)] ? $::env(ECO_SINK_SLEW) : 1}]
set eco_sink_slew_ps 55.0
set eco_sink_buffer BUFx4_ASAP7_75t_L

# Data slew on routed wires
# Extracted wires leave some pins over the 320 ps limit that repair_design met on
# estimates, mostly long branches of nets with many loads. The stage moves the loads over
# eco_load_slew_ps of each such net onto a buffer at their centroid, before the setup
# repair and again after the hold repair. ECO_LOAD_SPLIT=0 leaves them.
set eco_load_split [expr {[info exists ::env(ECO_LOAD_SPLIT)] ? $::env(ECO_LOAD_SPLIT) : 1}]
set eco_load_slew_ps 288.0
set eco_load_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L}
set eco_load_buffer_fanout 8

# Clock-gate enables
# The worst setup paths end at clock-gate enables, which are checked against the gate's
# own clock, some 190 ps ahead of its registers at SS. A later round puts a buffer on the
# clock pin of each gate whose enable misses by more than eco_gate_delay_slack, where no
# port register lies below the gate and every register below it launches with
# eco_gate_delay_room to spare. The gate's registers then take the edge later as well.
set eco_gate_delay [expr {[info exists ::env(ECO_GATE_DELAY)] ? $::env(ECO_GATE_DELAY) : 1}]
set eco_gate_delay_slack -30.0
set eco_gate_delay_room 45.0
set eco_gate_delay_buffer BUFx2_ASAP7_75t_L
