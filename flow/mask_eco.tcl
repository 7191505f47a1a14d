# Strip mask ECO on the 1.0 database

set stage mask_eco
source flow/lib.tcl
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : $thread_count}]
set pass [expr {[info exists ::env(PASS)] ? $::env(PASS) : "edit"}]
set stage "mask_eco $pass"

# Inputs of each pass
# The edit pass brings the new logic into the 1.0 final database and routes it against the parasitics of 1.0. The
# functional and shift passes repair timing on parasitics extracted from the previous pass, as the 1.0 ECO does.
switch -- $pass {
  edit {
    set dir [stage_dir route]
    set source_db $::env(START_DB)
    set spef_pattern $::env(START_SPEF_DIR)/${design}_%s.spef
    set mode func
    set target_db $dir/$design.odb
  }
  func {
    set dir [stage_dir eco]
    set source_db $build_dir/route/$design.odb
    set spef_pattern $dir/func_%s.spef
    set mode func
    set target_db $dir/func.odb
  }
  shift {
    set dir [stage_dir eco]
    set source_db $dir/func.odb
    set spef_pattern $dir/shift_%s.spef
    set mode shift
    set target_db $dir/$design.odb
  }
  default {
    error "unknown pass $pass"
  }
}

# Read the database with its extracted parasitics
# In the edit pass start nets keep the sign-off parasitics of 1.0, so the cones are placed and repaired against the
# routed timing of 1.0 rather than against placement estimates of every net.
progress "reading $source_db"
read_db $source_db
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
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

# Keep repair buffers at drive 4 and more, as the 1.0 ECO does
set_dont_use [concat $dont_use {sky130_fd_sc_hd__buf_1 sky130_fd_sc_hd__buf_2 sky130_fd_sc_hd__clkbuf_1 \
  sky130_fd_sc_hd__clkbuf_2}]
source $platform_dir/setRC.tcl
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach corner $corners {
  read_spef -corner $corner [format $spef_pattern $corner]
}
report_timing_summary $dir
foreach report {setup hold electrical} {
  file rename -force $dir/$report.rpt $dir/${report}_${pass}_before.rpt
}

# Note the start cells and the pins of each net
# The start cells are those of the 1.0 final database less its fill. The edit pass records them for the later
# passes, which hold them in the same way.
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
  }
  return $pins
}
proc cell_masters {} {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}
set start_file $build_dir/route/start_cells.txt
if {$pass eq "edit"} {
  set fill_count 0
  foreach inst [$block getInsts] {
    if {[string match sky130_fd_sc_hd__fill_* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
      incr fill_count
    }
  }
  progress "$fill_count fill cells taken out, finish fills again"
  set start_cells [cell_masters]
  set handle [open $start_file w]
  puts $handle [join [dict keys $start_cells] \n]
  close $handle
} else {
  set start_cells {}
  set handle [open $start_file]
  foreach name [split [string trim [read $handle]] \n] {
    dict set start_cells $name 1
  }
  close $handle
}
progress "[dict size $start_cells] start cells"
set masters_before [cell_masters]
set start_pins [net_pins]

# Keep the routes of a repair pass that has nothing to repair
# Starting the incremental global route alone takes longer than a quarter of an hour on this block.
if {$pass ne "edit"} {
  set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  progress [format "setup %.3f ns, hold %.3f ns, %d slew and capacitance violations" $setup_slack $hold_slack \
    $electrical]
  if {($mode eq "shift" || $setup_slack >= 0.0) && $hold_slack >= 0.0 && $electrical == 0 && ![check_antennas]} {
    write_db $target_db
    progress "nothing to repair, so the routes stay as they are; wrote $target_db"
    exit
  }
}
# The edit pass routes globally from the start once it is placed, so it needs no incremental state; a repair pass
# routes only what it changed.
if {$pass ne "edit"} {
  global_route -start_incremental
}

if {$pass eq "edit"} {
  # Read the cones
  source $::env(CONES)
  progress "[llength $eco_cells] cells, [llength $eco_changed] changed register pins, [llength $eco_splices] moved pins"

  # Name new cells and nets apart from the start design
  # The patched netlist numbers its cells and internal nets afresh, so its g and _N_ names can clash with start
  # names of another function. Registers keep their names, which equivalence matches.
  # The database keeps the brackets of instance and net names escaped, as its DEF does.
  proc db_name {name} {
    return [string map {[ \\[ ] \\]} $name]
  }
  proc new_cell_name {name kind} {
    if {$kind eq "register"} {
      return [db_name $name]
    }
    set dot [string last . $name]
    return [db_name [string range $name 0 $dot]mask_[string range $name [expr {$dot + 1}] end]]
  }
  set new_nets {}
  proc endpoint_net {endpoint} {
    global block new_nets
    set kind [string range $endpoint 0 1]
    set name [string range $endpoint 2 end]
    switch -- $kind {
      n: {
        if {[dict exists $new_nets $name]} {
          return [dict get $new_nets $name]
        }
        set net_name [db_name $name]
        if {[string index $name 0] eq "_" || [$block findNet $net_name] ne "NULL"} {
          set net_name mask_[db_name [string trim $name _]]
        }
        set net [odb::dbNet_create $block $net_name]
        dict set new_nets $name $net
        return $net
      }
      l: {
        set slash [string last / $name]
        set inst [$block findInst [db_name [string range $name 0 [expr {$slash - 1}]]]]
        if {$inst eq "NULL"} {
          error "no start cell [string range $name 0 [expr {$slash - 1}]]"
        }
        set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
        if {[$iterm getNet] eq "NULL"} {
          $iterm connect [odb::dbNet_create $block mask_[regsub -all {[^A-Za-z0-9_]} $name _]]
        }
        return [$iterm getNet]
      }
      d: {
        # The net on an input pin of a start cell, read before the changed registers are reconnected
        set slash [string last / $name]
        set inst [$block findInst [db_name [string range $name 0 [expr {$slash - 1}]]]]
        if {$inst eq "NULL"} {
          error "no start cell [string range $name 0 [expr {$slash - 1}]]"
        }
        set net [[$inst findITerm [string range $name [expr {$slash + 1}] end]] getNet]
        if {$net eq "NULL"} {
          error "start pin $name has no net"
        }
        return $net
      }
      p: {
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} {
          error "no port $name"
        }
        return [$bterm getNet]
      }
    }
    error "unknown endpoint $endpoint"
  }

  # Create the cells, collapsing the buffers of the patched netlist
  # Synthesis buffered the cones for its own wire-load guess. The repair below buffers them for their placed loads.
  set buffer_of {}
  foreach entry $eco_cells {
    lassign $entry name master kind connections
    if {[regexp {__(clk)?buf_\d+$} $master]} {
      dict set buffer_of [string range [dict get $connections X] 2 end] [dict get $connections A]
    }
  }
  proc follow_buffers {endpoint} {
    global buffer_of
    while {[string match n:* $endpoint] && [dict exists $buffer_of [string range $endpoint 2 end]]} {
      set endpoint [dict get $buffer_of [string range $endpoint 2 end]]
    }
    return $endpoint
  }
  set new_cells {}
  set new_registers {}
  foreach entry $eco_cells {
    lassign $entry name master kind connections
    if {[regexp {__(clk)?buf_\d+$} $master]} continue
    if {$kind eq "register"} {
      regexp {^sky130_fd_sc_hd__(.*)$} $master -> flop
      set master sky130_fd_sc_hd__s$flop
    }
    set cell_master [[ord::get_db] findMaster $master]
    if {$cell_master eq "NULL"} {
      error "no master $master for $name"
    }
    set inst [odb::dbInst_create $block $cell_master [new_cell_name $name $kind]]
    foreach {pin endpoint} $connections {
      [$inst findITerm $pin] connect [endpoint_net [follow_buffers $endpoint]]
    }
    lappend new_cells $inst
    if {$kind eq "register"} {
      lappend new_registers $inst
    }
  }
  progress "[llength $new_cells] cells created, [llength $new_registers] of them scan flops"

  # Reconnect the changed registers and move the spliced pins
  set left_nets {}
  foreach entry [concat $eco_changed $eco_splices] {
    lassign $entry name pin endpoint
    set inst [$block findInst [db_name $name]]
    if {$inst eq "NULL"} {
      error "no start cell $name"
    }
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect [endpoint_net [follow_buffers $endpoint]]
    if {$old ne "NULL"} {
      dict set left_nets [$old getName] 1
    }
  }

  # Remove the start cells that drive nothing now
  # A cell goes once no pin reads its output, and the nets that fed it are looked at in turn. Antenna diodes do not
  # count as readers and go with their net. They are deleted at once, so that the new cells can take their places:
  # left standing until after the routes, they held the register file's old read logic where the new one had to go.
  # No incremental global route is open yet; inside one, deleting them crashed GlobalRouter::updateDirtyRoutes.
  set removed {}
  set queue [dict keys $left_nets]
  while {[llength $queue]} {
    set queue [lassign $queue name]
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set readers 0
    set diodes {}
    set driver ""
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        set driver $inst
      } elseif {[string match sky130_fd_sc_hd__diode_* [[$inst getMaster] getName]]} {
        lappend diodes $inst
      } elseif {[$iterm isInputSignal]} {
        incr readers
      }
    }
    if {$readers || $driver eq ""} continue
    set master [$driver getMaster]
    if {[$master isSequential] || [$master isBlock] || ![dict exists $start_cells [$driver getName]]} continue
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend queue [[$iterm getNet] getName]
      }
    }
    foreach inst [concat $diodes [list $driver]] {
      lappend removed [$inst getName]
      foreach iterm [$inst getITerms] {
        $iterm disconnect
      }
    }
  }
  foreach name $removed {
    odb::dbInst_destroy [$block findInst $name]
  }
  progress "[llength $removed] start cells removed"
  set handle [open $dir/removed_cells.txt w]
  puts $handle [join [lsort $removed] \n]
  close $handle

  # Place the new cells between their connections
  # Nets of more than 16 pins (resets, enables, wide selects) are left out of the pull, since their pins lie anywhere.
  # A cell with no placed neighbour starts at the centre of its unit's start cells.
  proc unit_of {name} {
    regsub {\.[^.]*$} $name {} unit
    return $unit
  }
  set unit_points {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE" || [[$inst getMaster] getType] ne "CORE"} continue
    set unit [unit_of [$inst getName]]
    lassign [$inst getLocation] x y
    dict lappend unit_points $unit [list $x $y]
  }
  set position {}
  foreach inst $new_cells {
    set unit [unit_of [$inst getName]]
    while {![dict exists $unit_points $unit] && [string first . $unit] >= 0} {
      set unit [unit_of $unit]
    }
    if {![dict exists $unit_points $unit]} {
      error "no placed cell in the unit of [$inst getName]"
    }
    set points [dict get $unit_points $unit]
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    dict set position [$inst getName] [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
      [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  }
  # Keep each new flop beside the flops of its own clock
  # A flop whose connections pull it away from its clock's flops (a sampled mask bit between the register file and
  # its layer, say) is set on the nearest flop of its clock after the first rounds and stays there, so that its leaf
  # net stays short. The logic cells then settle between their connections.
  set clock_reach [expr {100 * $dbu}]
  set settled {}
  for {set round 0} {$round < 60} {incr round} {
    if {$round == 30} {
      foreach entry $eco_clocks {
        lassign $entry name clock
        set db_name [db_name $name]
        lassign [dict get $position $db_name] cx cy
        set best ""
        set best_distance Inf
        foreach peer [dict get $eco_clock_peers $clock] {
          set peer_inst [$block findInst [db_name $peer]]
          if {$peer_inst eq "NULL"} continue
          lassign [$peer_inst getLocation] x y
          set distance [expr {abs($x - $cx) + abs($y - $cy)}]
          if {$distance < $best_distance} {
            set best_distance $distance
            set best [list $x $y]
          }
        }
        if {$best_distance > $clock_reach} {
          dict set position $db_name $best
        }
        dict set settled $db_name 1
      }
    }
    set moved {}
    foreach inst $new_cells {
      if {[dict exists $settled [$inst getName]]} continue
      set xs {}
      set ys {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 16} continue
        foreach other [$net getITerms] {
          set peer [$other getInst]
          if {$peer eq $inst} continue
          set name [$peer getName]
          if {[dict exists $position $name]} {
            lassign [dict get $position $name] x y
          } elseif {[$peer getPlacementStatus] ne "NONE"} {
            lassign [$peer getLocation] x y
          } else {
            continue
          }
          lappend xs $x
          lappend ys $y
        }
      }
      if {[llength $xs]} {
        dict set moved [$inst getName] [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
          [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
      }
    }
    set position [dict merge $position $moved]
  }
  foreach inst $new_cells {
    lassign [dict get $position [$inst getName]] x y
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
  }
  progress "new cells set between their connections"

  # Join each new cell to the nearest small net of its input's buffer tree
  # A cone input such as a reset or a wide enable reaches the start design through buffer trees. The new pin takes the
  # tree's net of 16 pins or fewer whose pins lie nearest, not the root far away. A start net that gains a pin is
  # routed again whole, and a leaf of a scan enable or reset tree spans up to 90 pins, so leaves are passed over for
  # the smaller nets above them.
  set tree_cache {}
  set small_net 16
  proc tree_nets {root} {
    global tree_cache small_net
    if {[dict exists $tree_cache [$root getName]]} {
      return [dict get $tree_cache [$root getName]]
    }
    set nets {}
    set queue [list $root]
    while {[llength $queue]} {
      set queue [lassign $queue net]
      set points {}
      set small [expr {[llength [$net getITerms]] <= $small_net || $net eq $root}]
      foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {$found} {
          lappend points $x $y
        }
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {__(clk)?buf_\d+$} [[$inst getMaster] getName]]} {
          lappend queue [[$inst findITerm X] getNet]
        }
      }
      if {$small} {
        lappend nets $net $points
      }
    }
    dict set tree_cache [$root getName] $nets
    return $nets
  }
  set rejoined 0
  foreach inst $new_cells {
    lassign [$inst getLocation] cx cy
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      set root [$iterm getNet]
      set driver [$root getFirstOutput]
      if {$driver ne "NULL" && [lsearch -exact $new_cells [$driver getInst]] >= 0} continue
      set best $root
      set best_distance Inf
      foreach {net points} [tree_nets $root] {
        foreach {x y} $points {
          set distance [expr {abs($x - $cx) + abs($y - $cy)}]
          if {$distance < $best_distance} {
            set best_distance $distance
            set best $net
          }
        }
      }
      if {$best ne $root} {
        $iterm disconnect
        $iterm connect $best
        incr rejoined
      }
    }
  }
  progress "$rejoined new pins joined a nearer net of their input's tree"

  # Put each new flop on a leaf of its own tree
  # Among the leaf nets of the flop's clock within 150 um, the one whose sinks switch earliest takes it, with at most
  # four new sinks a leaf, so that the added load does not move the latest sinks of clk_core. With no such leaf in
  # reach, the nearest leaf with room takes it.
  set leaf_reach [expr {150 * $dbu}]
  set leaf_limit 4
  set leaf_load {}
  set clock_of_flop {}
  set clock_leaves {}
  proc sink_arrival {iterm} {
    return [get_property [sta::find_pin [$iterm getName]] arrival_max_rise]
  }
  foreach entry $eco_clocks {
    lassign $entry name clock
    set inst [$block findInst [db_name $name]]
    lassign [$inst getLocation] cx cy
    set leaves {}
    foreach peer [dict get $eco_clock_peers $clock] {
      set peer_inst [$block findInst [db_name $peer]]
      if {$peer_inst eq "NULL"} continue
      set clock_pin [$peer_inst findITerm CLK]
      set leaf [$clock_pin getNet]
      lassign [$peer_inst getLocation] x y
      set distance [expr {abs($x - $cx) + abs($y - $cy)}]
      set key [$leaf getName]
      if {![dict exists $leaves $key] || $distance < [lindex [dict get $leaves $key] 0]} {
        dict set leaves $key [list $distance [sink_arrival $clock_pin] $leaf]
      }
    }
    set choice ""
    foreach {key data} $leaves {
      lassign $data distance arrival leaf
      if {$distance > $leaf_reach || ([dict exists $leaf_load $key] && [dict get $leaf_load $key] >= $leaf_limit)} {
        continue
      }
      if {$choice eq "" || $arrival < [lindex $choice 1]} {
        set choice [list $key $arrival $leaf]
      }
    }
    if {$choice eq ""} {
      foreach {key data} $leaves {
        if {[dict exists $leaf_load $key] && [dict get $leaf_load $key] >= $leaf_limit} continue
        if {$choice eq "" || [lindex $data 0] < [lindex $choice 3]} {
          set choice [list $key [lindex $data 1] [lindex $data 2] [lindex $data 0]]
        }
      }
    }
    lassign $choice key arrival leaf
    [$inst findITerm CLK] connect $leaf
    dict incr leaf_load $key
    dict set clock_of_flop [$inst getName] $clock
    foreach key [dict keys $leaves] {
      dict set clock_leaves $clock $key 1
    }
  }
  progress "[llength $eco_clocks] new flops on [dict size $leaf_load] leaf nets"

  # Trace the scan chains
  # A chain runs from scan_in through SCD pins, buffers, hold delay cells and lockup latches to its scan_out gate.
  set chain_of {}
  set next_of {}
  set chain_count [llength [get_ports {scan_in[*]}]]
  set chain_lengths {}
  proc scan_successor {net} {
    set queue [list $net]
    while {[llength $queue]} {
      set queue [lassign $queue current]
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        set master [[$inst getMaster] getName]
        if {$pin eq "SCD"} {
          return [list $inst $iterm]
        } elseif {[string match scan_lockup_* [$inst getName]] || [string match scan_out_gate_* [$inst getName]]} {
          return [list $inst $iterm]
        } elseif {[regexp {__(clk)?(buf|dlygate|dlymetal)\w*_\d+$} $master]} {
          lappend queue [[$inst getFirstOutput] getNet]
        }
      }
    }
    return ""
  }
  for {set c 0} {$c < $chain_count} {incr c} {
    set net [[$block findBTerm "scan_in\[$c\]"] getNet]
    set length 0
    set previous ""
    while {1} {
      set found [scan_successor $net]
      if {$found eq ""} {
        error "chain $c ends after $length flops without its scan_out gate"
      }
      lassign $found inst iterm
      if {$previous ne ""} {
        dict set next_of [$previous getName] [list $inst $iterm]
      }
      if {[string match scan_out_gate_* [$inst getName]]} break
      if {[$inst findITerm SCD] ne "NULL"} {
        dict set chain_of [$inst getName] $c
        incr length
      }
      set previous $inst
      set net [[$inst getFirstOutput] getNet]
    }
    lappend chain_lengths $length
  }
  progress "chains traced: [join $chain_lengths {, }] flops"

  # Stitch each new flop in behind a flop of its clock
  # Its scan enable takes the nearest net of the scan_en tree. The new flop goes behind a chain flop on its own leaf whose successor is a flop of the same clock, so no lockup
  # latch is needed. A successor on the same leaf is taken first, then one on another leaf of the clock, then a
  # flop of the clock on another leaf, each time the nearest.
  set scan_enable [$block findNet scan_en]
  set stitch_levels {0 0}
  foreach inst $new_registers {
    set leaf [[$inst findITerm CLK] getNet]
    set own_leaves [dict get $clock_leaves [dict get $clock_of_flop [$inst getName]]]
    lassign [$inst getLocation] cx cy
    set best ""
    set best_rank {3 Inf}
    set names {}
    foreach key [dict keys $own_leaves] {
      foreach iterm [[$block findNet $key] getITerms] {
        set name [[$iterm getInst] getName]
        if {[dict exists $chain_of $name] && [dict exists $next_of $name]} {
          lappend names $name
        }
      }
    }
    foreach name $names {
      set peer [$block findInst $name]
      set peer_leaf [[$peer findITerm CLK] getNet]
      lassign [dict get $next_of $name] successor successor_pin
      if {[$successor findITerm SCD] eq "NULL"} continue
      set successor_leaf [[$successor findITerm CLK] getNet]
      if {![dict exists $own_leaves [$successor_leaf getName]]} continue
      if {$peer_leaf eq $leaf} {
        set level [expr {$successor_leaf eq $leaf ? 0 : 1}]
      } else {
        set level 2
      }
      lassign [$peer getLocation] x y
      set rank [list $level [expr {abs($x - $cx) + abs($y - $cy)}]]
      if {[lindex $rank 0] < [lindex $best_rank 0] ||
          ([lindex $rank 0] == [lindex $best_rank 0] && [lindex $rank 1] < [lindex $best_rank 1])} {
        set best $peer
        set best_rank $rank
      }
    }
    if {$best eq ""} {
      error "[$inst getName]: no chain passes two flops of its clock"
    }
    dict incr stitch_levels [lindex $best_rank 0]
    lassign [dict get $next_of [$best getName]] successor successor_pin
    set shift_net [$successor_pin getNet]
    $successor_pin disconnect
    [$inst findITerm SCD] connect $shift_net
    set out [$inst findITerm Q]
    if {[$out getNet] eq "NULL"} {
      $out connect [odb::dbNet_create $block [regsub -all {[^A-Za-z0-9_]} [$inst getName] _]_q]
    }
    $successor_pin connect [$out getNet]
    set best_net $scan_enable
    set best_distance Inf
    foreach {net points} [tree_nets $scan_enable] {
      foreach {x y} $points {
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$distance < $best_distance} {
          set best_distance $distance
          set best_net $net
        }
      }
    }
    [$inst findITerm SCE] connect $best_net
    set c [dict get $chain_of [$best getName]]
    dict set chain_of [$inst getName] $c
    dict set next_of [$best getName] [list $inst [$inst findITerm SCD]]
    dict set next_of [$inst getName] [list $successor $successor_pin]
    lset chain_lengths $c [expr {[lindex $chain_lengths $c] + 1}]
  }
  progress "stitched behind a flop of the same leaf with a successor there: [dict get $stitch_levels 0], elsewhere on the\
    clock: [expr {[dict exists $stitch_levels 1] ? [dict get $stitch_levels 1] : 0}], behind a flop of another leaf:\
    [expr {[dict exists $stitch_levels 2] ? [dict get $stitch_levels 2] : 0}]"
  set handle [open $dir/chains.txt w]
  puts $handle "# chain flops"
  for {set c 0} {$c < $chain_count} {incr c} {
    puts $handle "$c [lindex $chain_lengths $c]"
  }
  close $handle
  progress "new flops stitched, chains now [join $chain_lengths {, }] flops"

  # Give new pins on a start net a buffer of their own where there are more than four
  # Repair must leave start nets alone, so a start net that a reset or an enable brings to many new pins hands them
  # to a new buffer, whose net repair can size and split.
  set start_loads {}
  dict for {name pins} [net_pins] {
    if {![dict exists $start_pins $name]} continue
    set net [$block findNet $name]
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} continue
    set new_loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![dict exists $start_cells [[$iterm getInst] getName]]
          && [[$iterm getMTerm] getName] ni {CLK}} {
        lappend new_loads $iterm
      }
    }
    if {[llength $new_loads] <= 4} continue
    set xs {}
    set ys {}
    foreach iterm $new_loads {
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4] mask_fanout_[dict size $start_loads]]
    set out [odb::dbNet_create $block mask_fanout_[dict size $start_loads]_net]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $out
    foreach iterm $new_loads {
      $iterm disconnect
      $iterm connect $out
    }
    $buffer setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
      [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    $buffer setPlacementStatus PLACED
    lappend new_cells $buffer
    dict set start_loads $name [llength $new_loads]
  }
  progress "[dict size $start_loads] start nets hand their new pins to a buffer: [join [lrange [dict keys $start_loads] 0 5] {, }]"

  # Give a new cell that drives start cells a drive of 4
  # Repair cannot buffer a net that feeds held start cells, so the new gate in front of the finder must drive it alone.
  set upsized 0
  foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      set start_readers 0
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal] && [dict exists $start_cells [[$load getInst] getName]]} {
          incr start_readers
        }
      }
      set master [[$inst getMaster] getName]
      set stronger [[ord::get_db] findMaster [regsub {_\d+$} $master _4]]
      if {$start_readers >= 3 && $stronger ne "NULL" && ![[$inst getMaster] isSequential]} {
        $inst swapMaster $stronger
        incr upsized
      }
    }
  }
  progress "$upsized new cells that drive three start pins or more given drive 4"
}

# Spread new logic out of crowded bins
# Put between their connections, the new cells of the register file filled the bins round it to 85 to 100% of their
# area, and both the incremental and the full detailed route then began with more than 85,000 violations, most of
# them met1 and met2 shorts. A new cell other than a flop that would take its 50 um bin over 75% goes to the nearest
# bin within 200 um that has room; flops stay by the leaves that the clock step gave them.
if {$pass eq "edit"} {
  set bin [expr {50 * $dbu}]
  set fill_limit 0.75
  set capacity {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    for {set bx [expr {[$box xMin] / $bin}]} {$bx <= ([$box xMax] - 1) / $bin} {incr bx} {
      set x0 [expr {max([$box xMin], $bx * $bin)}]
      set x1 [expr {min([$box xMax], ($bx + 1) * $bin)}]
      set by [expr {[$box yMin] / $bin}]
      dict incr capacity "$bx $by" [expr {($x1 - $x0) * ([$box yMax] - [$box yMin])}]
    }
  }
  set new_names {}
  foreach inst $new_cells {
    dict set new_names [$inst getName] 1
  }
  set used {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [dict exists $new_names [$inst getName]]} continue
    lassign [$inst getLocation] x y
    dict incr used "[expr {$x / $bin}] [expr {$y / $bin}]" [expr {[[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
  }
  proc bin_room {key area} {
    upvar capacity capacity used used fill_limit fill_limit
    if {![dict exists $capacity $key]} {
      return 0
    }
    set taken [expr {[dict exists $used $key] ? [dict get $used $key] : 0}]
    return [expr {$taken + $area <= $fill_limit * [dict get $capacity $key]}]
  }
  set moved 0
  set stayed 0
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $new_cells] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight]}]
    lassign [$inst getLocation] x y
    set home "[expr {$x / $bin}] [expr {$y / $bin}]"
    if {[$master isSequential] || [bin_room $home $area]} {
      dict incr used $home $area
      continue
    }
    set best {}
    set best_distance {}
    lassign $home hx hy
    for {set ring 1} {$ring <= 4} {incr ring} {
      for {set dx -$ring} {$dx <= $ring} {incr dx} {
        for {set dy -$ring} {$dy <= $ring} {incr dy} {
          if {max(abs($dx), abs($dy)) != $ring} continue
          set key "[expr {$hx + $dx}] [expr {$hy + $dy}]"
          if {![bin_room $key $area]} continue
          lassign $key kx ky
          set margin [expr {2 * $dbu}]
          set nx [expr {min(max($x, $kx * $bin + $margin), ($kx + 1) * $bin - $margin - [$master getWidth])}]
          set ny [expr {min(max($y, $ky * $bin + $margin), ($ky + 1) * $bin - $margin)}]
          set distance [expr {abs($nx - $x) + abs($ny - $y)}]
          if {$best eq {} || $distance < $best_distance} {
            set best [list $key $nx $ny]
            set best_distance $distance
          }
        }
      }
      if {$best ne {}} break
    }
    if {$best eq {}} {
      dict incr used $home $area
      incr stayed
      continue
    }
    lassign $best key nx ny
    $inst setLocation $nx $ny
    dict incr used $key $area
    incr moved
  }
  progress "$moved new cells moved out of bins over [expr {int($fill_limit * 100)}]%, $stayed found no room within 200 um"
}

# Lock every start cell, so that only new cells move in the legalizations
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
set_placement_padding -masters $tie_cell -left 1 -right 1
if {$pass eq "edit"} {
  detailed_placement
  check_placement -verbose
  global_connect
  progress "new cells legalized"
}

# Repair with every start cell and every net into a start cell held
# Start cells are held while the repair runs, so no start cell moves or changes size. The repair cannot put a buffer in front of a held
# cell, so the nets into start cells are held too, and repair works on the nets among new cells alone. scan_en and
# test_mode are freed while repair_design runs in functional mode, since it leaves a constant net alone. Hold gets
# the specification's uncertainty from the constraints and the 1.0 ECO's margin.
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
set held_nets {}
foreach net [$block getNets] {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [dict exists $start_cells [[$iterm getInst] getName]]} {
      $net setDoNotTouch 1
      lappend held_nets $net
      break
    }
  }
}
progress "[llength $held_nets] nets that feed start cells held"
if {$pass eq "edit"} {
  estimate_parasitics -placement
}
if {$mode eq "func"} {
  unset_case_analysis [get_ports {scan_en test_mode}]
  repair_design -slew_margin 10 -cap_margin 10
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  repair_timing -setup -hold -setup_margin 0.05 -hold_margin 0.03
} else {
  repair_design -slew_margin 10 -cap_margin 10
  repair_timing -hold -hold_margin 0.03
}
foreach net $held_nets {
  $net setDoNotTouch 0
}
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}

# Keep the routes where the repair changed nothing
set pins_after [net_pins]
if {$pass ne "edit" && [cell_masters] eq $masters_before && $pins_after eq $start_pins && ![check_antennas]} {
  progress "no cell or net changed and no antenna violation, so the routes stay as they are"
  global_route -end_incremental
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && [dict exists $start_cells [$inst getName]]} {
      $inst setPlacementStatus PLACED
    }
  }
  write_db $target_db
  progress "wrote $target_db"
  exit
}
detailed_placement
check_placement -verbose
global_connect
report_timing_summary $dir

# Free the nets whose pins changed
set freed {}
dict for {name pins} [net_pins] {
  if {![dict exists $start_pins $name] || [dict get $start_pins $name] ne $pins} {
    dict set freed $name 1
  }
}

foreach name [dict keys $freed] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  if {[$net getNonDefaultRule] ne "NULL"} {
    error "$name has a non-default rule and its pins changed"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
progress "[dict size $freed] nets to route"

# Route globally
# The edit pass routes every net again with the layer reserves of the 1.0 route stage (flow/route.tcl); a repair
# pass ends its incremental route.
# Its global router counts the routed wires as blockages: with the 1.0 wires in place it found 22% less met1 than
# the 1.0 route stage did and overflowed, so the wires of every net without a non-default rule go first, and the
# route pass routes them all again.
if {$pass eq "edit"} {
  set unrouted 0
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL" && [$net getNonDefaultRule] eq "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr unrouted
    }
  }
  progress "wires taken off $unrouted more nets, whose pins did not change; the trunk nets keep theirs"
  foreach {layer adjustment} {met1 0.3 met2 0.2 met3 0.1 met4 0.1} {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  # It left an overflow of 68 (of 2,757,517 resources) after 50 extra iterations, which goes to the detailed router,
  # as the 1.0 route stage's antenna rounds do.
  global_route -congestion_iterations 50 -congestion_report_file $dir/congestion_$pass.rpt -verbose -allow_congestion
} else {
  global_route -end_incremental -congestion_report_file $dir/congestion_$pass.rpt
}

# The edit pass ends at its placed database, which the route pass reads
# Routing is a stage of its own, so that a new attempt at it starts from here rather than from the edit.
if {$pass eq "edit"} {
  write_db $dir/placed.odb
  set handle [open $dir/freed_nets.txt w]
  puts $handle [join [lsort [dict keys $freed]] \n]
  close $handle
  progress "wrote $dir/placed.odb and the [dict size $freed] nets whose pins changed"
  exit
}
source flow/mask_route.tcl
