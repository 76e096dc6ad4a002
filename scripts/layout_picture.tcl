# =============================================================================
# layout_picture.tcl : small picture of a layout DEF
# =============================================================================

# Run as: QT_QPA_PLATFORM=offscreen openroad -gui -exit layout_picture.tcl
# with LAYOUT_DEF, PICTURE and PLATFORM_DIR in the environment.

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] {
  read_lef $lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeram_256x128.lef
read_def $::env(LAYOUT_DEF)

# Cells, macros and pins, with the supply grid left out
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false

# Cells vanish from a coarse picture, so the layout is drawn at 0.1 um a
# pixel and then scaled down.
set width 800
if {[info exists ::env(PICTURE_WIDTH)]} {
  set width $::env(PICTURE_WIDTH)
}
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set area [list [expr {double([$die xMin]) / $dbu}] [expr {double([$die yMin]) / $dbu}] \
               [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
set full $::env(PICTURE).full.png
save_image -area $area -resolution 0.1 $full
exec convert $full -resize ${width}x -colors 64 -strip $::env(PICTURE)
file delete $full
