# rtc_collector ECO settings

# Rounds
# Each round extracts the routed database, repairs both modes and routes the changes. A
# round that finds nothing to fix ends the stage early, and the extraction after the last
# round gives the figures that are reported. Every round routes its changes in detail
# again, the longest step of the stage, so one round is the default and ECO_ROUNDS sets more.
set eco_rounds [expr {[info exists ::env(ECO_ROUNDS)] ? $::env(ECO_ROUNDS) : 1}]

# Margins
# Changed nets are timed on estimates until the next extraction, so hold is repaired
# with the same 10 ps as after the clock tree. In full-c that left -22.4 ps at SS and
# -17.5 ps at FF once the whole block was routed again. A margin of 35 ps, tried in
# eco-d, made the hold repair add 67,854 buffers, took SS setup from -138.4 to -178.2 ps,
# and left cells that could not be legalized (DPL-0036). ECO_HOLD_MARGIN sets another figure.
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
# changed nets alone do not clear. With thirty passes the incremental route of 15,582 nets
# took 57 minutes here, so five are run and the detailed router takes what is left.
set eco_congestion_iterations 5

# Memory
# The first ECO route of this block held 33 GB at 4 threads, with the timing data still
# loaded, when the kernel stopped it for lack of memory. The router starts only once the
# machine has this much free beside what the session already holds.
set eco_route_peak_gb 34

# Route of the changes
# ECO_ROUTE chooses how the changes are routed:
#   full     every signal wire is destroyed and the block is routed again from a new global
#            route (full-c, eco-f, eco-h). The new global route differs from the routed
#            stage's, the clock nets' too: eco-f's setup went from -110.7 ps on estimates to
#            -124.7 ps extracted, and eco-h's from -69.6 to -98.3 ps, with hold from +10 to
#            -50.7 ps at FF and the port registers from 35.4 to 68.5 ps off the mean.
#   changed  the changed nets alone are routed globally (incremental) and in detail, the
#            other wires kept. Full-b's route of 7,941 changed nets stopped on a pin without
#            an access point (DRT-1231) in its third pass; eco-g's route of 7,223 ended its
#            12 passes with about a thousand markers, against none in the routed stage.
#   guides   the changed nets are routed globally (incremental), every other net keeps the
#            global route of the routed stage, and then every signal wire is destroyed and
#            the block is routed in detail again along those guides. Eco-i ran its repairs
#            so (setup -69.6 ps on estimates, hold met, no GRT-0703) and its global route of
#            7,892 changed nets in 24 minutes; the kernel stopped its detailed route for
#            memory, beside another run's sign-off, so its routed result is not known.
#            Eco-j's ended 12 passes with 834 markers under the ingress pins, where the
#            hold repair had stacked BUFx2 strings; with the HB delay cells the routed stage
#            of hb-1 held a third of those cells there and routed without a marker.
# Guides is the default: it keeps the routed stage's global route and clock wiring, which
# full rerouting changed (eco-h above).
# In changed-nets mode a route that stops on DRT-1231 is run again with that net's wire
# destroyed, at most eco_access_retries times; each retry routes the changed nets from the
# start, and a moved neighbour can leave more than one pin without access.
set eco_route [expr {[info exists ::env(ECO_ROUTE)] ? $::env(ECO_ROUTE) : "guides"}]
if {$eco_route ni {full changed guides}} {
  stop_flow "ECO_ROUTE must be full, changed or guides, not $eco_route"
}
set eco_full_reroute [expr {$eco_route eq "full"}]
set eco_access_retries 3

# Port registers
# Sign-off holds every register on a port path within 5% of the period of the mean arrival
# of its clock, at every corner. The stage reports them after each extraction and balances
# them again before its repairs, on the extracted clock wires, with the tree stage's
# procedure. In eco-d this took them from 89.4 to 49.2 ps of the mean at SS (262 and 33
# registers over the window) and from 64.8 to 28.2 ps at FF, with the new nets estimated.
# Those figures came after three rounds of moves; the stage now allows five. A leaf buffer whose
# loads all move is removed (eco-e stopped on it in its route).
# On hb-1's routed database (run eco-k) the balance did not settle: its six passes went
# from 66.4 ps (83 registers over the window) to 169.4, 106.1, 150.4, 193.4 and 100.3 ps at
# SS on estimates, and the moves left 672 hold endpoints down to -132.7 ps (against 130
# down to -17.7 ps before them), whose 834 hold cells took setup from -61.4 ps to -80.6 ps
# on estimates and -100.8 ps once routed; the port registers ended 100.6 ps from the mean
# at SS (6 over) and 69.4 ps at FF (6 over), against 66.4 (83 over) and 56.1 ps (7 over)
# before. The stage therefore leaves the tree's balance as it is by default, and reports
# the port registers after each extraction. ECO_PORT_BALANCE=1 runs the balance.
set eco_port_window 47.15
set port_register_passes 6
set eco_port_balance [expr {[info exists ::env(ECO_PORT_BALANCE)] ? $::env(ECO_PORT_BALANCE) : 0}]

# Late port registers
# In full-d the 7 port registers over the window (59.3 ps from the mean at SS, 50.2 at FF)
# were the ingress registers of one late branch (clkbuf_7_106__f, 0.834 ns at SS against
# a mean of 0.777), which also launched the worst setup path. The stage swaps the leaf
# buffer of each port register later than eco_port_speed_offset at SS, and the buffers
# eco_port_speed_levels above it, to SLVT: same outline and pins, so no cell moves and no
# wire changes. ECO_PORT_SPEED=0 leaves them.
set eco_port_speed [expr {[info exists ::env(ECO_PORT_SPEED)] ? $::env(ECO_PORT_SPEED) : 1}]
set eco_port_speed_offset 40.0
set eco_port_speed_levels 2

# Clock-pin slew
# Sign-off holds clock pins to 60 ps at TT. In full-d 9 pins were over (up to 91.3 ps),
# each a register hung far from its driver: on a branch net with leaf buffers
# (clknet_7_15, 38 um), at the far end of a gated subtree (coalescer, bank entries) or
# 30 um from its leaf's cluster. Their slew read 5 to 10% higher at SS than at TT on the
# same wires. The stage hangs every clock pin over eco_sink_slew_ps at SS on a buffer of
# its own beside it, port registers left out (their arrival is held to the window).
set eco_sink_slew [expr {[info exists ::env(ECO_SINK_SLEW)] ? $::env(ECO_SINK_SLEW) : 1}]
set eco_sink_slew_ps 55.0
set eco_sink_buffer BUFx4_ASAP7_75t_L

# Data slew on routed wires
# In full-d the extracted wires of 28 pins were over the 320 ps limit after the ECO's own
# repair_design had met them on estimates: net6969, a BUFx16f driving 13 loads, ran on M2
# and M3 down to y = 61 um and back to loads at y = 84 to 95 um; the hold cell hold15073
# (HB4xp67) drove 17.5 fF of wire. The stage moves the loads over eco_load_slew_ps of each
# such net onto a buffer at their centroid, before the setup repair and again after the
# hold repair. In eco-l this left no pin over the limit at TT and FF (full-d: 14 at each),
# but 24 at SS, 13 of them the new buffers' inputs at the end of the same long wires.
# ECO_LOAD_SPLIT=0 leaves the loads where they are.
set eco_load_split [expr {[info exists ::env(ECO_LOAD_SPLIT)] ? $::env(ECO_LOAD_SPLIT) : 1}]
set eco_load_slew_ps 288.0
set eco_load_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L}
set eco_load_buffer_fanout 8
