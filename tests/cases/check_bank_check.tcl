# Bank memory lifted off the core edge and a second load on a scan input

read_db $::env(CASES_INPUT)
set block [ord::get_db_block]

# Lift the southern port memory of way 0 by four rows
set memory [$block findInst u_match.u_ports_way0.u_macro]
if { $memory == "NULL" } {
  puts "case: no memory u_match.u_ports_way0.u_macro"
  exit 1
}
set lift [expr { round(1.08 * [$block getDbUnitsPerMicron]) }]
lassign [$memory getLocation] x y
$memory setPlacementStatus PLACED
$memory setLocation $x [expr { $y + $lift }]
puts "case: [$memory getName] moved from ($x $y) to ([$memory getLocation]) in database units"

# Hang a gate on the net of scan_in[3]
set port [$block findBTerm "scan_in\[3\]"]
if { $port == "NULL" || [$port getNet] == "NULL" } {
  puts "case: scan_in\[3\] is open"
  exit 1
}
set net [$port getNet]
set gate [odb::dbInst_create $block [[ord::get_db] findMaster AND2x2_ASAP7_75t_R] case_scan_load]
$gate setLocation $x $y
$gate setPlacementStatus PLACED
[$gate findITerm A] connect $net
puts "case: [$gate getName] added on [$net getName]"

write_db $::env(CASES_OUTPUT)
