# Timing ECO by threshold-voltage swap on the routed database
#
# Every cell of the kit comes in RVT, LVT and SLVT with one footprint and the same pins, so a swap
# leaves the placement and every wire as they are. The routed design is timed on its extracted
# parasitics, which stay valid through the swaps, and the slack that this script reports is the
# slack of the database that it writes. The earlier ECO resized and buffered with the resizer,
# which judged each changed net on a placement estimate: on route 3 it reported +0.3 ps, and the
# routed and extracted result was -42.8 ps.
#
# Setup: each cell on a violating path (clock tree, macros, flops and hold delay cells apart)
# takes its next faster twin, RVT to LVT to SLVT, round by round. Hold: a cell on a fast-corner
# violating path whose setup slack can spare it takes its next slower twin. It runs last, on the
# routed and extracted database of the ECO with new cells (eco_route.tcl), and writes 6_1_fill.odb
# of the ECO variant, whose final report and GDS the flow makes as usual and sign-off reads.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set_thread_count $::env(NUM_CORES)
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] pre_final_report.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set eco_dir $::env(ECO_RESULTS_DIR)
file mkdir $eco_dir

proc read_parasitics { } {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
  }
}
read_parasitics

set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)
set max_rounds 8

proc report_slack { label } {
  puts "ECO slack $label"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
}

# Twins by threshold voltage, slowest first
set vt_order {R L SL}
proc vt_twin { master step } {
  global vt_order db
  if { ![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> base vt] } {
    return ""
  }
  set index [expr { [lsearch $vt_order $vt] + $step }]
  if { $index < 0 || $index >= [llength $vt_order] } {
    return ""
  }
  set twin $base[lindex $vt_order $index]
  if { [$db findMaster $twin] == "NULL" || [get_lib_cells -quiet */$twin] == "" } {
    return ""
  }
  return $twin
}

# The clock network: every buffer, inverter and gate reached from a clock port before a register
# or a macro
set clock_cells [dict create]
set front {}
foreach port {core_clk ring_clk} {
  lappend front [[$block findBTerm $port] getNet]
}
while { [llength $front] > 0 } {
  set net [lindex $front 0]
  set front [lrange $front 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { ![$iterm isInputSignal] || [dict exists $clock_cells [$inst getName]]
         || [$inst getMaster] == "NULL" || [[$inst getMaster] isBlock]
         || ![regexp {^(BUF|INV|ICG|HB|CKINV)} $master] } {
      continue
    }
    dict set clock_cells [$inst getName] 1
    foreach out [$inst getITerms] {
      if { [$out isOutputSignal] && [$out getNet] != "NULL" } {
        lappend front [$out getNet]
      }
    }
  }
}
puts "ECO clock network cells left alone: [dict size $clock_cells]"

# Cells that the ECO leaves alone: the clock network, clock gates, macros, and the delay cells that
# hold the macro inputs. Registers may change too, within the hold checks below.
proc swappable { inst } {
  global clock_cells
  set master [$inst getMaster]
  if { [$master isBlock] || [$inst isFixed] || [$inst isDoNotTouch]
       || [dict exists $clock_cells [$inst getName]] } {
    return 0
  }
  set name [$master getName]
  return [expr { ![string match "HB*" $name] && ![string match "ICG*" $name] }]
}

proc sequential { inst } {
  return [regexp {^(SDF|DFF|DHL|DLL|ASYNC)} [[$inst getMaster] getName]]
}

# Instances on the data paths of the given path ends, each with its output pin on the path
proc path_instances { path_ends } {
  global block
  set found [dict create]
  foreach path_end $path_ends {
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if { [get_property $pin direction] != "output" } {
        continue
      }
      # A top-level port has no instance
      if { [get_property $pin is_port] } {
        continue
      }
      set iterm [sta::sta_to_db_pin $pin]
      if { $iterm == "NULL" || $iterm == "" } {
        error "ECO: no database pin for [get_full_name $pin]"
      }
      set inst [$iterm getInst]
      if { ![dict exists $found [$inst getName]] } {
        dict set found [$inst getName] [list $inst $pin]
      }
    }
  }
  return [dict values $found]
}

proc swap { inst twin } {
  global swaps
  set name [$inst getName]
  if { ![dict exists $swaps $name] } {
    dict set swaps $name [list [[$inst getMaster] getName] $twin]
  } else {
    dict set swaps $name [list [lindex [dict get $swaps $name] 0] $twin]
  }
  $inst swapMaster [[ord::get_db] findMaster $twin]
}

# The next faster twin, where there is one
proc speed_up { inst } {
  set twin [vt_twin [[$inst getMaster] getName] 1]
  if { $twin == "" } {
    return 0
  }
  swap $inst $twin
  return 1
}

# A swap drops the extracted parasitics of the cell's nets, and the timer then sees them unloaded
# (route 3: -790 ps after the first round). Each round is therefore judged after the extraction
# is read again.
proc setup_round { } {
  global setup_margin hold_margin
  set ends [find_timing_paths -path_delay max -slack_max $setup_margin -group_path_count 20000 \
              -endpoint_path_count 1 -sort_by_slack]
  set count 0
  foreach found [path_instances $ends] {
    lassign $found inst pin
    if { ![swappable $inst] } {
      continue
    }
    # A faster register gives its fan-out less hold time
    if { [sequential $inst] && [get_property $pin slack_min] < 2 * $hold_margin + 10 } {
      continue
    }
    if { [speed_up $inst] } {
      incr count
    }
  }
  puts "ECO setup: [llength $ends] endpoints below $setup_margin ps, $count cells faster"
  return $count
}

# Hold, on the fast corner's violators: their cells take their next slower twin. A slowed cell that
# then sits on a setup path under the margin, in that round or a later one, takes its speed back and
# is not slowed again. On route 4 a register slowed in one round launched the worst setup path of
# the result (-28.7 ps), because only the cells slowed in the same round were looked at. A register
# that captures a setup path counts too, since its setup time grows with its threshold voltage: on
# route 11 a crossbar input register slowed for the hold path that it launches missed setup by
# 4.3 ps at its own D pin.
set hold_slowed [dict create]
set hold_kept [dict create]
proc give_back_for_setup { } {
  global setup_margin hold_slowed hold_kept
  set restored 0
  set setup_ends [find_timing_paths -path_delay max -slack_max $setup_margin -group_path_count 20000 \
                    -endpoint_path_count 3]
  set names {}
  foreach path_end $setup_ends {
    set iterm [sta::sta_to_db_pin [get_property $path_end endpoint]]
    # An output port has no instance
    if { $iterm != "NULL" && $iterm != "" } {
      lappend names [[$iterm getInst] getName]
    }
  }
  foreach found [path_instances $setup_ends] {
    lappend names [[lindex $found 0] getName]
  }
  foreach name [lsort -unique $names] {
    if { [dict exists $hold_slowed $name] } {
      lassign [dict get $hold_slowed $name] inst master
      swap $inst $master
      dict unset hold_slowed $name
      dict set hold_kept $name 1
      incr restored
    }
  }
  if { $restored > 0 } {
    read_parasitics
  }
  return $restored
}

proc hold_round { } {
  global hold_margin hold_slowed hold_kept
  set ends [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 20000 \
              -endpoint_path_count 1 -sort_by_slack]
  set count 0
  foreach found [path_instances $ends] {
    set inst [lindex $found 0]
    if { ![swappable $inst] || [dict exists $hold_kept [$inst getName]] } {
      continue
    }
    set master [[$inst getMaster] getName]
    set twin [vt_twin $master -1]
    if { $twin != "" } {
      if { ![dict exists $hold_slowed [$inst getName]] } {
        dict set hold_slowed [$inst getName] [list $inst $master]
      }
      swap $inst $twin
      incr count
    }
  }
  if { $count == 0 } {
    puts "ECO hold: [llength $ends] endpoints below $hold_margin ps, no cell to slow"
    return 0
  }
  read_parasitics
  set restored [give_back_for_setup]
  puts "ECO hold: [llength $ends] endpoints below $hold_margin ps, $count cells slower,\
    $restored given back for setup"
  return [expr { $count - $restored }]
}

# Slew: the driver of each pin over its limit takes its next faster twin, which drives harder
proc slew_round { } {
  global block
  utl::teeStringBegin
  report_check_types -max_slew -violators
  set report [utl::teeStringEnd]
  set drivers [dict create]
  set pins 0
  foreach line [split $report "\n"] {
    if { ![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> pin_name] } {
      continue
    }
    incr pins
    set separator [string last / $pin_name]
    set inst_name [string range $pin_name 0 [expr { $separator - 1 }]]
    set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
    if { $inst == "NULL" } {
      set inst [$block findInst $inst_name]
    }
    if { $inst == "NULL" } {
      error "ECO: no instance for the slew report's pin $pin_name"
    }
    set net [[$inst findITerm [string range $pin_name [expr { $separator + 1 }] end]] getNet]
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        dict set drivers [[$iterm getInst] getName] [$iterm getInst]
      }
    }
  }
  set count 0
  dict for {name inst} $drivers {
    if { [swappable $inst] && [speed_up $inst] } {
      incr count
    }
  }
  puts "ECO slew: $pins pins over their limit, $count drivers faster"
  return $count
}

report_slack routed
set swaps [dict create]
for { set round 1 } { $round <= $max_rounds } { incr round } {
  if { [setup_round] == 0 } {
    break
  }
  read_parasitics
}
report_slack "after setup"
for { set round 1 } { $round <= 2 } { incr round } {
  if { [slew_round] == 0 } {
    break
  }
  read_parasitics
}
for { set round 1 } { $round <= $max_rounds } { incr round } {
  if { [hold_round] == 0 } {
    break
  }
}
report_slack "after hold"

# The final figures rest on the extraction alone
read_parasitics
report_slack final
report_check_types -max_slew -max_capacitance -violators

set vt_count [dict create R 0 L 0 SL 0]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![regexp {^(FILLER|DECAP|TAP)} $master] && [regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt] } {
    dict incr vt_count $vt
  }
}
puts "ECO cells swapped: [dict size $swaps]; logic cells by threshold voltage: $vt_count"
set out [open $eco_dir/vt_swaps.txt w]
puts $out "# instance  master before  master after (eco_vt.tcl)"
dict for {name pair} $swaps {
  if { [lindex $pair 0] == [lindex $pair 1] } {
    continue
  }
  puts $out "$name [lindex $pair 0] [lindex $pair 1]"
}
close $out

write_db $eco_dir/6_1_fill.odb
write_sdc -no_timestamp $eco_dir/6_1_fill.sdc
file copy -force $eco_dir/6_1_fill.sdc $eco_dir/6_final.sdc
