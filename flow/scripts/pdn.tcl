# =============================================================================
# pdn.tcl : supply grid from rails to M9 with macro grids
# =============================================================================

# Strap pitch from the static drop budget
#   Budget 3 % of 0.63 V = 18.9 mV per rail. About 50 mW in all, 12 mW of it
#   in the spill banks (3.0 mW each) and 12 mW in the port FIFOs (1.5 mW each),
#   gives 79 mA over about 30,000 um2 of core; the banks, 3.4 uA/um2, set the
#   density J. Feed points stand where the chip grid's bumps would, 50 um apart
#   on each rail, one point per bump.
#   M8 and M9 spread each bump's current as a sheet of Rs = 0.4 ohm/sq times
#   pitch over width. Around a feed point of radius r in a cell of radius
#   R = 50 um / sqrt(pi) = 28 um the drop is Rs J R^2 / 2 (ln(R/r) - 1/2).
#   At 1.6 um straps on an 8 um pitch (2 ohm/sq) and r = 0.8 um: 8.3 mV.
#   M7 at 0.544 um every 10.8 um between M8 straps 8 um apart: 0.2 mV.
#   M6 of the kit between M7 straps 10.8 um apart: 0.4 mV. M5 and the rails
#   of the kit: 0.4 mV. Vias: about 1 mV. Total about 10.3 mV (1.6 %), which
#   leaves 1.8 times for local hot spots. A grid that ends on M6 measured 7 %.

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
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 2.400 -pitch 8.0  -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 2.400 -pitch 8.0  -offset 2.0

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
