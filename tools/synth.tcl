# Synthesis of jd with gatesyn, run as: gatesyn tools/synth.tcl [units]
# Reads JD_ROOT, JD_BUILD, JD_THREADS and JD_RTL (the source list) from the environment,
# and JD_SEED for the units run.
# With the word units, the run keeps each unit's module and writes its netlist and cell counts.

set root $::env(JD_ROOT)
set kit $::env(JD_BUILD)/kit
set out $::env(JD_BUILD)/syn
set units [expr {[lindex $argv 0] eq "units"}]
set cells $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set macro sky130_sram_2kbyte_1rw1r_32x512_8
file mkdir $out $out/reports

set_thread_count $::env(JD_THREADS)

# Libraries
# The slow corner comes first because the first Liberty sets the units. The SRAM's
# copy has no pin slew limit, and the constraints set one instead.
set file [open $kit/dont_use.txt]
set dont_use [split [string trim [read $file]] \n]
close $file
read_liberty -dont_use $dont_use $cells/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $kit/${macro}_TT_1p8V_25C.lib

read_lef -tech $cells/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $cells/lef/sky130_fd_sc_hd.lef
read_lef $kit/$macro.lef
source $kit/layer_rc.tcl

# Registers stay as written
# Signoff's RTL check pairs registers by name, and can't follow registers that are
# merged or dropped because they are constant or equal from reset.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {core_rst_n ctl_rst_n rx_rst_n}

# Layout estimate
# The estimate leaves out on-chip variation unless told, so we give it the 5% late
# derate that sign-off applies.
set_layout_estimate -figures {derate 0.05}

# Unit borders
# The netlist is built flat, because kept borders cost 1.4 ns on the paths from
# the sequencer into the array (no buffering or copies across them). A second run
# keeps the units so that cells can be counted per unit.
if {$units} {
    set_keep_hierarchy jd_rx_fifo* jd_burst_writer* jd_resp_in* jd_array* jd_vec_cell* \
        jd_rot_cell* jd_seq* jd_backsub* jd_sym_out* jd_regs* jd_sram*
}

# Reset synchronizers
# Built flat, the core reset's scan bypass was merged with the next gate into an
# a222oi whose extra term ANDs the reset pin with stage2_n, so the raw pin reached
# every clk_core flop even with scan_mode held low. The bypass is now added in the
# layout's scan stage, which finds the two flops of each synchronizer by name, so
# the module is kept.
set_keep_hierarchy jd_rst_sync*

# Design
read_rtl -top jd {*}$::env(JD_RTL)
link_design jd

read_sdc -read_dir /opt/signoff -read_dir $root/constraints $root/constraints/jd_func.sdc

# Clock gates
# Instantiated gates are kept as they are. One whose enable is tied high would be
# removed, so every gate cell is marked dont_touch.
set gates [get_cells -hierarchical -quiet -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp_*"]
puts "clock gates kept: [llength $gates]"
if {[llength $gates]} {
    set_dont_touch $gates
}

# A change anywhere in the text redraws the gates by about 2% either way, so a
# cell count that compares two versions of a unit is taken over several seeds
# (JD_SEED, 0 by default).
if {$units} {
    set seed [expr {[info exists ::env(JD_SEED)] ? $::env(JD_SEED) : 0}]
    synthesize -seed $seed
    write_netlist $out/units.v
    report_cell_usage > $out/reports/units.rpt
    report_results > $out/reports/units_results.rpt
} else {
    synthesize -stages $out/stages
    write_netlist -flat $out/jd.v

    report_cell_usage > $out/reports/cells.rpt
    report_design_area > $out/reports/area.rpt
    report_checks -path_count 20 > $out/reports/paths.rpt
    report_checks -path_count 200 -format end > $out/reports/endpoints.rpt
    report_wns > $out/reports/wns.rpt
    report_tns > $out/reports/tns.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/electrical.rpt
    report_results > $out/reports/results.rpt
    report_estimate -path_count 10 > $out/reports/estimate.rpt
}
