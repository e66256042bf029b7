# Floorplan stage

source $::env(JD_ROOT)/flow/setup.tcl

read_verilog $netlist
link_design jd
read_constraints

# Outline
# The outline is a parameter until RTL freeze. The routing strip lies between
# die and core, so macros sit flush with the core edge and no row is short.
set die_width 2412.24
set die_height 1973.00
if {[info exists ::env(JD_OUTLINE)]} {
  lassign $::env(JD_OUTLINE) die_width die_height
}
set strip_x 14.72
set strip_y 14.62

initialize_floorplan -site unithd \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $strip_x $strip_y \
    [expr {$die_width - $strip_x}] [expr {$die_height - $strip_y}]]

# Tracks
foreach {layer x_pitch y_pitch} {
  li1  0.46 0.34
  met1 0.34 0.34
  met2 0.46 0.46
  met3 0.68 0.68
  met4 0.92 0.92
  met5 3.40 3.40
} {
  make_tracks $layer -x_pitch $x_pitch -x_offset [expr {$x_pitch / 2}] \
    -y_pitch $y_pitch -y_offset [expr {$y_pitch / 2}]
}
set_layers

# SRAM columns
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]
set site_width 0.46
set row_height 2.72

# Turned macros are 416.54 wide and 683.1 tall.
set macro_width 416.54
set macro_height 683.1
# The channel between the factor columns is the widest, because each factor
# macro's port 0 has its own address and data for the rotation store.
set channels {60 60 80 100}
set halo 10

# Port 0 lies on the LEF's bottom edge and its controls on the left edge.
# With controls south, R90 turns port 0 east and MXR90 west. With controls
# north, MYR90 turns it east and R270 west.
set macro_plan {
  u_burst1  1 north R90    u_burst2  1 south MYR90
  u_resp    2 north R90    u_z       2 south R270
  u_gen_a   3 north MXR90  u_gen_b   3 south R270
  u_factor0 4 north R90    u_factor1 4 south MYR90
  u_factor2 5 north MXR90  u_factor3 5 south R270
}

proc find_macro {name} {
  global sram
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $sram
        && [regexp "(^|\[./\])$name\(\[./\]|\$)" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macro $name: [llength $found] instances of $sram match"
  }
  return [lindex $found 0]
}

# Column x from the west edge, snapped to the sites. The last column is flush
# with the east edge and takes up the rounding in the channel beside it.
set column_x [list $core_x0]
foreach channel [lrange $channels 0 end-1] {
  set x [expr {[lindex $column_x end] + $macro_width + $channel}]
  lappend column_x [expr {$core_x0 + ceil(($x - $core_x0) / $site_width) * $site_width}]
}
lappend column_x [expr {$core_x0 + floor(($core_x1 - $macro_width - $core_x0) / $site_width) * $site_width}]

# Macro edges sit about 0.8 um above a multiple of 6.9 um, where the router
# reaches their pins cleanly. Each row of macros takes the row boundary within
# a halo of its core edge that comes closest, so no short rows are left
# between macro and core edge.
proc grid_error {y} {
  return [expr {abs(fmod($y, 6.9) - 0.8)}]
}

proc macro_row_y {edge_y direction} {
  global halo row_height
  set best_y {}
  set best 1e9
  for {set row 0} {$row * $row_height < $halo} {incr row} {
    set y [expr {$edge_y + $direction * $row * $row_height}]
    if {[grid_error $y] < $best} {
      set best [grid_error $y]
      set best_y $y
    }
  }
  if {$best > 0.5} {
    error "no row within a halo of the core edge at $edge_y puts a macro edge\
      near 0.8 um above a multiple of 6.9 um: move the outline by a row"
  }
  return $best_y
}

set south_y [macro_row_y $core_y0 1]
set top_row [expr {floor(($core_y1 - $macro_height - $core_y0) / $row_height)}]
set north_y [macro_row_y [expr {$core_y0 + $top_row * $row_height}] -1]

foreach {name column row orient} $macro_plan {
  set inst [find_macro $name]
  set x [lindex $column_x [expr {$column - 1}]]
  set y [expr {$row eq "north" ? $north_y : $south_y}]
  place_macro -macro_name [$inst getName] -location [list $x $y] \
    -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# Channel blockages
# The placer fills the narrow channels with logic, and their mouths then
# overflow in global routing. Soft blockages keep global placement out of
# them, while repair and legalization may still use the rows.
foreach west {0 1 3} {
  set x0 [expr {[lindex $column_x $west] + $macro_width + $halo}]
  set x1 [expr {[lindex $column_x [expr {$west + 1}]] - $halo}]
  foreach {y0 y1} [list $south_y [expr {$south_y + $macro_height}] \
      $north_y [expr {$north_y + $macro_height}]] {
    set blockage [odb::dbBlockage_create $block \
      [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
      [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]]
    $blockage setSoft
  }
}

# The wide channel's ends at the band filled the same way in release 1.1 and
# overflowed there, so it is blocked too, save the southmost stretch where the
# AXI4-Lite slave sits by its pins.
set slave_height 280
set x0 [expr {[lindex $column_x 2] + $macro_width + $halo}]
set x1 [expr {[lindex $column_x 3] - $halo}]
foreach {y0 y1} [list [expr {$south_y + $slave_height}] [expr {$south_y + $macro_height}] \
    $north_y [expr {$north_y + $macro_height}]] {
  set blockage [odb::dbBlockage_create $block \
    [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
    [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]]
  $blockage setSoft
}

# Rows and taps
# Row pieces under 14 um would get no tap, so they are dropped.
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 \
  -halo_width_x $halo -halo_width_y $halo -row_min_width 14

# Pins
# West and east pins face the logic band. The south pins, the clocks and resets
# among them, enter through the wide channel between columns 3 and 4.
set band_y0 [expr {$south_y + $macro_height + $halo}]
set band_y1 [expr {$north_y - $halo}]
set mouth_x0 [expr {[lindex $column_x 2] + $macro_width}]
set mouth_x1 [lindex $column_x 3]

set south_ports {rx_clk rx_rst_n}
set west {}
set east {}
set south {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in $south_ports} {
    lappend south $name
  } elseif {[string match rx_* $name] || [string match resp_* $name]} {
    lappend west $name
  } elseif {[string match sym_* $name]} {
    lappend east $name
  } else {
    lappend south $name
  }
}
set_io_pin_constraint -pin_names $west -region left:$band_y0-$band_y1
set_io_pin_constraint -pin_names $east -region right:$band_y0-$band_y1
set_io_pin_constraint -pin_names $south -region bottom:$mouth_x0-$mouth_x1
place_pins -hor_layers met3 -ver_layers met2 -min_distance 1 -min_distance_in_tracks

# Scan flops
source $root/flow/scan_swap.tcl

write_stage 1_floorplan
tee -file $pnr/reports/1_floorplan.rpt -quiet report_design_area
