# ==============================================================================
# chains.tcl  traces the scan chains of a stitched netlist
# ==============================================================================

proc setting {name {default ""}} {
  if {[info exists ::env($name)]} { return $::env($name) }
  if {$default eq ""} { error "chains: $name is not set" }
  return $default
}

set output_dir [setting SCAN_DIR]
file mkdir $output_dir

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------
# A database is read as it is. Netlists are linked flat, so that the chains of
# a partition given as Verilog are traced through it.

if {[info exists ::env(SCAN_DB)]} {
  if {![file exists $::env(SCAN_DB)]} { error "chains: $::env(SCAN_DB) does not exist" }
  read_db $::env(SCAN_DB)
} else {
  foreach lef [setting SCAN_LEFS] { read_lef $lef }
  foreach netlist [setting SCAN_NETLISTS] {
    if {![file exists $netlist]} { error "chains: $netlist does not exist" }
    read_verilog $netlist
  }
  link_design [setting SCAN_TOP]
}

set block [ord::get_db_block]
set top   [$block getName]

write_verilog [file join $output_dir netlist.v]

# ------------------------------------------------------------------------------
# Netlist queries
# ------------------------------------------------------------------------------

proc cell_kind {inst} {
  set master [$inst getMaster]
  set name   [$master getName]
  if {[$master findMTerm SCD] ne "NULL"} { return scan_flop }
  if {[regexp {__(buf|bufbuf|clkbuf|probe_p|probec_p|dlygate\w*|dlymetal\w*|clkdlybuf\w*)_\d+$} $name]} { return buffer }
  if {[regexp {__(inv|clkinv|clkinvlp)_\d+$} $name]} { return inverter }
  if {[regexp {__e?df\w+_\d+$} $name]} { return flop }
  if {[regexp {__dlx\w+_\d+$} $name]} { return latch }
  return other
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

# Loads of a net through buffers and inverters, as {iterm inverted} pairs,
# and the output ports that it reaches
proc scan_loads {net} {
  set loads {}
  set ports {}
  set pending [list $net 0]
  while {[llength $pending]} {
    set pending [lassign $pending net inverted]
    if {$net eq "NULL"} continue
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} { lappend ports [list [$bterm getName] $inverted] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      switch [cell_kind $inst] {
        buffer   { lappend pending [output_net $inst] $inverted }
        inverter { lappend pending [output_net $inst] [expr {!$inverted}] }
        default  { lappend loads [list $iterm $inverted] }
      }
    }
  }
  return [list $loads $ports]
}

# The port or cell that drives a net, through buffers. The top's scan enable
# alone passes about 30 buffers across the die before it enters a partition.
proc net_source {net} {
  for {set depth 0} {$net ne "NULL" && $depth < 1000} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return "port [$bterm getName]" }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL"} { return open }
    if {[cell_kind $driver] ne "buffer"} { return "cell [$driver getName]" }
    set net [[$driver findITerm A] getNet]
  }
  return open
}

# ------------------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------------------

set errors {}
proc fault {text} {
  global errors
  lappend errors $text
  puts "chains: $text"
}

set chain_ports {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> k]} { lappend chain_ports $k }
}
set chain_ports [lsort -integer $chain_ports]
if {![llength $chain_ports]} { error "chains: $top has no scan_in port" }

set expected [setting SCAN_CHAINS [llength $chain_ports]]
if {[llength $chain_ports] != $expected} {
  fault "$top has [llength $chain_ports] scan_in ports, $expected chains expected"
}

array set on_chain {}
set table {}
foreach k $chain_ports {
  set net   [[$block findBTerm "scan_in\[$k\]"] getNet]
  set flops 0
  set latches 0
  set inverted 0
  set first {}
  set last {}
  set ended 0

  while {1} {
    lassign [scan_loads $net] loads ports
    set next {}
    foreach load $loads {
      lassign $load iterm parity
      set inst [$iterm getInst]
      set pin  [[$iterm getMTerm] getName]
      set kind [cell_kind $inst]
      if {($kind eq "scan_flop" && $pin eq "SCD") || ($kind eq "latch" && $pin eq "D")} {
        lappend next [list $inst $kind [expr {$inverted ^ $parity}]]
      }
    }
    set own_port [lsearch -exact -inline -index 0 $ports "scan_out\[$k\]"]

    if {[llength $next] > 1} {
      fault "chain $k forks after [expr {$last eq {} ? "scan_in\[$k\]" : $last}] into [llength $next] scan inputs"
      break
    }
    if {![llength $next]} {
      if {$own_port eq ""} {
        set reached [lmap port $ports {lindex $port 0}]
        fault "chain $k ends at [expr {$last eq {} ? "scan_in\[$k\]" : $last}] without reaching scan_out\[$k\] (reaches: [join $reached {, }])"
      } else {
        set inverted [expr {$inverted ^ [lindex $own_port 1]}]
        set ended 1
      }
      break
    }
    if {$own_port ne ""} {
      fault "chain $k reaches scan_out\[$k\] and continues after $last"
      break
    }

    lassign [lindex $next 0] inst kind inverted
    set name [$inst getName]
    if {[info exists on_chain($name)]} {
      fault "chain $k passes $name a second time (already on chain $on_chain($name))"
      break
    }
    set on_chain($name) $k

    if {$kind eq "scan_flop"} {
      incr flops
      if {$first eq ""} { set first $name }
      set enable [net_source [[$inst findITerm SCE] getNet]]
      if {$enable ne "port scan_en"} {
        fault "chain $k: SCE of $name comes from $enable, not scan_en"
      }
    } else {
      incr latches
    }
    set last $name
    set net [output_net $inst]
  }

  if {$ended && !$flops} { fault "chain $k holds no flop" }
  lappend table [list $k $flops $latches $inverted $first $last]
}

# ------------------------------------------------------------------------------
# Coverage of the registers
# ------------------------------------------------------------------------------

set scan_total 0
set outside {}
foreach inst [$block getInsts] {
  set kind [cell_kind $inst]
  if {$kind eq "flop"} {
    lappend outside [$inst getName]
  } elseif {$kind eq "scan_flop"} {
    incr scan_total
    if {![info exists on_chain([$inst getName])]} { lappend outside [$inst getName] }
  }
}
if {[llength $outside]} {
  fault "[llength $outside] flops are on no chain, first [lindex $outside 0]"
}

# ------------------------------------------------------------------------------
# SRAM chip selects
# ------------------------------------------------------------------------------
# The testbench reads each csb pin on the SRAM instance itself rather than by
# net name, so that a netlist copy with a pin moved to another net is watched
# where the SRAM sees it. odb keeps a backslash before the slashes and
# brackets of a flat name, which the escaped Verilog name does not have.

set selects {}
set srams 0
if {[info exists ::env(SCAN_SRAM_MASTER)]} {
  set sram_master $::env(SCAN_SRAM_MASTER)
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    incr srams
    foreach pin {csb0 csb1} {
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        fault "$pin of [$inst getName] is not connected"
        continue
      }
      set net [$iterm getNet]
      lappend selects [list [string map {\\ {}} [$inst getName]] $pin [$net getName] [net_source $net]]
    }
  }
  set expected_srams [setting SCAN_SRAMS $srams]
  if {$srams != $expected_srams} {
    fault "$top has $srams instances of $sram_master, $expected_srams expected"
  }
  if {![llength $selects]} { fault "$top has no chip select of $sram_master to watch" }
}

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

set report [open [file join $output_dir chains.txt] w]
puts $report [format "%-6s %6s %8s %9s  %s" chain flops latches inverted "first and last flop"]
foreach row $table {
  lassign $row k flops latches inverted first last
  puts $report [format "%-6d %6d %8d %9d  %s  %s" $k $flops $latches $inverted $first $last]
}
puts $report "scan flops $scan_total, flops on no chain [llength $outside]"
if {[llength $selects]} {
  puts $report ""
  puts $report [format "%-40s %-5s  %s" "SRAM" pin "net and source"]
  foreach select $selects {
    lassign $select instance pin net source
    puts $report [format "%-40s %-5s  %s  %s" $instance $pin $net $source]
  }
}
close $report

set lengths   [lmap row $table {lindex $row 1}]
set inversion [lmap row $table {lindex $row 3}]
set header [open [file join $output_dir scan_chains.svh] w]
puts $header "localparam int CHAINS = [llength $table];"
puts $header "localparam int LONGEST = [tcl::mathfunc::max 0 {*}$lengths];"
puts $header "localparam logic \[32*CHAINS-1:0\] LENGTHS = {[join [lmap length [lreverse $lengths] {format "32'd%d" $length}] {, }]};"
puts $header "localparam logic \[CHAINS-1:0\] INVERTED = 'b[join [lreverse $inversion] {}];"
close $header

# ------------------------------------------------------------------------------
# Testbench binding
# ------------------------------------------------------------------------------
# Shift holds the resets released and test_mode high. Every other input is 0.

set high_ports [setting SCAN_HIGH_PORTS "rst_n ring_rst_n test_mode"]
array set width {}
array set direction {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set base $name
  set bit 0
  regexp {^(.*)\[(\d+)\]$} $name -> base bit
  set direction($base) [$bterm getIoType]
  if {![info exists width($base)] || $bit + 1 > $width($base)} { set width($base) [expr {$bit + 1}] }
}

set binding {}
foreach base [lsort [array names width]] {
  if {$base in {clk scan_en scan_in scan_out}} {
    set signal $base
  } elseif {$direction($base) eq "OUTPUT"} {
    set signal ""
  } elseif {$base in $high_ports} {
    set signal "1'b1"
  } else {
    set signal "$width($base)'d0"
  }
  lappend binding [format "    .%-16s (%s)" $base $signal]
}
set instance [open [file join $output_dir scan_dut.svh] w]
puts $instance "  $top dut ("
puts $instance [join $binding ",\n"]
puts $instance "  );"
close $instance

# Chip selects to watch, by escaped name. The space ends the identifier.
set count [llength $selects]
set watch [open [file join $output_dir scan_chip_selects.svh] w]
puts $watch "  localparam bit WATCH_CHIP_SELECTS = [info exists ::env(SCAN_SRAM_MASTER)];"
puts $watch "  localparam int SRAMS = $srams;"
puts $watch "  localparam int CHIP_SELECTS = $count;"
if {$count} {
  puts $watch "  wire \[$count-1:0\] chip_select;"
  set index 0
  foreach select $selects {
    lassign $select instance pin
    puts $watch "  assign chip_select\[$index\] = dut.\\$instance .$pin;"
    incr index
  }
} else {
  puts $watch "  wire \[0:0\] chip_select = 1'b1;"
}
puts $watch "  function automatic string chip_select_pin(int index);"
puts $watch "    case (index)"
set index 0
foreach select $selects {
  lassign $select instance pin
  puts $watch "      $index: return \"$instance $pin\";"
  incr index
}
puts $watch "      default: return \"\";"
puts $watch "    endcase"
puts $watch "  endfunction"
close $watch

foreach row $table {
  lassign $row k flops latches
  puts "chains: chain $k has $flops flops and $latches lockup latches"
}
if {[info exists ::env(SCAN_SRAM_MASTER)]} {
  puts "chains: $count chip selects of $srams SRAMs to watch"
}
if {[llength $errors]} {
  puts "chains: [llength $errors] faults in $top"
  exit 1
}
puts "chains: [llength $table] chains traced in $top"
