# Synthesis of one level

set level [lindex $argv 0]
set extra_libs [lrange $argv 1 end]
set out build/$level/synth
set work $out.new.[pid]
file mkdir $work
puts "synth: $level into $out"

# Find the RTL files in the level's design description, or fall back to the
# package and the level's own file, with rtl/ searched for the rest. A level
# built from patched sources names its own description in SYNTH_DESIGN.
set design designs/$level.json
if {[info exists env(SYNTH_DESIGN)] && $env(SYNTH_DESIGN) ne ""} {
  set design $env(SYNTH_DESIGN)
  if {![file exists $design]} {
    error "synth: no design description $design"
  }
}
set files {}
if {[file exists $design]} {
  set channel [open $design]
  set text [read $channel]
  close $channel
  regsub -all {"bench"\s*:\s*\{[^{}]*\}} $text {} text
  if {[regexp {"files"\s*:\s*\[([^\]]*)\]} $text -> list]} {
    foreach {-> name} [regexp -all -inline {"([^"]+)"} $list] {
      lappend files $name
    }
  }
}
if {[llength $files] == 0} {
  set files [list rtl/veq_pkg.sv rtl/$level.sv]
  puts "synth: no file list in $design, reading $files and searching rtl/"
} else {
  puts "synth: [llength $files] files from $design"
}

# Read the slow corner, flops and clock cells from RVT
set nldm $env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT} {
  read_liberty $nldm/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $nldm/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $nldm/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $nldm/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $nldm/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}

# Read the macros last
read_liberty $nldm/fakeram7_64x256.lib
read_liberty $nldm/fakeregfile_32x46.lib
read_liberty macros/rx_adc/rx_adc_ss.lib
foreach lib $extra_libs {
  read_liberty $lib
}

# Bar the slow fractional sizes and the flop that has no scan twin
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*}

# Keep the partitions and the ADC as boxes at the top
set boxes {}
if {$level eq "veq_top"} {
  set boxes {veq_slice veq_adapt rx_adc}
}
set box_options {}
foreach box $boxes {
  lappend box_options -blackbox $box
}
read_rtl -top $level -library_dir rtl {*}$box_options $files

# Keep every register of the RTL under its own name and polarity, so the
# netlist can be followed register by register
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set_thread_count 4

# Constraints of the functional mode
read_sdc -read_dir /opt/signoff constraints/${level}_func.sdc

# Build, with the inner stages for the equivalence check
synthesize -stages $work/stages

# Reports
report_results
report_results > $work/results.rpt
report_estimate -path_count 10 > $work/estimate.rpt
report_cell_usage > $work/cells.rpt
write_register_record $work/registers.tsv

write_netlist $work/$level.v

# Rename the new folder into place, and delete the old one only after that,
# so that no reader meets a half-written netlist
if {[file exists $out]} {
  file rename $out $out.old.[pid]
}
file rename $work $out
file delete -force $out.old.[pid]
puts "synth: wrote $out/$level.v"
