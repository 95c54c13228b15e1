# Release 1.2.1: the macro clock gates closed through shift by a metal-only
# revision of release 1.2. make eco-source writes the patched RTL and
# constraints, and make eco-synth the patched RTL's netlist.
include = ["signoff/txsec.limits.toml", "signoff/txsec.bumps.toml"]
name = "txsec"
design = "build/txsec_eco/source/design.json"
patience = 4

[files]
synth = "build/txsec_eco/1_synth.v"
odb = "build/txsec_eco/6_final.odb"
gds = "build/txsec_eco/6_final.gds"

# REVISION
# Every cell keeps its master and place, so the base layers are release 1.2's
# and only wiring on M1 to M7 changes. The check compares the layers listed,
# which are those above M7 that the revision must leave as they are.
[frozen]
start = "build/txsec/6_final.odb"
keep = ["base_layers", "placement", "pins", "pin_order", "outline", "ports", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]
reason = "metal-only revision: spare cells already in release 1.2 are rewired on M1 to M7, and the power mesh on M8 and M9 stays as released"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

# MODES
[[mode]]
name = "func"
sdc = ["build/txsec_eco/source/constraints/txsec_func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/txsec_eco/source/constraints/txsec_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["build/txsec_eco/source/constraints/txsec_capture.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the functional mode holds both test inputs low"

[[allow]]
what = "latch"
names = ["u_lockup*"]
reason = "lockup latches at the heads of the chains of shift groups 1 to 3"

# SYNTHESIS
# Synthesis keeps every register (keep, no FSM re-encoding), yet on run 9
# these RTL registers had no partner in the netlist: bits that hold a
# constant (st_merge_code[5], the upper exec_code bits, one keep bit, bit 4
# of the AAD length), bit 15 of each job record and the AAD half counter
[[retimed]]
registers = ["st_merge_code[5]", "u_pn.exec_code[5]", "u_pn.exec_code[4]", "u_ingress.keep_expected[0]", "u_ghash.aad_length_q[4]", "hash_aad_length[4]", "u_job_queue.g_entry[0].entry_record[15]", "u_job_queue.g_entry[1].entry_record[15]", "u_merge.aad_count"]
reason = "synthesis ties register bits that hold a constant and folds a few equal bits, so these have no partner in the netlist; the registers they feed rest on the random runs"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asynchronous to clk and is synchronised on both edges by two plain flops"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "scan_mode holds the internal reset inactive in both test modes"

# POWER
[power]
workload = "test=workload"

# MUTANTS
[[mutants.keep]]
module = "txsec_delay_line"
reason = "a chain of delay cells on scan_clk that acts only in shift mode; its delays are its function, and the scan shift simulation covers it"

# FAULTS
# A half-done gate, SE tied low with ENA still on the old enable, clocks its
# macro whenever the enable is high in shift. Only the macro shift test sees
# it, since the other checks compare functional mode alone.
[[fault]]
name = "half_done_gate"
build = "python3 tests/eco/half_done_gate.py build/txsec_eco/6_final.v build/txsec_eco/6_final.v u_aes.u_bank1.u_gate.u_icg"
command = "make eco-test"
says = "macro_shift: toggle FAIL"
needs = ["build/txsec_eco/6_final.v", "build/txsec_eco/6_final.odb"]
