# Top with u_bank1 moved east and a second load on its last scan output

read_db $::env(CASES_INPUT)
set block [ord::get_db_block]

# Move the bank 1.5 um off the west core edge
set bank [$block findInst u_bank1]
if { $bank == "NULL" } {
  puts "case: no instance u_bank1"
  exit 1
}
set shift [expr { round(1.5 * [$block getDbUnitsPerMicron]) }]
lassign [$bank getLocation] x y
$bank setPlacementStatus PLACED
$bank setLocation [expr { $x + $shift }] $y
puts "case: u_bank1 moved from ($x $y) to ([$bank getLocation]) in database units"

# Hang a gate on the net of u_bank1/scan_out[15]
set net [[$bank findITerm "scan_out\[15\]"] getNet]
if { $net == "NULL" } {
  puts "case: u_bank1/scan_out\[15\] is open"
  exit 1
}
set gate [odb::dbInst_create $block [[ord::get_db] findMaster AND2x2_ASAP7_75t_R] case_scan_load]
$gate setLocation $x $y
$gate setPlacementStatus PLACED
[$gate findITerm A] connect $net
puts "case: [$gate getName] added on [$net getName]"

write_db $::env(CASES_OUTPUT)
