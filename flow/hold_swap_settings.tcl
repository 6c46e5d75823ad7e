# ===========================================================================
# hold_swap_settings.tcl - settings of the hold swap stage
# ===========================================================================
# The hold swap stage (flow/scripts/hold_swap.tcl) reads the route ECO's
# database, extracts it, and mends the last hold misses without new wires:
# on each path whose hold slack at SS, TT or FF is below hold_swap_margin ps, a
# hold buffer (a master of hold_swap_from) takes the master of
# hold_swap_to of the same threshold voltage. HB2xp67 has BUFx2's outline
# and the same vertical M1 strips on A and Y, so every VIA12 that lies
# inside one of those strips stays on its pin; a swap whose vias would not
# all stay inside the new pins is undone, and so is one that leaves less
# than hold_swap_setup_margin ps of setup slack at the cell. The route
# itself is not touched.
#
# Release-03's base (the route ECO's full route with VIA12 held inside the
# cells' M1 pins) missed hold at FF by 0.6 ps on a scan path through one
# hold buffer and by 0.15 ps at scan_in[7], after the route ECO's repair
# had given every endpoint 5 ps on the detailed route that came before.
set hold_swap_margin        2.0
# Hold on paths from the input ports reads lower in sign-off than in the
# flow, which has no OCV: sign-off's 5% derate falls on the clock paths to
# the port's reference register and to the capturing register, which share
# little of the tree. In release-03's base the flow read +12.2 ps from
# scan_in[7] where sign-off read -0.15 ps, so such paths are mended below
# hold_swap_margin plus this many ps.
set hold_swap_port_margin   12.0
set hold_swap_setup_margin  50.0
# The hold buffers that timing repair added (named hold*) are swapped
# first. On a path from an input port with no such buffer left, the port's
# own input buffer (named input* by the flow's port buffering) is swapped:
# release-04's base left l2_fill_data[231] (port, input147, register) with
# +0.84 ps of hold at TT in sign-off, and its respin, whose rerouted clock
# leaves moved the port's reference register (the one nearest the mean
# arrival), missed it by 0.56 ps; a respin may not resize a cell.
set hold_swap_names         hold*
set hold_swap_port_names    input*
set hold_swap_from          BUFx2_ASAP7_75t_
set hold_swap_to            HB2xp67_ASAP7_75t_
set hold_swap_rounds        4
