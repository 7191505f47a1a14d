# Detailed routing of the strip mask ECO
# Run alone (PASS=route) it routes the edit pass's placed database; the functional and shift passes of
# flow/mask_eco.tcl source it after their incremental global route.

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
# A clean route pass writes its database before antenna repair, which is a stage of its own (flow/mask_antennas.tcl),
# so that a change to or a failure in antenna repair does not cost the detailed route again.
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
  progress "wrote $dir/routed.odb, [dict size $freed] nets routed in this pass"
  exit
}
source flow/mask_antennas.tcl
