# Top power grid

# Connect the supply pins
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid from the M1 rails to the M9 straps
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 2.0

# Space the cuts above M6
# The default via arrays put V6 and V7 cuts 34 nm apart and V8 cuts too close
# for the layout rules (45 nm and 57 nm), so each connection gets a cut pitch.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# Join the trie macros' M4 pins from the M5 straps
define_pdn_grid -macro -name trie -cells fakeram7_2048x39 -voltage_domains CORE \
  -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid trie -layers {M4 M5}

# Join the banks' M6 pins from the M7 straps
# The core straps stop 0.2 um from a bank's north and south edges. With the
# 0.5 um used at the sides, the M5 straps above u_bank0 ended 11 nm under the
# first row's VDD rail, which got no via and dropped 95% of the supply.
define_pdn_grid -macro -name bank -cells probe_bank -voltage_domains CORE \
  -halo {0.5 0.2 0.5 0.2}
add_pdn_connect -grid bank -layers {M6 M7} -cut_pitch {0.078 0.078}
