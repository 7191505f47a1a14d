# Timing ECO on the routed csc_reduction

set stage eco
source flow/lib.tcl
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : $thread_count}]

# Read the routed stage at every corner, with the parasitics extracted from it
progress "reading route"
read_db $build_dir/route/$design.odb
set corners [list $slow_corner tt_025C_1v80 ff_n40C_1v95]
define_corners {*}$corners
read_liberty -corner $slow_corner $slow_lib
foreach corner [lrange $corners 1 end] {
  read_liberty -corner $corner $cell_lib_dir/sky130_fd_sc_hd__$corner.lib
}
foreach lib $sram_libs {
  foreach corner $corners {
    read_liberty -corner $corner $lib
  }
}
set_dont_use $dont_use
source $platform_dir/setRC.tcl
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set dir [stage_dir eco]
foreach corner $corners {
  read_spef -corner $corner $dir/${design}_$corner.spef
}
report_timing_summary $dir

# Note each cell's master and each net's pins
proc snapshot {} {
  set masters {}
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  foreach net [[ord::get_db_block] getNets] {
    dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
  }
  return [list $masters $pins]
}
lassign [snapshot] masters_before pins_before

# Lock every placed cell, so that only new and resized cells move in the legalization
set block [ord::get_db_block]
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked [$inst getName]
  }
}

# Track the changes for incremental global routing
global_route -start_incremental

# Split the clock nets with slow edges
# Each listed net keeps the sinks on one side of their median and hands the others to a copy of its driver, which
# hangs on the same input net and stands at the middle of its sinks.
set handle [open $dir/slow_clock_nets.txt]
set slow_nets [split [string trim [read $handle]] \n]
close $handle
set split 0
foreach name $slow_nets {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} continue
  set driver [[$net getFirstOutput] getInst]
  set master [$driver getMaster]
  if {![regexp {__(clk)?buf_\d+$} [$master getName]]} {
    progress "$name is driven by [$master getName], not split"
    continue
  }
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match *diode* [[[$iterm getInst] getMaster] getName]]} {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $iterm $x $y]
    }
  }
  if {[llength $sinks] < 2} continue
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sinks [lsort -real -index $axis $sinks]
  set moved [lrange $sinks [expr {[llength $sinks] / 2}] end]
  set copy [odb::dbInst_create $block $master ${name}_copy]
  set copy_net [odb::dbNet_create $block ${name}_split]
  $copy_net setSigType CLOCK
  [$copy findITerm A] connect [[$driver findITerm A] getNet]
  [$copy findITerm X] connect $copy_net
  foreach sink $moved {
    set iterm [lindex $sink 0]
    $iterm disconnect
    $iterm connect $copy_net
  }
  set x [expr {round([tcl::mathop::+ {*}[lmap sink $moved {lindex $sink 1}]] / [llength $moved])}]
  set y [expr {round([tcl::mathop::+ {*}[lmap sink $moved {lindex $sink 2}]] / [llength $moved])}]
  $copy setLocation $x $y
  $copy setPlacementStatus PLACED
  incr split
}
progress "$split clock nets split"

# Repair on the extracted parasitics
unset_case_analysis [get_ports {scan_en test_mode}]

# Put a buffer between every port and its logic
# Each port that switches must meet a buffer of its own. The placed design has one only where a long wire called for
# it, and buffer_ports skips inputs under case analysis, so scan_en and test_mode are freed first. It leaves the clock
# ports to their test clock muxes.
buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_4
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -hold -hold_margin 0.03

# Legalize the new and resized cells
# A resized cell is unlocked too, so that it can make room for its new width.
# Cells that the repair removed are skipped.
foreach name $locked {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [dict get $masters_before $name] ne [[$inst getMaster] getName]} {
    $inst setPlacementStatus PLACED
  }
}
set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement
check_placement -verbose
foreach name $locked {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus PLACED
  }
}

# Free the nets whose pins changed, and every net of a resized cell
lassign [snapshot] masters_after pins_after
set freed {}
dict for {name pins} $pins_after {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    dict set freed $name 1
  }
}
dict for {name master} $masters_after {
  if {[dict exists $masters_before $name] && [dict get $masters_before $name] ne $master} {
    foreach iterm [[$block findInst $name] getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        dict set freed [[$iterm getNet] getName] 1
      }
    }
  }
}

# Free the nets of pins that lost their access points in the last attempt
# A new cell beside a routed one can take the access point of a pin whose net is not rerouted, and the detailed router
# then stops with DRT-1231. The stage notes those pins and stops; run again, it frees their nets as well.
set lost_file $dir/lost_access.txt
if {[file exists $lost_file]} {
  set handle [open $lost_file]
  foreach pin [split [string trim [read $handle]] \n] {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst ne "NULL"} {
      set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        dict set freed [[$iterm getNet] getName] 1
      }
    }
  }
  close $handle
}
foreach name [dict keys $freed] {
  set net [$block findNet $name]
  if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
progress "[dict size $freed] nets freed for rerouting"

# Route the changed nets
global_route -end_incremental -congestion_report_file $dir/congestion.rpt
set route_options [list -output_drc $dir/drc.rpt -drc_report_iter_step 5 -verbose 1]
utl::teeStringBegin
set failed [catch {detailed_route {*}$route_options} message]
set log [utl::teeStringEnd]
if {$failed} {
  set lost [lmap {match pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log] {set pin}]
  if {[llength $lost]} {
    set handle [open $lost_file a]
    puts $handle [join $lost \n]
    close $handle
    progress "[llength $lost] pins lost their access points, noted in $lost_file; run the stage again"
  }
  error $message
}

# Repair the antennas that the new routes break
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
  progress "antenna repair, round $round"
  repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 10 -allow_congestion
  detailed_route {*}$route_options
}
check_antennas -report_file $dir/antennas.rpt

# Save before extraction, which drops the router's patches
save_stage eco
