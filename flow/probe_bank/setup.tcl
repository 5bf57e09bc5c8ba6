# Probe bank settings

# Outline
set ::setup(die_width)   150.0
set ::setup(utilization) 0.54
set ::setup(margin_x)    0.864
set ::setup(margin_y)    2.16

# Macros
set ::setup(rule_master)  fakeram_256x128
set ::setup(ports_master) fakeram_256x64

# Pins
set ::setup(south_pins) {scan_out*}
set ::setup(pin_layers) {M5}
set ::setup(top_layer)  M6

# Scan
set ::setup(scan_enable)      scan_en
set ::setup(scan_in)          scan_in
set ::setup(scan_out)         scan_out
set ::setup(scan_chains)      16
set ::setup(sync_first_stage) {*.stage1$*}
