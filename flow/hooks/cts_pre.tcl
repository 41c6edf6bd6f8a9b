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

# Lift the strips' fences while the tree is built and legalized. The
# legalizer keeps cells of no group out of a fence, so the tree's buffers
# for the gather registers were pushed into the middle channel, 60 um north
# of their registers. cts_post.tcl puts the fences back, with the buffers
# that stand inside them.
set ::fences {}
foreach group [[ord::get_db_block] getGroups] {
  set region [$group getRegion]
  if {$region eq "NULL"} {
    continue
  }
  set boxes [lmap box [$region getBoundaries] {list [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
  set members [lmap inst [$group getInsts] {$inst getName}]
  lappend ::fences [list [$group getName] [$region getName] $boxes $members]
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}
puts "cts: [llength $::fences] fences lifted for the tree"
