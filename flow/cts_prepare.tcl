# Before the tree

source $::env(FLOW_DIR)/placement_rules.tcl
source $::env(FLOW_DIR)/plan.tcl
source $::env(FLOW_DIR)/objects.tcl
source $::env(FLOW_DIR)/sram_buffers.tcl

sram_pin_buffers

# The tree builder gives macro sinks a tree of their own and clocks them well ahead of the
# registers. The SRAM clock pins are therefore taken off the root net here and hung on
# register leaves once the tree is built (flow/cts.tcl).
set ::sram_clock_pins {}
dict for {label inst} [sram_instances] {
  set iterm [$inst findITerm clk0]
  lappend ::sram_clock_pins $iterm
  $iterm disconnect
}
puts "clock tree: [llength $::sram_clock_pins] SRAM clock pins held back"

# Root buffer at the clock pin
# The port's net ran from the south edge to the tree's first buffer near the block's middle,
# about a millimetre on one driver, and its slew at ss reached 1.5 ns. A strong buffer beside
# the pin drives that wire instead, and the tree is built below it.
set block [ord::get_db_block]
set port_clock [port_net clk_core]
set tree_clock [odb::dbNet_create $block clk_core_root]
$tree_clock setSigType CLOCK
foreach iterm [$port_clock getITerms] {
  $iterm disconnect
  $iterm connect $tree_clock
}
set root_buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16] clock_root_buffer]
[$root_buffer findITerm A] connect $port_clock
[$root_buffer findITerm X] connect $tree_clock
set pin_box [[lindex [[find_port clk_core] getBPins] 0] getBBox]
lassign [core_box] core_left core_bottom
$root_buffer setLocation [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [dbu [expr {$core_bottom + 2.72}]]
$root_buffer setPlacementStatus PLACED
global_connect
detailed_placement
puts "clock tree: clock_root_buffer at the clk_core pin"
