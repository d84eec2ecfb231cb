# ==========================================================================
# eqcheck.tcl    eqcheck job of the placed netlist against the RTL
# ==========================================================================

# Usage: tclsh tools/eqcheck.tcl NETLIST STAGES RTL_FILES..
lassign $argv netlist stages
set rtl_files [lrange $argv 2 end]
source flow/settings.tcl

# eqcheck refuses a path through a link and inputs in its own folder, so it runs in the real folder
set work [file normalize $build_dir/eqcheck]
file delete -force $work
file mkdir $work/in

# Reference from the RTL, without the scan outputs
exec gatesyn ref --top $design {*}[concat {*}[lmap lib [concat $slow_libs $macro_libs] { list --lib $lib }]] \
    --remove-port scan_out --findings $work/in/ref.found -o $work/in/ref.v {*}$rtl_files >@ stdout 2>@ stderr

# Candidate without tap cells and with scan_out as an inner wire
set source [open $netlist]
set text   [read $source]
close $source
regsub -all -line {^\s*TAPCELL_\S+\s+\S+\s*\(\);\n} $text {} text
set header_end [string first ");" $text]
set header     [string range $text 0 $header_end]
regsub {,\s*scan_out\s*\)$} $header ")" header
regsub {([(,]\s*)scan_out\s*,} $header {\1} header
set text       [string cat $header [string range $text [expr {$header_end + 1}] end]]
regsub -line {^(\s*)output(\s*\[[0-9]+:0\]\s*)scan_out;} $text {\1wire\2scan_out;} text
set target [open $work/in/net.v w]
puts -nonewline $target $text
close $target

file copy $stages $work/in/stages

# An x of the RTL may take any value where the reference holds one
set found   [open $work/in/ref.found]
set golden_x free
foreach line [split [read $found] \n] {
    if {[lindex $line 0] in {x undriven full_case parallel_case}} {
        set golden_x dont_care
    }
}
close $found

# Job
set libs [lmap lib [concat $slow_libs $macro_libs] { format "'%s'" $lib }]
set job [open $work/job.yaml w]
puts $job "input_paths:"
puts $job "  - \['in/ref.v', 'in/ref.v.boxes'\]"
puts $job "  - \['in/net.v', 'in/ref.v.boxes'\]"
puts $job "verilog_design1_top: '$design'"
puts $job "verilog_design2_top: '$design'"
puts $job "liberty_files: \[[join $libs {, }]\]"
puts $job "mode: replace"
puts $job "golden_x: $golden_x"
puts $job "coarse_cells: true"
puts $job "clock: \['clk', 'pclk'\]"
puts $job "control_rule: off"
puts $job "constants: {scan_en: 0}"
puts $job "hints: \['in/stages'\]"
puts $job "threads: 2"
puts $job "budget_wall_s: 1200"
puts $job "report_json: 'report.json'"
puts $job "log_file: 'eqcheck.log'"
close $job

# Only exit 0 is a pass
cd $work
if {[catch {exec eqcheck --config job.yaml >@ stdout 2>@ stderr} message options]} {
    puts stderr "EQCHECK FAIL: $message"
    exit 1
}
puts "EQCHECK PASS"
