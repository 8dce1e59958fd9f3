# Clock tree setup

# Clock wires are estimated on the lowest layer that they route on
set_wire_rc -clock -layer $::env(CLOCK_MIN_ROUTING_LAYER)

# The tree builder would give the SRAMs a macro tree of their own, clocked apart from the
# flops. Their clock pins leave the net here and get leaf buffers of their own below.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { [lsearch -exact {clk rclk wclk} [[$iterm getMTerm] getName]] < 0 } {
      continue
    }
    lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName]]
    $iterm disconnect
  }
}
puts "Macro clock pins held out of the tree: [llength $::macro_clock_pins]"
if { [llength $::macro_clock_pins] != 32 } {
  error "expected 32 macro clock pins, found [llength $::macro_clock_pins]"
}

# Leaf cells
# Every register takes its clock from a leaf cell that serves at most CTS_LEAF_SIZE
# registers within CTS_LEAF_SPAN um (half perimeter): a copy of its clock gate, or a
# buffer where the clock runs free. The tree builder then sees only leaf cells, so gated
# and free registers end at the same depth. A single gate for a few hundred registers
# would otherwise need a subtree of its own, which the builder balances against the free
# registers with delay chains.
set block [ord::get_db_block]
set leaf_size $::env(CTS_LEAF_SIZE)
set ::leaf_span [expr { $::env(CTS_LEAF_SPAN) * [$block getDbUnitsPerMicron] }]
set gate_master [[ord::get_db] findMaster $::env(CTS_LEAF_GATE)]
set buffer_master [[ord::get_db] findMaster $::env(CTS_LEAF_BUFFER)]
set macro_buffer_master [[ord::get_db] findMaster $::env(CTS_MACRO_BUFFER)]

# Leaf load, from the sinks' pin capacitance and a Steiner estimate of the net (half perimeter
# times a factor that grows with the square root of the pin count), on the clock wire's
# capacitance. Leaves of 24 tracker flops behind ICGx5 reached 63.5 ps of slew at TT on route 2.
# Upsizing those gates to ICGx8DC instead put 6.4 fF on each clock pin and slowed the tree's
# cluster buffers by up to 40 ps, so a heavy group is split.
set ::leaf_load_limit $::env(CTS_LEAF_LOAD)
set ::clock_wire_capacitance [expr { [est::wire_clk_capacitance [sta::cmd_scene]] * 1e9 }]
if { $::clock_wire_capacitance <= 0 } {
  error "no clock wire capacitance"
}
puts [format "Clock wire capacitance %.3f fF/um, leaf load limit %.1f fF" $::clock_wire_capacitance $::leaf_load_limit]
proc leaf_load { sinks } {
  set xs [lmap sink $sinks { lindex $sink 1 }]
  set ys [lmap sink $sinks { lindex $sink 2 }]
  set microns [[ord::get_db_block] getDbUnitsPerMicron]
  set span [expr { double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                          + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $microns }]
  set length [expr { $span * (0.6 + 0.29 * sqrt([llength $sinks])) }]
  set load [expr { $length * $::clock_wire_capacitance }]
  foreach sink $sinks {
    set iterm [lindex $sink 0]
    set lib_pin [get_lib_pins -quiet "*/[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]"]
    if { $lib_pin != "" } {
      set load [expr { $load + [get_property [lindex $lib_pin 0] capacitance] }]
    }
  }
  return $load
}

proc sink_location { iterm } {
  set box [[$iterm getInst] getBBox]
  list $iterm [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]
}

# Macros lie across a group when one spans the group's box in x or in y and overlaps it in the
# other. Leaf nets route below the macros' obstructions, so such a net goes round the macro: on
# route 6, three data_bank[2] read-gate registers in the channels on both sides of a 33 um macro
# took 108 um of M2 to M5 wire on a 37 um span, 33 ps of wire and 99 ps of clock slew at TT,
# against 6 ps on the tree's estimate.
set ::macro_boxes [lmap inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  } else {
    continue
  }
}]
proc across_macro { xs ys } {
  set x0 [tcl::mathfunc::min {*}$xs]
  set x1 [tcl::mathfunc::max {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  set y1 [tcl::mathfunc::max {*}$ys]
  foreach box $::macro_boxes {
    lassign $box mx0 my0 mx1 my1
    if { ($x0 < $mx0 && $x1 > $mx1 && $y0 < $my1 && $y1 > $my0)
         || ($y0 < $my0 && $y1 > $my1 && $x0 < $mx1 && $x1 > $mx0) } {
      return 1
    }
  }
  return 0
}

# Splits the sinks in two along their longer side until each group fits a leaf in count, span
# and load, with no macro across it
proc split_sinks { sinks groups } {
  set xs [lmap sink $sinks { lindex $sink 1 }]
  set ys [lmap sink $sinks { lindex $sink 2 }]
  set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  if { $groups <= 1 } {
    if { [llength $sinks] < 2 || ($width + $height <= $::leaf_span && [leaf_load $sinks] <= $::leaf_load_limit
                                  && ![across_macro $xs $ys]) } {
      return [list $sinks]
    }
    set groups 2
  }
  set sorted [lsort -integer -index [expr { $width >= $height ? 1 : 2 }] $sinks]
  set lower_groups [expr { $groups / 2 }]
  set split [expr { round(double([llength $sinks]) * $lower_groups / $groups) }]
  concat [split_sinks [lrange $sorted 0 [expr { $split - 1 }]] $lower_groups] \
    [split_sinks [lrange $sorted $split end] [expr { $groups - $lower_groups }]]
}

proc sink_groups { sinks size } {
  split_sinks $sinks [expr { ([llength $sinks] + $size - 1) / $size }]
}

# Moves the sinks of a group onto the output net of a leaf cell placed at their centre
proc drive_group { leaf net sinks } {
  set xs [lmap sink $sinks { lindex $sink 1 }]
  set ys [lmap sink $sinks { lindex $sink 2 }]
  foreach sink $sinks {
    set iterm [lindex $sink 0]
    $iterm disconnect
    $iterm connect $net
  }
  [$leaf getFirstOutput] connect $net
  set master [$leaf getMaster]
  set x [expr { ([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs] - [$master getWidth]) / 2 }]
  set y [expr { ([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys] - [$master getHeight]) / 2 }]
  $leaf setLocation $x $y
  $leaf setPlacementStatus PLACED
}

# Clock gate copies
set gates [lmap inst [$block getInsts] {
  if { [string match "ICG*" [[$inst getMaster] getName]] } { set inst } else { continue }
}]
set gate_copies 0
foreach gate $gates {
  set output [$gate getFirstOutput]
  set gated_net [$output getNet]
  set sinks [lmap iterm [$gated_net getITerms] {
    if { [$iterm isInputSignal] } { sink_location $iterm } else { continue }
  }]
  $gate swapMaster $gate_master
  $output disconnect
  set index 0
  foreach group [sink_groups $sinks $leaf_size] {
    set name "[$gate getName]_leaf_$index"
    if { $index == 0 } {
      set leaf $gate
    } else {
      set leaf [odb::dbInst_create $block $gate_master $name]
      foreach iterm [$gate getITerms] {
        if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
          [$leaf findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
        }
      }
      incr gate_copies
    }
    set net [odb::dbNet_create $block "${name}_clk"]
    $net setSigType CLOCK
    drive_group $leaf $net $group
    incr index
  }
  odb::dbNet_destroy $gated_net
}
puts "Clock gates: [llength $gates], leaf copies added: $gate_copies"

# Free-running registers
set leaf_buffers 0
foreach clock [all_clocks] {
  foreach port [get_property $clock sources] {
    set net [[$block findBTerm [get_full_name $port]] getNet]
    set sinks [lmap iterm [$net getITerms] {
      if { [$iterm isInputSignal] && ![string match "ICG*" [[[$iterm getInst] getMaster] getName]] } {
        sink_location $iterm
      } else {
        continue
      }
    }]
    foreach group [sink_groups $sinks $leaf_size] {
      set leaf [odb::dbInst_create $block $buffer_master "clock_leaf_$leaf_buffers"]
      [$leaf findITerm A] connect $net
      set leaf_net [odb::dbNet_create $block "clock_leaf_net_$leaf_buffers"]
      $leaf_net setSigType CLOCK
      drive_group $leaf $leaf_net $group
      incr leaf_buffers
    }
  }
}
puts "Leaf buffers: $leaf_buffers"

# Macro clock leaves
# Each SRAM gets a strong leaf buffer of its own in the channel at its clock pins, on the port's
# net beside the flop leaves, so the tree builder balances it at their depth. Hung later off a
# leaf buffer's input net, these pins came up to 42 ps after the flops' mean on route 2, and a
# clock pin loads 25 fF.
set core_clock_net [[$block findBTerm core_clk] getNet]
set macro_names [lsort -unique [lmap pin $::macro_clock_pins { lindex $pin 0 }]]
set microns [$block getDbUnitsPerMicron]
foreach inst_name $macro_names {
  set inst [$block findInst $inst_name]
  set pins [lmap pin $::macro_clock_pins {
    if { [lindex $pin 0] == $inst_name } { $inst findITerm [lindex $pin 1] } else { continue }
  }]
  set index [lsearch -exact $macro_names $inst_name]
  set master $macro_buffer_master
  set buffer [odb::dbInst_create $block $master "macro_clkbuf_$index"]
  set net [odb::dbNet_create $block "macro_clk_$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $core_clock_net
  [$buffer getFirstOutput] connect $net
  foreach pin $pins {
    $pin connect $net
  }

  set pin_box [[lindex $pins 0] getBBox]
  set pin_x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
  set pin_y [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]
  set macro_box [$inst getBBox]
  if { $pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x } {
    set buffer_x [expr { [$macro_box xMin] - 2 * $microns - [$master getWidth] }]
  } else {
    set buffer_x [expr { [$macro_box xMax] + 2 * $microns }]
  }
  $buffer setLocation $buffer_x $pin_y
  $buffer setPlacementStatus PLACED
}
puts "Macro clock leaf buffers: [llength $macro_names]"

# Trunks
# Free site nearest a point, so that legalization leaves the trunk where it was put
proc free_site { block master x y } {
  set width [$master getWidth]
  set window [expr { 20 * [$block getDbUnitsPerMicron] }]
  set boxes {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if { [$box xMax] > $x - $window && [$box xMin] < $x + $window
         && [$box yMax] > $y - $window && [$box yMin] < $y + $window } {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set best ""
  set best_distance 1e18
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    set row_y [$row_box yMin]
    if { abs($row_y - $y) > $window || [$row_box xMax] < $x - $window || [$row_box xMin] > $x + $window } {
      continue
    }
    set site [[$row getSite] getWidth]
    set taken [lmap box $boxes {
      if { [lindex $box 1] < [$row_box yMax] && [lindex $box 3] > $row_y } {
        list [lindex $box 0] [lindex $box 2]
      } else {
        continue
      }
    }]
    lappend taken [list [$row_box xMax] [$row_box xMax]]
    set start [$row_box xMin]
    foreach span [lsort -integer -index 0 $taken] {
      set end [lindex $span 0]
      set site_x [expr { min(max($x, $start), $end - $width) }]
      set site_x [expr { [$row_box xMin] + ($site_x - [$row_box xMin]) / $site * $site }]
      if { $site_x < $start } {
        incr site_x $site
      }
      set distance [expr { abs($site_x - $x) + abs($row_y - $y) }]
      if { $site_x + $width <= $end && $distance < $best_distance } {
        set best_distance $distance
        set best [list $site_x $row_y [$row getOrient]]
      }
      set start [expr { max($start, [lindex $span 1]) }]
    }
  }
  return $best
}

# Each clock pin drives a chain of strong buffers on free sites along the straight line to
# the middle of its leaf cells, where the tree builder puts its root. The builder's own
# repair of that wire used BUFx6f and came out about 10 ps slower on the core clock.
set trunk_master [[ord::get_db] findMaster $::env(CTS_TRUNK_BUFFER)]
set trunk_step [expr { $::env(CTS_TRUNK_STEP) * [$block getDbUnitsPerMicron] }]
foreach clock [all_clocks] {
  foreach port [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $port]]
    set net [$bterm getNet]
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    set pin_x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
    set pin_y [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      set box [[$iterm getInst] getBBox]
      lappend xs [$box xMin] [$box xMax]
      lappend ys [$box yMin] [$box yMax]
    }
    set centre_x [expr { ([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2 }]
    set centre_y [expr { ([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2 }]
    set length [expr { abs($centre_x - $pin_x) + abs($centre_y - $pin_y) }]
    set stages [expr { max(1, int(ceil(double($length) / $trunk_step))) }]

    set sinks [lmap iterm [$net getITerms] { if { [$iterm isInputSignal] } { set iterm } else { continue } }]
    set input_net $net
    for { set stage 0 } { $stage < $stages } { incr stage } {
      set name "[get_full_name $port]_trunk_$stage"
      set buffer [odb::dbInst_create $block $trunk_master $name]
      [$buffer findITerm A] connect $input_net
      if { $stage == $stages - 1 } {
        set output_net [odb::dbNet_create $block "[get_full_name $port]_tree"]
      } else {
        set output_net [odb::dbNet_create $block "${name}_net"]
      }
      $output_net setSigType CLOCK
      [$buffer getFirstOutput] connect $output_net
      set x [expr { $pin_x + ($centre_x - $pin_x) * $stage / $stages }]
      set y [expr { $pin_y + ($centre_y - $pin_y) * $stage / $stages }]
      lassign [free_site $block $trunk_master $x $y] site_x site_y orient
      $buffer setOrient $orient
      $buffer setLocation $site_x $site_y
      $buffer setPlacementStatus FIRM
      set input_net $output_net
    }
    foreach iterm $sinks {
      $iterm disconnect
      $iterm connect $input_net
    }
    puts "Trunk of [get_full_name $port]: $stages buffers over [expr { $length / [$block getDbUnitsPerMicron] }] um"
  }
}

# Each clock gate's enable and scan enable now reach all of its copies, so those nets get
# buffered. Repair leaves a net under case analysis alone, and the scan enable is one: its
# gate copies had 3.6 ns of slew on route 1.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design_helper
