# Clock tree setup

# The tree is routed on M5 and above, so its wires are estimated there
set_wire_rc -clock -layer M5

# The tree builder would give the SRAMs a macro tree of their own, clocked apart from the
# flops. Their clock pins leave the net here and join the register tree in post_cts.tcl.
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
