# ===========================================================================
# route_eco_settings.tcl - settings of the route ECO stage
# ===========================================================================
# Kept apart from settings.tcl, which every stage reads, so that a change
# here reruns only the route ECO and what follows it.

# The route ECO repairs the last misses on the extracted route, so it
# touches few nets: its hold margin covers the gap between the flow's
# reading and sign-off's (+1.0 ps against -2.5 ps at the worst FF endpoint
# of the release run's routed base), clock leaves get no repeater (the
# routed clock slew passes at TT, and a repeater moves the arrivals that the
# tree stage balanced at the ports), and its router runs with 4 threads so
# that it fits in memory beside a sign-off run.
set eco_hold_margin      5
# Hold at the core-clock input ports reads about 5 ps lower in sign-off than
# in the flow (signoff-05: -3.3 ps at FF at l2_fill_data[182], which the
# flow read at +1.7 ps), so the repair lowers their minimum input delay by
# this many ps for its hold pass only: their paths get that much more margin.
set eco_port_hold_margin 10
set eco_leaf_repeaters   0
set eco_route_threads    4
# Port registers off the mean by more than eco_port_target ps move at the
# route ECO: the budget is 46.9 ps, and the rest covers the estimate of the
# moved pins' new wires. The router runs eco_route_passes passes a round;
# the first ECO route on the base stood at three M2 shorts from its third
# pass to its twentieth, when it was stopped, so the nets at each marker
# are routed again, for up to eco_drc_rounds rounds. Nets within
# eco_release_margin um of a marker count too: a margin of 1.0 um took 380
# nets for 5 markers, whose route stood at 964 markers after two passes, so
# only the nets on the marker itself go.
set eco_port_balance     1
set eco_port_target      30
set eco_route_passes     10
set eco_drc_rounds       3
set eco_release_margin   0.0
