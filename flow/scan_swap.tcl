# Scan flop swap

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan_en has no net in the netlist"
}

set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^sky130_fd_sc_hd__(e?df\w+)$} [$master getName] -> flop]} {
    continue
  }
  set scan_master [$db findMaster sky130_fd_sc_hd__s$flop]
  if {$scan_master eq "NULL"} {
    lappend kept [$inst getName]
    continue
  }
  # swapMaster needs equal pin lists, so the scan flop replaces the plain one
  # under the same name and takes over its connections.
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $scan_enable
  incr swapped
}

puts "scan: $swapped flops swapped"
if {[llength $kept]} {
  error "scan: no scan twin for [llength $kept] flops, such as [lindex $kept 0]"
}

# Reset bypass
# Each reset synchronizer gets a mux2 behind stage2_n that passes its reset pin
# straight through while scan_mode is high, so shifting never clears a chain. The
# mux is a plain cell placed here rather than written in the RTL, because synthesis
# built it as a consensus a222oi that let the raw pin reach the flops.
set scan_mode [$block findNet scan_mode]
if {$scan_mode eq "NULL"} {
  error "scan_mode has no net in the netlist"
}
set mux_master [$db findMaster sky130_fd_sc_hd__mux2_1]

proc sync_flop {block sync stage} {
  set found {}
  foreach inst [$block getInsts] {
    if {[string match "$sync.$stage*" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "reset bypass: [llength $found] flops match $sync.$stage"
  }
  return [lindex $found 0]
}

foreach sync {u_rst_core u_rst_ctl u_rst_fifo_rx u_rst_rx_port} {
  set first [sync_flop $block $sync stage1_n]
  set second [sync_flop $block $sync stage2_n]
  set pin_net [[$first findITerm D] getNet]
  set synced [[$second findITerm Q] getNet]
  set reset_net [odb::dbNet_create $block $sync.bypass_n]
  if {$reset_net eq "NULL"} {
    error "reset bypass: net $sync.bypass_n exists already"
  }
  foreach iterm [$synced getITerms] {
    if {[$iterm getInst] ne $second} {
      $iterm disconnect
      $iterm connect $reset_net
    }
  }
  set mux [odb::dbInst_create $block $mux_master $sync.u_bypass]
  [$mux findITerm A0] connect $synced
  [$mux findITerm A1] connect $pin_net
  [$mux findITerm S] connect $scan_mode
  [$mux findITerm X] connect $reset_net
}
puts "scan: 4 reset bypass muxes added"
