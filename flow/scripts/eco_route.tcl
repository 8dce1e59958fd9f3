# Hold ECO with new cells on the routed database
#
# The threshold-voltage ECO (eco_vt.tcl) can only slow cells that a hold path already has. On route 7
# it left 117 endpoints under its 5 ps margin at FF with no cell left to slow, and sign-off found 26
# of them under zero. This stage reads the ECO database and its extraction, puts one delay cell in
# front of each such endpoint whose setup can spare it, legalizes only the new cells, routes the
# changed nets incrementally (global, then detailed), fills again, and writes 6_1_fill.odb of its
# own variant, whose final report and GDS the flow makes as usual.
#
# Not yet complete: on route 7's ECO database the 117 cells were legalized with every other cell
# locked, and the detailed route stopped 9 minutes into its first pass (36.8 GB) with DRT-1231 on
# an untouched pin (data_bank[2] result_sector[75]/SE, no access point). Its nets' wires are to be
# destroyed and routed again as well, which this script does not do yet (runs/route-7.rst).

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
set delay_cell $::env(ECO_HOLD_CELL)
# A delay cell costs its SS delay at setup; an endpoint takes one only with this much setup slack
set setup_spare $::env(ECO_HOLD_SETUP_SPARE)

proc report_slack { label } {
  puts "ECO route slack $label"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
}
report_slack before

# Hold endpoints under the margin at any corner, each once
set ends [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 5000 \
            -endpoint_path_count 1 -sort_by_slack]
set pins [dict create]
foreach path_end $ends {
  set pin [get_property $path_end endpoint]
  dict set pins [get_full_name $pin] $pin
}
puts "ECO route: [dict size $pins] hold endpoints under $hold_margin ps"

remove_fillers
global_route -start_incremental

set microns [$block getDbUnitsPerMicron]
set inserted {}
set changed_nets {}
set skipped 0
dict for {name pin} $pins {
  set setup_slack [get_property $pin slack_max]
  if { $setup_slack == "" || $setup_slack < $setup_spare } {
    incr skipped
    continue
  }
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
  set index [llength $inserted]
  lappend changed_nets [$iterm getNet]
  insert_buffer -buffer_cell $delay_cell -load_pins $pin -location $location \
    -buffer_name "eco_hold_$index" -net_name "eco_hold_net_$index"
  # The new cell takes its module's prefix and a number: it is the driver of the pin's new net
  set cell ""
  foreach other [[$iterm getNet] getITerms] {
    if { [$other isOutputSignal] } {
      set cell [$other getInst]
    }
  }
  if { $cell == "" || [[$cell getMaster] getName] != $delay_cell } {
    error "ECO route: no delay cell in front of $name"
  }
  lappend inserted $cell
}
set new_cells [dict create]
foreach cell $inserted {
  dict set new_cells [$cell getName] 1
}
puts "ECO route: [llength $inserted] delay cells inserted, $skipped endpoints without setup to spare"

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

# The nets that lost an endpoint to a delay cell are routed again from scratch
foreach net [lsort -unique $changed_nets] {
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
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
puts $channel "# delay cells added by eco_route.tcl, one per hold endpoint"
foreach inst $inserted {
  set name [$inst getName]
  set net [[$inst getFirstOutput] getNet]
  set loads [lmap iterm [$net getITerms] { if { [$iterm isInputSignal] } { list [[$iterm getInst] getName]/[[$iterm getMTerm] getName] } else { continue } }]
  puts $channel "$name [[$inst getMaster] getName] $loads"
}
close $channel
