# ==========================================================================
# scan_shift.tcl    Scan shift simulation of a stitched netlist
# ==========================================================================

if {[llength $argv] != 3} {
    puts stderr "usage: tclsh scripts/scan_shift.tcl NETLIST CHAINS WORK_DIR"
    exit 2
}
lassign $argv netlist chain_file work_dir
file mkdir $work_dir

set cell_dir [file join $::env(FLOW_HOME) platforms asap7 verilog stdcell]
set kit_files {
    asap7sc7p5t_INVBUF_RVT_TT_201020.v
    asap7sc7p5t_SIMPLE_RVT_TT_201020.v
    asap7sc7p5t_AO_RVT_TT_201020.v
    asap7sc7p5t_OA_RVT_TT_201020.v
    asap7sc7p5t_SEQ_RVT_TT_220101.v
    empty.v
}

# --------------------------------------------------------------------------
# Cell models of every flavour
# --------------------------------------------------------------------------

# The kit has models of the RVT cells only; the other flavours get copies under their own names
set primitives {}
set modules    {}
foreach name $kit_files {
    set handle [open [file join $cell_dir $name]]
    set text   [read $handle]
    close $handle
    foreach primitive [regexp -all -inline {primitive\s.*?endprimitive} $text] {
        regexp {primitive\s+(\w+)} $primitive -> primitive_name
        dict set primitives $primitive_name $primitive
    }
    regsub -all {primitive\s.*?endprimitive} $text {} text

    # The models switch in zero time, so each register output gets 50 ps; a flop behind a clock gate
    # would otherwise take its neighbour's new value in the same step
    if {[string match *SEQ* $name]} {
        regsub -all {buf \((QN?), } $text {buf #0.05 (\1, } text
    }
    append modules $text "\n"
}

set handle [open [file join $work_dir cells.v] w]
puts $handle "`timescale 1ns / 1ps"
puts $handle [join [dict values $primitives] "\n\n"]
foreach flavour {R L SL} {
    puts $handle [string map [list _ASAP7_75t_R _ASAP7_75t_$flavour] $modules]
}
close $handle

# --------------------------------------------------------------------------
# Chain lengths
# --------------------------------------------------------------------------

set lengths {}
set handle  [open $chain_file]
foreach line [split [read $handle] "\n"] {
    if {[regexp {^(\d+)\s+(\d+)\s} $line -> chain length]} {
        lappend lengths $length
    }
}
close $handle
if {[llength $lengths] != 24} {
    puts "SHIFT FAIL: $chain_file gives [llength $lengths] chains"
    exit 1
}

set handle [open [file join $work_dir scan_chains.svh] w]
puts $handle "function automatic int chain_length(int chain);"
puts $handle "    case (chain)"
foreach length $lengths chain [lsearch -all $lengths *] {
    puts $handle "        $chain: return $length;"
}
puts $handle "        default: return 0;"
puts $handle "    endcase"
puts $handle "endfunction"
close $handle

# --------------------------------------------------------------------------
# Build and run
# --------------------------------------------------------------------------

set script_dir [file dirname [file normalize [info script]]]
set model_dir  [file join [file dirname $script_dir] models]
# The kit's own clock gate model serves here, so only the macro models are taken
set models     [glob [file join $model_dir fake*.v]]
set program    [file join $work_dir scan_shift.vvp]

# The kit's edge-sensitive path delays are not supported by the simulator and are dropped with a note
if {[catch {exec iverilog -g2012 -I $work_dir -o $program -s scan_shift_tb \
        [file join $script_dir scan_shift_tb.sv] $netlist [file join $work_dir cells.v] {*}$models \
        2> [file join $work_dir build.log]} message]} {
    puts "SHIFT FAIL: the build stopped, see [file join $work_dir build.log]"
    exit 1
}

if {[catch {exec vvp -n $program > [file join $work_dir run.log]} message]} {
    catch {exec grep {^SHIFT} [file join $work_dir run.log]} lines
    puts $lines
    puts "SHIFT FAIL: the simulation ended with an error"
    exit 1
}
set handle [open [file join $work_dir run.log]]
set result [read $handle]
close $handle
puts [join [lsearch -all -inline [split $result "\n"] SHIFT*] "\n"]
if {![string match "*SHIFT PASS*" $result]} {
    exit 1
}
