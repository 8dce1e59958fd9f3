# Clock tree, hold buffers, threshold voltages and utilization after the tree

set passed 0
set failed 0
proc verdict {ok label detail} {
  if {$ok} {
    incr ::passed
    puts "PASS $label: $detail"
  } else {
    incr ::failed
    puts "FAIL $label: $detail"
  }
}

# Design, both corners and constraints
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
if {[info exists ::env(CHECK_DB)]} {
  set database $::env(CHECK_DB)
} else {
  set database $::env(RESULTS_DIR)/4_cts.odb
}
read_db $database
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]

set spef [file rootname $database].spef
if {[file exists $spef]} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  set parasitics "extracted from [file tail $spef]"
} else {
  # Clock nets are routed from CLOCK_MIN_ROUTING_LAYER up, as the flow assumes from the tree onwards
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer $::env(CLOCK_MIN_ROUTING_LAYER)
  estimate_parasitics -placement
  set parasitics "estimated from placement, clock wires as $::env(CLOCK_MIN_ROUTING_LAYER)"
}
sta::worst_slack_cmd max

# Clock-tree latency inside the macros
# The fakeram views have no min or max_clock_tree_path group, so their pins add nothing,
# but a view with one is counted.
set internal {}
foreach file $::env(ADDITIONAL_LIBS) {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set scale [expr {[regexp {time_unit\s*:\s*"1ps"} $text] ? 1.0 : 1000.0}]
  set cells [regexp -all -indices -inline {\mcell\s*\(\s*"?(\w+)"?\s*\)} $text]
  set pins [regexp -all -indices -inline {\mpin\s*\(\s*"?(\w+)"?\s*\)} $text]
  foreach {match side} [regexp -all -indices -inline {timing_type\s*:\s*(min|max)_clock_tree_path} $text] {
    set at [lindex $match 0]
    set cell ""
    foreach {whole name} $cells {
      if {[lindex $whole 0] < $at} {
        set cell [string range $text {*}$name]
      }
    }
    set pin ""
    foreach {whole name} $pins {
      if {[lindex $whole 0] < $at} {
        set pin [string range $text {*}$name]
      }
    }
    regexp -start $at {values\s*\(([^;]*)\)\s*;} $text -> table
    set values [lmap value [regexp -all -inline {[-+0-9.eE]+} $table] {expr {$value * $scale}}]
    set side [string range $text {*}$side]
    dict set internal $cell/$pin $side [tcl::mathfunc::$side {*}$values]
  }
}
proc internal_latency {cell pin} {
  set key $cell/$pin
  if {![dict exists $::internal $key]} {
    return 0.0
  }
  set sides [dict get $::internal $key]
  set values [dict values $sides]
  return [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2.0}]
}

# Latency of the rising clock at a pin, in ps by clock and corner
# We take the midpoint of the early and late arrival, which removes the OCV derate
# and leaves the tree's own spread.
proc latency {pin} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> corner clock mark]} continue
      set edge [expr {$mark eq "^" ? "rise" : "fall"}]
      set time [expr {([$path arrival] - [[sta::find_clock $clock] time $edge]) * 1e12}]
      if {[dict exists $found $clock $corner $side]} {
        set time [tcl::mathfunc::$side $time [dict get $found $clock $corner $side]]
      }
      dict set found $clock $corner $side $time
    }
    $paths finish
  }
  set result {}
  dict for {clock corners} $found {
    dict for {corner sides} $corners {
      set values [dict values $sides]
      dict set result $clock $corner [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2.0}]
    }
  }
  return $result
}

# Sinks of each clock
# Clock gates sit on the tree, and the flops behind them are the sinks.
set block [ord::get_db_block]
set gates [llength [get_cells -quiet -hierarchical -filter "is_clock_gate == 1" *]]
set macro_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "is_clock == 1"] {
      lappend macro_pins $pin
    }
  }
}
set macro_pins [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $macro_pins]
set macro_pin_names [lmap pin $macro_pins {get_property $pin lib_pin_name}]
set data_pins [llength [lsearch -all $macro_pin_names clk]]
set read_pins [llength [lsearch -all $macro_pin_names rclk]]
set write_pins [llength [lsearch -all $macro_pin_names wclk]]

set corners $::env(CORNERS)
set missing {}
foreach clock {core_clk ring_clk} {
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
    set times [latency $pin]
    foreach corner $corners {
      if {[dict exists $times $clock $corner]} {
        lappend flop_latency($clock,$corner) [dict get $times $clock $corner]
        lappend sink_latency($clock,$corner) [list [dict get $times $clock $corner] [get_full_name $pin]]
      } else {
        lappend missing "[get_full_name $pin] at $corner"
      }
    }
  }
}
foreach pin $macro_pins {
  set cell [get_property [$pin instance] ref_name]
  set times [latency $pin]
  foreach corner $corners {
    if {[dict exists $times core_clk $corner]} {
      set time [expr {[dict get $times core_clk $corner] + [internal_latency $cell [get_property $pin lib_pin_name]]}]
      set macro_latency([get_full_name $pin],$corner) $time
      lappend sink_latency(core_clk,$corner) [list $time [get_full_name $pin]]
    } else {
      lappend missing "[get_full_name $pin] at $corner"
    }
  }
}
# Registers that no clock reaches, such as those behind a clock gate whose own clock pin is open
set clocked [dict create]
foreach clock {core_clk ring_clk} {
  foreach pin [all_registers -clock $clock -clock_pins] {
    dict set clocked [get_full_name $pin] 1
  }
}
foreach pin [all_registers -clock_pins] {
  if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
  if {![dict exists $clocked [get_full_name $pin]]} {
    lappend missing "[get_full_name $pin] unclocked"
  }
}
set flops [expr {[info exists flop_latency(core_clk,slow)] ? [llength $flop_latency(core_clk,slow)] : 0}]
set ring_flops [expr {[info exists flop_latency(ring_clk,slow)] ? [llength $flop_latency(ring_clk,slow)] : 0}]
verdict [expr {$data_pins == 16 && $read_pins == 8 && $write_pins == 8 && $flops > 0 && $ring_flops > 0 && [llength $missing] == 0}] sinks \
  "core_clk reaches $flops flops, $gates clock gates and $data_pins clk, $read_pins rclk and $write_pins wclk macro pins,\
ring_clk $ring_flops flops, [llength $missing] sinks without a propagated clock [lrange $missing 0 3]"

# Skew over flops and macro clock pins
set skew_limit 80.0
foreach clock {core_clk ring_clk} {
  foreach corner $corners {
    if {![info exists sink_latency($clock,$corner)]} {
      verdict 0 skew_${clock}_$corner "no sink has a propagated $clock at $corner"
      continue
    }
    set sorted [lsort -real -index 0 $sink_latency($clock,$corner)]
    lassign [lindex $sorted 0] early early_pin
    lassign [lindex $sorted end] late late_pin
    set skew($clock,$corner) [expr {$late - $early}]
    set insertion($clock,$corner) $late
    set mean($clock,$corner) [expr {[tcl::mathop::+ {*}$flop_latency($clock,$corner)] / [llength $flop_latency($clock,$corner)]}]
    verdict [expr {$skew($clock,$corner) <= $skew_limit}] skew_${clock}_$corner \
      [format "%.1f ps over %d sinks, %.1f ps at %s to %.1f ps at %s, limit %.0f ps" \
        $skew($clock,$corner) [llength $sorted] $early $early_pin $late $late_pin $skew_limit]
  }
}

# Insertion delay at the slow corner
set insertion_limit 350.0
set ok 1
set figures {}
foreach clock {core_clk ring_clk} {
  if {[info exists insertion($clock,slow)]} {
    set ok [expr {$ok && $insertion($clock,slow) <= $insertion_limit}]
    lappend figures [format "%s %.1f ps" $clock $insertion($clock,slow)]
  } else {
    set ok 0
    lappend figures "$clock not measured"
  }
}
verdict $ok insertion_delay "[join $figures {, }] at slow, limit [format %.0f $insertion_limit] ps"

# Cell area by kind
# Fill, decap and tap cells hold no logic and count in neither share.
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set hold_area 0.0
set hold_count 0
set macro_hold_count 0
set eco_hold_count 0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  switch [$master getType] {
    CORE_SPACER continue
    CORE_WELLTAP {
      set tap_area [expr {$tap_area + $area}]
      continue
    }
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }

  # Hold repair names its buffers hold1, hold2 and so on
  set leaf [lindex [split [$inst getName] /] end]
  if {[regexp {^hold[0-9]+$} $leaf]} {
    incr hold_count
    set hold_area [expr {$hold_area + $area}]
  } elseif {[string match macro_hold_* $leaf]} {
    incr macro_hold_count
    set hold_area [expr {$hold_area + $area}]
  } elseif {[string match eco_hold_* $leaf]} {
    # The delay cells of the ECO with new cells (eco_route.tcl)
    incr eco_hold_count
    set hold_area [expr {$hold_area + $area}]
  }
}

# Hold buffers
set hold_share [expr {100.0 * $hold_area / $cell_area}]
verdict [expr {$hold_share < 10.0}] hold_buffers \
  [format "%.2f%% of cell area, %.1f um2 in %d repair buffers, %d macro input delay cells and %d ECO delay cells of %.1f um2, limit under 10%%" \
    $hold_share $hold_area $hold_count $macro_hold_count $eco_hold_count $cell_area]

# Threshold voltages
set slvt_share [expr {100.0 * $slvt / $cells}]
verdict [expr {$slvt_share <= 25.0}] slvt [format "%.1f%% of %d cells (%d SLVT), limit 25%%" $slvt_share $cells $slvt]

# Utilization and outline
# The outline was drawn for 54% after synthesis and scan, and the tree and repair only add
# cells, so a lower figure means the outline does not belong to this netlist.
set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / ($core_width * $core_height)}]
verdict [expr {$utilization >= $::env(FLOORPLAN_UTILIZATION) && $utilization < 100.0}] utilization \
  [format "%.1f%% of a %.1f x %.1f um core (cells %.0f um2, taps %.0f um2, macros %.0f um2), at least %s%%" \
    $utilization $core_width $core_height $cell_area $tap_area $macro_area $::env(FLOORPLAN_UTILIZATION)]
set aspect [expr {$core_height / $core_width}]
verdict [expr {abs($aspect - $::env(FLOORPLAN_ASPECT_RATIO)) < 0.01}] outline \
  [format "die %.1f x %.1f um, core height over width %.3f" $die_width $die_height $aspect]

# Clock report for integration
if {[info exists ::env(CLOCK_REPORT)]} {
  set report $::env(CLOCK_REPORT)
} else {
  set report $::env(REPORTS_DIR)/clock_[file rootname [file tail $database]].rpt
}
set channel [open $report w]
puts $channel "l2_slice clock report, [file tail $database]"
puts $channel "Database: $database"
puts $channel ""
puts $channel "Clocks are propagated on parasitics $parasitics. A latency is the midpoint of the early and"
puts $channel "late arrival of the rising edge, source to pin, in ps. A macro pin adds its Liberty clock-tree"
puts $channel "latency, which the fakeram views leave at zero. The macro views are typical only, so their"
puts $channel "figures are estimates at both corners. The slow corner is SS and the fast one FF."
puts $channel "The latest sink (max) is the insertion delay, and skew is max less min over flops and macro pins."
puts $channel ""
puts $channel [format "%-10s %-6s %6s %9s %9s %9s %9s %10s" clock corner sinks mean_flop min max skew flop_skew]
foreach clock {core_clk ring_clk} {
  foreach corner $corners {
    if {![info exists skew($clock,$corner)]} continue
    set sorted [lsort -real -index 0 $sink_latency($clock,$corner)]
    set flop_sorted [lsort -real $flop_latency($clock,$corner)]
    puts $channel [format "%-10s %-6s %6d %9.1f %9.1f %9.1f %9.1f %10.1f" $clock $corner [llength $sorted] $mean($clock,$corner) \
      [lindex $sorted 0 0] [lindex $sorted end 0] $skew($clock,$corner) [expr {[lindex $flop_sorted end] - [lindex $flop_sorted 0]}]]
  }
}
puts $channel ""
puts $channel "Insertion delay at slow: [join $figures {, }]"
puts $channel ""
set header [list pin cell]
foreach corner $corners {
  lappend header latency_$corner offset_$corner
}
puts $channel [format "%-64s %-20s [join [lrepeat [llength $corners] {%10s %10s}]]" {*}$header]
foreach pin $macro_pins {
  set name [get_full_name $pin]
  set row [list $name [get_property [$pin instance] ref_name]]
  foreach corner $corners {
    if {[info exists macro_latency($name,$corner)] && [info exists mean(core_clk,$corner)]} {
      lappend row [format %.1f $macro_latency($name,$corner)] [format %+.1f [expr {$macro_latency($name,$corner) - $mean(core_clk,$corner)}]]
    } else {
      lappend row none none
    }
  }
  puts $channel [format "%-64s %-20s [join [lrepeat [llength $corners] {%10s %10s}]]" {*}$row]
}
puts $channel ""
puts $channel [format "Hold buffers: %d repair buffers, %d macro input delay cells and %d ECO delay cells, %.1f of %.1f um2 of cells (%.2f%%)" \
  $hold_count $macro_hold_count $eco_hold_count $hold_area $cell_area $hold_share]
puts $channel [format "Hold buffers by count: %d of %d cells (%.1f%%)" \
  [expr {$hold_count + $macro_hold_count}] $cells [expr {100.0 * ($hold_count + $macro_hold_count) / $cells}]]
close $channel
puts "Clock report in $report"

puts "$passed passed, $failed failed"
if {$failed} {
  exit 1
}
