# Post-route ECO stage

# The stage starts from the final database, or with JD_ECO_RESUME from its own
# last round, so that a stopped run can go on.
set clock_tree_built 1
set stage_input 7_final
if {[info exists ::env(JD_ECO_RESUME)]} {
  set stage_input 8_eco
}
source $::env(JD_ROOT)/flow/setup.tcl
propagate_clocks

set block [ord::get_db_block]
set rounds 3

proc violations {} {
  free_scan_controls
  set found [dict create \
    slew [sta::max_slew_violation_count] \
    capacitance [sta::max_capacitance_violation_count] \
    fanout [sta::max_fanout_violation_count]]
  hold_scan_controls
  dict set found setup [sta::worst_slack -max]
  dict set found hold [sta::worst_slack -min]
  return $found
}

proc needs_repair {found} {
  return [expr {[dict get $found slew] + [dict get $found capacitance]
    + [dict get $found fanout] > 0
    || [dict get $found setup] < 0 || [dict get $found hold] < 0}]
}

# Connections of every signal net, to find the nets that an edit touched
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend names "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]"
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

# Extraction drops the router's patches from the database in memory, so the
# database is always written before it.
write_stage 8_eco
set extracted 0
for {set round 1} {$round <= $rounds} {incr round} {
  extract_routed 8_eco
  set extracted 1
  set found [violations]
  puts "eco round $round: $found"
  if {$round > 1 && ![needs_repair $found]} {
    break
  }
  set extracted 0

  # Edits
  # Cells that were placed before the round are locked around legalization,
  # so that only new and resized cells move and the rest keep their wires.
  set pins_before [net_pins]
  remove_fillers
  set locked {}
  set masters [dict create]
  # The antenna load cells that routing placed stay free to move, because one
  # that abuts a tie cell breaks the padding check otherwise.
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match antload* [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
      dict set masters [$inst getName] [[$inst getMaster] getName]
    }
  }

  global_route -start_incremental
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

  if {[dict get $found slew] + [dict get $found capacitance] + [dict get $found fanout] > 0} {
    repair_design_free -slew_margin 10 -cap_margin 10
  }
  if {[dict get $found setup] < 0} {
    repair_timing -setup
  }
  if {[dict get $found hold] < 0} {
    repair_timing -hold -hold_margin 0.05
  }

  # Sign-off's antenna check found met4 ratios up to 2.5% over the limit on
  # SRAM pins and capture registers where the router's own check passed, so
  # every round adds diodes wherever a ratio comes within 15% of its limit.
  repair_antennas sky130_fd_sc_hd__diode_2 -diode_only -ratio_margin 15

  foreach inst $locked {
    if {[[$inst getMaster] getName] ne [dict get $masters [$inst getName]]} {
      $inst setPlacementStatus PLACED
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Rerouting
  # Every net whose pins changed, or whose cells were resized or moved,
  # loses its wires and is routed again. A net that only gained diodes keeps
  # its wires, on which the diodes were planned, and gets a branch to each.
  set rerouted 0
  set joined 0
  dict for {name pins} [net_pins] {
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $pins} {
      continue
    }
    set diode "* sky130_fd_sc_hd__diode_2 *"
    if {[dict exists $pins_before $name]
        && [lsearch -all -inline -not [dict get $pins_before $name] $diode]
           eq [lsearch -all -inline -not $pins $diode]} {
      incr joined
      continue
    }
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
  puts "eco round $round: $rerouted nets rerouted, $joined nets with new diodes"
  if {$rerouted + $joined == 0} {
    filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
    global_route -end_incremental
    set extracted 1
    break
  }
  global_route -end_incremental
  detailed_route -output_drc $pnr/reports/8_eco_drc.rpt -bottom_routing_layer met1 \
    -top_routing_layer met4
  run_hook route

  filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
  global_connect
  write_stage 8_eco
}

if {!$extracted} {
  extract_routed 8_eco
}
report_stage 8_eco
tee -file $pnr/reports/8_eco.rpt -append -quiet check_antennas
