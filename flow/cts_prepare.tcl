# Before the tree

source $::env(FLOW_DIR)/padding.tcl
source $::env(FLOW_DIR)/plan.tcl
source $::env(FLOW_DIR)/objects.tcl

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
