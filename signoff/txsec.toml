include = ["signoff/txsec.limits.toml", "signoff/txsec.bumps.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/txsec/1_synth.v"
odb = "build/txsec/6_final.odb"
gds = "build/txsec/6_final.gds"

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
sdc = ["constraints/txsec_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/txsec_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/txsec_capture.sdc"]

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
reason = "scan_mode holds the group resets inactive in both test modes; rst_n still passes the two-flop synchroniser of u_reset on group 3's clock, the path that func waives, and from it reaches the group reset registers, whose outputs scan_mode masks, the port-open registers and the secure entry's finished flag (group 3), which it can only set; the keys-cleared flag ignores it while scan_mode is high"

# POWER
[power]
workload = "test=workload"

# MUTANTS
[[mutants.keep]]
module = "txsec_delay_line"
reason = "a chain of delay cells on scan_clk that acts only in shift mode; its delays are its function, and the scan shift simulation covers it"

[[mutants.keep]]
module = "txsec_secure_entry"
reason = "the secure test entry acts only with scan_mode high, which the locked testbench holds at 0; the secure entry test on the stitched and final netlists covers it, with a planted fault for its counter, its scan_out gates and its slot lock"

[[mutants.keep]]
module = "txsec_macro_wipe"
reason = "the macro override acts only while the secure entry's clear runs, with scan_mode high; the secure entry test reads every bank address after the clear, with a planted fault that stops one bank a word short"

[[mutants.keep]]
module = "txsec_port_gate"
reason = "the port lock acts only after a test session left before its clear finished; the secure entry test covers it"

# FAULTS
# Each is planted in a copy of the final netlist, which the secure entry test
# must then fail. The copy of a build folder over 3 GB holds only the files
# that a fault needs, so make is told (-o) not to remake the netlist and the
# chain description from stages whose databases are not there: in run 26,
# with the release's reports in the folder, the clean copy began the whole
# flow again from scan insertion.
[[fault]]
name = "flop_left_out_of_the_clear"
build = "python3 tests/secure/faults/flop_left_out.py build/txsec/6_final.v build/txsec/6_final.v"
command = "make secure-test SECURE_NETLIST=build/txsec/6_final.v SECURE_CHAINS=build/txsec/txsec_scan_chains.txt SECURE_OUT=build/txsec/secure_fault THREADS=8 -o build/txsec/6_final.v -o build/txsec/txsec_scan_chains.txt"
says = "secure_test: FAIL"
needs = ["build/txsec/6_final.v", "build/txsec/txsec_scan_chains.txt"]

[[fault]]
name = "bank_one_address_short"
build = "python3 tests/secure/faults/bank_address_short.py build/txsec/6_final.v build/txsec/6_final.v"
command = "make secure-test SECURE_NETLIST=build/txsec/6_final.v SECURE_CHAINS=build/txsec/txsec_scan_chains.txt SECURE_OUT=build/txsec/secure_fault THREADS=8 -o build/txsec/6_final.v -o build/txsec/txsec_scan_chains.txt"
says = "secure_test: FAIL"
needs = ["build/txsec/6_final.v", "build/txsec/txsec_scan_chains.txt"]

[[fault]]
name = "counter_runs_in_shift"
build = "python3 tests/secure/faults/counter_during_shift.py build/txsec/6_final.v build/txsec/6_final.v"
command = "make secure-test SECURE_NETLIST=build/txsec/6_final.v SECURE_CHAINS=build/txsec/txsec_scan_chains.txt SECURE_OUT=build/txsec/secure_fault THREADS=8 -o build/txsec/6_final.v -o build/txsec/txsec_scan_chains.txt"
says = "secure_test: FAIL"
needs = ["build/txsec/6_final.v", "build/txsec/txsec_scan_chains.txt"]

[[fault]]
name = "scan_out_bypasses_its_gate"
build = "python3 tests/secure/faults/scan_out_bypass.py build/txsec/6_final.v build/txsec/6_final.v"
command = "make secure-test SECURE_NETLIST=build/txsec/6_final.v SECURE_CHAINS=build/txsec/txsec_scan_chains.txt SECURE_OUT=build/txsec/secure_fault THREADS=8 -o build/txsec/6_final.v -o build/txsec/txsec_scan_chains.txt"
says = "secure_test: FAIL"
needs = ["build/txsec/6_final.v", "build/txsec/txsec_scan_chains.txt"]

[[fault]]
name = "slot_lock_cut"
build = "python3 tests/secure/faults/slot_gate_open.py build/txsec/6_final.v build/txsec/6_final.v"
command = "make secure-test SECURE_NETLIST=build/txsec/6_final.v SECURE_CHAINS=build/txsec/txsec_scan_chains.txt SECURE_OUT=build/txsec/secure_fault THREADS=8 -o build/txsec/6_final.v -o build/txsec/txsec_scan_chains.txt"
says = "secure_test: FAIL"
needs = ["build/txsec/6_final.v", "build/txsec/txsec_scan_chains.txt"]

[[fault]]
name = "pn_store_written_in_the_clear"
build = "python3 tests/secure/faults/pn_store_in_clear.py build/txsec/6_final.v build/txsec/6_final.v"
command = "make secure-test SECURE_NETLIST=build/txsec/6_final.v SECURE_CHAINS=build/txsec/txsec_scan_chains.txt SECURE_OUT=build/txsec/secure_fault THREADS=8 -o build/txsec/6_final.v -o build/txsec/txsec_scan_chains.txt"
says = "secure_test: FAIL"
needs = ["build/txsec/6_final.v", "build/txsec/txsec_scan_chains.txt"]
