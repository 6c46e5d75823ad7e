# ===========================================================================
# timing_eco_settings.tcl - settings of the timing ECO stage
# ===========================================================================
# Kept apart from settings.tcl, which every stage reads, so that a change
# here reruns only the timing ECO and what follows it.

# The timing ECO repairs the misses that the hold swap's database still has
# in the flow's own extraction, which read them as sign-off did in
# release-07 (setup -13.6 ps at SS into u_cache.u_missq.event_held, hold
# -2.9 ps at FF into spare_236_flop0/SI), and the slew misses on the
# scan-enable tree that the stages before could not see while scan_en was
# held at a constant for their repair (0.377 ns at SS against the
# library's 0.32 ns on net13024, 108 pins on one buffer).
#
# Margins: the setup margin in ps, the hold margin in ps (the flow and
# sign-off read the worst FF hold endpoint alike, -2.9 ps), and the slew
# and capacitance margins in percent of the library's limits.
set timing_eco_setup_margin 5
set timing_eco_hold_margin  4
set timing_eco_slew_margin  10
set timing_eco_cap_margin   10
# Extra hold margin at the core-clock input ports, as in the route ECO
# (route_eco_settings.tcl, eco_port_hold_margin)
set timing_eco_port_hold_margin 10
# Attempts of the incremental route (eco_route_incr.sh), each one started
# again after a stop on DRT-1231
set timing_eco_route_attempts 8
# The setup swap after the route (setup_swap.tcl): endpoints below
# setup_swap_margin ps of setup slack get SLVT masters on their worst path
# while the hold slack at each swapped cell's output keeps
# setup_swap_hold_margin ps, for up to setup_swap_rounds rounds. After
# the timing ECO's route of release-08 the flow read -7.3 ps at SS into
# u_cache.u_missq.event_held, whose path has SLVT cells only but for its
# launching register.
set setup_swap_margin      3
set setup_swap_hold_margin 5
set setup_swap_rounds      4
