# Port figures of one corner's hand-off views

set build $::env(JD_BUILD)
set handoff $build/handoff
set check_dir $build/handoff_check
file mkdir $check_dir
set_thread_count $::env(JD_THREADS)

set corner $::env(JD_HANDOFF_CORNER)
set corner_name [dict get {ss ss_100C_1v60 tt tt_025C_1v80 ff ff_n40C_1v95} $corner]
set cells_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set design $::env(JD_CHECK_DESIGN)
set name [expr {[info exists ::env(JD_CHECK_NAME)] ? $::env(JD_CHECK_NAME) : $corner}]

set inputs {sym_tready resp_tvalid resp_tdata[0] axil_awvalid axil_wdata[0] rx_valid rx_i[0]}
set outputs {resp_tready sym_tvalid sym_tdata[0] axil_rdata[0] axil_bvalid irq}
set clocks {clk_core clk_ctl rx_clk}

set figures [open $check_dir/${name}_$design.tsv w]
puts $figures "port\tfigure\tvalue"

proc report_text {args} {
  set file $::check_dir/report_$::name.txt
  tee -file $file -quiet $args
  set channel [open $file]
  set text [read $channel]
  close $channel
  return $text
}

# A rise and fall range gives its larger end.
proc net_capacitance {net} {
  if {![regexp {Total capacitance:\s+(?:\S+-)?(\S+)} [report_text report_net -digits 6 [get_nets $net]] -> total]} {
    puts "FAIL handoff_check: no capacitance reported for net $net"
    exit 1
  }
  return $total
}

# Routed block
# The block with the hand-off SPEF gives the pin capacitance that the view
# must carry.
if {$design eq "block"} {
  read_liberty $cells_dir/lib/sky130_fd_sc_hd__$corner_name.lib
  read_liberty $build/kit/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
  read_db $build/pnr/8_eco.odb
  read_spef $handoff/jd_$corner_name.spef

  foreach port [concat $inputs $clocks] {
    puts $figures "$port\tcapacitance_pf\t[net_capacitance $port]"
  }
  close $figures
  exit
}

# Test top
# Every port of jd is a port of the top with the same name, taken from the
# hand-off netlist's declarations.
set declarations {}
set ports {}
set netlist [open $handoff/jd.v]
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+);} $line -> direction range port]} {
    lappend declarations "  $direction $range$port;"
    lappend ports $port
  } elseif {[regexp {^\s*wire\s} $line]} {
    break
  }
}
close $netlist

set top_file $check_dir/jd_top.v
set out [open $top_file w]
puts $out "module jd_top ([join $ports {, }]);"
puts $out [join $declarations \n]
puts $out "  jd u_jd ([join [lmap port $ports {string cat .$port ( $port )}] {, }]);"
puts $out "endmodule"
close $out

set view [expr {[info exists ::env(JD_HANDOFF_LIB)] ? $::env(JD_HANDOFF_LIB) : "$handoff/jd_$corner_name.lib"}]
read_liberty $cells_dir/lib/sky130_fd_sc_hd__$corner_name.lib
read_liberty $view
read_lef $cells_dir/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $handoff/jd.lef
read_verilog $top_file
link_design jd_top

# Reference arrivals
# Sign-off counts each port budget from the clock's arrival at one reference
# register inside the block, which its own timing run lists at each corner.
set signoff_dir [expr {[info exists ::env(JD_SIGNOFF)] ? $::env(JD_SIGNOFF) : "build/signoff/jd"}]
set references {}
set table [open $signoff_dir/timing/func/$corner_name/sta.tsv]
while {[gets $table line] >= 0} {
  set fields [split $line \t]
  if {[lindex $fields 0] eq "reference"} {
    dict set references [lindex $fields 1] [lindex $fields 3]
  }
}
close $table
if {[dict size $references] != 3} {
  puts "FAIL handoff_check: sign-off's timing run gives [dict size $references] reference arrivals, not 3"
  exit 1
}

# Constraints
# The block's clocks, uncertainties, drivers, loads, derates and budgets apply
# as written, with the reference arrival added to every input delay and taken
# from every output delay. Exceptions, case analysis and the SRAM derates are
# left out, since the view holds their effect.
set commands {}
set command ""
foreach line [split [read [open $handoff/jd_func.sdc]] \n] {
  append command [string trimright $line \\] " "
  if {[string index $line end] ne "\\"} {
    lappend commands [string trim $command]
    set command ""
  }
}
foreach command $commands {
  if {[regexp {^set_timing_derate -(early|late) (\S+)$} $command -> side value]} {
    set derate($side) $value
  }
}

set top_sdc $check_dir/jd_top_$name.sdc
set out [open $top_sdc w]
foreach command $commands {
  set verb [lindex [split $command] 0]
  if {$verb in {create_clock set_clock_uncertainty set_propagated_clock set_load}} {
    puts $out $command
  } elseif {[regexp {^set_timing_derate -(early|late) \S+$} $command]} {
    puts $out $command
  } elseif {$verb eq "set_driving_cell"} {
    puts $out [regsub {\-library \S+ } $command {}]
  } elseif {$verb in {set_input_delay set_output_delay}} {
    # Sign-off takes the reference's late arrival for every max delay and its
    # early arrival for every min delay, inputs and outputs alike.
    regexp {\-clock \[get_clocks \{(\w+)\}\]} $command -> clock
    set side [expr {[string match "* -max *" $command] ? "late" : "early"}]
    set arrival [expr {[dict get $references $clock] * $derate($side)}]
    regexp {^\S+\s+(\S+)\s+(.*)$} $command -> value rest
    set value [expr {$verb eq "set_input_delay" ? $value + $arrival : $value - $arrival}]
    set rest [regsub {\-reference_pin \[get_pins \{[^\}]*\}\] } $rest {}]
    puts $out "$verb [format %.6f $value] $rest"
  }
}
close $out
read_sdc $top_sdc

# Port figures
proc worst_slack {args} {
  set least ""
  foreach line [split [report_text report_checks {*}$args -format end -digits 6] \n] {
    if {[regexp {(-?[\d.]+)\s+\((MET|VIOLATED)\)\s*$} $line -> slack]} {
      if {$least eq "" || $slack < $least} {
        set least $slack
      }
    }
  }
  return $least
}

foreach port $inputs {
  puts $figures "$port\tsetup_slack_ns\t[worst_slack -from [get_ports $port] -path_delay max]"
  puts $figures "$port\thold_slack_ns\t[worst_slack -from [get_ports $port] -path_delay min]"
}
foreach port $outputs {
  puts $figures "$port\tsetup_slack_ns\t[worst_slack -to [get_ports $port] -path_delay max]"
  puts $figures "$port\thold_slack_ns\t[worst_slack -to [get_ports $port] -path_delay min]"
}
foreach port [concat $inputs $clocks] {
  puts $figures "$port\tcapacitance_pf\t[net_capacitance $port]"
}
close $figures
