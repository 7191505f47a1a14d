# Sources of every asynchronous clear and set

# A clear or set pin may be driven only from a reset pin, test_mode, a tie cell or the released flop of a
# domain's reset synchronizer. Those fall only asynchronously, so no path runs from a clock edge through a clear
# or set arc into another register, where the timer would not see it.
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set allowed_ports {rst_core_n rst_smp_n rst_lnk_n rst_ring_n test_mode}
set synchronizer {^u_reset_(core|smp|lnk|ring)\.u_sync\.q}

# Collect the sources behind a net, through combinational cells
proc net_sources {net} {
  global sources_of synchronizer allowed_ports
  set key [$net getName]
  if {[info exists sources_of($key)]} {
    return $sources_of($key)
  }
  set sources_of($key) {}
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set name [$bterm getName]
      lappend found [list [expr {$name in $allowed_ports}] "port $name"]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set name [string map {\\ {}} [$inst getName]]
    if {[$master isSequential]} {
      lappend found [list [regexp $synchronizer $name] "register $name ([$master getName])"]
    } elseif {[string match *__conb_* [$master getName]]} {
      lappend found [list 1 "tie $name"]
    } else {
      foreach input [$inst getITerms] {
        if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
        lappend found {*}[net_sources [$input getNet]]
      }
    }
  }
  set sources_of($key) [lsort -unique $found]
  return $sources_of($key)
}

# Walk back from every clear and set pin
set pins 0
array set bad {}
array set good {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential]} continue
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {$pin ni {RESET_B SET_B}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      set bad("unconnected $pin") [string map {\\ {}} [$inst getName]]
      continue
    }
    incr pins
    foreach source [net_sources $net] {
      lassign $source ok what
      if {$ok} {
        set good($what) 1
      } else {
        set bad($what) [string map {\\ {}} [$inst getName]]
      }
    }
  }
}

puts [format "check_reset_sources: %d clear and set pins, %d allowed sources" $pins [array size good]]
foreach what [lsort [array names good]] {
  puts "check_reset_sources:   $what"
}
if {$pins == 0} {
  puts "check_reset_sources: FAIL no clear or set pin found"
  exit 1
}
if {[array size bad]} {
  foreach what [lsort [array names bad]] {
    puts "check_reset_sources: FAIL $what drives the clear of $bad($what), among others"
  }
  exit 1
}
puts "check_reset_sources: ok"
