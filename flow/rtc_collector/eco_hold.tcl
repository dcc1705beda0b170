# rtc_collector ECO settings for the hold pass

# Hold rounds
# The later pass repairs hold on estimates of its own cells' wires and routes its changes,
# and the extraction after that route can show hold misses that the pass never saw. The
# hold pass then repairs hold alone on the extracted wires and routes only what it
# changed, round after round, while the extraction shows a hold miss in either mode at SS
# or FF, at most eco_hold_rounds times. ECO_HOLD_ROUNDS sets another count; 0 leaves the
# later pass's database as it is.
set eco_hold_rounds [expr {[info exists ::env(ECO_HOLD_ROUNDS)] ? $::env(ECO_HOLD_ROUNDS) : 2}]

# Margin
# The first round's 10 ps, since the pass's own cells are timed on estimated wires.
set eco_hold_pass_margin 10

# Delay cells
# An endpoint that the hold repair leaves below zero gets this delay cell ahead of it,
# where its setup slack is at least eco_hold_delay_setup_room (ps).
set eco_hold_delay_cell HB1xp67_ASAP7_75t_L
set eco_hold_delay_setup_room 60.0
