# Shared by the scan enable and stitch hooks

# A tie cell whose only load was taken away goes, with its net
proc drop_idle_tie { net } {
  if { $net == "NULL" || [llength [$net getBTerms]] > 0 } {
    return 0
  }
  set driver NULL
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      return 0
    }
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    }
  }
  if { $driver == "NULL" || ![string match TIE* [[$driver getMaster] getName]] } {
    return 0
  }
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  return 1
}
