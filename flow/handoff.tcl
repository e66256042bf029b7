# Hand-off views for the modem top

set root $::env(JD_ROOT)
set build $::env(JD_BUILD)
set pnr $build/pnr
set handoff $build/handoff
file mkdir $handoff

# Every view uses sign-off's own extraction. The flow's reads about 10% less
# capacitance on the clock nets, which moved the port figures of the views by
# up to 0.2 ns against sign-off's (run record "Hand-off views of release-4
# and their read-back").
set parasitics $::env(JD_HANDOFF_PARASITICS)

# Liberty of one corner
# The session loads that corner alone, and an SDC without set_driving_cell,
# since the top drives the pins with its own cells.
if {[info exists ::env(JD_HANDOFF_CORNER)]} {
  set corner $::env(JD_HANDOFF_CORNER)
  set kit [expr {[info exists ::env(JD_KIT)] ? $::env(JD_KIT) : "$build/kit"}]
  set cells_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
  set corner_names {ss ss_100C_1v60 tt tt_025C_1v80 ff ff_n40C_1v95}
  set corner_name [dict get $corner_names $corner]
  set_thread_count $::env(JD_THREADS)

  read_liberty $cells_dir/lib/sky130_fd_sc_hd__$corner_name.lib
  read_liberty $kit/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
  read_db $pnr/8_eco.odb
  read_spef $parasitics/$corner_name.spef

  set sdc_dir $build/handoff_sdc/$corner
  file mkdir $sdc_dir
  foreach name {jd_func.sdc jd_ports.sdc} {
    set lines {}
    foreach line [split [read [open $root/constraints/$name]] \n] {
      if {![string match set_driving_cell* $line]} {
        lappend lines $line
      }
    }
    set out [open $sdc_dir/$name w]
    puts $out [join $lines \n]
    close $out
  }
  set clock_tree_built 1
  read_sdc $sdc_dir/jd_func.sdc
  set_propagated_clock [all_clocks]

  write_timing_model -library_name jd_$corner_name -cell_name jd $handoff/jd_$corner_name.lib
  exit
}

# Layout, netlist, parasitics and constraints
set stage_input 8_eco
set clock_tree_built 1
source $root/flow/setup.tcl
propagate_clocks

file copy -force $pnr/jd.gds $handoff/jd.gds

# Abstract
# The abstract writer blocks every layer it finds in use, met5 and the wells
# included. Only li1 to met4 are blocked over the whole block, because met5
# belongs to the chip outside our straps, which stand in the abstract as the
# supply pins.
write_abstract_lef -bloat_occupied_layers $handoff/jd_full.lef
set blocked {li1 met1 met2 met3 met4}
set lines {}
set in_obs 0
set keep 1
foreach line [split [read [open $handoff/jd_full.lef]] \n] {
  set words [regexp -all -inline {\S+} $line]
  if {[lindex $words 0] eq "OBS"} {
    set in_obs 1
  } elseif {$in_obs && [lindex $words 0] eq "END"} {
    set in_obs 0
    set keep 1
  } elseif {$in_obs && [lindex $words 0] eq "LAYER"} {
    set keep [expr {[lindex $words 1] in $blocked}]
  }
  if {$keep} {
    lappend lines $line
  }
}
set out [open $handoff/jd.lef w]
puts -nonewline $out [join $lines \n]
close $out
file delete $handoff/jd_full.lef

# Fill and taps carry no signal, so the top's netlist leaves them out.
set physical {}
foreach master [[ord::get_db] getLibs] {
  foreach cell [$master getMasters] {
    if {[regexp {__(fill|tapvpwrvgnd|decap)_} [$cell getName]]} {
      lappend physical [$cell getName]
    }
  }
}
write_verilog -remove_cells $physical $handoff/jd.v

foreach corner {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95} {
  file copy -force $parasitics/$corner.spef $handoff/jd_$corner.spef
}

# Port budgets come out as plain delays against each clock.
foreach mode {func shift} {
  set_mode $mode
  write_sdc $handoff/jd_$mode.sdc
}
set_mode func

# Pin order
# Each edge is listed from its start: west and east from the south, south
# from the west. The supplies are the met5 straps of the abstract, so they
# are left out.
set die [[ord::get_db_block] getDieArea]
set pins {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    set box [$pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$x <= [$die xMin] + [$box dx]} {
      set edge west
      set along $y
    } elseif {$x >= [$die xMax] - [$box dx]} {
      set edge east
      set along $y
    } elseif {$y <= [$die yMin] + [$box dy]} {
      set edge south
      set along $x
    } else {
      set edge north
      set along $x
    }
    set layer [[[lindex [$pin getBoxes] 0] getTechLayer] getName]
    lappend pins [list $edge $along [$bterm getName] $layer \
      [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
}
set out [open $handoff/jd_pins.txt w]
puts $out "# edge order pin layer x_um y_um"
set order 0
set previous ""
foreach pin [lsort -index 0 [lsort -integer -index 1 $pins]] {
  lassign $pin edge along name layer x y
  if {$edge ne $previous} {
    set order 0
    set previous $edge
  }
  incr order
  puts $out [format "%-6s %4d %-20s %-5s %9.3f %9.3f" $edge $order $name $layer $x $y]
}
close $out
