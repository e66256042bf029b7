# Global route stage

set clock_tree_built 1
set stage_input 4_cts
source $::env(JD_ROOT)/flow/setup.tcl
propagate_clocks

# Route
set_grt_layers
global_route -congestion_report_file $pnr/reports/5_grt_congestion.rpt

# Repair
estimate_parasitics -global_routing
global_route -start_incremental
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
# Extraction found slews up to a fifth over the 0.5 ns limit on nets that
# this stage's estimate passed, so repair keeps that much in hand. It runs
# again after timing repair, whose sizing for hold can leave a weak driver.
repair_design_free -slew_margin 20 -cap_margin 10
repair_timing -setup -skip_size_down -skip_buffer_removal
repair_timing -hold -hold_margin 0.15
repair_design_free -slew_margin 20 -cap_margin 10
detailed_placement
global_route -end_incremental

# Antennas
# The SRAM inputs carry an antenna gate area only in the kit copy of the LEF.
# A 30% margin below the ratio cleared the rule at the GDS.
repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
check_antennas

estimate_parasitics -global_routing
write_stage 5_grt
report_stage 5_grt
