# Job file for the equivalence check of one unit on its own clock and reset

lassign $argv folder top cell_lib budget threads
set cell_lib [file normalize $cell_lib]

set job [open $folder/job.yaml w]
puts $job "input_paths:"
puts $job "  - \['in/ref.v', 'in/ref.v.boxes'\]"
puts $job "  - \['in/net.v', 'in/ref.v.boxes'\]"
puts $job "verilog_design1_top: '$top'"
puts $job "verilog_design2_top: '$top'"
puts $job "liberty_files: \['$cell_lib'\]"
puts $job "mode: replace"

set findings [open $folder/findings.txt]
set open_values [regexp -all -line {^(x|undriven|full_case|parallel_case)\s} [read $findings]]
close $findings
puts $job "golden_x: [expr {$open_values ? {dont_care} : {free}}]"
puts $job "coarse_cells: true"
puts $job "clock: \[clk\]"
puts $job "reset: {rst_n: 0}"
puts $job "reset_cycles: 4"
puts $job "hints: \['in/stages'\]"
puts $job "budget_wall_s: $budget"
puts $job "threads: $threads"
puts $job "report_json: report.json"
close $job
