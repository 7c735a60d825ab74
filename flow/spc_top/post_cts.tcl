# ------------------------------------------------------------------------------
#  post_cts.tcl  Later clock for the ranker's select registers
# ------------------------------------------------------------------------------

# The select registers hang on the top's ungated tree, about 2 ns ahead of
# the gated mirror-filter registers that feed them (4.57 against 6.58 ns at
# ss_100C_1v60, run top_14), and those paths missed setup by up to
# 0.585 ns. The paths out of them kept 3.9 ns, so each leaf net that clocks
# them gets a delay cell in front of those registers alone, about 0.95 ns
# at ss_100C_1v60. A leaf net can span the ranker (one delay cell drove
# registers 660 um apart at 4.47 ns slew in run top_31), so the registers
# of a leaf are grouped in 150 um squares, one delay cell each.
set block  [ord::get_db_block]
set master [[ord::get_db] findMaster sky130_fd_sc_hd__clkdlybuf4s50_2]
set square [expr {150 * [$block getDbUnitsPerMicron]}]

set leaves {}
foreach inst [$block getInsts] {
    if {![string match {u_ranker/select*} [$inst getName]] || ![[$inst getMaster] isSequential]} {
        continue
    }
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
        utl::error FLW 944 "[$inst getName] has no clock"
    }
    lassign [$inst getLocation] x y
    set group [list [[$clock_pin getNet] getName] [expr {$x / $square}] [expr {$y / $square}]]
    dict lappend leaves $group $clock_pin
}
if {![dict size $leaves]} {
    utl::error FLW 945 "no select register of the ranker found"
}

set index 0
dict for {group pins} $leaves {
    set leaf [lindex $group 0]
    set x 0
    set y 0
    foreach pin $pins {
        set location [[$pin getInst] getLocation]
        incr x [lindex $location 0]
        incr y [lindex $location 1]
    }
    set delay [odb::dbInst_create $block $master "select_clock_delay_$index"]
    set net [odb::dbNet_create $block "select_clock_$index"]
    $net setSigType CLOCK
    [$delay findITerm A] connect [$block findNet $leaf]
    [$delay findITerm X] connect $net
    foreach pin $pins {
        $pin disconnect
        $pin connect $net
    }
    $delay setLocation [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]
    $delay setPlacementStatus PLACED
    incr index
}
global_connect
utl::info FLW 946 "[llength [join [dict values $leaves]]] select registers behind $index clock delay cells"

source $::env(FLOW_COMMON)/post_cts.tcl
