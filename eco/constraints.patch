diff -ru a/constraints/txsec_flow_shift.sdc b/constraints/txsec_flow_shift.sdc
--- a/constraints/txsec_flow_shift.sdc
+++ b/constraints/txsec_flow_shift.sdc
@@ -38,9 +38,11 @@
 set_false_path -hold -to $scan_data_pins
 
 # CLOCK GATE ENABLES
-# Every clock gate's SE is on scan_en, which holds the gate open through
-# shift, so its ENA pin is not sampled then and keeps no hold check. The
-# sign-off shift constraints make the same cut.
+# A register clock gate's SE is on scan_en, which holds the gate open through
+# shift, so its ENA pin is not sampled then and keeps no hold check. A macro
+# clock gate's SE is tied low and its ENA is ANDed with inverted scan_en, so
+# ENA is held at 0 through shift. The sign-off shift constraints make the
+# same cut.
 set gate_enables {}
 foreach cell [get_cells -filter "ref_name =~ ICG*" *] {
   lappend gate_enables [get_pins [get_full_name $cell]/ENA]
@@ -48,8 +50,9 @@
 set_false_path -hold -to $gate_enables
 
 # MACRO INPUTS
-# No macro is in a chain, and during shift the macros' inputs follow the
-# chains' contents, so whatever the macros store then is never a test result.
+# No macro is in a chain, and no macro is clocked in shift, since its clock
+# gates are held closed while scan_en is high. The macros' inputs follow the
+# chains' contents then, but nothing samples them.
 # Their inputs therefore keep no hold check in shift, where a group launches
 # into a macro of a later group a whole step before its edge.
 set macro_inputs {}
diff -ru a/constraints/txsec_shift.sdc b/constraints/txsec_shift.sdc
--- a/constraints/txsec_shift.sdc
+++ b/constraints/txsec_shift.sdc
@@ -36,8 +36,10 @@
 set_false_path -hold -to $scan_data_pins
 
 # CLOCK GATE ENABLES
-# Every clock gate's SE is on scan_en, which holds the gate open through
-# shift, so its ENA pin is not sampled then and keeps no hold check
+# A register clock gate's SE is on scan_en, which holds the gate open through
+# shift, so its ENA pin is not sampled then and keeps no hold check. A macro
+# clock gate's SE is tied low and its ENA is ANDed with inverted scan_en, so
+# ENA is held at 0 through shift and has no path to check.
 set gate_enables {}
 foreach cell [get_cells -filter "ref_name =~ ICG*" *] {
   lappend gate_enables [get_pins [get_full_name $cell]/ENA]
@@ -45,19 +47,9 @@
 set_false_path -hold -to $gate_enables
 
 # MACRO INPUTS
-# No macro is in a chain, and during shift the macros' inputs follow the
-# chains' contents, so whatever the macros store then is never a test result.
-# Their inputs therefore keep no hold check in shift, where a group launches
-# into a macro of a later group a whole step before its edge.
-set macro_inputs {}
-foreach cell [get_cells -filter "ref_name =~ fake*" *] {
-  foreach pin [get_pins [get_full_name $cell]/*] {
-    if {[get_property $pin direction] eq "input" && [get_property $pin lib_pin_name] ni {clk rclk wclk}} {
-      lappend macro_inputs $pin
-    }
-  }
-}
-set_false_path -hold -to $macro_inputs
+# No macro is in a chain, and no macro is clocked in shift, since its clock
+# gates are held closed while scan_en is high. The macros' inputs therefore
+# have no check in shift, and need no cut.
 
 # DERATES
 set_timing_derate -early 0.95 -cell_delay
