# Clock nets of the routed csc_reduction with slow edges at the typical corner

set stage "clock slew"
source flow/lib.tcl
progress "reading route"
read_db $build_dir/route/$design.odb
set corner tt_025C_1v80
read_liberty $cell_lib_dir/sky130_fd_sc_hd__$corner.lib
foreach lib $sram_libs {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set dir [stage_dir eco]
read_spef $dir/${design}_$corner.spef

# List each net that brings a clock pin an edge slower than the limit, less a margin
# Clock pins must see at most 150 ps at the typical corner. The ECO splits these nets.
set limit 0.135
set block [ord::get_db_block]
set slow {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] && ![$master isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    if {[[$iterm getMTerm] getName] ni {CLK clk0 clk1 GATE_N}} continue
    set slew [get_property [sta::find_pin [$iterm getName]] slew_max]
    set name [[$iterm getNet] getName]
    if {$slew > $limit && (![dict exists $slow $name] || [dict get $slow $name] < $slew)} {
      dict set slow $name $slew
    }
  }
}
set handle [open $dir/slow_clock_nets.txt w]
dict for {name slew} $slow {
  puts $handle $name
  progress [format "%-50s %.3f ns" $name $slew]
}
close $handle
progress "[dict size $slow] clock nets over [expr {$limit * 1000}] ps, listed in $dir/slow_clock_nets.txt"
