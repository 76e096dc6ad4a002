# =============================================================================
# placed.tcl : timing, checks and exports of the placed layout
# =============================================================================

# laypnr's database is readable only by laypnr, so the DEF and the netlist for
# the other tools are written here, together with the checks on the layout.

set platform $::env(PLATFORM_DIR)
set out      $::env(PLACED_OUT)
file mkdir $out

read_db $::env(PLACED_DB)

# Slow corner alone, as sign-off times one corner at a time
foreach vt {R L SL} {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}VT_SS_nldm_*.lib*]] {
    if {[string match *_SRAM_* $lib]} continue
    read_liberty $lib
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_liberty $platform/lib/NLDM/fakeram_256x128.lib

read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------

puts "== check_setup"
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -no_input_delay -loops -generated_clocks

# -----------------------------------------------------------------------------
# Timing at SS
# -----------------------------------------------------------------------------

puts "== setup paths"
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $out/setup_paths.rpt
report_checks -path_delay max -group_path_count 5 -format end > $out/setup_ends.rpt
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -format end > $out/setup_worst.rpt

# Failing ends by unit, for the RTL's owners
proc unit_of {name} {
  regsub {[.].*$} [regsub {\$_.*$} $name {}] {} unit
  return $unit
}
set failing [find_timing_paths -path_delay max -group_path_count 200000 -endpoint_path_count 1 -slack_max 0]
set units {}
foreach path $failing {
  set from [unit_of [get_full_name [get_property $path startpoint]]]
  set to   [unit_of [get_full_name [get_property $path endpoint]]]
  set slack [get_property $path slack]
  set key "$from -> $to"
  if {![dict exists $units $key]} { dict set units $key [list 0 0.0 1e30] }
  lassign [dict get $units $key] count total worst
  dict set units $key [list [incr count] [expr {$total + $slack}] [expr {min($worst, $slack)}]]
}
set report [open $out/setup_units.rpt w]
puts $report [format "%-44s %8s %10s %12s" "start unit -> end unit" ends "worst ps" "total ps"]
foreach {key value} [lsort -real -stride 2 -index {1 2} $units] {
  lassign $value count total worst
  puts $report [format "%-44s %8d %10.1f %12.1f" $key $count $worst $total]
}
close $report

set setup_wns [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set clock_wns {}
foreach clock {core_clk rx_clk hclk} {
  set worst 1e30
  foreach path [find_timing_paths -path_delay max -group_path_count 1 -to [get_clocks $clock]] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  lappend clock_wns "$clock [format %.1f $worst]"
}

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
set core  [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set illegal 0
foreach inst $macros {
  set name [$inst getName]
  set box  [$inst getBBox]
  if {![$inst isPlaced]} {
    puts "illegal macro: $name is not placed"
    incr illegal
    continue
  }
  if {[$inst getOrient] ni {R0 MY MX R180}} {
    puts "illegal macro: $name has orientation [$inst getOrient]"
    incr illegal
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "illegal macro: $name lies outside the core"
    incr illegal
  }
  foreach other $macros {
    if {[$other getName] <= $name || ![$other isPlaced]} continue
    set them [$other getBBox]
    if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
      puts "illegal macro: $name overlaps [$other getName]"
      incr illegal
    }
  }
}

# -----------------------------------------------------------------------------
# Supplies
# -----------------------------------------------------------------------------

set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} {
      if {$open_supplies < 20} { puts "unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]" }
      incr open_supplies
    }
  }
}
foreach net {VDD VSS} {
  set found [$block findNet $net]
  if {$found eq "NULL" || ![$found isSpecial] || [llength [$found getSWires]] == 0} {
    puts "unconnected supply: $net has no grid"
    incr open_supplies
  }
}

# -----------------------------------------------------------------------------
# Exports
# -----------------------------------------------------------------------------

write_def $out/okavango_mb.def
write_verilog $out/okavango_mb.v

set cells 0
set dbu [$block getDbUnitsPerMicron]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  incr cells
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

puts "== summary"
puts [format "setup WNS at SS:  %.1f ps" $setup_wns]
puts [format "setup TNS at SS:  %.1f ps" $setup_tns]
puts "worst slack by capture clock (ps): [join $clock_wns {, }]"
puts "standard cells:   $cells ([format %.0f $area] um2), macros: [llength $macros]"
puts "macro faults:     $illegal"
puts "supply faults:    $open_supplies"
