# Joint detector, functional mode

# Clocks
create_clock -name clk_core -period 12.8 [get_ports clk_core]
create_clock -name clk_ctl -period 25.6 [get_ports clk_ctl]
create_clock -name rx_clk -period 65.104 [get_ports rx_clk]

# Before the clock tree exists, the layout flow sets jd_tree_allowance to the
# skew and repair effects that the tree stage later costs clk_core paths, so
# that placement sees them. Synthesis and sign-off leave it unset.
set tree_allowance [expr {[info exists ::jd_tree_allowance] ? $::jd_tree_allowance : 0.0}]
set_clock_uncertainty -setup [expr {0.38 + $tree_allowance}] [get_clocks clk_core]
set_clock_uncertainty -setup 0.768 [get_clocks clk_ctl]
set_clock_uncertainty -setup 1.953 [get_clocks rx_clk]
set_clock_uncertainty -hold 0.05 [all_clocks]

# clk_ctl is clk_core divided by two outside the block, and the two rising edges may
# reach our ports up to 0.4 ns apart. Inter-clock uncertainty replaces the clock's own,
# so each setup value below is the capturing clock's uncertainty plus those 0.4 ns,
# and carries the tree allowance too, since either end of the path is on clk_core.
set_clock_uncertainty -from [get_clocks clk_core] -to [get_clocks clk_ctl] \
  -setup [expr {1.168 + $tree_allowance}]
set_clock_uncertainty -from [get_clocks clk_ctl] -to [get_clocks clk_core] \
  -setup [expr {0.78 + $tree_allowance}]
set_clock_uncertainty -from [get_clocks clk_core] -to [get_clocks clk_ctl] -hold 0.45
set_clock_uncertainty -from [get_clocks clk_ctl] -to [get_clocks clk_core] -hold 0.45

# Mode
# Functional mode holds scan_en low, so every flop loads its data input, and
# scan_mode low, so the reset synchronizers are in use.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] jd_ports.sdc]

# Port budgets, from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

set core_edge [at_mean_arrival clk_core]
set ctl_edge [at_mean_arrival clk_ctl]
set rx_edge [at_mean_arrival rx_clk]

# Chip samples
set rx_inputs [get_ports {rx_valid rx_first rx_field rx_i[*] rx_q[*]}]
set_input_delay {*}$rx_edge -max 26.0 $rx_inputs
set_input_delay {*}$rx_edge -min 0.0 $rx_inputs

# Responses
set resp_inputs [get_ports {resp_tvalid resp_tdata[*] resp_tlast}]
set_input_delay {*}$core_edge -max 4.5 $resp_inputs
set_input_delay {*}$core_edge -min 0.0 $resp_inputs
set_output_delay {*}$core_edge -max 4.5 [get_ports resp_tready]
set_output_delay {*}$core_edge -min 0.0 [get_ports resp_tready]

# Soft symbols
set sym_outputs [get_ports {sym_tvalid sym_tdata[*] sym_tlast sym_tuser[*]}]
set_input_delay {*}$core_edge -max 7.0 [get_ports sym_tready]
set_input_delay {*}$core_edge -min 0.0 [get_ports sym_tready]
set_output_delay {*}$core_edge -max 7.0 $sym_outputs
set_output_delay {*}$core_edge -min 0.0 $sym_outputs

# Registers
set axil_inputs [get_ports -filter "direction == input" axil_*]
set axil_outputs [get_ports -filter "direction == output" {axil_* irq}]
set_input_delay {*}$ctl_edge -max 10.2 $axil_inputs
set_input_delay {*}$ctl_edge -min 0.0 $axil_inputs
set_output_delay {*}$ctl_edge -max 10.2 $axil_outputs
set_output_delay {*}$ctl_edge -min 0.0 $axil_outputs

# Resets
# The three resets are asynchronous and reach only their synchronizers in this mode.
# We bound each to one clk_core period so that assertion reaches every synchronizer
# within a cycle, and drop its hold check.
set resets [get_ports {core_rst_n ctl_rst_n rx_rst_n}]
set_max_delay 12.8 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# Sample crossing
# rx_clk is asynchronous to the core. Its FIFO pointers are Gray coded and its words are
# read only after the pointer has passed a synchronizer, so we bound every crossing to
# one clk_core period to keep the Gray bits within one sample, and drop hold.
set_max_delay 12.8 -ignore_clock_latency -from [get_clocks rx_clk] -to [get_clocks clk_core]
set_max_delay 12.8 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks rx_clk]
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks rx_clk]

# Scan ports
# The chains are idle in functional mode and their ports carry nothing, so they get
# no port budget. We bound them to one clk_core period like static pins, and drop
# their hold checks.
set_max_delay 12.8 -ignore_clock_latency -from [get_ports {scan_in[*]}]
set_max_delay 12.8 -ignore_clock_latency -to [get_ports {scan_out[*]}]
set_false_path -hold -from [get_ports {scan_in[*]}]
set_false_path -hold -to [get_ports {scan_out[*]}]
