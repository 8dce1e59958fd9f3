# A database after the tree with the data macro nearest the clock pin clocked from it
# over one unbuffered wire, past the tree, and one leaf clock gate cut off

if {[info exists ::env(CHECK_DB)]} {
  read_db $::env(CHECK_DB)
} else {
  read_db $::env(RESULTS_DIR)/4_cts.odb
}
set block [ord::get_db_block]
set port [$block findBTerm core_clk]

set pin_box [[lindex [$port getBPins] 0] getBBox]
set nearest ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_256x256"} {
    set box [[$inst findITerm clk] getBBox]
    set distance [expr {abs([$box xMin] - [$pin_box xMin]) + abs([$box yMin] - [$pin_box yMin])}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $inst
      set best $distance
    }
  }
}

# Driver at the clock pin
# It loads the root net with one input only, so the rest of the tree keeps its timing.
set driver [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] bypass_driver]
set wire [odb::dbNet_create $block bypass]
$wire setSigType CLOCK
[$driver findITerm A] connect [$port getNet]
[$driver findITerm Y] connect $wire
$driver setLocation [[$block getCoreArea] xMin] [$pin_box yMin]
$driver setPlacementStatus PLACED

set pin [$nearest findITerm clk]
$pin disconnect
$pin connect $wire
puts "[$nearest getName]/clk moved to net bypass"

# One leaf clock gate left without its clock, which stops the registers behind it
foreach inst [$block getInsts] {
  if {[string match "ICG*" [[$inst getMaster] getName]] && [string match "*_leaf_*" [$inst getName]]} {
    [$inst findITerm CLK] disconnect
    puts "[$inst getName]/CLK disconnected"
    break
  }
}

file mkdir [file dirname $::env(BROKEN_DB)]
write_db $::env(BROKEN_DB)
