# Detailed routing and antenna repair of the strip mask ECO
# Run alone (PASS=route) it routes the edit pass's placed database; the functional and shift passes of
# flow/mask_eco.tcl source it after their incremental global route.

# Diode names
# repair_antennas names its diodes ANTENNA_<n>: it starts at the lowest n that no cell has and then counts up without
# looking again, so the first gap among the 1.0 diodes' names (ANTENNA_2 to ANTENNA_13) leads it to a name that a 1.0
# diode holds, where the new cell cannot be made and the command stops on signal 11 (trial 14). Each gap below the
# highest diode number is held by an unplaced stand-in cell during the repair, so that the new diodes are numbered
# above every 1.0 diode, and the stand-ins are deleted before the cells are routed again.
proc repair_antennas_above_start_diodes {block options} {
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
  repair_antennas sky130_fd_sc_hd__diode_2 {*}$options -allow_congestion
  set inserted [expr {[llength [$block getInsts]] - $before}]
  foreach inst $stand_ins {
    odb::dbInst_destroy $inst
  }
  progress "$inserted diodes inserted, [llength $stand_ins] stand-in cells deleted"
}

# Route the repaired nets again
# A new diode beside a routed cell can take the access point of a pin whose net keeps its route, and the detailed
# router then stops with DRT-1231 (u_linker.segments[37], RESET_B, as in the 1.0 ECO). Their nets are freed and the
# route is run again, up to three times, and the pins are noted for a later attempt of the pass.
proc free_lost_pin_nets {block pins} {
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
  progress "[dict size $nets] nets of pins that lost their access points freed"
}

proc route_repaired_nets {block lost_file route_options} {
  if {[file exists $lost_file]} {
    set handle [open $lost_file]
    free_lost_pin_nets $block [split [string trim [read $handle]] \n]
    close $handle
  }
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$route_options} message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    set lost [lmap {match pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log] {set pin}]
    if {![llength $lost] || $attempt == 3} {
      error $message
    }
    set handle [open $lost_file a]
    puts $handle [join $lost \n]
    close $handle
    progress "[llength $lost] pins lost their access points ([join $lost {, }]), noted in $lost_file"
    free_lost_pin_nets $block $lost
  }
}

if {![info exists block]} {
  set stage mask_eco
  source flow/lib.tcl
  set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : $thread_count}]
  set pass route
  set stage "mask_eco $pass"
  set dir [stage_dir route]
  set target_db $dir/$design.odb
  set start_file $dir/start_cells.txt
  # A first attempt that routed every net but left detailed-routing violations wrote its database as unclean_route.odb:
  # the second attempt starts from it and routes only the nets of those violations again, rather than the whole block.
  set unclean_start $dir/unclean_$pass.odb
  set from_unclean [file exists $unclean_start]
  set start_db [expr {$from_unclean ? $unclean_start : "$dir/placed.odb"}]
  progress "reading $start_db"
  read_db $start_db
  set block [ord::get_db_block]
  proc read_names {path} {
    set handle [open $path]
    set names [split [string trim [read $handle]] \n]
    close $handle
    return $names
  }
  set start_cells {}
  foreach name [read_names $start_file] {
    dict set start_cells $name 1
  }
  set removed [read_names $dir/removed_cells.txt]
  set freed {}
  foreach name [read_names $dir/freed_nets.txt] {
    dict set freed $name 1
  }
  progress "[dict size $start_cells] start cells, [llength $removed] removed, [dict size $freed] nets whose pins changed"

  # Count the nets without a wire whose pins did not change
  set unwired 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL" && ![dict exists $freed [$net getName]]} {
      dict set freed [$net getName] 1
      incr unwired
    }
  }
  progress "$unwired nets whose pins did not change have no wire"

  # Route globally again in this session
  # The antenna repair after the detailed route needs the global routes that it followed in memory: repaired from a
  # saved database, 1,515 new diodes left 12,363 violations after the first iteration (4,235 after the third, at
  # 7 minutes an iteration), and one rip-up broke the clk_core trunk (DRT-0206), as the 1.0 route stage had found.
  # No diodes go in before the detailed route: the 1.0 route stage's first round (3,146 diodes) crowded the die
  # centre, where 15,545 of the violations still stood after the fifth iteration against 1,809 without them.
  if {!$from_unclean} {
    set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
    foreach {layer adjustment} {met1 0.3 met2 0.2 met3 0.1 met4 0.1} {
      set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -congestion_iterations 50 -congestion_report_file $dir/congestion_$pass.rpt -allow_congestion
  }
}
if {![info exists from_unclean]} {
  set from_unclean 0
}

# Free the nets of the violations that the last attempt left
if {$from_unclean} {
  set handle [open $dir/drc_$pass.rpt]
  set report [read $handle]
  close $handle
  set violation_nets {}
  set freed {}
  foreach {match name} [regexp -all -inline {net:(\S+)} $report] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getNonDefaultRule] ne "NULL"} {
      continue
    }
    dict set violation_nets $name 1
    dict set freed $name 1
  }
  if {![dict size $violation_nets]} {
    error "the last attempt's report $dir/drc_$pass.rpt names no signal net to route again"
  }
  progress "[dict size $violation_nets] nets of the last attempt's violations freed: [lrange [dict keys $violation_nets] 0 9]"
}

# Free the nets of pins that lost their access points in the last attempt
# A new cell beside a routed one can take the access point of a pin whose net is not rerouted, and the detailed router
# then stops with DRT-1231. The pass notes those pins and stops; run again, it frees their nets too.
set lost_file $dir/lost_access_$pass.txt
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
  if {$net ne "NULL" && [$net getWire] ne "NULL" && [$net getNonDefaultRule] eq "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# Free every net without a non-default rule, which is routed again on its new guides
# The trunk nets keep their routes and their rule. The first trials routed only the changed nets and those over new
# cells, inside an incremental global route: that route took the wires off 3,276 nets whose pins had not changed, and
# the detailed route of some 6,300 nets among fixed routes began with 86,797 violations and still held 67,345 in its
# third iteration, at ten to sixteen minutes an iteration (*Strip mask ECO*).
if {$pass eq "route" && !$from_unclean} {
  set kept_rule 0
  set over 0
  foreach net [$block getNets] {
    if {[$net getWire] eq "NULL" || [dict exists $freed [$net getName]]} continue
    if {[$net getNonDefaultRule] ne "NULL"} {
      incr kept_rule
      continue
    }
    odb::dbWire_destroy [$net getWire]
    incr over
  }
  progress "$over routed nets whose pins did not change freed to be routed again,\
    $kept_rule with a non-default rule keep their routes"
}

set route_options [list -output_drc $dir/drc_$pass.rpt -drc_report_iter_step 5 -verbose 1]
utl::teeStringBegin
set failed [catch {detailed_route {*}$route_options} message]
set log [utl::teeStringEnd]
if {$failed} {
  set lost [lmap {match pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log] {set pin}]
  if {[llength $lost]} {
    set handle [open $lost_file a]
    puts $handle [join $lost \n]
    close $handle
    progress "[llength $lost] pins lost their access points, noted in $lost_file; run the pass again"
  }
  error $message
}

# Check that the routes are clean
# A clean route pass keeps a copy of its database from before the antenna repair, for study.
set handle [open $dir/drc_$pass.rpt]
set violations [regexp -all -line {^\s*violation type} [read $handle]]
close $handle
if {$violations} {
  write_db $dir/unclean_$pass.odb
  error "$violations detailed-routing violations left, listed in $dir/drc_$pass.rpt; the routed database is\
    $dir/unclean_$pass.odb, from which the route pass's second attempt routes their nets again"
}
progress "no detailed-routing violation left"
if {$pass eq "route"} {
  write_db $dir/routed.odb
  progress "wrote $dir/routed.odb before the antenna repair, [dict size $freed] nets routed in this pass"
}

# Repair the antennas that the new routes break
set lost_file $dir/lost_access_antennas_$pass.txt
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
  progress "antenna repair, round $round"
  repair_antennas_above_start_diodes $block {-ratio_margin 10}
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

