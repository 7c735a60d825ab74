#!/usr/bin/env tclsh
# ------------------------------------------------------------------------------
#  sram_views.tcl  Run-time SRAM LEF and Liberty copies for spc_top
# ------------------------------------------------------------------------------

# The PDK views carry no antenna gate area on the macro inputs, so nets into
# them pass check_antennas and still break the rule in the GDS. Every input
# pin gets ANTENNAGATEAREA 0.06 to let the flow repair those nets.
#
# The Liberty limits the address and data inputs to 0.04 ns, which no driver
# meets at ss_100C_1v60 and which stops repair_design (RSZ-0090). The copy
# drops that limit, and the SDC sets its own max transition on those pins.

if {$argc != 2} {
    puts stderr "usage: sram_views.tcl PDK_ROOT OUTPUT_DIR"
    exit 2
}
lassign $argv pdk_root output_dir

set macro       sky130_sram_1kbyte_1rw1r_32x256_8
set macro_dir   $pdk_root/sky130A/libs.ref/sky130_sram_macros
set lef_in      $macro_dir/lef/$macro.lef
set lib_in      $macro_dir/lib/${macro}_TT_1p8V_25C.lib
set gate_area   0.06

file mkdir $output_dir

proc read_file {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

proc write_file {path text} {
    set channel [open $path.tmp w]
    puts -nonewline $channel $text
    close $channel
    file rename -force $path.tmp $path
}

# ------------------------------------------------------------------------------
#  LEF with antenna gate area
# ------------------------------------------------------------------------------

set lef_out   {}
set in_input  0
set input_count 0
foreach line [split [read_file $lef_in] "\n"] {
    if {[regexp {^\s*PIN\s+(\S+)} $line]} {
        set in_input 0
    }
    if {[regexp {^\s*DIRECTION\s+INPUT\s*;} $line]} {
        set in_input 1
        regexp {^(\s*)} $line indent
        lappend lef_out $line
        lappend lef_out "${indent}ANTENNAGATEAREA $gate_area ;"
        incr input_count
        continue
    }
    lappend lef_out $line
}
if {$input_count == 0} {
    puts stderr "sram_views: no input pins found in $lef_in"
    exit 1
}
write_file $output_dir/$macro.lef [join $lef_out "\n"]

# ------------------------------------------------------------------------------
#  Liberty without the input slew limit
# ------------------------------------------------------------------------------

set lib_out {}
set removed 0
foreach line [split [read_file $lib_in] "\n"] {
    if {[regexp {^\s*max_transition\s*:\s*0\.04\s*;} $line]} {
        incr removed
        continue
    }
    lappend lib_out $line
}
if {$removed == 0} {
    puts stderr "sram_views: no 0.04 ns pin limit found in $lib_in"
    exit 1
}
write_file $output_dir/${macro}_TT_1p8V_25C.lib [join $lib_out "\n"]

puts "sram_views: $input_count input pins given gate area, $removed pin limits removed"
