# ======================================================================
# write_job.tcl: eqcheck job of a netlist against its RTL
# ======================================================================

# Usage: tclsh write_job.tcl FOLDER TOP CLOCKS THREADS BUDGET_S LIBERTY...
# FOLDER holds in/ref.v (gatesyn ref), in/net.v and in/stages.

lassign $argv folder top clocks threads budget
set libraries [lrange $argv 5 end]

foreach needed {in/ref.v in/ref.found in/net.v in/stages} {
  if {![file exists $folder/$needed]} {
    error "write_job: $folder/$needed is missing"
  }
}

# An x, an undriven net or a full_case in the RTL may take any value,
# so the golden's x must then count as a don't-care.
set channel [open $folder/in/ref.found]
set findings [split [read $channel] \n]
close $channel
set golden_x free
foreach line $findings {
  if {[lindex $line 0] in {x undriven full_case parallel_case}} {
    puts "write_job: $line"
    set golden_x dont_care
  }
}

set quoted [lmap library $libraries { format '%s' $library }]
set channel [open $folder/job.yaml w]
puts $channel "input_paths:"
puts $channel "  - \['in/ref.v', 'in/ref.v.boxes'\]"
puts $channel "  - \['in/net.v', 'in/ref.v.boxes'\]"
puts $channel "verilog_design1_top: '$top'"
puts $channel "verilog_design2_top: '$top'"
puts $channel "liberty_files: \[[join $quoted {, }]\]"
puts $channel "mode: replace"
puts $channel "golden_x: $golden_x"
puts $channel "coarse_cells: true"
puts $channel "clock: \[[join [split $clocks ,] {, }]\]"
puts $channel "constants: {scan_en: 0}"
puts $channel "hints: \['in/stages'\]"
puts $channel "threads: $threads"
puts $channel "budget_wall_s: $budget"
puts $channel "report_json: report.json"
puts $channel "log_file: eqcheck.log"
close $channel
