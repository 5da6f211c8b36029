# Timing ECO on a routed database
# Reads 6_1_fill.odb of ECO_SOURCE (a results folder of a finished run),
# times it on extracted parasitics at both corners, repairs setup and hold,
# routes the changed nets again and writes 6_1_fill.odb, .sdc and 6_final.sdc
# into this run's results, for the flow's final report and GDS.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
# ECO_ACCESS_PINS (flow/eco_retry.mk): this run's detailed route again, from
# the global route that it saved, after the router stopped with DRT-1231 on
# the pins that the file names; the repair is not run again
set access_retry [env_var_exists_and_non_empty ECO_ACCESS_PINS]
if { $access_retry } {
  read_db $::env(RESULTS_DIR)/6_0_eco_grt.odb
} else {
  read_db $::env(ECO_SOURCE)/6_1_fill.odb
}
source $::env(LAYER_PARASITICS_FILE)
# Parasitics before the repair: the sign-off command's own when ECO_SPEF_DIR
# holds them (SS.spef, FF.spef), else OpenRCX's; after it always OpenRCX's,
# read for each corner
proc read_parasitics { tag } {
  if { $tag == "before" && [env_var_exists_and_non_empty ECO_SPEF_DIR] } {
    foreach corner $::env(CORNERS) {
      set spef $::env(ECO_SPEF_DIR)/[dict get {slow SS typical TT fast FF} $corner].spef
      read_spef -corner $corner $spef
    }
    return
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/eco_$tag.spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/eco_$tag.spef
  }
}

proc report_slack { tag } {
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    set setup [sta::worst_slack_scene $scene max]
    set hold [sta::worst_slack_scene $scene min]
    utl::info FLW 971 [format "%s, %s: setup %.1f ps, hold %.1f ps" $tag $corner \
      [expr { $setup * 1e12 }] [expr { $hold * 1e12 }]]
  }
  report_tns -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

if { !$access_retry } {
  read_parasitics before
}
# The constraints after the parasitics, as sign-off reads them: the port
# budgets take as reference the register nearest the mean clock arrival
# when the SDC is read, and with no wire read yet that register lies apart
# from the routed mean (route 4's ECO 1 read -53.5 ps where sign-off read
# -35.9 ps). ECO_SDC_FILES gives the sign-off mode to repair in; the
# flow's own mode also times the scan inputs at the functional period,
# which sign-off leaves to the shift mode at 10 ns.
set ::clock_tree_built 1
set eco_sdc_files $::env(AFT_SDC_FILES)
if { [env_var_exists_and_non_empty ECO_SDC_FILES] } {
  set eco_sdc_files $::env(ECO_SDC_FILES)
}
foreach sdc $eco_sdc_files {
  source $sdc
}
if { $access_retry } {
  source [file dirname [info script]]/eco_access.tcl
} else {
  report_slack "before"
  report_checks -path_delay max -group_path_count 5 -digits 1 -format end
  report_checks -path_delay min -group_path_count 5 -digits 1 -format end

  # Cells as they stand, with the net on each pin, to tell the new, changed
  # and removed ones afterwards
  proc connections { inst } {
    set conns {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && ![$net isSpecial] } {
        lappend conns [[$iterm getMTerm] getName] [$net getName]
      }
    }
    return $conns
  }
  set block [ord::get_db_block]
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [connections $inst]]
  }

  # A cell swapped to another threshold voltage keeps its footprint and pin
  # shapes, so its wires still reach its pins. Slice chain 6's first round
  # rerouted the nets of 101 such swaps, and one of them came back with three
  # times its wire (18 to 56 fF) and missed setup by 287 ps.
  proc same_layout { old_name master } {
    set old_master [[ord::get_db] findMaster $old_name]
    if { $old_master == "NULL" || [$old_master getWidth] != [$master getWidth]
         || [$old_master getHeight] != [$master getHeight] } {
      return 0
    }
    foreach old_mterm [$old_master getMTerms] {
      set new_mterm [$master findMTerm [$old_mterm getName]]
      if { $new_mterm == "NULL" } {
        return 0
      }
      set old_box [$old_mterm getBBox]
      set new_box [$new_mterm getBBox]
      if { [$old_box xMin] != [$new_box xMin] || [$old_box yMin] != [$new_box yMin]
           || [$old_box xMax] != [$new_box xMax] || [$old_box yMax] != [$new_box yMax] } {
        return 0
      }
    }
    return 1
  }

  # Nets on a new, resized, moved or reconnected cell, and the nets that a
  # removed cell was on, as {name net}. The repair swaps the pins of a cell
  # in place (RSZ-0043) and removes buffers (RSZ-0059), whose two nets become
  # one: slice ECOs 4 and 5 left 13 nets open (5 buffers removed, 6 cells with
  # pins swapped) while this looked only at masters and places.
  proc touched_nets { block before } {
    set nets {}
    # Nets whose pins changed with no cell changed (port_skew_fix)
    if { [info exists ::eco_extra_nets] } {
      foreach name $::eco_extra_nets {
        set net [$block findNet $name]
        if { $net != "NULL" } {
          dict set nets $name $net
        }
      }
    }
    set present {}
    foreach inst [$block getInsts] {
      set name [$inst getName]
      dict set present $name 1
      set conns [connections $inst]
      if { [dict exists $before $name] } {
        lassign [dict get $before $name] master location old_conns
        if { $location == [$inst getLocation]
             && ($master == [[$inst getMaster] getName] || [same_layout $master [$inst getMaster]]) } {
          # Same layout in the same place: the nets of the pins that changed, old and new
          foreach {mterm net_name} [concat $old_conns $conns] {
            if { [dict exists $old_conns $mterm] && [dict exists $conns $mterm]
                 && [dict get $old_conns $mterm] == [dict get $conns $mterm] } {
              continue
            }
            set net [$block findNet $net_name]
            if { $net != "NULL" } {
              dict set nets $net_name $net
            }
          }
          continue
        }
        foreach {mterm net_name} $old_conns {
          set net [$block findNet $net_name]
          if { $net != "NULL" } {
            dict set nets $net_name $net
          }
        }
      }
      foreach {mterm net_name} $conns {
        dict set nets $net_name [$block findNet $net_name]
      }
    }
    dict for {name record} $before {
      if { ![dict exists $present $name] } {
        foreach {mterm net_name} [lindex $record 2] {
          set net [$block findNet $net_name]
          if { $net != "NULL" } {
            dict set nets $net_name $net
          }
        }
      }
    }
    return $nets
  }

  # New and resized cells are legalised; every other cell stays where it is
  proc place_changed { block before } {
    set locked {}
    set moved {}
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if { [dict exists $before $name]
           && ([lindex [dict get $before $name] 0] == [[$inst getMaster] getName]
               || [same_layout [lindex [dict get $before $name] 0] [$inst getMaster]]) } {
        if { [$inst getPlacementStatus] == "PLACED" } {
          $inst setPlacementStatus LOCKED
          lappend locked $inst
        }
      } elseif { ![[$inst getMaster] isBlock] && ![[$inst getMaster] isFiller] } {
        lappend moved $name
      }
    }
    # ECO_PAD_SITES: sites kept free beside each new or resized cell. Top route
    # 4's ECO 1, with 2,469 new or resized cells legalised against locked ones,
    # stopped twice in detailed route on scan pins of untouched flops with no
    # access point (DRT-1231)
    if { [env_var_exists_and_non_empty ECO_PAD_SITES] && $moved != {} } {
      set cells {}
      foreach name $moved {
        lappend cells {*}[get_cells -quiet $name]
      }
      if { [llength $cells] != [llength $moved] } {
        utl::error FLW 1022 "ECO_PAD_SITES: [llength $cells] of [llength $moved] new or resized cells found by name."
      }
      set_placement_padding -instances $cells \
        -left $::env(ECO_PAD_SITES) -right $::env(ECO_PAD_SITES)
      utl::info FLW 1023 "[llength $cells] new or resized cells padded by $::env(ECO_PAD_SITES) sites a side."
    }
    detailed_placement
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
  }

  remove_fillers

  # Tie cells left without a load by scan insertion (routes before commit
  # 2cbdb95 carry them) go, with their nets
  source $::env(AFT_FLOW)/scripts/scan_ties.tcl
  set ties 0
  foreach inst [$block getInsts] {
    if { [string match TIE* [[$inst getMaster] getName]] } {
      foreach iterm [$inst getITerms] {
        if { [$iterm isOutputSignal] } {
          incr ties [drop_idle_tie [$iterm getNet]]
        }
      }
    }
  }
  utl::info FLW 976 "$ties tie cells without a load removed."

  # Long nets: ECO_CLOCK_SPLIT and ECO_SLEW_SPLIT give the slew limit (ps),
  # reach and radius (um) and the buffer
  source [file dirname [info script]]/load_split.tcl
  if { [env_var_exists_and_non_empty ECO_CLOCK_SPLIT] } {
    clock_split {*}$::env(ECO_CLOCK_SPLIT)
  }
  if { [env_var_exists_and_non_empty ECO_SLEW_SPLIT] } {
    slew_split {*}$::env(ECO_SLEW_SPLIT)
  }

  # ECO_PORT_SKEW gives the fraction of the period, radius (um) and registers
  # a leaf that port_skew_fix takes, and the fraction over which
  # port_skew_lift takes the registers left
  if { [env_var_exists_and_non_empty ECO_PORT_SKEW] } {
    lassign $::env(ECO_PORT_SKEW) fraction radius per_leaf lift_fraction
    port_skew_fix $fraction $radius $per_leaf
    # Registers left over LIFT_FRACTION: their subtree one level up
    if { $lift_fraction != "" } {
      port_skew_lift $lift_fraction
    }
  }

  # ECO_MACRO_CLOCK_BUFFERS: "MASTER PIN CELL ...": each instance of MASTER
  # gets a CELL beside PIN, driving that pin alone. The tree hangs the SRAMs'
  # clock pins on a register leaf after it is built (post_cts.tcl); at top
  # route 4 the two configuration SRAMs (25 fF each) shared one leaf with 12
  # port registers of request lane 0, whose clock came 90 ps after the port
  # registers' mean at SS.
  if { [env_var_exists_and_non_empty ECO_MACRO_CLOCK_BUFFERS] } {
    foreach {master pin_name cell} $::env(ECO_MACRO_CLOCK_BUFFERS) {
      set count 0
      foreach sta_cell [get_cells -hierarchical -filter "ref_name == $master"] {
        set pin [get_pins -of_objects $sta_cell -filter "lib_pin_name == $pin_name"]
        if { [llength $pin] != 1 } {
          utl::error FLW 1016 "[get_property $sta_cell full_name] has no single pin $pin_name."
        }
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found px py
        insert_buffer -buffer_cell $cell -load_pins $pin \
          -location [list [expr { $px / 1000.0 }] [expr { $py / 1000.0 }]] \
          -buffer_name macroclk -net_name macroclk_net
        incr count
      }
      if { $count == 0 } {
        utl::error FLW 1017 "ECO_MACRO_CLOCK_BUFFERS names $master, which the block doesn't use."
      }
      utl::info FLW 1018 "$count $master clock pins $pin_name driven by a $cell each."
    }
  }

  # ECO_CLOCK_MOVE: "INST CELL ...": clock buffers moved to the middle of their
  # loads' span and resized to CELL (legalised from there). At top route 4 the
  # tree left clkbuf_5_10_0_core_clk_regs 100 um east of all ten of its leaves,
  # which lie around the SRAMs at the strip's west end.
  if { [env_var_exists_and_non_empty ECO_CLOCK_MOVE] } {
    foreach {name cell} $::env(ECO_CLOCK_MOVE) {
      set inst [$block findInst $name]
      if { $inst == "NULL" } {
        utl::error FLW 1019 "ECO_CLOCK_MOVE names $name, which the block doesn't have."
      }
      set xs {}
      set ys {}
      foreach t [[[$inst findITerm Y] getNet] getITerms] {
        if { [$t isInputSignal] } {
          lassign [$t getAvgXY] found x y
          lappend xs $x
          lappend ys $y
        }
      }
      set xs [lsort -integer $xs]
      set ys [lsort -integer $ys]
      set cx [expr { ([lindex $xs 0] + [lindex $xs end]) / 2 }]
      set cy [expr { ([lindex $ys 0] + [lindex $ys end]) / 2 }]
      set new_master [[ord::get_db] findMaster $cell]
      if { $new_master == "NULL" } {
        utl::error FLW 1020 "ECO_CLOCK_MOVE names cell $cell, which the libraries don't have."
      }
      lassign [$inst getLocation] ox oy
      $inst swapMaster $new_master
      $inst setLocation $cx $cy
      utl::info FLW 1021 [format "%s moved from (%.1f, %.1f) to (%.1f, %.1f) um as %s." $name \
        [expr { $ox / 1000.0 }] [expr { $oy / 1000.0 }] [expr { $cx / 1000.0 }] [expr { $cy / 1000.0 }] $cell]
    }
  }

  # ECO_RESIZE: "INST CELL ...": cells resized by name, legalised from where
  # they stand. At top route 4's threshold-voltage stage four pins stayed over
  # the slew limit on nets whose drivers were LVT already (the test_mode
  # input buffer, BUFx4, and two INVx2 of the crossbar, each driving the
  # slew split's buffers over a long wire).
  if { [env_var_exists_and_non_empty ECO_RESIZE] } {
    foreach {name cell} $::env(ECO_RESIZE) {
      set inst [$block findInst $name]
      if { $inst == "NULL" } {
        utl::error FLW 1031 "ECO_RESIZE names $name, which the block doesn't have."
      }
      set new_master [[ord::get_db] findMaster $cell]
      if { $new_master == "NULL" } {
        utl::error FLW 1032 "ECO_RESIZE names cell $cell, which the libraries don't have."
      }
      set old [[$inst getMaster] getName]
      if { ![$inst swapMaster $new_master] } {
        utl::error FLW 1033 "ECO_RESIZE: $name ($old) can't take $cell."
      }
      utl::info FLW 1034 "$name resized from $old to $cell."
    }
  }

  # ECO_CLOCK_LIFT: clock buffers to feed from their driver's input
  if { [env_var_exists_and_non_empty ECO_CLOCK_LIFT] } {
    clock_lift $::env(ECO_CLOCK_LIFT)
  }

  # ECO_CLOCK_REHANG: "BUFFER DRIVER ...": each clock BUFFER fed from DRIVER's
  # output net instead of its own driver's. At top route 4's ECO 1,
  # clkbuf_leaf_9_core_clk_regs (eleven of lane 0's port registers, at the
  # strip's west end) hung on clkbuf_5_11_0_core_clk_regs 112 um east, with
  # 123 ps of slew at its input and its registers 76 ps after the mean at SS,
  # while clkbuf_5_10_0_core_clk_regs, one level up from the same branch, sat
  # 22 um away.
  if { [env_var_exists_and_non_empty ECO_CLOCK_REHANG] } {
    foreach {name driver_name} $::env(ECO_CLOCK_REHANG) {
      set inst [$block findInst $name]
      set driver [$block findInst $driver_name]
      if { $inst == "NULL" || ![string match BUF* [[$inst getMaster] getName]] } {
        utl::error FLW 1024 "ECO_CLOCK_REHANG names $name, which is not a buffer of the block."
      }
      if { $driver == "NULL" || ![string match BUF* [[$driver getMaster] getName]] } {
        utl::error FLW 1025 "ECO_CLOCK_REHANG names $driver_name, which is not a buffer of the block."
      }
      set x_in NULL
      foreach t [$inst getITerms] {
        if { [$t isInputSignal] } {
          set x_in $t
        }
      }
      set d_out NULL
      foreach t [$driver getITerms] {
        if { [$t isOutputSignal] } {
          set d_out $t
        }
      }
      set old_net [$x_in getNet]
      set new_net [$d_out getNet]
      if { $new_net == "NULL" } {
        utl::error FLW 1026 "$driver_name drives no net."
      }
      lappend eco_extra_nets [$old_net getName] [$new_net getName]
      $x_in disconnect
      $x_in connect $new_net
      utl::info FLW 1027 "$name moved from [$old_net getName] to [$new_net getName]."
    }
  }

  # ECO_REMOVE_BUFFERS: buffers removed by name, their nets joined. At top
  # route 4 the base flow's hold repair, timed against a reference register
  # picked before any wire was read, left buffers on the scan inputs into
  # the slices that sign-off's parasitics show 90 ps or more of hold slack
  # without; unbuffer_hold leaves buffers beside ports and slice pins alone.
  if { [env_var_exists_and_non_empty ECO_REMOVE_BUFFERS] } {
    set names {}
    foreach name $::env(ECO_REMOVE_BUFFERS) {
      set inst [$block findInst $name]
      if { $inst == "NULL" || ![string match BUF* [[$inst getMaster] getName]] } {
        utl::error FLW 1028 "ECO_REMOVE_BUFFERS names $name, which is not a buffer of the block."
      }
      foreach t [$inst getITerms] {
        if { [$t getNet] != "NULL" && ![[$t getNet] isSpecial] } {
          lappend eco_extra_nets [[$t getNet] getName]
        }
      }
      lappend names $name
    }
    # Names, not objects (see unbuffer_hold)
    remove_buffers {*}$names
    foreach name $names {
      if { [$block findInst $name] != "NULL" } {
        utl::error FLW 1029 "ECO_REMOVE_BUFFERS: $name is still in the block after remove_buffers."
      }
    }
    utl::info FLW 1030 "[llength $names] buffers removed by name."
  }

  # ECO_PORT_BUFFERS: input ports that reach a register's pin with no buffer
  # get one beside the port: "PORT CELL ..."
  if { [env_var_exists_and_non_empty ECO_PORT_BUFFERS] } {
    set index 0
    set dbu [$block getDbUnitsPerMicron]
    foreach {port cell} $::env(ECO_PORT_BUFFERS) {
      set bterm [$block findBTerm $port]
      if { $bterm == "NULL" } {
        utl::error FLW 978 "ECO_PORT_BUFFERS names $port, which the block doesn't have."
      }
      set box [$bterm getBBox]
      set px [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }]
      set py [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]
      set loads [get_pins -of_objects [get_nets [[$bterm getNet] getName]] -filter "direction==input"]
      if { $loads == {} } {
        utl::error FLW 980 "Input $port drives no pin."
      }
      insert_buffer -buffer_cell $cell -load_pins $loads -location [list $px $py] \
        -buffer_name portbuf_$index -net_name portbuf_net_$index
      incr index
      utl::info FLW 979 "Input $port buffered with $cell ahead of [llength $loads] loads."
    }
  }
  # ECO_PIN_BUFFERS: instance pins that get buffers of their own, as
  # "PIN CELL SPREAD BESIDE ...": SPREAD repeaters evenly along the line from
  # the net's driver to the pin, the last at the pin, then BESIDE more at the
  # pin for delay. Top ECO 5 drove the clock pins of u_slice0 and u_slice3
  # through 160 um of wire (230 and 390 ps of slew at SS), which the slices,
  # closed with a sharp edge at the pin, never saw. A sharp edge there clocks
  # them 45 to 60 ps earlier through their views, so the delay keeps the
  # balance that the top was closed with (a probe with placement estimates:
  # two repeaters and three more buffers left the worst slack at the slices'
  # pins within 30 ps of the old).
  if { [env_var_exists_and_non_empty ECO_PIN_BUFFERS] } {
    set dbu [$block getDbUnitsPerMicron]
    foreach {name cell spread beside} $::env(ECO_PIN_BUFFERS) {
      set pin [get_pins -quiet $name]
      if { $pin == {} } {
        utl::error FLW 1013 "ECO_PIN_BUFFERS names $name, which the block doesn't have."
      }
      set iterm [sta::sta_to_db_pin $pin]
      set driver NULL
      foreach t [[$iterm getNet] getITerms] {
        if { [$t isOutputSignal] } {
          set driver $t
        }
      }
      if { $driver == "NULL" } {
        utl::error FLW 1014 "The net of $name has no driver to place buffers from."
      }
      lassign [$iterm getAvgXY] found px py
      lassign [$driver getAvgXY] found dx dy
      set points {}
      for { set i 0 } { $i < $beside } { incr i } {
        lappend points [list $px $py]
      }
      for { set k $spread } { $k >= 1 } { incr k -1 } {
        lappend points [list [expr { $dx + ($px - $dx) * $k / double($spread) }] \
          [expr { $dy + ($py - $dy) * $k / double($spread) }]]
      }
      # From the pin back towards the driver, each buffer ahead of the last
      set load $pin
      foreach point $points {
        lassign $point x y
        set buffer [insert_buffer -buffer_cell $cell -load_pins $load \
          -location [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]] \
          -buffer_name pinbuf -net_name pinbuf_net]
        set load [get_pins -of_objects $buffer -filter "direction==input"]
      }
      utl::info FLW 1015 [format "%s: %d repeaters and %d more %s beside it." $name $spread $beside $cell]
    }
  }

  # ECO_EDITS_TCL: a script of further edits, sourced here with the block
  # in $block; nets whose pins it moves go into eco_extra_nets
  if { [env_var_exists_and_non_empty ECO_EDITS_TCL] } {
    source $::env(ECO_EDITS_TCL)
  }

  place_changed $block $before

  # Parasitics for the repair: the placement estimate (Steiner trees) for every
  # net that the edits above made or changed, sign-off's extraction
  # (ECO_SPEF_DIR) or the flow's for the rest. The repair then estimates each
  # net that it changes in the same way; timed with no wire, as read_spef alone
  # leaves them, its new nets had come out 600 ps optimistic. The global
  # router's estimate can't serve: its routes read back from the routed
  # database don't reach some SRAM pins (RSZ-0074 in repair_design).
  estimate_parasitics -placement
  set drop [open $::env(RESULTS_DIR)/eco_changed_nets.txt w]
  foreach name [dict keys [touched_nets $block $before]] {
    puts $drop $name
  }
  close $drop
  foreach corner $::env(CORNERS) {
    if { [env_var_exists_and_non_empty ECO_SPEF_DIR] } {
      set spef $::env(ECO_SPEF_DIR)/[dict get {slow SS typical TT fast FF} $corner].spef
    } else {
      set spef $::env(RESULTS_DIR)/eco_before.spef
    }
    set keep $::env(RESULTS_DIR)/eco_keep_$corner.spef
    exec python3 [file dirname [info script]]/spef_keep.py $spef $keep \
      $::env(RESULTS_DIR)/eco_changed_nets.txt >@ stdout
    read_spef -corner $corner $keep
    file delete $keep
  }
  report_slack "edits"

  # Repair: sign-off's slew limit was missed by 1%, so to 5% inside it, and a
  # few ps of setup margin, since the flow's extraction and sign-off's differ.
  # ECO_SETUP_ARGS: the top's run takes -skip_buffer_removal, since removing a
  # buffer in front of a slice's pins crashed repair_timing (signal 11 in
  # stitchTrees)
  # ECO_UNBUFFER gives the setup margin, hold margin and a buffer's delay (ps)
  # for unbuffer_hold
  if { [env_var_exists_and_non_empty ECO_UNBUFFER] } {
    unbuffer_hold {*}$::env(ECO_UNBUFFER)
  }
  # ECO_REPAIR_TCL: a script sourced ahead of the repair, for targets of the
  # repair alone; the constraints are read again after it
  if { [env_var_exists_and_non_empty ECO_REPAIR_TCL] } {
    source $::env(ECO_REPAIR_TCL)
  }
  repair_design -slew_margin 5 -cap_margin 5
  set setup_args {}
  if { [env_var_exists_and_non_empty ECO_SETUP_ARGS] } {
    set setup_args $::env(ECO_SETUP_ARGS)
  }
  repair_timing -setup -setup_margin 5 -repair_tns 100 {*}$setup_args
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
  if { [env_var_exists_and_non_empty ECO_REPAIR_TCL] } {
    foreach sdc $eco_sdc_files {
      source $sdc
    }
  }
  report_slack "repair"
  report_checks -path_delay max -group_path_count 5 -digits 1 -format end
  report_checks -path_delay min -group_path_count 5 -digits 1 -format end

  place_changed $block $before
  set changed 0
  set swapped 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { ![dict exists $before $name] } {
      incr changed
    } elseif { [lindex [dict get $before $name] 0] != [[$inst getMaster] getName] } {
      incr changed
      if { [same_layout [lindex [dict get $before $name] 0] [$inst getMaster]] } {
        incr swapped
      }
    }
  }
  utl::info FLW 1040 "$swapped cells swapped to a cell of the same layout keep their place and wires."

  # Power grid again from PDN_TCL when ECO_REGRID is set. Only the layers
  # above the signals' top layer may differ from the routed grid: the rest
  # comes out of pdngen exactly as it did at the floorplan. It follows the
  # repair, since the timing read before it lost the parasitics from SPEF.
  if { [env_var_exists_and_non_empty ECO_REGRID] } {
    source $::env(PDN_TCL)
    pdngen -ripup
    source $::env(PDN_TCL)
    pdngen
  }

  # Wires of every net on a new, resized or moved cell go, so the router
  # reaches the new pins, and those of the nets in ECO_REROUTE_NETS, which an
  # earlier run of the router left with a pin not visited
  set nets [touched_nets $block $before]
  if { [env_var_exists_and_non_empty ECO_REROUTE_NETS] } {
    foreach name $::env(ECO_REROUTE_NETS) {
      set net [$block findNet $name]
      # Make and the environment lose the escapes of a bus bit's brackets
      if { $net == "NULL" } {
        set name [string map {[ \\[ ] \\]} $name]
        set net [$block findNet $name]
      }
      if { $net == "NULL" } {
        utl::error FLW 986 "ECO_REROUTE_NETS names $name, which the block doesn't have."
      }
      dict set nets $name $net
    }
  }
  set destroyed 0
  dict for {name net} $nets {
    set wire [$net getWire]
    if { $wire != "NULL" } {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  utl::info FLW 972 "$changed new or resized cells, [dict size $nets] nets touched,\
    $destroyed wires removed."
}

# A new global route of every net gives each new and changed net its
# guides; the detailed router keeps the wires of the rest. The incremental
# global router can't serve here: it leaves a net that was made outside its
# session without a route or guide (441 such nets came out open in ECO 3's
# first route), and open during the repair it stopped repair_timing with
# GRT-0703 where the routes that it read back from the routed database don't
# reach the SRAMs' pins.
source $::env(FASTROUTE_TCL)
source_env_var_if_exists PRE_GLOBAL_ROUTE_TCL
set pin_args {}
append_env_var pin_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var pin_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
pin_access {*}$pin_args
set grt_args {-congestion_iterations 30 -congestion_report_iter_step 5 -verbose}
if { [env_var_exists_and_non_empty GLOBAL_ROUTE_ARGS] } {
  set grt_args $::env(GLOBAL_ROUTE_ARGS)
}
global_route -congestion_report_file $::env(REPORTS_DIR)/6_0_eco_congestion.rpt {*}$grt_args
global_connect

set route_args [list -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -verbose 1]
if { [env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION] } {
  lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
# Saved ahead of the detailed route, which ECO_ACCESS_PINS runs again from it
write_db $::env(RESULTS_DIR)/6_0_eco_grt.odb
if { [env_var_exists_and_non_empty ECO_DRY_RUN] } {
  # Repair and global route only, for a look at the figures
  exit
}
detailed_route {*}$route_args
check_antennas
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# The database is written ahead of the extraction, which drops the wires'
# patches. Slice ECO 4, written after it, had no patch on any wire, and
# sign-off's routing check read 17,986 M2 minimum-area markers and some
# 10,600 corner-spacing markers; its 13 open nets may have the same cause.
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/6_1_fill.sdc $::env(RESULTS_DIR)/6_final.sdc

read_parasitics after
report_slack "after"
report_checks -path_delay max -group_path_count 5 -digits 1 -format end
report_checks -path_delay min -group_path_count 5 -digits 1 -format end

