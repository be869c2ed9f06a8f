# setup repair at placement
# the stock flow repairs setup only after the clock tree; here the wide select fanouts
# (tributary state, funnel stream) are sized already, with 0.3 ns kept in hand for the
# skew and wires still to come, while hold waits for the propagated clocks
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -setup_margin 0.3

# supply pins of new cells
global_connect
