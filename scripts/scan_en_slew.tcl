# SCAN_EN SLEW
# The worst slew at SS on the scan_en tree: every pin of the nets that scan_en
# reaches from its port through buffers and inverters, and through the secure
# entry's shift cell on to every SE, spare inverters of a revision included.
# The flow's shift constraints leave scan_en free, so its nets switch and
# carry slews; sign-off's shift mode holds it by case analysis. Sign-off's
# electrical check holds these pins to Liberty's limit with every other pin,
# and this report names the worst of them, the figure that a change to the
# scan_en tree must keep.
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/spares.tcl
source scripts/scan_trace.tcl

proc fail {message} {
  puts "scan_en_slew: FAIL $message"
  exit 1
}

foreach name {SCAN_EN_DB SCAN_EN_SPEF SHIFT_SDC_FILE} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    fail "$name names no readable file"
  }
}
read_db $::env(SCAN_EN_DB)
foreach corner $corners {
  read_spef -corner $corner $::env(SCAN_EN_SPEF)
}
read_constraints $::env(SHIFT_SDC_FILE)
set_propagated_clock [all_clocks]
foreach corner $corners {
  read_spef -corner $corner $::env(SCAN_EN_SPEF)
}

set scene [sta::find_scene ss]
set slews {}
if {[catch {scan_enable_nets} nets]} {
  fail $nets
}
foreach net $nets {
  foreach iterm [$net getITerms] {
    set name [$iterm getName /]
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      fail "no timing pin $name"
    }
    set slew 0.0
    foreach edge {rise fall} {
      set value [sta::Vertex_slew_scenes_string [lindex [$pin vertices] 0] $edge [list $scene] max 0 3]
      if {![string is double -strict $value]} {
        fail "the slew of $name at SS reads '$value'"
      }
      set slew [expr {max($slew, $value)}]
    }
    lappend slews [list $slew [string map {\\ {}} $name] [string map {\\ {}} [$net getName]]]
  }
}
if {[llength $slews] == 0} {
  fail "the scan_en tree has no pins"
}
set slews [lsort -real -decreasing -index 0 $slews]
puts [format "scan_en_slew: %s with %s, %d nets and %d pins of the scan_en tree" [file tail $::env(SCAN_EN_DB)] \
  [file tail $::env(SCAN_EN_SPEF)] [llength $nets] [llength $slews]]
foreach entry [lrange $slews 0 4] {
  puts [format "scan_en_slew: %.1f ps at SS at %s on %s" {*}$entry]
}
