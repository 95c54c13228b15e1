source $::env(BLOCK_DIR)/setup.tcl
set build $::env(BUILD_DIR)
set_thread_count $::env(THREADS)
read_db $build/6_final.odb
set block [ord::get_db_block]

# ABSTRACT
# The tool's abstract blocks every layer of the block whole and gives the
# supplies as pins on M9 only. The top reaches the grid on M8 and M9 and may
# route over the block there, so the obstructions are cut back to the signal
# layers and the M8 straps join the supply pins.
set raw $build/objects/${design}_abstract.lef
write_abstract_lef -bloat_occupied_layers $raw

# SUPPLY STRAPS
foreach name {VDD VSS} {
  set shapes($name) {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M8"} continue
      lappend shapes($name) [format "        RECT  %.3f %.3f %.3f %.3f ;" \
        [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
        [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
    }
  }
  if {![llength $shapes($name)]} {
    error "handoff: $name has no M8 straps in the final database"
  }
}

# REWRITE
set signal_obstructions {M1 M2 M3 M4 M5 M6 M7}
set input [open $raw]
set lines [split [string trimright [read $input] "\n"] "\n"]
close $input
set output [open $::env(HANDOFF_DIR)/$design.lef w]
set pin ""
set in_obstruction 0
set keep 1
foreach line $lines {
  if {[regexp {^  PIN (\S+)} $line -> name]} {
    set pin $name
  } elseif {[regexp {^  END (\S+)} $line -> name] && $name eq $pin} {
    set pin ""
  } elseif {[regexp {^  OBS} $line]} {
    set in_obstruction 1
  } elseif {$in_obstruction && [regexp {^  END\s*$} $line]} {
    set in_obstruction 0
    set keep 1
  }
  if {$in_obstruction && [regexp {^\s+LAYER (\S+)} $line -> layer]} {
    set keep [expr {$layer in $signal_obstructions}]
  }
  if {$pin in {VDD VSS} && [regexp {^    END\s*$} $line]} {
    puts $output "      LAYER M8 ;"
    puts $output [join $shapes($pin) "\n"]
  }
  if {!$in_obstruction || $keep} {
    puts $output $line
  }
}
close $output
puts "handoff: abstract with [llength $shapes(VDD)] VDD and [llength $shapes(VSS)] VSS straps added on M8"
