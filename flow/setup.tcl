# Set-up shared by the layout stages

set root $::env(JD_ROOT)
set build $::env(JD_BUILD)
set pnr $build/pnr
set kit [expr {[info exists ::env(JD_KIT)] ? $::env(JD_KIT) : "$build/kit"}]
set pdk $::env(PDK_ROOT)/sky130A
set cells_dir $pdk/libs.ref/sky130_fd_sc_hd
set sram sky130_sram_2kbyte_1rw1r_32x512_8
set netlist [expr {[info exists ::env(JD_NETLIST)] ? $::env(JD_NETLIST) : "$build/syn/jd.v"}]

file mkdir $pnr/reports
set_thread_count $::env(JD_THREADS)

# Corners
# The SRAM has a typical view only, so every corner reads it and the SDC
# derates it. The run-time copy has no 0.04 ns pin slew limit.
define_corners ss tt ff
read_liberty -corner ss $cells_dir/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner tt $cells_dir/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
read_liberty -corner ff $cells_dir/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
foreach corner {ss tt ff} {
  read_liberty -corner $corner $kit/${sram}_TT_1p8V_25C.lib
}

# Technology and cells, or the previous stage
# The cell LEF is the run-time copy whose antenna diode has no gate area, and
# the SRAM LEF the copy with antenna gate area on its inputs.
if {[info exists stage_input]} {
  read_db $pnr/$stage_input.odb
} else {
  read_lef $cells_dir/techlef/sky130_fd_sc_hd__nom.tlef
  read_lef $kit/sky130_fd_sc_hd.lef
  read_lef $cells_dir/lef/sky130_ef_sc_hd.lef
  read_lef $kit/$sram.lef
}

# Modes
# Both modes are timed and repaired together, because shift mode has hold
# paths of its own: the bypassed reset synchronizers and the domain crossings
# of the chains. Shift has a slow and a fast scene, made before its
# constraints are read so that their port budgets see its registers.
proc read_constraints {} {
  global root cells_dir kit sram
  if {![info exists ::shift_scenes]} {
    set_mode func
    set_mode shift
    set sram_lib $kit/${sram}_TT_1p8V_25C.lib
    define_scene shift_ss -mode shift \
      -liberty [list $cells_dir/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $sram_lib]
    define_scene shift_ff -mode shift \
      -liberty [list $cells_dir/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib $sram_lib]
    set ::shift_scenes 1
  }
  # Clock tree allowance
  # On trial6 the placement stage's slack beat the routed slack by 0.47 ns on
  # the mean of the 1,000 worst endpoints, up to 0.98 ns on the rotation
  # cells' row writes: skew inside the gated array branch (about 0.2 ns) and
  # the loads and rebuilt cones of hold repair after the tree. Until the tree
  # is built, clk_core setup paths carry 0.4 ns for that.
  set ::jd_tree_allowance [expr {[info exists ::clock_tree_built] && $::clock_tree_built ? 0.0 : 0.4}]
  foreach mode {func shift} {
    read_sdc -mode $mode $root/constraints/jd_$mode.sdc
  }
  set_mode func
}

proc propagate_clocks {} {
  foreach mode {shift func} {
    set_mode $mode
    set_propagated_clock [all_clocks]
  }
}

# Wire models
source $kit/layer_rc.tcl
set_wire_rc -signal -layer met2
set_wire_rc -clock -layer met4

# Constraints of a later stage
if {[info exists stage_input]} {
  read_constraints
}

# Cell lists and layers
# The grid owns met5, so signals stop at met4.
set_dont_use [string trim [read [open $kit/dont_use.txt]]]

proc set_layers {} {
  set_routing_layers -signal met1-met4 -clock met3-met4
}
if {[info exists stage_input]} {
  set_layers
}

# Design repair
# Both modes hold scan_en and scan_mode by case analysis, so the timer gives
# their buffer trees no slew and repair_design passes them by. Sign-off
# judges those nets all the same, so design repair and its counts run with
# both ports free, and the case analysis is set again after them.
proc free_scan_controls {} {
  foreach mode {func shift} {
    set_mode $mode
    unset_case_analysis [get_ports {scan_en scan_mode}]
  }
  set_mode func
}

proc hold_scan_controls {} {
  foreach {mode value} {func 0 shift 1} {
    set_mode $mode
    set_case_analysis $value [get_ports {scan_en scan_mode}]
  }
  set_mode func
}

proc repair_design_free {args} {
  free_scan_controls
  repair_design {*}$args
  hold_scan_controls
}

# Global route capacity
# met1 loses most to pin access and rails, met2 to via landing. These settings
# come in only after placement, because the placer reads them too and would
# spread the cells.
proc set_grt_layers {} {
  set_global_routing_layer_adjustment met1 0.6
  set_global_routing_layer_adjustment met2 0.45
  set_global_routing_layer_adjustment met3 0.2
  set_global_routing_layer_adjustment met4 0.15
}

# Tool settings
# Settings and steps in the router's own commands live in tools/, as hooks in
# the folder that JD_HOOKS names, so the stage scripts stay plain OpenROAD.
proc run_hook {name} {
  if {[info exists ::env(JD_HOOKS)] && [file exists $::env(JD_HOOKS)/$name.tcl]} {
    uplevel #0 [list source $::env(JD_HOOKS)/$name.tcl]
  }
}
run_hook setup

# Routed parasitics
# Each corner gets its own RC rules, as in sign-off: maximum at ss and minimum
# at ff, in both modes. Every extraction is written out as SPEF and read back
# for its own scenes, so that no corner times with another's wires.
proc extract_routed {name} {
  global pdk pnr
  foreach {rules scenes} {max {ss shift_ss} nom {tt} min {ff shift_ff}} {
    extract_parasitics -ext_model_file $pdk/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
    set spef $pnr/${name}_$rules.spef
    write_spef $spef
    foreach scene $scenes {
      read_spef -corner $scene $spef
    }
  }
}

# Stage outputs
proc write_stage {name} {
  global pnr
  write_db $pnr/$name.odb
  write_def $pnr/$name.def
}

proc report_stage {name} {
  global pnr
  set report $pnr/reports/$name.rpt
  file delete $report
  foreach command {
    {report_worst_slack -max}
    {report_tns -max}
    {report_worst_slack -min}
    {report_tns -min}
    {report_design_area}
    {report_checks -path_delay max -scenes ss -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 3}
    {report_checks -path_delay min -scenes {shift_ss shift_ff} -group_path_count 5 -format end}
    {report_checks -path_delay max -scenes {shift_ss shift_ff} -group_path_count 5 -format end}
    {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  } {
    tee -file $report -append -quiet $command
  }
}
