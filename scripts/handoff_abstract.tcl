# =============================================================================
# handoff_abstract.tcl : abstract and netlists of the routed block
# =============================================================================

# Run in the router with HANDOFF_DB (routed database) and HANDOFF_OUT (view
# folder) in the environment.

set out $::env(HANDOFF_OUT)
read_db $::env(HANDOFF_DB)

# Abstract: pins, and each layer's shapes grown until they merge
write_abstract_lef $out/okavango_mb.lef

# Netlists
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set type [$master getType]
    if {$type in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* $type]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $out/okavango_mb.v
write_verilog -include_pwr_gnd $out/okavango_mb.physical.v
