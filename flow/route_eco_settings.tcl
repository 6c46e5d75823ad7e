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
# moved pins' new wires. The router runs eco_route_passes passes in the
# first round; the first ECO route on the base stood at three M2 shorts
# from its third pass to its twentieth. Each round is then checked, and the
# nets at the markers are routed again, for up to eco_drc_rounds rounds
# (eco_rounds.sh): in eco-05 the markers between nets went 48, 21 and on,
# each round clearing about half, since a rerouted net can meet the rules
# of the held nets around it anew. Nets with a wire within
# eco_marker_margin um of a marker are routed again too; at 0.2 um, 118
# nets for 10 markers gave 72 markers in the next round (eco-05), and at
# 1.0 um, 380 nets for 5 markers gave 964 after two passes (eco-04, when
# such nets had no guides), so only nets on a marker's own box go.
set eco_port_balance     1
set eco_port_target      30
set eco_route_passes     10
set eco_drc_rounds       8
set eco_marker_margin    0.0
# The held route above did not converge where the ECO is dense: around the
# L2 fill port the markers between nets went 10, 8, 11 and 14 in rounds 4
# to 7 of eco-05, each round meeting the rules of held nets anew, which the
# router does not check against fixed shapes. With eco_full_route, the
# stage removes every net's wires, routes the whole design globally and in
# detail on route_threads threads (settings.tcl), as the detailed route
# stage does (75 minutes and up to 40 GB at 8 threads for route-05).
set eco_full_route       1
# With eco_via_in_pin, the full route keeps every VIA12 that lands on a
# cell's M1 pin inside the pin's shape (-via_in_pin_bottom_layer and
# -via_in_pin_top_layer M1), so that the M1 of the GDS is the cells' own
# and a respin that reroutes nets changes no M1 shape. Without it, 112,134
# of final-07's 276,906 VIA12 enclosures stood beyond the cells' M1, and
# the respin's rerouted nets changed 133 M1 shapes (release-02).
set eco_via_in_pin       1
