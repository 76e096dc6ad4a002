# =============================================================================
# pdn.tcl : supply grid from rails to M9 with macro grids
# =============================================================================

# Strap pitch from the static drop budget
#   Budget 3 % of the supply per rail. Feed points stand where the chip grid's
#   bumps would, 50 um apart on each rail, one point per bump.
#   M8 and M9 spread each bump's current as a sheet of Rs = 0.4 ohm/sq times
#   pitch over width. Around a feed point of radius r in a cell of radius
#   R = 50 um / sqrt(pi) = 28 um the drop is Rs J R^2 / 2 (ln(R/r) - 1/2).
#   The first grid (1.6 um straps every 8 um, M7 every 10.8 um) was sized for
#   about 50 mW and measured 3.3 % at sign-off's workload of 103 mW, where the
#   macros' views give 5.3 mW for each register file; the drop peaked at the
#   west FIFO columns. The straps are now 1.8 um every 5.6 um (1.24 ohm/sq,
#   0.62 of the first sheet) and M7 stands every 5.4 um, which measured 1.9 %.
#   1.8 um stays below the width at which a via needs two cuts, and M8 and M9
#   strap pairs need 1.0 um of spacing at that width.

# Supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDDPE$}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDDCE$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSSE$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}

# Rails and the kit's M5 and M6 straps
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513

# Upper straps
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch 5.4  -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.800 -spacing 1.000 -pitch 5.6  -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.800 -spacing 1.000 -pitch 5.6  -offset 2.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Default V6 and V8 arrays stand closer than the deck's spacing.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ----------------------------------------------------------------------------
# Macro grids
# ----------------------------------------------------------------------------

# M5 over the horizontal M4 supply pins of each macro, joined to the core's M6
define_pdn_grid -name macros -voltage_domains CORE -macro \
  -cells {fakeram_256x128 fakeregfile_128x64} -orient {R0 MY} -halo {0.5 0.5}
add_pdn_stripe -grid macros -layer M5 -width 0.120 -spacing 0.072 -pitch 2.7 -offset 0.6
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
