# Gated clock branches without the tree's non-default rule (PRE_GLOBAL_ROUTE_TCL)
# The tree builder gives every branch root double spacing. Behind the slice's
# 341 clock gates that made 682 short nets, and 64 of them, from the port
# records' configuration gates, met in one area: global routing overflowed
# there (usage 204 of 12 tracks in a gcell). The main tree keeps its rule.
set block [ord::get_db_block]

proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

proc behind_clock_gate { net } {
  while { 1 } {
    set driver [net_driver $net]
    if { $driver == "NULL" } {
      return 0
    }
    set master [[[$driver getInst] getMaster] getName]
    if { [string match ICG* $master] } {
      return 1
    }
    if { ![regexp {^(BUF|INV|CKINV)} $master] } {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

set cleared 0
set kept 0
foreach net [$block getNets] {
  if { [$net getNonDefaultRule] == "NULL" } {
    continue
  }
  if { [behind_clock_gate $net] } {
    $net setNonDefaultRule NULL
    incr cleared
  } else {
    incr kept
  }
}
utl::info FLW 963 "Non-default rule taken off $cleared gated clock nets, kept on $kept."
