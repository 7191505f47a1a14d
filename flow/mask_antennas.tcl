# Antenna repair and the last checks of a strip mask ECO pass
# Run alone (PASS=route) it reads the route pass's clean database; the functional and shift passes reach it through
# flow/mask_route.tcl once their detailed route is clean.

if {![info exists block]} {
  set stage mask_eco
  source flow/lib.tcl
  set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : $thread_count}]
  set pass route
  set stage "mask_eco $pass antennas"
  set dir [stage_dir route]
  set target_db $dir/$design.odb
  progress "reading $dir/routed.odb"
  read_db $dir/routed.odb
  set block [ord::get_db_block]
  proc read_names {path} {
    set handle [open $path]
    set names [split [string trim [read $handle]] \n]
    close $handle
    return $names
  }
  set start_cells {}
  foreach name [read_names $dir/start_cells.txt] {
    dict set start_cells $name 1
  }
  set removed [read_names $dir/removed_cells.txt]
  set freed {}
  foreach name [read_names $dir/freed_nets.txt] {
    dict set freed $name 1
  }
  set route_options [list -output_drc $dir/drc_$pass.rpt -drc_report_iter_step 5 -verbose 1]
}

# Diode names
# repair_antennas names its diodes ANTENNA_<n>: it starts at the lowest n that no cell has and then counts up without
# looking again, so the first gap among the 1.0 diodes' names (ANTENNA_2 to ANTENNA_13) leads it to a name that a 1.0
# diode holds, where the new cell cannot be made and the command stops on signal 11 (trial 14). Each gap below the
# highest diode number is held by an unplaced stand-in cell during the repair, so that the new diodes are numbered
# above every 1.0 diode, and the stand-ins are deleted before the cells are routed again.
proc repair_antennas_above_start_diodes {block} {
  set numbers {}
  foreach inst [$block getInsts] {
    if {[regexp {^ANTENNA_([0-9]+)$} [$inst getName] match number]} {
      dict set numbers $number 1
    }
  }
  set highest [tcl::mathfunc::max 0 {*}[dict keys $numbers]]
  set master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
  set stand_ins {}
  for {set number 1} {$number < $highest} {incr number} {
    if {![dict exists $numbers $number]} {
      lappend stand_ins [odb::dbInst_create $block $master ANTENNA_$number]
    }
  }
  progress "[llength $stand_ins] stand-in cells hold the free diode names below ANTENNA_$highest"
  set before [llength [$block getInsts]]
  repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 10 -allow_congestion
  set inserted [expr {[llength [$block getInsts]] - $before}]
  foreach inst $stand_ins {
    odb::dbInst_destroy $inst
  }
  progress "$inserted diodes inserted, [llength $stand_ins] stand-in cells deleted"
}

# Route the repaired nets again
# A new diode beside a routed cell can take the access point of a pin whose net keeps its route, and the detailed
# router then stops with DRT-1231 (u_linker.segments[37], RESET_B, as in the 1.0 ECO). The stage notes those pins and
# stops, and its next attempt frees their nets after the same repair.
proc route_repaired_nets {block lost_file route_options} {
  if {[file exists $lost_file]} {
    set handle [open $lost_file]
    set pins [split [string trim [read $handle]] \n]
    close $handle
    set nets {}
    foreach pin $pins {
      set slash [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} continue
      set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
      set net [$iterm getNet]
      if {[$net getWire] ne "NULL" && [$net getNonDefaultRule] eq "NULL"} {
        odb::dbWire_destroy [$net getWire]
        dict set nets [$net getName] 1
      }
    }
    progress "[dict size $nets] nets of pins that lost their access points in an earlier attempt freed"
  }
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
}

# Repair the antennas that the new routes break
set lost_file $dir/lost_access_antennas_$pass.txt
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
  progress "antenna repair, round $round"
  repair_antennas_above_start_diodes $block
  route_repaired_nets $block $lost_file $route_options
}
check_antennas -report_file $dir/antennas_$pass.rpt

# Check that the routes are clean and complete
set handle [open $dir/drc_$pass.rpt]
set violations [regexp -all -line {^\s*violation type} [read $handle]]
close $handle
if {$violations} {
  write_db $dir/antennas_unclean_$pass.odb
  error "$violations detailed-routing violations left, listed in $dir/drc_$pass.rpt; the routed database is\
    $dir/antennas_unclean_$pass.odb"
}
progress "no detailed-routing violation left"
set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted]} {
  error "[llength $unrouted] nets without a wire: [lrange $unrouted 0 9]"
}
progress "every net with two pins or more has a wire"

# Delete the cells that the edit took off their nets, and the nets left without pins
if {$pass eq "route"} {
  foreach name $removed {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      odb::dbInst_destroy $inst
    }
  }
  set empty 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
      incr empty
    }
  }
  progress "[llength $removed] removed cells and $empty empty nets deleted"
}

# Count what changed and write the pass
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]]} {
    incr added
  }
  if {[$inst getPlacementStatus] eq "LOCKED" && [dict exists $start_cells [$inst getName]]} {
    $inst setPlacementStatus PLACED
  }
}
progress "[dict size $freed] nets routed in this pass, $added cells added since the start database"
global_connect
write_db $target_db
progress "wrote $target_db"

