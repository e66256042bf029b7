# Placement stage

set stage_input 2_pdn
source $::env(JD_ROOT)/flow/setup.tcl

# conb_1 beside some cells breaks npc.2, so it keeps a site free each side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Global placement
# The free area is 48% full. A density just above that spreads the logic
# evenly over the band, and routability-driven placement nearly halved
# the overflow that a trial route found at the band's busiest spots.
global_placement -timing_driven -routability_driven -density 0.52 \
  -pad_left 1 -pad_right 1

# Scan chains
source $root/flow/scan_stitch.tcl

# Repair
# The fanout limit gives scan_en, the resets and wide enables a buffer tree.
# It applies in the layout only, since the SDC sets none. The slew and cap
# margins are those of the global-route stage, so nets near their limits are
# buffered here, where this stage's prediction sees the buffers.
estimate_parasitics -placement
buffer_ports
set_max_fanout 24 [current_design]
repair_design_free -slew_margin 20 -cap_margin 10
repair_tie_fanout sky130_fd_sc_hd__conb_1/LO
repair_tie_fanout sky130_fd_sc_hd__conb_1/HI

# Detailed placement
detailed_placement
optimize_mirroring
check_placement -verbose

# Timing repair
# Paths between clk_core and clk_ctl carry 0.45 ns of hold uncertainty, which
# short ones miss even with ideal clocks. Repaired after the tree, their delay
# cells cost up to 3.2 ns of setup that this stage could not see (trial8), so
# they are padded here, where the placement's prediction includes them.
estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin 0.15
detailed_placement
check_placement -verbose

estimate_parasitics -placement
write_stage 3_place
report_stage 3_place

# Congestion
# A trial global route with the router's layer settings shows where the
# channel mouths fill. Its wires are not kept.
set_grt_layers
tee -file $pnr/reports/3_place.rpt -append [list global_route -allow_congestion \
  -congestion_report_file $pnr/reports/3_place_congestion.rpt]
