# Probe bank power grid

# Supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2, straps on M5 and M6. The M6 straps are the block's
# supply pins, which the level above joins from M7.
# The M5 straps stand every 3.6 um, because at 5.4 um the rails between their
# via stacks dropped 0.97% at 1.25 times the BIST load, among the write data
# buffers of the port memories, against the bank's share of 0.75%.
define_pdn_grid -name bank -voltage_domains CORE -pins M6
add_pdn_stripe -grid bank -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid bank -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid bank -layer M5 -width 0.12 -spacing 0.072 -pitch 3.6 -offset 0.3
add_pdn_stripe -grid bank -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid bank -layers {M1 M2}
add_pdn_connect -grid bank -layers {M2 M5}
add_pdn_connect -grid bank -layers {M5 M6}

# Memories: their M4 supply bars meet the M5 straps. The halo is zero
# because the row halo already keeps cells off the memories, and a wider one
# cuts the vias of the first rows beside them (12 mV of drop above the port
# memories, where the clock root stands).
define_pdn_grid -name memories -voltage_domains CORE -macro \
  -cells {fakeram_256x128 fakeram_256x64} -halo {0 0 0 0}
add_pdn_connect -grid memories -layers {M4 M5}
