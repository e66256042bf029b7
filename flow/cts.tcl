# Clock tree stage

set stage_input 3_place
source $::env(JD_ROOT)/flow/setup.tcl

# Clock cells
# The clock buffers and inverters are barred from data nets, so they are freed
# for the tree and its long-wire repair alone and barred again before timing
# repair.
set clock_cells [string trim [read [open $kit/cells_clock_only.txt]]]
unset_dont_use $clock_cells

# Tree
# The skew bound keeps the builder from trading skew for slack. The SRAM clock
# pins and the branches behind clock gates are balanced with the flops.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
clock_tree_synthesis -root_buf sky130_fd_sc_hd__clkbuf_16 \
  -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
  -max_skew 0.15

# Latency of the small trees
# clk_ctl is related to clk_core in both modes, and the tester runs rx_clk in
# step with clk_core in shift. Their small trees reach the registers long
# before the clk_core tree does, so every path from them into clk_core would
# need hold padding, which then also lengthens functional paths that share
# the padded nets. Delay cells at each root bring the mean latency up to
# clk_core's. The match is made at the fast corner, where hold binds.
set clock_tree_built 1
propagate_clocks
estimate_parasitics -placement

proc match_latency {clock} {
  set root [[ord::get_db_block] findBTerm $clock]
  lassign [[$root getBBox] ll] root_x root_y
  set location [list [ord::dbu_to_microns $root_x] [expr {[ord::dbu_to_microns $root_y] + 20}]]
  set cells 0
  while {[mean_clock_arrival clk_core ff] - [mean_clock_arrival $clock ff] > 0.15
         && $cells < 24} {
    insert_buffer -net [[$root getNet] getName] -location $location \
      -buffer_cell sky130_fd_sc_hd__clkdlybuf4s50_2 \
      -buffer_name ${clock}_delay -net_name ${clock}_delay
    incr cells
    estimate_parasitics -placement
  }
  foreach corner {ff ss} {
    puts "$clock: $cells delay cells, mean latency at $corner\
      [mean_clock_arrival $clock $corner] against [mean_clock_arrival clk_core $corner] ns"
  }
}

# The mean match left clk_ctl 0.36 ns late at the register block on trial9,
# and hold repair padded the event paths from the sequencer into it with
# 1.2 ns delay cells. clk_ctl now gets delay cells only while the hold slack
# from clk_ctl into clk_core stays well below the slack the other way.
proc crossing_hold {from to} {
  set path [lindex [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] \
    -path_delay min -corner ff] 0]
  return [get_property $path slack]
}

proc balance_latency {clock} {
  set root [[ord::get_db_block] findBTerm $clock]
  lassign [[$root getBBox] ll] root_x root_y
  set location [list [ord::dbu_to_microns $root_x] [expr {[ord::dbu_to_microns $root_y] + 20}]]
  set cells 0
  while {$cells < 24} {
    set hold_in [crossing_hold $clock clk_core]
    set hold_out [crossing_hold clk_core $clock]
    puts "$clock: $cells delay cells, worst hold at ff into clk_core $hold_in, out of it $hold_out ns"
    if {$hold_out - $hold_in < 0.3} {
      break
    }
    insert_buffer -net [[$root getNet] getName] -location $location \
      -buffer_cell sky130_fd_sc_hd__clkdlybuf4s50_2 \
      -buffer_name ${clock}_delay -net_name ${clock}_delay
    incr cells
    estimate_parasitics -placement
  }
}

# Long clock wires
# On release-5 sign-off read 0.59 ns of slew, over the 0.5 ns limit, at the end
# of the 1.3 mm wire from the clk_core root buffer to its first leaf, and at the
# end of the 350 um wire that the last rx_clk delay cell drove to its tree. The
# small trees now get a clock buffer behind their delay cells, and long clock
# wires get buffers. On release-8 those were data buffers (buf_6 and
# buf_8), whose slow edges put the sym_out registers 0.57 ns after the
# clock's mean, over the port limit of 0.5 ns, and one leaf of a gated branch
# at 0.57 ns of slew. On the two-cell layout an 800 um rx_clk net from the
# south mouth into the band detoured to 1.79 mm round the band's crowded met3
# and ended at 0.53 ns, so the repair now cuts clock wires at 500 um.
foreach clock {clk_ctl rx_clk} {
  set port [[ord::get_db_block] findBTerm $clock]
  lassign [[$port getBBox] ll] port_x port_y
  insert_buffer -net [[$port getNet] getName] \
    -location [list [ord::dbu_to_microns $port_x] [expr {[ord::dbu_to_microns $port_y] + 20}]] \
    -buffer_cell sky130_fd_sc_hd__clkbuf_8 -buffer_name ${clock}_root -net_name ${clock}_root
}
foreach inst [[ord::get_db_block] getInsts] {
  set before_repair([$inst getName]) 1
}
repair_clock_nets -max_wire_length 500

# The repair picks small data buffers (buf_4 on trial9), whose long wires
# still end at up to 0.95 ns of slew in sign-off, so each of its buffers
# becomes a clkbuf_16.
foreach inst [[ord::get_db_block] getInsts] {
  if {![info exists before_repair([$inst getName])]} {
    replace_cell [$inst getName] sky130_fd_sc_hd__clkbuf_16
  }
}
set_dont_use $clock_cells
estimate_parasitics -placement

balance_latency clk_ctl
match_latency rx_clk
detailed_placement

# Constraints again, now that port budgets follow the tree
read_constraints
propagate_clocks

# Repair
# Setup repair neither sizes down nor removes buffers here. With both allowed it
# resized every cell for area as well as slack and took up to 1.2 ns from paths
# that met at placement, which the placement stage could not foresee. The hold
# margin covers the fast corner's spread after routing.
estimate_parasitics -placement
repair_timing -setup -skip_size_down -skip_buffer_removal
repair_timing -hold -hold_margin 0.15
detailed_placement
check_placement -verbose

estimate_parasitics -placement
write_stage 4_cts
report_stage 4_cts
tee -file $pnr/reports/4_cts.rpt -append -quiet {report_clock_skew}
tee -file $pnr/reports/4_cts.rpt -append -quiet {report_clock_latency}
