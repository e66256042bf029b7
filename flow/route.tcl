# Detailed route stage

set clock_tree_built 1
set stage_input 5_grt
source $::env(JD_ROOT)/flow/setup.tcl
propagate_clocks

# The router's own antenna repair places load cells, which must keep clear of
# tie cells like every other cell.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_route -output_drc $pnr/reports/6_route_drc.rpt -bottom_routing_layer met1 \
  -top_routing_layer met4
run_hook route

write_stage 6_route
extract_routed 6_route
report_stage 6_route
