# =============================================================================
# synth.tcl : gatesyn synthesis of okavango_mb at the slow corner
# =============================================================================

proc setting {name args} {
  if {[info exists ::env($name)] && [string trim $::env($name)] ne ""} { return [string trim $::env($name)] }
  if {![llength $args]} { error "synth.tcl: $name is not set" }
  return [lindex $args 0]
}

set top      [setting SYNTH_TOP okavango_mb]
set platform [setting PLATFORM_DIR]
set out      [setting SYNTH_OUT]
file mkdir $out $out/reports

set_thread_count [setting SYNTH_THREADS 8]

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------

# The first file sets the units (ps, fF), so the macros, in ns and pF, come last.
set libs {}
foreach vt [setting SYNTH_VTS "RVT LVT SLVT"] {
  set tag [string map {VT ""} $vt]
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    lappend libs {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${tag}VT_SS_nldm_*.lib*]
  }
}
foreach macro {fakeregfile_128x64 fakeram_256x128} {
  lappend libs $platform/lib/NLDM/$macro.lib
}
read_liberty {*}$libs

# DFFHQx4 has no scan twin, and scan flops come in after the floorplan.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4*}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt [setting SYNTH_VTS "RVT LVT SLVT"] {
  set tag [string map {VT ""} $vt]
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef $platform/lef/fakeram_256x128.lef
flow_source $platform/setRC.tcl

set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

set sources {}
set list [open [setting SYNTH_SOURCES]]
foreach line [split [read $list] \n] {
  set line [string trim $line]
  if {$line ne "" && [string index $line 0] ne "#"} { lappend sources $line }
}
close $list

set options {}
foreach assignment [setting SYNTH_PARAMETERS {}] {
  lappend options -parameter $assignment
}
read_rtl -top $top -ignore_assertions {*}$options {*}$sources

# Registers keep their RTL names and are neither joined nor dropped when
# constant, so that the sign-off register comparison can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_flatten_separator .
set_clock_gating -off

# Unit borders are kept only for a count of cells by unit.
foreach module [setting SYNTH_KEEP_UNITS {}] {
  set_keep_hierarchy $module
}

read_sdc -read_dir /opt/signoff [setting SYNTH_SDC]

# The clock gates are instantiated in the RTL; an always-enabled one would
# otherwise be removed.
set gates [get_cells -hierarchical -filter "ref_name == ICGx1_ASAP7_75t_R" *]
if {[llength $gates]} { set_dont_touch $gates }
puts "synth.tcl: [llength $gates] clock gates kept"

# -----------------------------------------------------------------------------
# Build and write
# -----------------------------------------------------------------------------

# A small change is built like the run whose choices are given, so that its
# netlist differs from that run's only where the text does.
set like {}
if {[setting SYNTH_LIKE {}] ne ""} { set like [list -like [setting SYNTH_LIKE]] }
synthesize -effort [setting SYNTH_EFFORT high] -stages $out/stages {*}$like
report_choices > $out/choices.txt

report_results
report_cell_usage > $out/reports/cell_usage.txt
report_estimate > $out/reports/estimate.txt
report_checks -path_count 20 > $out/reports/checks.txt
write_register_record -flat $out/registers.tsv
write_netlist -flat $out/$top.v
