# Routed bank with most cells swapped to SLVT

read_db $::env(CASES_INPUT)
set block [ord::get_db_block]
set db [ord::get_db]

# Swap every cell that has an SLVT twin of the same footprint
set swapped 0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master getType] != "CORE" } {
    continue
  }
  incr cells
  set name [$master getName]
  if { ![regexp {^(.*)_(R|L)$} $name -> stem] } {
    continue
  }
  set twin [$db findMaster ${stem}_SL]
  if { $twin == "NULL" } {
    continue
  }
  $inst swapMaster $twin
  incr swapped
}
puts "case: $swapped of $cells cells swapped to SLVT"

write_db $::env(CASES_OUTPUT)
