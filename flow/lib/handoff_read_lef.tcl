source $::env(BLOCK_DIR)/setup.tcl
set view $::env(VIEW)

# DIE AND PORTS FROM THE FINAL DEF
set def [open $::env(DEF_FILE)]
while {[gets $def line] >= 0} {
  regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> def_units
  regexp {^DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)} $line -> die_x0 die_y0 die_x1 die_y1
  if {[regexp {^PINS (\d+)} $line -> def_pins]} break
}
close $def
foreach name {def_units die_x1 def_pins} {
  if {![info exists $name]} { error "handoff: no [string range $name 4 end] line in $::env(DEF_FILE)" }
}

# READ INTO A FRESH DATABASE
read_lef $tech_lef
read_lef $view
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} { error "handoff: $view has no macro $design" }
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
proc microns {value} { expr {double($value) / $::dbu} }

set failures {}
if {[$master getType] ne "BLOCK"} { lappend failures "class [$master getType], not BLOCK" }
set width [microns [$master getWidth]]
set height [microns [$master getHeight]]
set die_width [expr {double($die_x1 - $die_x0) / $def_units}]
set die_height [expr {double($die_y1 - $die_y0) / $def_units}]
if {abs($width - $die_width) > 0.001 || abs($height - $die_height) > 0.001} {
  lappend failures "size $width x $height um, die $die_width x $die_height um"
}
set pins [$master getMTerms]
if {[llength $pins] != $def_pins} { lappend failures "[llength $pins] pins, the DEF has $def_pins" }

# SIGNAL PINS BY EDGE AND LAYER
# Ingress on the west edge, egress on the east edge, clock, reset and test
# on the south edge
set counts [dict create west 0 east 0 south 0]
foreach pin $pins {
  set name [$pin getName]
  if {[$pin getSigType] in {POWER GROUND}} continue
  set boxes [concat {*}[lmap mpin [$pin getMPins] {$mpin getGeometry}]]
  if {[llength $boxes] != 1} {
    lappend failures "$name has [llength $boxes] shapes"
    continue
  }
  set box [lindex $boxes 0]
  set layer [[$box getTechLayer] getName]
  switch -glob $name {
    s_axis_* { set edge west; set wanted $pin_layer_horizontal; set on_edge [expr {[$box xMin] == 0}] }
    m_axis_* { set edge east; set wanted $pin_layer_horizontal; set on_edge [expr {[$box xMax] == [$master getWidth]}] }
    default  { set edge south; set wanted $pin_layer_vertical; set on_edge [expr {[$box yMin] == 0}] }
  }
  if {!$on_edge || $layer ne $wanted} {
    lappend failures "$name is on $layer at ([microns [$box xMin]], [microns [$box yMin]]), not on the $edge edge on $wanted"
    continue
  }
  dict incr counts $edge
}

# SUPPLY PINS
foreach {name use} {VDD POWER VSS GROUND} {
  set pin [$master findMTerm $name]
  if {$pin eq "NULL"} {
    lappend failures "no $name pin"
    continue
  }
  if {[$pin getSigType] ne $use} { lappend failures "$name is [$pin getSigType], not $use" }
  set layers [lsort -unique [lmap box [concat {*}[lmap mpin [$pin getMPins] {$mpin getGeometry}]] {[$box getTechLayer] getName}]]
  if {$layers ne [lsort $power_only_layers]} { lappend failures "$name is on $layers, not on $power_only_layers" }
  set supply_layers($name) $layers
}

# OBSTRUCTIONS
set signal_layers {}
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  lappend signal_layers [$layer getName]
  if {[$layer getName] eq $top_signal_layer} break
}
set obstructed [lsort -unique [lmap box [$master getObstructions] {[$box getTechLayer] getName}]]
if {$obstructed ne [lsort $signal_layers]} { lappend failures "obstructions on $obstructed, not on $signal_layers" }

if {[llength $failures]} {
  foreach failure $failures { puts "handoff: lef: $failure" }
  error "handoff: $view does not match the block: [llength $failures] failures"
}
puts [format "handoff: lef: %s %.3f x %.3f um, %d pins: %d west and %d east on %s, %d south on %s" \
  $design $width $height [llength $pins] [dict get $counts west] [dict get $counts east] $pin_layer_horizontal \
  [dict get $counts south] $pin_layer_vertical]
puts "handoff: lef: VDD on $supply_layers(VDD), VSS on $supply_layers(VSS), obstructions on $obstructed"
