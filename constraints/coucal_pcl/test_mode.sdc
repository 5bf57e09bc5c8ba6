# Coucal-PCL test mode

# Find the test mode synchroniser's output register
# Synthesis names the second stage after the wrapper's output, data_out.
set test_mode_register [get_cells -quiet {u_test_mode_sync.stage2* u_test_mode_sync/stage2* u_test_mode_sync.data_out* u_test_mode_sync/data_out*}]
if {[llength $test_mode_register] != 1} {
  error "test_mode.sdc: expected one test mode synchroniser output register, found [llength $test_mode_register]"
}
set test_mode_output [get_pins -of_objects $test_mode_register -filter "direction == output"]

# Hold the synchronised test mode at this mode's level
# The test mode is a TAP register seen through a synchroniser on clk, so there is no port to hold.
# An ASAP7 register with only QN carries the opposite level.
set test_mode_level [expr {[string match */QN [get_full_name $test_mode_output]] ? !$test_mode : $test_mode}]
set_case_analysis $test_mode_level $test_mode_output
