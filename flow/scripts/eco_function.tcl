# =============================================================================
# eco_function.tcl : functional patch placed and routed on the final layout
# =============================================================================

read_db $::env(ECO_BASE_DB)
set block [ord::get_db_block]
set db [ord::get_db]

# -----------------------------------------------------------------------------
# Patch list
# -----------------------------------------------------------------------------

set cells {}
set connections {}
set rewires {}
set removals {}
set list [open $::env(ECO_PATCH)]
foreach line [split [read $list] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} { continue }
  switch -- [lindex $line 0] {
    cell    { lappend cells [lrange $line 1 end] }
    connect { lappend connections [lrange $line 1 end] }
    rewire  { lappend rewires [lrange $line 1 end] }
    remove  { lappend removals [lindex $line 1] }
    default { error "eco: unread patch line '$line'" }
  }
}
close $list

# Places before the edit, to show afterwards that no placed cell moved
set before {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
    dict set before [$inst getName] [$inst getLocation]
  }
}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental

# -----------------------------------------------------------------------------
# Netlist edit
# -----------------------------------------------------------------------------

proc net_named {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} { set net [odb::dbNet_create $block $name] }
  return $net
}

set touched {}
set added {}
foreach entry $cells {
  lassign $entry name master_name
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} { error "eco: no cell $master_name" }
  if {[$block findInst $name] ne "NULL"} { error "eco: $name exists already" }
  lappend added [odb::dbInst_create $block $master $name]
}

foreach entry $connections {
  lassign $entry name pin net_name
  set iterm [[$block findInst $name] findITerm $pin]
  if {$iterm eq "NULL"} { error "eco: no pin $name/$pin" }
  $iterm connect [net_named $net_name]
  lappend touched $net_name
}

foreach entry $rewires {
  lassign $entry name pin net_name
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "eco: no register $name" }
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} { lappend touched [$old getName] }
  $iterm disconnect
  $iterm connect [net_named $net_name]
  lappend touched $net_name
}

foreach name $removals {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "eco: no instance $name to remove" }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { lappend touched [$net getName] }
  }
  odb::dbInst_destroy $inst
}

# Nets left with no pin go; the others lose their wires and are routed again
set rerouted {}
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} { continue }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    continue
  }
  lappend rerouted $name
}
puts "eco: [llength $added] cells added, [llength $removals] removed, [llength $rewires] register inputs moved"

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

# Each new cell starts at the mean place of the placed cells on its nets. A
# cell whose nets reach only new cells waits for a later pass.
set waiting $added
while {[llength $waiting]} {
  set later {}
  foreach inst $waiting {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} { continue }
      foreach other [$net getITerms] {
        set peer [$other getInst]
        if {$peer eq $inst || ![$peer isPlaced]} { continue }
        lassign [$peer getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
    if {$count == 0} {
      lappend later $inst
      continue
    }
    $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    $inst setPlacementStatus PLACED
  }
  if {[llength $later] == [llength $waiting]} { error "eco: [llength $later] new cells reach no placed cell" }
  set waiting $later
}

# Old cells are held while the new ones go into free sites.
remove_fillers
set held {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $added $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
}
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }
check_placement

set moved 0
dict for {name location} $before {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [$inst getLocation] ne $location} { incr moved }
}
if {$moved > 0} { error "eco: $moved placed cells moved" }
filler_placement $::env(FILL_CELLS)

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

foreach name $rerouted {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $::env(REPORTS_DIR)/6_function_eco_drc.rpt -verbose 1

set violations 0
if {[file exists $::env(REPORTS_DIR)/6_function_eco_drc.rpt]} {
  set report [open $::env(REPORTS_DIR)/6_function_eco_drc.rpt]
  set violations [regexp -all -line {^violation type} [read $report]]
  close $report
}
if {$violations > 0} { error "eco: $violations router violations after the patch" }
puts "eco: [llength $rerouted] nets routed again"

write_db $::env(RESULTS_DIR)/6_1_fill.odb
