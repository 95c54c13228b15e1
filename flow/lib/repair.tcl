# LATE SELECT INPUTS
# m_axis_tready arrives at 65% of the period and selects the next state of
# every egress output register. In run 12 the tree stage's setup repair
# rebuilt its fanout tree as a chain of six buffers (about 100 ps at SS), and
# the tready paths were the worst at every later stage (-49.9 ps at SS after
# the repair on global routes). The cells from such a port up to the first
# register, and their nets, are kept through setup repair, so that the tree
# that placement built stays.
proc keep_input_cone {ports} {
  set block [ord::get_db_block]
  set queue {}
  foreach port $ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      error "repair: no port $port"
    }
    lappend queue [$bterm getNet]
  }
  set seen [dict create]
  set marked {}
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [regexp {^(SDF|DFF|DLL|DHL|ICG)} [$master getName]]} {
        continue
      }
      if {![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend marked $inst
      }
      foreach other [$inst getITerms] {
        set other_net [$other getNet]
        if {$other_net eq "NULL" || [$other_net getSigType] in {POWER GROUND}} {
          continue
        }
        # The nets on a kept cell are kept too, since the repair cannot move a
        # pin of a kept cell onto a new buffer (ODB-0370)
        if {![$other_net isDoNotTouch]} {
          $other_net setDoNotTouch 1
          lappend marked $other_net
        }
        if {[$other getIoType] eq "OUTPUT"} {
          lappend queue $other_net
        }
      }
    }
  }
  puts "repair: [llength $marked] cells and nets behind [join $ports {, }] kept"
  return $marked
}
