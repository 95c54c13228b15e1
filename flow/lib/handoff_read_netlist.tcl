source $::env(BLOCK_DIR)/setup.tcl
set handoff $::env(HANDOFF_DIR)
set read_corners $::env(CORNERS)
suppress_msg 1212 1111

# The macros' typical views serve every corner, so each corner reads them again
suppress_msg 1140

# Warnings fail the read, since the SoC's tools would stop or guess there
proc read_clean {command} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $command} message]
  set log [sta::redirect_string_end]
  if {$failed} { error "handoff: $message" }
  if {[regexp -line {^(Warning|Error).*} $log message]} { error "handoff: $message" }
  return $log
}

# NETLIST
define_corners {*}$read_corners
foreach corner $read_corners {
  foreach path [concat $lib_files($corner) $macro_libs] {
    read_liberty -corner $corner $path
  }
}
read_clean {read_verilog $handoff/$design.v}
read_clean {link_design -no_black_boxes $design}
puts "handoff: netlist: $design.v linked, [llength [get_cells *]] cells, [llength [get_ports *]] ports"

# PARASITICS
# Drivers without a load have no parasitics to annotate
if {[info exists ::env(SPEF)]} {
  foreach corner $read_corners {
    read_clean {read_spef -corner $corner $::env(SPEF)}
  }
  set report [read_clean {report_parasitic_annotation -report_unannotated}]
  set sections 0
  set loaded {}
  foreach line [split $report "\n"] {
    if {[regexp {^Found \d+ (partially )?unannotated drivers\.$} $line]} {
      incr sections
    } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
      set net [get_nets -quiet -of_objects [get_pins $name]]
      if {$net in {{} NULL}} continue
      set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
      if {[llength $loads] || [llength [get_ports -quiet -of_objects $net]]} { lappend loaded $name }
    } elseif {$line ne ""} {
      error "handoff: unread line in the annotation report: $line"
    }
  }
  if {$sections != 2} { error "handoff: the annotation report has $sections of its 2 sections" }
  if {[llength $loaded]} {
    error "handoff: [file tail $::env(SPEF)]: [llength $loaded] loaded drivers unannotated, such as [lrange $loaded 0 4]"
  }
  puts "handoff: spef: [file tail $::env(SPEF)] annotates every loaded driver at $read_corners"
}

# CONSTRAINTS
# The SoC will have none of the project's files, so a path in the SDC is an
# error
if {[info exists ::env(SDC)]} {
  set file [open $::env(SDC)]
  set text [read $file]
  close $file
  set named {}
  foreach {match path} [regexp -all -inline -line {(?:^|[\s\{\"])(/[^\s\}\"]*|(?:\.\.?|constraints|flow|scripts|build|signoff)/[^\s\}\"]*)} $text] {
    lappend named $path
  }
  foreach command [regexp -all -inline -line {^\s*source\s.*$} $text] {
    lappend named [string trim $command]
  }
  if {[llength $named]} {
    error "handoff: [file tail $::env(SDC)] names files: [join [lrange $named 0 4] {, }]"
  }
  read_clean {read_sdc $::env(SDC)}
  puts "handoff: sdc: [file tail $::env(SDC)] read on $design.v, [llength [all_clocks]] clocks, no file named"
}
