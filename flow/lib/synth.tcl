yosys -import
source $::env(BLOCK_DIR)/setup.tcl
set build $::env(BUILD_DIR)
file mkdir $build/reports $build/synth_libs

# LIBRARIES
# ABC reads no compressed Liberty, so the slow-corner views are unpacked into the build
set liberty_args {}
set dff_liberty {}
foreach path $lib_files($synth_corner) {
  set plain $build/synth_libs/[file tail [string map {.gz {}} $path]]
  exec gzip -dcf $path > $plain
  lappend liberty_args -liberty $plain
  if {$dff_liberty eq "" && [string match *SEQ* $plain]} {
    set dff_liberty $plain
  }
}
# Barred cells are named one by one, since a pattern cannot leave out the
# exceptions
set dont_use_args {}
foreach {flag path} $liberty_args {
  set handle [open $path]
  foreach {line cell} [regexp -all -inline -line {^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} [read $handle]] {
    set barred 0
    foreach pattern $dont_use {
      if {[string match $pattern $cell]} {
        set barred 1
      }
    }
    foreach pattern $dont_use_except {
      if {[string match $pattern $cell]} {
        set barred 0
      }
    }
    if {$barred} {
      lappend dont_use_args -dont_use $cell
    }
  }
  close $handle
}
if {[llength $dont_use_args] < 100} {
  error "synth: only [expr {[llength $dont_use_args] / 2}] barred cells found in the libraries"
}

foreach {flag path} $liberty_args {
  read_liberty -lib -overwrite $path
}
foreach path $macro_libs {
  read_liberty -lib -overwrite $path
}

# ELABORATION
read_slang -D SYNTHESIS --top $design --compat=vcs --ignore-assertions {*}$::env(DESIGN_FILES)
hierarchy -check -top $design
setattr -unset init

# REGISTER IDENTITY
# Every RTL register keeps a register of its own in the netlist, so that the
# sign-off comparison with the RTL pairs them one for one: equal registers are
# not merged (keep) and state machines keep their RTL encoding (-nofsm).
yosys proc
setattr -set keep 1 {t:$dff} {t:$adff} {t:$sdff} {t:$dffe} {t:$adffe} {t:$sdffe} {t:$sdffce} {t:$aldff} {t:$dffsr}
tee -o $build/reports/synth_kept_registers.txt select -count {t:$dff} {t:$adff} {t:$sdff} {t:$dffe} {t:$adffe} {t:$sdffe} {t:$sdffce} {t:$aldff} {t:$dffsr}

# GENERIC SYNTHESIS
# Wide adders and counters take Kogge-Stone carry trees in place of ripple chains
synth -top $design -flatten -nofsm -extra-map +/choices/kogge-stone.v -run :fine
synth -top $design -flatten -nofsm -extra-map +/choices/kogge-stone.v -run fine:check
opt_clean -purge

# Registers are named after the signals they hold, so that timing reports name them
yosys rename -wire -suffix _reg t:*DFF*
tee -o $build/reports/synth_generic.txt stat

# MAPPING
dfflibmap -liberty $dff_liberty {*}$dont_use_args
opt
setundef -zero

set constraints $build/synth_libs/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell $abc_driver"
puts $handle "set_load $abc_load_ff"
close $handle
abc -D $logic_target_ps -constr $constraints {*}$liberty_args {*}$dont_use_args
opt_clean -purge

hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$synth_buffer
splitnets
opt_clean -purge

# REPORTS AND NETLIST
tee -o $build/reports/synth_check.txt check -assert -mapped
tee -o $build/reports/synth_stat.txt stat {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
