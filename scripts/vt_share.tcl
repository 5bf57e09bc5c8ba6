# Threshold voltage share

# Count the standard cells of a block and the SLVT ones among them
proc slvt_count { block } {
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] || [$master getType] != "CORE" } {
      continue
    }
    incr cells
    if { [string match *_SL [$master getName]] } {
      incr slvt
    }
  }
  return [list $cells $slvt]
}
