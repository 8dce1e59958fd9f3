# Clock nets route on the top two layers, above the leaf-level signal congestion
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_wire_rc -clock -layer $::env(CLOCK_MIN_ROUTING_LAYER)

# Route 1 left M2 at 23% and M3 at 31% of global capacity, yet 30,000 of the first detailed
# pass's 49,000 violations were M2 pin access. Less global wiring there leaves M2 and M3 to
# the cell pins.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4

# The repair after global routing stops at a hold margin of zero. With 5 ps it spent hundreds of
# buffers, one an iteration, on endpoints that it could not move (route 2: 900 on
# data_bank[0] rsp_data[63]/SI; route 3: tag_pipe.cmd_opcode[1]/D stuck at +2.5 ps). The ECO
# repairs hold with its margin on extracted parasitics.
set ::env(HOLD_SLACK_MARGIN) 0

# Slew and capacitance are repaired on the global routes' estimates, and detailed routing makes
# some nets longer: route 2 was left with 37 pins over the 320 ps limit at SS (worst an OR3x1 on
# 19.5 fF in data_bank[0]). The repair after global routing keeps a fifth in hand.
set ::env(SLEW_MARGIN) 20
set ::env(CAP_MARGIN) 20

# The func constraints hold the scan enable at 0, and the repair leaves a constant net alone, so
# after global routing nothing repaired its wires to the leaf gate copies: 68 of the 115 pins of
# route 3 over the 320 ps limit at SS were SE pins of leaf gates. The repair of slew and capacitance after global
# routing sees the scan enable live; timing repair sees it held again.
if { [info commands ::flow_repair_design_helper] == "" } {
  rename ::repair_design_helper ::flow_repair_design_helper
  proc ::repair_design_helper { } {
    unset_case_analysis [get_ports scan_en]
    ::flow_repair_design_helper
    set_case_analysis 0 [get_ports scan_en]
  }
}
