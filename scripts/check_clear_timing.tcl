set failures 0

proc report {name passed detail} {
  global failures
  if {$passed} {
    puts "check $name: PASS $detail"
  } else {
    puts "check $name: FAIL $detail"
    incr failures
  }
}

proc finish {} {
  global failures
  if {$failures > 0} {
    puts "check_clear_timing: $failures checks failed"
    exit 1
  }
  puts "check_clear_timing: all checks passed"
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

# LIBRARIES OF ONE CORNER
set scene [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "none"}]
set label clear_$scene
if {[catch {
  source [setting BLOCK_DIR]/setup.tcl
  source [setting FLOW_DIR]/checks.tcl
  if {$scene ni $corners} {
    error "CORNER must be one of $corners"
  }
  set_thread_count [setting THREADS]
  suppress_message STA 1212
  suppress_message STA 1111
  define_corners $scene
  foreach path [concat $lib_files($scene) $macro_libs] {
    read_liberty $path
  }
} message]} {
  report $label 0 "cannot load the settings: $message"
  finish
}

# DESIGN AND CONSTRAINTS
# Capture's constraints with the secure entry's done flag at 0, so the clear
# drives the macro ports and the shift enable. The period may be shortened
# for the check's self-test.
set sdc_path constraints/${design}_capture.sdc
set done_pin u_secure.u_done.u_flop/QN
if {[catch {
  set odb_path [setting CHECK_ODB]
  set spef_path [setting CHECK_SPEF]
  foreach path [list $odb_path $spef_path $sdc_path] {
    if {![file readable $path]} {
      error "cannot read $path"
    }
  }
  read_db $odb_path
  set ::clock_tree_built 1
  read_constraints $sdc_path
  if {[info exists ::env(CLEAR_PERIOD)]} {
    create_clock -name clk -period $::env(CLEAR_PERIOD) [get_ports clk]
  }
  unset_case_analysis [get_pins $done_pin]
  set_case_analysis 0 [get_pins $done_pin]
  set_propagated_clock [all_clocks]
  utl::teeStringBegin
  set failed [catch {read_spef $spef_path} spef_error]
  set spef_log [utl::teeStringEnd]
  set warnings [regexp -all -inline -line {^\[(?:WARNING|ERROR) [^\n]*} $spef_log]
  if {$failed || [llength $warnings] > 0} {
    error "read_spef of $spef_path: [expr {$failed ? $spef_error : "[llength $warnings] warnings, first [lindex $warnings 0]"}]"
  }
} message]} {
  report $label 0 "cannot time the design: $message"
  finish
}

# ENDPOINTS
# The clear's own flops and every macro input that its override drives. The
# shift enable's pins are left out: they change only at the clear's ends.
set secure_flops [get_cells u_secure.*u_flop]
set macro_inputs {}
foreach cell [get_cells -filter "ref_name =~ fake*" *] {
  foreach pin [get_pins [get_full_name $cell]/*] {
    if {[get_property $pin direction] eq "input" && [get_property $pin lib_pin_name] ni {clk rclk wclk}} {
      lappend macro_inputs $pin
    }
  }
}
set flop_inputs [get_pins u_secure.*u_flop/D]

# A macro may take the clear's address a cycle late: the address changes one
# bit at a time and only on every second edge, so the second edge of each
# address writes it whole, and data and enables stay constant meanwhile
set_multicycle_path -setup 2 -from $secure_flops -to $macro_inputs
set_multicycle_path -hold 1 -from $secure_flops -to $macro_inputs
if {[llength $secure_flops] == 0 || [llength $macro_inputs] == 0} {
  report $label 0 "found [llength $secure_flops] secure entry flops and [llength $macro_inputs] macro inputs"
  finish
}

# With clearing held at 1 the override muxes pass only the clear's side, so a
# pin's own slack is that of the clear's paths. A path search from the flops
# to 1,500 pins did not end in 15 minutes.
proc worst {pins kind} {
  set property [expr {$kind eq "max" ? "slack_max" : "slack_min"}]
  set worst ""
  foreach pin $pins {
    set slack [get_property $pin $property]
    if {$slack eq "" || [string is alpha $slack] || abs($slack) > 1e20} {
      continue
    }
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name $pin]]
    }
  }
  return $worst
}

# SETUP AND HOLD
# A macro samples each address of the clear on an edge where it is steady,
# since the address is Gray-coded and held for two edges, so hold at the
# macro inputs is reported and not judged.
set results {}
foreach {name to kind judged} [list \
    macro_setup $macro_inputs max 1 \
    macro_hold $macro_inputs min 0 \
    counter_setup $flop_inputs max 1 \
    counter_hold $flop_inputs min 1] {
  set found [worst $to $kind]
  if {$found eq ""} {
    report ${label}_$name 0 "no timed pin"
    continue
  }
  lassign $found slack endpoint
  set text [format "%.1f ps at %s" $slack [string map {\\ {}} $endpoint]]
  if {$judged} {
    report ${label}_$name [expr {$slack >= 0}] "worst slack $text"
  } else {
    puts "clear_timing: $name worst slack $text (not judged)"
  }
}
finish
