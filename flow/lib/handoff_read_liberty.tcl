source $::env(BLOCK_DIR)/setup.tcl
set view $::env(VIEW)

# Warnings fail the read, since the SoC's tools would stop or guess there
proc read_clean {command} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $command} message]
  set log [sta::redirect_string_end]
  if {$failed} { error "handoff: $message" }
  if {[regexp -line {^(Warning|Error).*} $log message]} { error "handoff: $message" }
  return $log
}

read_clean {read_liberty $view}
set cells [get_lib_cells -quiet */$design]
if {[llength $cells] != 1} { error "handoff: $view has [llength $cells] cells named $design" }
set cell [lindex $cells 0]
set cell_name [get_full_name $cell]

# PINS AGAINST THE LEF
# Bus pins are compared bit by bit, and the supplies must be supply pins
set lef [open $::env(LEF_FILE)]
set signal_pins {}
foreach {line name} [regexp -all -inline -line {^\s*PIN (\S+)} [read $lef]] {
  if {$name ni {VDD VSS}} { lappend signal_pins $name }
}
close $lef
set model_pins {}
foreach pin [get_lib_pins $cell_name/*] {
  set name [get_name $pin]
  if {![string match {*\]} $name] && [llength [get_lib_pins -quiet $cell_name/$name\[*\]]]} continue
  lappend model_pins $name
}
set missing [lmap name $signal_pins {expr {$name in $model_pins ? [continue] : $name}}]
set extra [lmap name $model_pins {expr {$name in $signal_pins ? [continue] : $name}}]
if {[llength $missing]} { error "handoff: $view lacks the LEF's pins [lrange $missing 0 9]" }
if {[llength $extra]} { error "handoff: $view has signal pins that the LEF lacks: [lrange $extra 0 9]" }

# CLOCK AND INTERFACE ARCS
set clock [get_lib_pins -quiet $cell_name/clk]
if {![llength $clock] || [get_property $clock direction] ne "input" || ![get_property $clock is_clock]} {
  error "handoff: $view: clk is not a clock input"
}
set roles [dict create]
foreach arc_set [$cell timing_arc_sets] {
  set from [$arc_set from]
  if {$from eq "NULL" || [get_name $from] ne "clk"} continue
  dict lappend roles [get_name [$arc_set to]] [$arc_set role]
}
set interface 0
set failures {}
foreach name $model_pins {
  if {![string match {[sm]_axis_*} $name]} continue
  incr interface
  set pin [get_lib_pins $cell_name/$name]
  set found [expr {[dict exists $roles $name] ? [dict get $roles $name] : {}}]
  if {[get_property $pin direction] eq "input"} {
    set wanted {setup hold}
  } else {
    set wanted {{Reg Clk to Q}}
  }
  foreach role $wanted {
    if {$role ni $found} { lappend failures "$name has no $role arc with clk" }
  }
}
if {[llength $failures]} {
  foreach failure [lrange $failures 0 19] { puts "handoff: liberty: $failure" }
  error "handoff: $view: [llength $failures] interface arcs missing"
}
puts "handoff: liberty: $cell_name, [llength $model_pins] pins as in the LEF, clk a clock, $interface s_axis and m_axis pins timed against clk"
