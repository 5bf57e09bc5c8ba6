# Probe bank port budgets

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Every functional port meets a register of the top's channel stage directly above the bank.
# That register's clock-to-output at the slow corner is about 100 ps (DFFHQNx2 into 5 fF), its
# buffer adds about 50 ps, and 150 um of M4 or M5 across the bank's width (20 ohm and 0.19 fF
# per um) adds about 45 ps, so inputs get 200 ps, a quarter of the period. Outputs get the same
# 200 ps: the buffer and wire again, about 40 ps of the channel register's setup, and 65 ps spare.

# Probe channel
set probe_inputs [get_ports {probe_valid probe_key* probe_tuple* probe_lookup*}]
set_input_delay {*}$outside -max 200 $probe_inputs
set_input_delay {*}$outside -min 0 $probe_inputs
set_output_delay {*}$outside -max 200 [get_ports probe_credit]
set_output_delay {*}$outside -min 0 [get_ports probe_credit]

# Response channel
set response_outputs [get_ports {resp_valid resp_lookup* resp_hit resp_priority* resp_rule*}]
set_output_delay {*}$outside -max 200 $response_outputs
set_output_delay {*}$outside -min 0 $response_outputs

# Table access
set table_inputs [get_ports {cfg_valid cfg_write cfg_address* cfg_write_data*}]
set_input_delay {*}$outside -max 200 $table_inputs
set_input_delay {*}$outside -min 0 $table_inputs
set table_outputs [get_ports {cfg_done cfg_read_data*}]
set_output_delay {*}$outside -max 200 $table_outputs
set_output_delay {*}$outside -min 0 $table_outputs

# BIST handshake
set_input_delay {*}$outside -max 200 [get_ports bist_start]
set_input_delay {*}$outside -min 0 [get_ports bist_start]
set bist_outputs [get_ports {bist_done bist_fail*}]
set_output_delay {*}$outside -max 200 $bist_outputs
set_output_delay {*}$outside -min 0 $bist_outputs

# Reset from the top's last reset stage
set_input_delay {*}$outside -max 200 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]
