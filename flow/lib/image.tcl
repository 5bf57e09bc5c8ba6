# Placement picture

read_db $::env(FLOW_ODB)
puts "image: $::env(FLOW_IMAGE)"

# Scale to about 900 pixels across
set width [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDX]]
save_image -resolution [expr { $width / 900.0 }] $::env(FLOW_IMAGE)
