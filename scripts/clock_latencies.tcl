# =============================================================================
# clock_latencies.tcl : clock arrival at every sink, one corner
# =============================================================================

# Run in openroad by clock_schedule.py, which gives the layout, constraints and
# corner in SCHEDULE_* variables. Writes one line a clock sink: clock, pin,
# kind (register or macro), port register (1 or 0) and latency in ps.

set platform $::env(PLATFORM_DIR)
set corner   $::env(SCHEDULE_CORNER)

# Views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeregfile_128x64 fakeram_256x128} {
  read_lef $platform/lef/$macro.lef
}
foreach vt {RVT LVT SLVT} {
  foreach group {AO_%_211120.lib.gz INVBUF_%_220122.lib.gz OA_%_211120.lib.gz SIMPLE_%_211120.lib.gz SEQ_%_220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[string map [list % ${vt}_${corner}_nldm] $group]
  }
}
foreach macro {fakeregfile_128x64 fakeram_256x128} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_def $::env(SCHEDULE_DEF)

# Functional constraints and parasitics
set ::constraint_mode func
read_sdc $::env(SCHEDULE_SDC)
if {[info exists ::env(SCHEDULE_SPEF)] && $::env(SCHEDULE_SPEF) ne ""} {
  read_spef $::env(SCHEDULE_SPEF)
} else {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
}
set_propagated_clock [all_clocks]

# Latencies are taken as the tree delivers them, without the derates.
unset_timing_derate

# Port registers by interface
proc port_registers {patterns} {
  set cells {}
  set inputs  [get_ports -quiet $patterns -filter "direction == input"]
  set outputs [get_ports -quiet $patterns -filter "direction == output"]
  if {[llength $inputs]} {
    foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
      if {[get_cells -quiet -of_objects $pin] ne ""} { lappend cells [get_full_name [get_cells -of_objects $pin]] }
    }
  }
  if {[llength $outputs]} {
    foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
      if {[get_cells -quiet -of_objects $pin] ne ""} { lappend cells [get_full_name [get_cells -of_objects $pin]] }
    }
  }
  return [lsort -unique $cells]
}

set interfaces {
  core_clk {tx_*}
  rx_clk   {rx0_* rx1_* rx2_* rx3_*}
  hclk     {ahb_* hresetn}
}

# Macro clock pins, which the timer also lists among the register clock pins
set macro_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {[get_property $pin is_clock]} { lappend macro_pins $pin }
  }
}

# Sinks, renamed into place only once every clock is written, so that a run
# that stops part way leaves no table behind
set out [open $::env(SCHEDULE_OUT).part w]
puts $out "clock\tpin\tkind\tport\tlatency_ps"
foreach clock [all_clocks] {
  set name [get_name $clock]
  set port_cells {}
  if {[dict exists $interfaces $name]} {
    foreach cell [port_registers [dict get $interfaces $name]] { dict set port_cells $cell 1 }
  }
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    if {[lsearch -exact $macro_pins $pin] >= 0} { continue }
    set cell [get_full_name [get_cells -of_objects $pin]]
    set port [dict exists $port_cells $cell]
    puts $out [format "%s\t%s\tregister\t%d\t%.2f" $name [get_full_name $pin] $port [get_property $pin arrival_max_rise]]
  }
  foreach pin $macro_pins {
    if {[lsearch -exact [lmap c [get_property $pin clocks] {get_name $c}] $name] < 0} { continue }
    puts $out [format "%s\t%s\tmacro\t0\t%.2f" $name [get_full_name $pin] [get_property $pin arrival_max_rise]]
  }
}
close $out
file rename -force $::env(SCHEDULE_OUT).part $::env(SCHEDULE_OUT)
