# Macro clock pins, macro input hold and timing repair after the tree

set block [ord::get_db_block]

# Leaf buffers of the core clock tree
set leaf_buffers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || ![string match "clkbuf*" [$inst getName]] } {
    continue
  }
  set output [$inst getFirstOutput]
  if { $output == "NULL" || [$output getNet] == "NULL" } {
    continue
  }
  set driven [llength [[$output getNet] getITerms]]
  set leaf 1
  foreach sink [[$output getNet] getITerms] {
    if { [$sink isInputSignal] && [string match "clkbuf*" [[$sink getInst] getName]] } {
      set leaf 0
    }
  }
  if { $leaf && $driven > 1 } {
    lappend leaf_buffers $inst
  }
}
puts "Leaf clock buffers: [llength $leaf_buffers]"

# Ungated leaves of core_clk, traced up through buffers to the port
proc clock_root { inst } {
  for { set depth 0 } { $depth < 40 } { incr depth } {
    set input [$inst findITerm A]
    if { $input == "NULL" } {
      return ""
    }
    set net [$input getNet]
    if { [llength [$net getBTerms]] > 0 } {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set inst ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set inst [$iterm getInst]
      }
    }
    if { $inst == "" } {
      return ""
    }
  }
  return ""
}
set leaf_buffers [lmap leaf $leaf_buffers {
  if { [clock_root $leaf] == "core_clk" } { set leaf } else { continue }
}]
puts "Ungated core_clk leaf buffers: [llength $leaf_buffers]"

# Each SRAM gets a buffer of its own in the channel at its clock pins, driven from the
# net that feeds the nearest leaf buffer. Its pins then sit at the depth of the flops
# around it, one buffer below the same branch.
set macro_buffers 0
foreach inst_name [lsort -unique [lmap pin $::macro_clock_pins { lindex $pin 0 }]] {
  set inst [$block findInst $inst_name]
  set pins [lmap pin $::macro_clock_pins {
    if { [lindex $pin 0] == $inst_name } { $inst findITerm [lindex $pin 1] } else { continue }
  }]
  set pin_box [[lindex $pins 0] getBBox]
  set pin_x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
  set pin_y [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]

  set nearest ""
  set best 1e18
  foreach leaf $leaf_buffers {
    set location [$leaf getLocation]
    set distance [expr { abs([lindex $location 0] - $pin_x) + abs([lindex $location 1] - $pin_y) }]
    if { $distance < $best } {
      set best $distance
      set nearest $leaf
    }
  }
  set macro_box [$inst getBBox]
  set offset [expr { 2 * [$block getDbUnitsPerMicron] }]
  if { $pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x } {
    set buffer_x [expr { [$macro_box xMin] - $offset }]
  } else {
    set buffer_x [expr { [$macro_box xMax] + $offset }]
  }

  set buffer [odb::dbInst_create $block [$nearest getMaster] "macro_clkbuf_$macro_buffers"]
  set net [odb::dbNet_create $block "macro_clk_$macro_buffers"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
  [$buffer getFirstOutput] connect $net
  foreach pin $pins {
    $pin connect $net
  }
  $buffer setLocation $buffer_x $pin_y
  $buffer setPlacementStatus PLACED
  incr macro_buffers
}
puts "Macro clock buffers: $macro_buffers"
global_connect

# Timing after the tree, against port budgets that follow it
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $::env(FUNC_SDC)

# The flow leaves scan_en free so that the shift paths get their hold repair too
unset_case_analysis [get_ports scan_en]

# One delay cell on each macro input net, at its driver, ahead of the fan-out to the
# macros of a bank. The rest of hold is left to repair.
set hold_cell $::env(MACRO_HOLD_CELL)
set hold_cells 0
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || ![$iterm isInputSignal] || [$net getSigType] != "SIGNAL" } {
      continue
    }
    if { [string match "macro_clk_*" [$net getName]] } {
      continue
    }
    dict lappend macro_nets [$net getName] "[$inst getName]/[[$iterm getMTerm] getName]"
  }
}
set microns [$block getDbUnitsPerMicron]
dict for {net_name pin_names} $macro_nets {
  set location {}
  foreach iterm [[$block findNet $net_name] getITerms] {
    if { [$iterm isOutputSignal] } {
      set location [lmap coordinate [[$iterm getInst] getLocation] { expr { double($coordinate) / $microns } }]
    }
  }
  set loads {}
  foreach pin_name $pin_names {
    lappend loads [get_pins $pin_name]
  }
  insert_buffer -buffer_cell $hold_cell -load_pins $loads -location $location \
    -buffer_name "macro_hold_$hold_cells" -net_name "macro_hold_net_$hold_cells"
  incr hold_cells
}
set_dont_touch [get_cells macro_hold_*]
puts "Macro input delay cells: $hold_cells"

# A first pass may leave repair out while the tree and the RTL still miss by far
if { ![env_var_equals SKIP_POST_CTS_REPAIR 1] } {
  estimate_parasitics -placement
  repair_timing_helper
}
detailed_placement
check_placement -verbose
