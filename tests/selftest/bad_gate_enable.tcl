source $::env(BLOCK_DIR)/setup.tcl
source scripts/scan_trace.tcl
read_db $::env(GOOD_ODB)
set block [ord::get_db_block]

# FIRST CLOCK GATE BY NAME
set gates {}
foreach inst [$block getInsts] {
  if {[scan_cell_kind $inst] eq "clock_gate"} {
    lappend gates [list [$inst getName] $inst]
  }
}
if {[llength $gates] == 0} {
  error "bad_database: no clock gate"
}
set gate [lindex [lsort -index 0 $gates] 0 1]

# SE MOVED TO SCAN_MODE
# scan_mode is also high in shift, so only the trace can tell the two apart
set port [$block findBTerm scan_mode]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  error "bad_database: no connected port scan_mode"
}
set net [$port getNet]
set pin [$gate findITerm SE]
set kept [$gate isDoNotTouch]
$gate setDoNotTouch 0
$pin disconnect
$pin connect $net
$gate setDoNotTouch $kept
puts "bad_database: SE of clock gate [string map {\\ {}} [$gate getName]] moved to net [$net getName]"

write_db $::env(BAD_ODB)
