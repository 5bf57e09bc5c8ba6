# Probe bank settings

# Outline. The bank stands in a strip of the top 155 um wide, with a channel
# of at most 12 um on either side.
set ::setup(strip_width)  155.0
set ::setup(side_channel) 12.0
set ::setup(utilization)  0.54
set ::setup(margin_x)     0.864
set ::setup(margin_y)     2.16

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
