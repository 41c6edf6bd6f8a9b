# Clock tree preparation

# Take the memories' clock pins off the clock before the tree is built. The
# tree builder would put them on a macro tree of their own, clocked well
# before the registers, which costs hold buffers on every memory input.
# cts_post.tcl hangs them on the register tree.
set ::memory_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match "fake*" [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[[$iterm getMTerm] getName] in {clk rclk wclk} && $net ne "NULL"} {
      lappend ::memory_clock_pins $iterm $net
      $iterm disconnect
    }
  }
}
puts "cts: [expr {[llength $::memory_clock_pins] / 2}] memory clock pins taken off the clock"
