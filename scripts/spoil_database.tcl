# Bad databases for the back end's own checks

source flow/settings.tcl
if {[info exists ::env(SPOIL_STAGE)]} {
  set stage $::env(SPOIL_STAGE)
} else {
  set stage clock
}
read_db $build_dir/$stage/$design.odb
set block [ord::get_db_block]
set kind $::env(SPOIL)
file mkdir $build_dir/check

if {$kind eq "ungated"} {
  # Bypass the six layer gates: their flops take the gate's own input clock
  set bypassed 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ne "sky130_fd_sc_hd__sdlclkp_4" || ![string match u_layer* [$inst getName]]} continue
    set source [[$inst findITerm CLK] getNet]
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $source
      }
    }
    incr bypassed
  }
  puts "spoil_database: $bypassed gates bypassed"
} elseif {$kind eq "crowded"} {
  # Add 50,000 unplaced 16x buffers, about 1.2 mm2 of cells
  set master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_16]
  for {set i 0} {$i < 50000} {incr i} {
    odb::dbInst_create $block $master spoil_$i
  }
  puts "spoil_database: 50000 buffers added"
} elseif {$kind eq "cleared"} {
  # Clear the link crossing's event counter from the core's far_seen register, as a crossing reset did in 1.0
  set source ""
  foreach inst [$block getInsts] {
    if {[string match {g_crossing*1*.u_sync_core.q*} [string map {\\ {}} [$inst getName]]]} {
      set source [[$inst findITerm Q] getNet]
    }
  }
  if {$source eq ""} {
    error "spoil_database: no far_seen register of the link crossing"
  }
  set cleared 0
  foreach inst [$block getInsts] {
    if {![string match {u_controller.events_taken*} [string map {\\ {}} [$inst getName]]]} continue
    set iterm [$inst findITerm RESET_B]
    if {$iterm eq "NULL"} continue
    $iterm disconnect
    $iterm connect $source
    incr cleared
  }
  if {!$cleared} {
    error "spoil_database: no events_taken register with a clear pin"
  }
  puts "spoil_database: $cleared clear pins moved onto [$source getName]"
} else {
  error "unknown SPOIL $kind"
}
write_db $build_dir/check/$kind.odb
puts "spoil_database: wrote $build_dir/check/$kind.odb"
