# Usage: GOOD_ODB=<routed odb> BAD_ODB=<out odb> openroad -no_init -exit tests/eco/bad_wiring.tcl
read_db $::env(GOOD_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# EXTRA SEGMENT ON THE CLOCK PORT NET
# The net from the clk port takes a 0.48 um M4 stub at its first point, so
# one clock net outside any allowed list differs from the good database
set victim [[$block findBTerm clk] getNet]
set wire [$victim getWire]
if {$wire eq "NULL"} {
  error "bad_wiring: [$victim getName] has no wiring"
}
set decoder [odb::dbWireDecoder]
$decoder begin $wire
while {[set opcode [$decoder next]] != $odb::dbWireDecoder_POINT} {
  if {$opcode == $odb::dbWireDecoder_END_DECODE} {
    error "bad_wiring: [$victim getName] has no wire point"
  }
}
lassign [$decoder getPoint] x y
set stub [odb::dbNet_create $block bad_wiring_stub]
set stub_wire [odb::dbWire_create $stub]
set encoder [odb::dbWireEncoder]
$encoder begin $stub_wire
$encoder newPath [$tech findLayer M4] ROUTED
$encoder addPoint $x $y
$encoder addPoint [expr {$x + 480}] $y
$encoder end
$wire append $stub_wire
odb::dbNet_destroy $stub
puts "bad_wiring: [$victim getName] given an M4 stub from ($x $y)"

write_db $::env(BAD_ODB)
