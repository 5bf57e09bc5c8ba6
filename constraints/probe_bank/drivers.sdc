# Probe bank drivers and loads

# Drive the inputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]

# Load the outputs
set_load 4 [all_outputs]
