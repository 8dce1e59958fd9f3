# Macro clock pins, macro input hold and timing repair after the tree

set block [ord::get_db_block]

source [file join [file dirname [info script]] clock_orphans.tcl]
connect_orphan_clock_pins $block

# SLVT clock cells
# Every buffer and leaf gate that drives a clock net takes its SLVT twin, which is about 15%
# faster. A database placed before the SLVT abstracts joined the flow gets them here.
set clock_vt $::env(CLOCK_CELL_VT)
if { [[ord::get_db] findMaster BUFx24_ASAP7_75t_$clock_vt] == "NULL" } {
  read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_${clock_vt}_1x_220121a.lef
}
set clock_cells 0
foreach inst [$block getInsts] {
  set output [$inst getFirstOutput]
  if { $output == "NULL" || [$output getNet] == "NULL" || [[$output getNet] getSigType] != "CLOCK" } {
    continue
  }
  set master [[$inst getMaster] getName]
  if { ![regexp {^(BUF|ICG)} $master] } {
    continue
  }
  set twin [[ord::get_db] findMaster [regsub {_ASAP7_75t_[LR]$} $master _ASAP7_75t_$clock_vt]]
  if { $twin == "NULL" } {
    error "no $clock_vt twin of $master"
  }
  $inst swapMaster $twin
  incr clock_cells
}
puts "Clock cells in $clock_vt: $clock_cells"

proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return ""
}

proc centre { iterms } {
  set x 0
  set y 0
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    set x [expr { $x + ([$box xMin] + [$box xMax]) / 2 }]
    set y [expr { $y + ([$box yMin] + [$box yMax]) / 2 }]
  }
  return [list [expr { $x / [llength $iterms] }] [expr { $y / [llength $iterms] }]]
}

# Last tree level split in two
# The tree's last level reaches 5 to 17 cluster buffers a net, and on route 3 the wire to the
# farthest one took 40 to 48 ps at up to 150 ps of slew, the slowest stage of the tree. A net
# with CTS_SPLIT_LOADS loads or more is cut at the median of its wider spread, and each half
# gets a driver of the same size at its centre, both fed by the level above. 0 leaves the
# level as built. On route 4's placement, 8 took the tree's estimate from 369.6 to 362.6 ps and
# its delay buffers from 730 to 396, but the wire moved up to the level above. On route 6 the
# last-level net clknet_4_10 (12 loads over 80 by 65 um) took 56 ps of wire and 180 ps of slew
# routed, against 31 and 101 on the estimate, so route 7 splits at 8.
set split_nets 0
foreach net [$block getNets] {
  if { ![string match "clknet_*__leaf_core_clk_tree" [$net getName]] } {
    continue
  }
  set driver [net_driver $net]
  set loads [lmap iterm [$net getITerms] { if { [$iterm isInputSignal] } { set iterm } else { continue } }]
  if { $driver == "" || $::env(CTS_SPLIT_LOADS) == 0 || [llength $loads] < $::env(CTS_SPLIT_LOADS) } {
    continue
  }
  set xs [lmap iterm $loads { [[$iterm getInst] getBBox] xMin }]
  set ys [lmap iterm $loads { [[$iterm getInst] getBBox] yMin }]
  set axis [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                   >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1 }]
  set coordinates [expr { $axis == 0 ? $xs : $ys }]
  set sorted [lsort -integer -index 1 [lmap iterm $loads coordinate $coordinates { list $iterm $coordinate }]]
  set half [expr { [llength $sorted] / 2 }]
  set near [lmap pair [lrange $sorted 0 [expr { $half - 1 }]] { lindex $pair 0 }]
  set far [lmap pair [lrange $sorted $half end] { lindex $pair 0 }]

  set split [odb::dbInst_create $block [$driver getMaster] "[$driver getName]_split"]
  set split_net [odb::dbNet_create $block "[$net getName]_split"]
  $split_net setSigType CLOCK
  [$split findITerm A] connect [[$driver findITerm A] getNet]
  [$split findITerm Y] connect $split_net
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $split_net
  }
  foreach {inst iterms} [list $driver $near $split $far] {
    lassign [centre $iterms] x y
    $inst setLocation [expr { $x - [[$inst getMaster] getWidth] / 2 }] [expr { $y - [[$inst getMaster] getHeight] / 2 }]
    $inst setPlacementStatus PLACED
  }
  incr split_nets
}
puts "Last-level clock nets split: $split_nets"

# Last-level drivers on the nearest net of the level above
# The tree builder places upper levels in the channels, so a split driver in the middle of the
# core could hang on a level-3 buffer in the south strip, 162 um away (90 ps at SS on route 13's
# first tree), while another buffer of that level lay 72 um from it. Each last-level driver
# takes the net of the nearest buffer of the level above its own.
proc manhattan { a b } {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  expr { abs($ax - $bx) + abs($ay - $by) }
}
set reparented 0
foreach inst [$block getInsts] {
  if { ![regexp {^clkbuf_[0-9]+_[0-9]+__f_core_clk_tree(_split)?$} [$inst getName]] } {
    continue
  }
  set input [$inst findITerm A]
  set upper [net_driver [$input getNet]]
  if { $upper == "" || ![regexp {^(clkbuf_[0-9]+_)[0-9]+_0_core_clk_tree$} [$upper getName] -> prefix] } {
    continue
  }
  set nearest $upper
  foreach other [$block getInsts] {
    if { [regexp "^${prefix}\[0-9\]+_0_core_clk_tree\$" [$other getName]]
         && [manhattan $other $inst] < [manhattan $nearest $inst] } {
      set nearest $other
    }
  }
  if { $nearest != $upper } {
    puts "Clock driver [$inst getName] moved from [$upper getName] to [$nearest getName]"
    $input disconnect
    $input connect [[$nearest getFirstOutput] getNet]
    incr reparented
  }
}
puts "Last-level drivers moved to a nearer upper net: $reparented"

# Leaf cells of the core clock, from pre_cts.tcl
proc clock_input { inst } {
  foreach name {CLK A} {
    set iterm [$inst findITerm $name]
    if { $iterm != "NULL" } {
      return $iterm
    }
  }
  return ""
}

proc clock_root { inst } {
  for { set depth 0 } { $depth < 40 } { incr depth } {
    set input [clock_input $inst]
    if { $input == "" } {
      return ""
    }
    set net [$input getNet]
    if { $net == "NULL" } {
      return ""
    }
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

set leaf_cells [lmap leaf [$block getInsts] {
  if { ([string match "clock_leaf_*" [$leaf getName]] || [string match "ICG*" [[$leaf getMaster] getName]])
       && [clock_root $leaf] == "core_clk" } {
    set leaf
  } else {
    continue
  }
}]
set leaf_buffers [lmap leaf $leaf_cells { if { [string match "clock_leaf_*" [$leaf getName]] } { set leaf } else { continue } }]
puts "Core clock leaf cells: [llength $leaf_cells], of which buffers: [llength $leaf_buffers]"

# Macro clock leaf buffers, from pre_cts.tcl
set macro_clock_buffers [lmap inst [$block getInsts] {
  if { [string match "macro_clkbuf_*" [$inst getName]] } { set inst } else { continue }
}]
if { [llength $macro_clock_buffers] != 24 } {
  error "expected 24 macro clock leaf buffers, found [llength $macro_clock_buffers]"
}
global_connect

# Leaf balancing
# The tree builder leaves the leaf cell outputs about 140 ps apart at SS, mostly through
# the length of its last nets and one late branch. Each round, the highest clock cell
# whose leaf cells all switch more than CTS_BALANCE_WINDOW ahead of the latest leaf cell
# (as it was before balancing) gets a delay buffer at its input. A delay buffer adds less
# than the window, so no leaf cell ends later than the latest one did.
proc latest_arrival { pin } {
  set latest 0
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while { [$paths has_next] } {
    set latest [expr { max($latest, [[$paths next] arrival]) }]
  }
  $paths finish
  return $latest
}

# Clock cells above each leaf cell, nearest first
set balanced_cells [concat $leaf_cells $macro_clock_buffers]
set ancestors {}
set subtree {}
foreach leaf $balanced_cells {
  set above {}
  set cell [net_driver [[clock_input $leaf] getNet]]
  while { $cell != "" && [clock_input $cell] != "" } {
    lappend above $cell
    set cell [net_driver [[clock_input $cell] getNet]]
  }
  dict set ancestors $leaf $above
  dict lappend subtree $leaf $leaf
  foreach cell $above {
    if { ![dict exists $ancestors $cell] } {
      dict set ancestors $cell [lrange $above [expr { [lsearch -exact $above $cell] + 1 }] end]
    }
    dict lappend subtree $cell $leaf
  }
}
set depths [lmap cell [dict keys $subtree] { list $cell [llength [dict get $ancestors $cell]] }]
set cells [lmap depth [lsort -integer -index 1 $depths] { lindex $depth 0 }]

set window [expr { $::env(CTS_BALANCE_WINDOW) * 1e-12 }]
set microns [$block getDbUnitsPerMicron]
set reference ""
set delay_buffers 0
estimate_parasitics -placement
set_propagated_clock [all_clocks]
for { set round 0 } { $round < $::env(CTS_BALANCE_ROUNDS) } { incr round } {
  # Brings the timing graph up to date before its arrivals are read
  sta::worst_slack_cmd max
  set arrivals {}
  foreach leaf $balanced_cells {
    set output [get_pins -quiet "[$leaf getName]/[[[$leaf getFirstOutput] getMTerm] getName]"]
    if { $output == "" } {
      error "no timing pin for leaf cell [$leaf getName]"
    }
    dict set arrivals $leaf [latest_arrival $output]
  }
  set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
  if { $latest <= 0 } {
    error "no clock arrival at the leaf cells"
  }
  if { $reference == "" } {
    set reference $latest
  }
  set delayed {}
  foreach cell $cells {
    set cell_latest [tcl::mathfunc::max {*}[lmap leaf [dict get $subtree $cell] { dict get $arrivals $leaf }]]
    if { $cell_latest >= $reference - $window } {
      continue
    }
    set covered 0
    foreach above [dict get $ancestors $cell] {
      if { [dict exists $delayed $above] } {
        set covered 1
      }
    }
    if { !$covered } {
      dict set delayed $cell 1
    }
  }
  puts "Balancing round $round: latest leaf cell [format %.1f [expr { $latest * 1e12 }]] ps, [dict size $delayed] clock cells delayed"
  if { [dict size $delayed] == 0 } {
    break
  }
  foreach cell [dict keys $delayed] {
    set input [clock_input $cell]
    set location [lmap coordinate [$cell getLocation] { expr { double($coordinate) / $microns } }]
    insert_buffer -buffer_cell $::env(CTS_BALANCE_BUFFER) \
      -load_pins [get_pins "[$cell getName]/[[$input getMTerm] getName]"] -location $location \
      -buffer_name "clock_delay_$delay_buffers" -net_name "clock_delay_net_$delay_buffers"
    incr delay_buffers
  }
  estimate_parasitics -placement
}
puts "Clock delay buffers: $delay_buffers"

# Wide trunk wires
# The trunk and the tree's upper levels run hundreds of microns on M6 and M7, whose minimum
# width gives about 12 ohm/um, and their wires took about half of each 40 to 50 ps stage on
# route 2. They take the next width that the layers allow (0.16 um, a fifth of the resistance).
# Estimated parasitics keep the minimum width, so the gain shows only once routed and extracted.
create_ndr -name clock_trunk -width {M6 0.16 M7 0.16} -spacing {M6 0.072 M7 0.072}
set trunk_nets 0
set cleared_nets 0
foreach net [$block getNets] {
  if { [$net getSigType] != "CLOCK" } {
    continue
  }
  set driver [net_driver $net]
  if { ($driver == "" && [llength [$net getBTerms]] > 0)
       || ($driver != "" && [regexp {_trunk_[0-9]+$|^clkbuf_[0-9]} [$driver getName]]) } {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunk_nets
  } elseif { [$net getNonDefaultRule] != "NULL" } {
    # A delay buffer inserted on an upper net takes over its rule with a wire of no length, and
    # global route stopped on one such net with a negative edge usage (GRT-0228, route 7)
    $net setNonDefaultRule NULL
    incr cleared_nets
  }
}
puts "Clock nets on wide wires: $trunk_nets, rules taken off short nets: $cleared_nets"

# Timing after the tree, against port budgets that follow it
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $::env(FUNC_SDC)

# The flow leaves scan_en free so that the shift paths get their hold repair too
unset_case_analysis [get_ports scan_en]

# One delay cell at each macro input pin, in the channel beside it. The rest of hold is
# left to repair. On route 1 the cell sat at the net's driver and drove the whole wire to
# up to four macros, and 820 of 861 such cells broke the 320 ps slew limit at SS.
set hold_cell $::env(MACRO_HOLD_CELL)
set hold_cells 0
set microns [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set macro_box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || ![$iterm isInputSignal] || [$net getSigType] != "SIGNAL" } {
      continue
    }
    if { [string match "macro_clk_*" [$net getName]] } {
      continue
    }
    set pin_box [$iterm getBBox]
    set pin_x [expr { double([$pin_box xMin] + [$pin_box xMax]) / 2 / $microns }]
    set pin_y [expr { double([$pin_box yMin] + [$pin_box yMax]) / 2 / $microns }]
    if { $pin_x * $microns - [$macro_box xMin] < [$macro_box xMax] - $pin_x * $microns } {
      set cell_x [expr { double([$macro_box xMin]) / $microns - $::env(MACRO_HOLD_OFFSET) - 0.5 }]
    } else {
      set cell_x [expr { double([$macro_box xMax]) / $microns + $::env(MACRO_HOLD_OFFSET) }]
    }
    insert_buffer -buffer_cell $hold_cell \
      -load_pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] -location [list $cell_x $pin_y] \
      -buffer_name "macro_hold_$hold_cells" -net_name "macro_hold_net_$hold_cells"
    incr hold_cells
  }
}
# The cells are tied to the supplies before they are made untouchable, since a later
# global_connect leaves untouchable cells alone (861 of them had no supply on tree-2)
global_connect
set_dont_touch [get_cells macro_hold_*]
puts "Macro input delay cells: $hold_cells"

# A first pass may leave repair out while the tree and the RTL still miss by far
if { ![env_var_equals SKIP_POST_CTS_REPAIR 1] } {
  estimate_parasitics -placement
  repair_timing_helper
}
detailed_placement
check_placement -verbose
