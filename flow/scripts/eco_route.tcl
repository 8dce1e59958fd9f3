# ECO with new cells on the routed database
#
# This stage reads the flow's routed database and its extraction, removes the tree's dummy loads
# from its latest branches, and adds cells of four kinds: a repeater halfway along a long wire into
# a setup endpoint or into loads over the slew limit, a delay buffer at the clock pin of a gate copy
# whose enable misses setup, and a delay cell in front of each endpoint under the hold margin whose
# setup can spare it. It legalizes only the new cells, routes every net again in detail from the
# global route, fills again, and writes 6_1_fill.odb of its own variant, whose final report and GDS
# the flow makes as usual. The threshold-voltage ECO (eco_vt.tcl) runs after it, on its extraction.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_thread_count $::env(NUM_CORES)
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] pre_final_report.tcl]
# The global router's layers and adjustments of the flow
source [file join [file dirname [info script]] pre_global_route.tcl]

set block [ord::get_db_block]
set out_dir $::env(ECO_ROUTE_RESULTS_DIR)
file mkdir $out_dir

foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

set hold_margin $::env(ECO_HOLD_MARGIN)
set setup_margin $::env(ECO_SETUP_MARGIN)
# Delay cells, smallest first, each with its delay at FF and the setup slack (ps) that an endpoint
# must have to take it: a delay cell costs its SS delay at setup
set delay_cells $::env(ECO_HOLD_CELLS)
set hold_target $::env(ECO_HOLD_TARGET)

proc report_slack { label } {
  puts "ECO route slack $label"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
}
report_slack before

# Dummy loads on the latest clock branches
# The tree builder balances its estimate with dummy loads (cells whose output drives nothing), and
# some of them end up on the latest branch once routed. On route 10 the latest sinks (350.7 ps at
# SS against the 350 ps limit) hung on a leaf buffer whose net also carried a CKINVDCx20 of
# 11.5 fF, half the net's pin load. The dummy loads on the clock path of every sink within
# ECO_CLOCK_WINDOW ps of the latest one at the slow corner are removed.
proc slow_clock_arrival { pin } {
  set latest ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while { [$paths has_next] } {
    set path [$paths next]
    if { [regexp {^\S+ slow \S+ core_clk \^ \(clock prop\)} [$path tag]] } {
      set arrival [expr { [$path arrival] * 1e12 }]
      if { $latest == "" || $arrival > $latest } {
        set latest $arrival
      }
    }
  }
  $paths finish
  return $latest
}

proc clock_sink_arrivals {} {
  # The path iterator reads arrivals as they stand, so the timing is brought up to date first
  sta::worst_slack_cmd max
  set arrivals {}
  foreach pin [all_registers -clock core_clk -clock_pins] {
    set arrival [slow_clock_arrival $pin]
    if { $arrival != "" } {
      lappend arrivals [list $arrival $pin]
    }
  }
  return [lsort -real -decreasing -index 0 $arrivals]
}

proc is_dummy_load { inst } {
  set output [$inst getFirstOutput]
  if { ![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]] || $output == "NULL" } {
    return 0
  }
  set net [$output getNet]
  return [expr { $net == "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0) }]
}

set arrivals [clock_sink_arrivals]
if { $arrivals == "" } {
  error "ECO route: no core_clk sink has a propagated arrival at the slow corner"
}
set latest [lindex $arrivals 0 0]
set dummies [dict create]
set walked [dict create]
foreach item $arrivals {
  lassign $item arrival pin
  if { $arrival < $latest - $::env(ECO_CLOCK_WINDOW) } {
    break
  }
  set iterm [sta::sta_to_db_pin $pin]
  while { $iterm != "" && [$iterm getNet] != "NULL" && ![dict exists $walked [[$iterm getNet] getName]] } {
    set net [$iterm getNet]
    dict set walked [$net getName] 1
    set iterm ""
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if { [$other isInputSignal] && [is_dummy_load $inst] } {
        dict set dummies [$inst getName] $inst
      } elseif { [$other isOutputSignal] } {
        # Up through the driver's clock input
        foreach input [$inst getITerms] {
          if { [$input isInputSignal] && [$input getNet] != "NULL" && [[$input getNet] getSigType] == "CLOCK" } {
            set iterm $input
            break
          }
        }
      }
    }
  }
}
foreach {name inst} $dummies {
  puts "ECO route: dummy load $name ([[$inst getMaster] getName]) removed"
  odb::dbInst_destroy $inst
}
# Removing a load leaves the delays of its net as they were until they are recalculated
sta::delays_invalid
set after [lindex [clock_sink_arrivals] 0]
puts [format "ECO route: latest core_clk arrival at SS (late) %.1f ps before, %.1f ps after %d dummy loads removed (%s)" \
  $latest [lindex $after 0] [dict size $dummies] [get_full_name [lindex $after 1]]]

# Hold endpoints under the margin at any corner, each once
set ends [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 5000 \
            -endpoint_path_count 1 -sort_by_slack]
# Path ends go stale once another query updates the timing, so their pins are taken first
set hold_ends [lmap path_end $ends {
  list [get_property $path_end endpoint] [get_property $path_end startpoint] [get_property $path_end slack]
}]
# Each endpoint takes the smallest delay cell whose delay at FF lifts it to ECO_HOLD_TARGET, or the
# largest that its setup can spare. On route 9, where every endpoint took an HB1xp67 (13 ps at
# FF), the endpoints with a launch clock 66 ps ahead of their capture clock came out at -0.7 ps.
set pins [dict create]
set skipped 0
foreach end $hold_ends {
  lassign $end pin start slack
  set setup_slack [get_property $pin slack_max]
  set cell ""
  foreach {candidate delay spare} $delay_cells {
    if { $setup_slack == "" || $setup_slack < $spare } {
      break
    }
    set cell $candidate
    if { $slack + $delay >= $hold_target } {
      break
    }
  }
  if { $cell == "" } {
    incr skipped
  } else {
    # A path from an input port has no start register
    if { [catch { get_full_name [get_cells -of_objects $start] } start_name] } {
      set start_name ""
    }
    dict set pins [get_full_name $pin] [list $pin $start_name $cell]
  }
}
puts "ECO route: [dict size $pins] hold endpoints under $hold_margin ps with setup to spare"

# Setup endpoints at the end of a slow wire
# A long wire from one buffer reached two clock gate enables at 235 ps of slew on route 7, where the
# gates' setup time alone rose from about 40 to 68 ps. Such loads, ECO_REPEATER_LENGTH um or more
# from their driver, get a repeater halfway along.
set repeater_cell $::env(ECO_REPEATER_CELL)
set long_wires [dict create]
set setup_ends [find_timing_paths -path_delay max -slack_max $::env(ECO_REPEATER_SLACK) \
                  -group_path_count 1000 -endpoint_path_count 1]
set setup_pins [lmap path_end $setup_ends { get_property $path_end endpoint }]
foreach pin $setup_pins {
  set slew [get_property $pin slew_max]
  set iterm [sta::sta_to_db_pin $pin]
  if { $slew == "" || $slew < $::env(ECO_REPEATER_SLEW) || $iterm == "NULL" || $iterm == "" } {
    continue
  }
  dict lappend long_wires [[$iterm getNet] getName] $pin
  puts "ECO route: [get_full_name $pin] at [format %.1f $slew] ps of slew"
}

# Loads over the slew limit
# On route 8, one scan enable net reached the SE pins of eight clock gates in data_bank[2] at up to
# 338 ps of slew (the limit is 320). Loads over ECO_SLEW_LIMIT (ps, at any corner) on a signal
# net, ECO_REPEATER_LENGTH um or more from their driver, get a repeater halfway along as well.
set slew_limit $::env(ECO_SLEW_LIMIT)
set slow_loads 0
foreach pin [get_pins -hierarchical * -filter "direction == input"] {
  set slew [get_property $pin slew_max]
  if { $slew == "" || $slew < $slew_limit } {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  if { $iterm == "NULL" || $iterm == "" || [$iterm getNet] == "NULL"
       || [[$iterm getNet] getSigType] != "SIGNAL" } {
    continue
  }
  set net_name [[$iterm getNet] getName]
  if { [dict exists $long_wires $net_name]
       && [get_full_name $pin] in [lmap other [dict get $long_wires $net_name] { get_full_name $other }] } {
    continue
  }
  dict lappend long_wires $net_name $pin
  incr slow_loads
  puts "ECO route: [get_full_name $pin] at [format %.1f $slew] ps of slew"
}
puts "ECO route: $slow_loads loads over $slew_limit ps of slew"

# Clock gates whose enable misses setup
# A gate copy is clocked one stage ahead of its registers, so an enable from a port or from far
# away misses setup there (xbar_rsp_ready into the response head's gates on routes 2 to 7). Where
# its registers can spare it at both corners, a delay buffer in front of the gate's clock pin moves
# the gate and its registers later, and none of them becomes the latest sink.
set gate_delay_cell $::env(ECO_GATE_DELAY_CELL)
set delay_max $::env(ECO_GATE_DELAY_MAX)
set delay_min $::env(ECO_GATE_DELAY_MIN)
set latest 0.0
foreach clock_pin [all_registers -clock_pins] {
  set arrival [get_property $clock_pin arrival_max_rise]
  if { $arrival != "" && $arrival > $latest } {
    set latest $arrival
  }
}
set late_gates {}
set delayed_registers [dict create]
foreach pin $setup_pins {
  set slack [get_property $pin slack_max]
  set gate [get_cells -of_objects $pin]
  if { [get_property $pin lib_pin_name] != "ENA" || $slack == "" || $slack >= $setup_margin
       || ![string match ICG* [get_property $gate ref_name]] } {
    continue
  }
  set reason ""
  if { [get_property $pin slack_min] < $delay_min + $hold_margin } {
    set reason "enable hold"
  }
  set output [get_pins -of_objects $gate -filter "lib_pin_name == GCLK"]
  set registers {}
  foreach load [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
    set register [get_cells -of_objects $load]
    set arrival [get_property $load arrival_max_rise]
    if { ![regexp {^S?DFF|^SDF} [get_property $register ref_name]] || $arrival == "" } {
      set reason "a load that is no register"
      break
    }
    if { $arrival + $delay_max > $latest - $setup_margin } {
      set reason "latest sink"
    }
    foreach register_pin [get_pins -of_objects $register] {
      if { [get_property $register_pin direction] == "output" } {
        set register_slack [get_property $register_pin slack_max]
        set need [expr { $delay_max + $setup_margin }]
      } elseif { [get_full_name $register_pin] != [get_full_name $load] } {
        set register_slack [get_property $register_pin slack_min]
        set need [expr { $delay_min + $hold_margin }]
      } else {
        continue
      }
      if { $register_slack != "" && $register_slack < $need } {
        set reason "[get_full_name $register_pin] at [format %.1f $register_slack] ps"
      }
    }
    lappend registers [get_full_name $register]
  }
  puts "ECO route: [get_full_name $pin] at [format %.1f $slack] ps, [llength $registers] registers,\
    [expr { $reason == "" ? {clock delayed} : "left alone ($reason)" }]"
  if { $reason == "" && [llength $registers] > 0 } {
    lappend late_gates [get_pins -of_objects $gate -filter "lib_pin_name == CLK"]
    foreach register $registers {
      dict set delayed_registers $register 1
    }
  }
}

# A hold endpoint launched by a register that is clocked later now gains the delay
foreach name [dict keys $pins] {
  if { [dict exists $delayed_registers [lindex [dict get $pins $name] 1]] } {
    dict unset pins $name
  }
}

remove_fillers
global_route -start_incremental

set microns [$block getDbUnitsPerMicron]
set inserted {}
set changed_nets {}

proc new_driver { iterm master } {
  foreach other [[$iterm getNet] getITerms] {
    if { [$other isOutputSignal] && [[[$other getInst] getMaster] getName] == $master } {
      return [$other getInst]
    }
  }
  error "ECO route: no $master in front of [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

set index 0
dict for {net_name loads} $long_wires {
  set net [$block findNet $net_name]
  set xs {}
  set ys {}
  foreach pin $loads {
    set box [[sta::sta_to_db_pin $pin] getBBox]
    lappend xs [expr { ([$box xMin] + [$box xMax]) / 2 }]
    lappend ys [expr { ([$box yMin] + [$box yMax]) / 2 }]
  }
  set load_x [expr { [tcl::mathop::+ {*}$xs] / [llength $xs] }]
  set load_y [expr { [tcl::mathop::+ {*}$ys] / [llength $ys] }]
  set driver_box ""
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver_box [$iterm getBBox]
    }
  }
  # Only a long wire gains from a repeater
  if { $driver_box == ""
       || abs($load_x - ([$driver_box xMin] + [$driver_box xMax]) / 2)
          + abs($load_y - ([$driver_box yMin] + [$driver_box yMax]) / 2)
          < $::env(ECO_REPEATER_LENGTH) * $microns } {
    continue
  }
  set location [list [expr { ($load_x + ([$driver_box xMin] + [$driver_box xMax]) / 2) / 2.0 / $microns }] \
                  [expr { ($load_y + ([$driver_box yMin] + [$driver_box yMax]) / 2) / 2.0 / $microns }]]
  lappend changed_nets $net
  insert_buffer -buffer_cell $repeater_cell -load_pins $loads -location $location \
    -buffer_name "eco_repeater_$index" -net_name "eco_repeater_net_$index"
  lappend inserted [new_driver [sta::sta_to_db_pin [lindex $loads 0]] $repeater_cell]
  incr index
}
puts "ECO route: $index repeaters inserted"

set index 0
foreach clock_pin $late_gates {
  set iterm [sta::sta_to_db_pin $clock_pin]
  set box [[$iterm getInst] getBBox]
  lappend changed_nets [$iterm getNet]
  insert_buffer -buffer_cell $gate_delay_cell -load_pins $clock_pin \
    -location [list [expr { double([$box xMin]) / $microns }] [expr { double([$box yMin]) / $microns }]] \
    -buffer_name "eco_gate_delay_$index" -net_name "eco_gate_delay_net_$index"
  lappend inserted [new_driver $iterm $gate_delay_cell]
  incr index
}
puts "ECO route: $index clock gates delayed"

set cell_counts [dict create]
dict for {name entry} $pins {
  lassign $entry pin start_name delay_cell
  dict incr cell_counts $delay_cell
  set iterm [sta::sta_to_db_pin $pin]
  if { $iterm == "NULL" || $iterm == "" } {
    error "ECO route: no database pin for $name"
  }
  # At a macro pin the cell goes beside the pin's delay cell in the channel, outside the macro
  set box [$iterm getBBox]
  if { [[[$iterm getInst] getMaster] isBlock] } {
    foreach other [[$iterm getNet] getITerms] {
      if { [$other isOutputSignal] } {
        set box [[$other getInst] getBBox]
      }
    }
  }
  set location [list [expr { double([$box xMin] + [$box xMax]) / 2 / $microns }] \
                  [expr { double([$box yMin] + [$box yMax]) / 2 / $microns }]]
  lappend changed_nets [$iterm getNet]
  insert_buffer -buffer_cell $delay_cell -load_pins $pin -location $location \
    -buffer_name "eco_hold_[llength $inserted]" -net_name "eco_hold_net_[llength $inserted]"
  # The new cell takes its module's prefix and a number: it is the driver of the pin's new net
  lappend inserted [new_driver $iterm $delay_cell]
}
set new_cells [dict create]
foreach cell $inserted {
  dict set new_cells [$cell getName] 1
}
puts "ECO route: [dict size $pins] delay cells inserted ($cell_counts), $skipped endpoints without setup to spare"

# Only the new cells move: every other placed cell is locked while the legalizer runs
set locked {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] == "PLACED" && ![dict exists $new_cells [$inst getName]] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
global_connect
if { [catch { detailed_placement } message] } {
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  catch { check_placement -verbose }
  foreach inst $inserted {
    puts "ECO route: [$inst getName] at [$inst getLocation] [$inst getPlacementStatus]"
  }
  error "ECO route: legalization failed: $message"
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose -report_file $::env(REPORTS_DIR)/eco_route_placement.rpt

proc destroy_wire { net } {
  if { [$net getSigType] in {POWER GROUND} || [$net getWire] == "NULL" } {
    return 0
  }
  odb::dbWire_destroy [$net getWire]
  return 1
}

# The nets that lost a load to a new cell are routed again from scratch, clock nets among them
set destroyed 0
foreach net [lsort -unique $changed_nets] {
  incr destroyed [destroy_wire $net]
}
puts "ECO route: wires of $destroyed changed nets destroyed"

# Every other net is routed again too, clock nets among them. An incremental detailed route, which
# kept the wires of untouched nets, stopped with DRT-1231 at the pin of an untouched register on
# every start so far: on route 7's database at two scan enable pins (after 9 and 17 minutes), and
# on route 8's at a data pin after 62 minutes, each start costing its whole first pass again. The
# router raises it where a kept wire meets a pin inside a worker's box and none of the pin's access
# points lies in that box; the pins' preferred access points were the same before and after the
# new cells were placed (pin_access on route 8's database), so the stop cannot be foreseen pin by
# pin. Route 10 kept the clock nets' wires: the router ended at 0 violations, and sign-off found
# 493 spacing markers on M6 and M7, each between a kept clock wire and a rerouted signal wire.
# Without kept wires the detailed route is the flow's own, on the same global route.
set rerouted 0
foreach net [$block getNets] {
  if { [$net getSigType] in {SIGNAL CLOCK} } {
    incr rerouted [destroy_wire $net]
  }
}
puts "ECO route: wires of $rerouted more nets destroyed"
global_route -end_incremental

# The detailed router can stop on an untouched routed net whose pin it finds without an access
# point (DRT-1231, route 7's ECO database). Such a net's wires are destroyed, with those of the
# pin's other nets, and the router starts again.
set route_log $::env(REPORTS_DIR)/eco_route_detailed.log
set_thread_count $::env(ECO_ROUTE_CORES)
proc route_detailed {} {
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1 -drc_report_iter_step 5
}
for { set attempt 1 } { [catch { tee -file $route_log route_detailed } message] } { incr attempt } {
  set channel [open $route_log]
  set text [read $channel]
  close $channel
  if { $attempt >= $::env(ECO_ROUTE_ATTEMPTS) || ![regexp {Pin (\S+) does not have access point} $text -> pin_name] } {
    error "ECO route: detailed route stopped: $message"
  }
  set inst [$block findInst [string range $pin_name 0 [expr { [string last / $pin_name] - 1 }]]]
  if { $inst == "NULL" } {
    error "ECO route: no cell for pin $pin_name"
  }
  set count 0
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] != "NULL" } {
      incr count [destroy_wire [$iterm getNet]]
    }
  }
  puts "ECO route: attempt $attempt stopped at $pin_name, wires of $count nets destroyed"
  set box [$inst getBBox]
  foreach cell $inserted {
    set cell_box [$cell getBBox]
    set distance [expr { (abs([$cell_box xMin] - [$box xMin]) + abs([$cell_box yMin] - [$box yMin])) / double($microns) }]
    if { $distance < 20 } {
      puts "ECO route: [$cell getName] [format %.1f $distance] um from $pin_name"
    }
  }
}
# As in the flow's detailed route: diodes where a net breaks the antenna rule, then a route again
if { [repair_antennas] } {
  tee -file $route_log route_detailed
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_route_antennas.log
if { ![design_is_routed] } {
  error "ECO route: the design has unrouted nets after the detailed route"
}

if { [env_var_exists_and_non_empty FILL_CELLS] } {
  filler_placement $::env(FILL_CELLS)
}
global_connect

# Timing of the result is read in its final report, on its own extraction
write_db $out_dir/6_1_fill.odb
write_sdc -no_timestamp $out_dir/6_1_fill.sdc
file copy -force $out_dir/6_1_fill.sdc $out_dir/6_final.sdc
set channel [open $out_dir/eco_hold_cells.txt w]
puts $channel "# cells added by eco_route.tcl: repeaters on slow wires, delay buffers at gate clock pins, delay cells at hold endpoints"
foreach inst $inserted {
  set name [$inst getName]
  set net [[$inst getFirstOutput] getNet]
  set loads [lmap iterm [$net getITerms] { if { [$iterm isInputSignal] } { list [[$iterm getInst] getName]/[[$iterm getMTerm] getName] } else { continue } }]
  puts $channel "$name [[$inst getMaster] getName] $loads"
}
close $channel
