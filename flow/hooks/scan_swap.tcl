# Scan flop swap

# The platform bars the scan flops from synthesis, so each flop is replaced
# here by its scan twin of the same drive and threshold. SDFH and SDFL have
# only QN, like DFFHQN and DFFLQN, so every register keeps its polarity.
set block [ord::get_db_block]
set db [ord::get_db]
set swapped 0
set kept {}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {![regexp {^DFF([HL])QN(x[0-9]+)(_ASAP7_75t_[A-Z]+)$} $name -> edge drive flavor]} {
    continue
  }
  set scan [$db findMaster "SDF${edge}${drive}${flavor}"]
  if {$scan eq "NULL"} {
    lappend kept $name
    continue
  }

  # Swap by a new instance of the same name, since the pin counts differ
  set old_name [$inst getName]
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend pins [[$iterm getMTerm] getName] $net
    }
  }
  $inst rename "${old_name}__dff"
  set flop [odb::dbInst_create $block $scan $old_name]
  foreach {pin net} $pins {
    [$flop findITerm $pin] connect $net
  }
  odb::dbInst_destroy $inst
  incr swapped
}

if {[llength $kept]} {
  error "scan: no scan twin for [lsort -unique $kept]"
}
puts "scan: swapped $swapped flops for scan flops"
