# Global route stage

set clock_tree_built 1
set stage_input 4_cts
source $::env(JD_ROOT)/flow/setup.tcl
propagate_clocks

# Route
set_grt_layers
global_route -congestion_report_file $pnr/reports/5_grt_congestion.rpt

# Sample FIFO skew in shift
# With global routes the clk_core tree comes out slower than the CTS stage
# estimated, and rx_clk then reaches the FIFO words up to 0.3 ns before clk_core
# reaches the burst writer. Hold repair padded those short shift-mode paths with
# delay cells that took up to 1.4 ns from functional setup paths through the
# same pins, which no earlier stage could foresee. Instead, delay cells at the
# rx_clk root move its tree until the hold slack into clk_core comes near the
# hold slack back out of it.
proc crossing_hold {from to} {
  set_mode shift
  set path [lindex [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] \
    -path_delay min -corner shift_ff] 0]
  set slack [get_property $path slack]
  set_mode func
  return $slack
}

estimate_parasitics -global_routing
set root [[ord::get_db_block] findBTerm rx_clk]
lassign [[$root getBBox] ll] root_x root_y
set location [list [ord::dbu_to_microns $root_x] [expr {[ord::dbu_to_microns $root_y] + 30}]]
set cells 0
while {$cells < 8} {
  set hold_in [crossing_hold rx_clk clk_core]
  set hold_out [crossing_hold clk_core rx_clk]
  puts "rx_clk skew: $cells delay cells, worst shift hold at ff into clk_core $hold_in, out of it $hold_out ns"
  if {$hold_in > 0.3 || $hold_out - $hold_in < 0.3} {
    break
  }
  global_route -start_incremental
  insert_buffer -net [[$root getNet] getName] -location $location \
    -buffer_cell sky130_fd_sc_hd__clkdlybuf4s50_2 \
    -buffer_name rx_clk_skew -net_name rx_clk_skew
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  incr cells
}

# Repair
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
