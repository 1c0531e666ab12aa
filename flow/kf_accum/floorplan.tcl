# kf_accum floorplan: column slices of two SRAMs, pins north and south

# SRAM slices
# A slice is the inner bank mirrored (pins east), the column's vote logic,
# and the outer bank unrotated (pins west). Two slices stand abreast, the
# inner banks on the core's west and middle lines, the outer banks on its
# middle and east lines, so that the outer bank of the west slice stands back
# to back with the inner bank of the east slice. Columns 0 and 1 take the
# northern row, 6 and 7 the southern.
set block [ord::get_db_block]
set sram_width 8.36
set sram_height 28.0
lassign $core core_x0 core_y0 core_x1 core_y1
set gap [expr {($core_x1 - $core_x0 - 4 * $sram_width) / 2.0}]
set stack [expr {4 * $sram_height + 3 * $row_gap}]
set stack_bottom [expr {$core_y0 + round(($core_y1 - $core_y0 - $stack) / 2.0 / 0.27) * 0.27}]
set stack_top [expr {$stack_bottom + $stack}]

set placed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} {
    continue
  }
  set name [$inst getName]
  if {![regexp {\[([0-9]+)\\?\]} $name -> column] || ![regexp {(inner|outer)} $name -> bank]} {
    error "SRAM $name names no column and bank"
  }
  set west_slice [expr {$column % 2 == 0}]
  set row [expr {$column / 2}]
  set y [expr {$stack_top - ($row + 1) * $sram_height - $row * $row_gap}]
  set slice_x [expr {$west_slice ? $core_x0 : $core_x0 + 2 * $sram_width + $gap}]
  if {$bank eq "inner"} {
    place_macro -macro_name $name -location [list $slice_x $y] -orientation MY
  } else {
    place_macro -macro_name $name -location [list [expr {$slice_x + $sram_width + $gap}] $y] -orientation R0
  }
  incr placed
}
if {$placed != 16} {
  error "placed $placed SRAMs, expected 16"
}

# Pins
# Stubs come in on the north edge and peaks leave on the south edge, with the
# configuration bus, scan and clock beside them. Rows are centred, one pin
# every six M5 tracks.
lassign $die die_x0 die_y0 die_x1 die_y1
place_pin_row $north_pins top $die_x0 $die_x1 0.288 M5
place_pin_row $south_pins bottom $die_x0 $die_x1 0.288 M5
