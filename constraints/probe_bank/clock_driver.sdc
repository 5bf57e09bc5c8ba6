# Probe bank clock driver

# Drive the clock port
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports clk]
