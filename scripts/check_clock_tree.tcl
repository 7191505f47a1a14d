# Clock tree check of csc_reduction

source flow/settings.tcl
set failures 0

proc check {ok message} {
  global failures
  if {$ok} {
    puts "check_clock_tree: ok   $message"
  } else {
    puts "check_clock_tree: FAIL $message"
    incr failures
  }
}

# Read the design at the slow corner, with extracted parasitics where given
read_db $::env(CHECK_DB)
read_liberty $slow_lib
foreach lib $sram_libs {
  read_liberty $lib
}
source $platform_dir/setRC.tcl
set ::clock_tree_built 1
read_sdc constraints/func.sdc
if {[info exists ::env(CHECK_SPEF)]} {
  read_spef $::env(CHECK_SPEF)
  puts "check_clock_tree: parasitics from $::env(CHECK_SPEF)"
} else {
  estimate_parasitics -placement
  puts "check_clock_tree: parasitics estimated from placement"
}
set block [ord::get_db_block]

# Flop and SRAM clock pins below a clock port
# In functional mode a test clock mux passes only its A0 input, so clk_core stops at the muxes' A1 pins. A lockup
# latch is no flop, so its gate pin counts as no sink.
proc clock_sinks {port} {
  set sinks {}
  set queue [list [[[ord::get_db_block] findBTerm $port] getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[$inst isBlock]} {
        lappend sinks $iterm
      } elseif {[string match *__sdlclkp_* $master] || [regexp {__(clk)?(buf|inv|dlygate|clkdlybuf)\w*_\d+$} $master]
                || ([string match *__mux2_* $master] && $pin eq "A0")} {
        lappend queue [[$inst getFirstOutput] getNet]
      } elseif {$pin eq "CLK"} {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

proc arrival {iterm} {
  return [get_property [sta::find_pin [$iterm getName]] arrival_max_rise]
}

# Insertion and skew of each clock at its flops and SRAM clock pins
# Arrivals are late ones at the slow corner, so both carry the constraints' 5% derate.
foreach {port insertion_limit skew_limit} {clk_core 3.5 0.6 clk_smp 3.5 0.8 clk_lnk 3.5 0.8 clk_ring 3.5 0.8} {
  set arrivals [lmap iterm [clock_sinks $port] {arrival $iterm}]
  set latest [tcl::mathfunc::max {*}$arrivals]
  set earliest [tcl::mathfunc::min {*}$arrivals]
  check [expr {$latest <= $insertion_limit}] [format "%-8s insertion %.3f ns at %d sinks, limit %.1f ns" $port \
    $latest [llength $arrivals] $insertion_limit]
  check [expr {$latest - $earliest <= $skew_limit}] [format "%-8s skew %.3f ns (%.3f to %.3f ns), limit %.1f ns" \
    $port [expr {$latest - $earliest}] $earliest $latest $skew_limit]
}

# Arrival at each regional gate, and at the flops and SRAM clock pins behind it
set gated {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__sdlclkp_4"} continue
  set gate_arrival [arrival [$inst findITerm CLK]]
  set arrivals {}
  set queue [list [[$inst findITerm GCLK] getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[$load isBlock] || [[$iterm getMTerm] getName] eq "CLK"} {
        lappend arrivals [arrival $iterm]
        dict set gated [$iterm getName] 1
      } elseif {[regexp {__(clk)?(buf|inv|dlygate|clkdlybuf)\w*_\d+$} [[$load getMaster] getName]]} {
        lappend queue [[$load getFirstOutput] getNet]
      }
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set sinks [format "%d sinks at %.3f to %.3f ns, mean %.3f" [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] \
    [tcl::mathfunc::max {*}$arrivals] $mean]
  check [expr {$gate_arrival <= 2.0}] [format "gate %-36s clock at %.3f ns, limit 2.0 ns; %s" [$inst getName] \
    $gate_arrival $sinks]
}

# Arrival at the free-running flops, for the record
set arrivals {}
foreach iterm [clock_sinks clk_core] {
  if {![dict exists $gated [$iterm getName]]} {
    lappend arrivals [arrival $iterm]
  }
}
puts [format "check_clock_tree: free-running, %d sinks at %.3f to %.3f ns, mean %.3f" [llength $arrivals] \
  [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
  [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]

if {$failures} {
  puts "check_clock_tree: $failures checks failed"
  exit 1
}
puts "check_clock_tree: all checks passed"
