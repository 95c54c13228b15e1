source $::env(BLOCK_DIR)/setup.tcl
set build $::env(BUILD_DIR)
set_thread_count $::env(THREADS)
suppress_message STA 1212

# The kit's fast RVT SIMPLE view is a later release whose XOR and half-adder
# arcs are grouped differently from the other corners
suppress_message STA 1111

# LIBRARIES
define_corners {*}$corners
foreach corner $corners {
  foreach path $lib_files($corner) {
    read_liberty -corner $corner $path
  }
  foreach path $macro_libs {
    read_liberty -corner $corner $path
  }
}
