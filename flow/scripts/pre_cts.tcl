# SRAM clock pins come off the clock nets before the tree is built. The tree
# builder would give them a macro tree of their own, balanced apart from the
# registers, so they are hung on the register tree after it.
set block [ord::get_db_block]
set ::macro_clock_pins {}
foreach inst [$block getInsts] {
  if { [lsearch -exact $::env(SRAM_MASTERS) [[$inst getMaster] getName]] < 0 } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$iterm isInputSignal] == 0 } {
      continue
    }
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    if { [get_property $pin is_register_clock] } {
      lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
      $iterm disconnect
    }
  }
}
utl::info FLW 941 "[llength $::macro_clock_pins] SRAM clock pins held off the tree."
