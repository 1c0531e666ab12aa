# kf_accum floorplan: column slices of two SRAMs, pins north and south

# SRAM slices
# A slice is the inner bank mirrored (pins east), the column's vote logic in
# the gap, and the outer bank unrotated (pins west). Two slices stand abreast
# with the outer bank of the west slice back to back with the inner bank of
# the east slice. Columns 0 and 1 take the northern row. The stack is centred
# in the core, so the input stage has full rows above it and the peak stores
# full rows below it.
set block [ord::get_db_block]
lassign $core core_x0 core_y0 core_x1 core_y1

set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
    lappend srams $inst
  }
}
set columns [expr {[llength $srams] / 2}]
if {$columns < 1 || [llength $srams] != 2 * $columns} {
  error "found [llength $srams] SRAMs, expected two a column"
}
set master [[lindex $srams 0] getMaster]
set sram_width [expr {[$master getWidth] / 1000.0}]
set sram_height [expr {[$master getHeight] / 1000.0}]

set stack_width [expr {4 * $sram_width + 2 * $sram_gap}]
set rows [expr {($columns + 1) / 2}]
set stack_height [expr {$rows * $sram_height + ($rows - 1) * $row_gap}]
if {$stack_width > $core_x1 - $core_x0 || $stack_height > $core_y1 - $core_y0} {
  error "SRAM stack of $stack_width by $stack_height um does not fit the core"
}

# Rows start on a 2.16 um grid, eight placement rows and 45 M4 tracks, so
# that every SRAM pin lies on an M4 track.
set stack_x0 [expr {$core_x0 + ($core_x1 - $core_x0 - $stack_width) / 2.0}]
set stack_y1 [expr {$core_y1 - ($core_y1 - $core_y0 - $stack_height) / 2.0}]
set row_pitch [expr {$sram_height + $row_gap}]
set site 0.054

foreach inst $srams {
  set name [$inst getName]
  if {![regexp {\[([0-9]+)\\?\]} $name -> column] || ![regexp {(inner|outer)} $name -> bank]} {
    error "SRAM $name names no column and bank"
  }
  set row [expr {$column / 2}]
  set y [expr {floor(($stack_y1 - $sram_height - $row * $row_pitch) / 2.16) * 2.16}]
  set slice_x [expr {$stack_x0 + ($column % 2) * (2 * $sram_width + $sram_gap)}]
  if {$bank eq "inner"} {
    set x [expr {round($slice_x / $site) * $site}]
    place_macro -macro_name $name -location [list $x $y] -orientation MY
  } else {
    set x [expr {round(($slice_x + $sram_width + $sram_gap) / $site) * $site}]
    place_macro -macro_name $name -location [list $x $y] -orientation R0
  }
}
puts "placed $columns columns of SRAMs, gaps of $sram_gap um"

# Pins
# Stubs come in on the north edge and peaks leave on the south edge, with the
# configuration bus, scan and clock beside them. Rows are centred, one pin
# every six M5 tracks.
lassign $die die_x0 die_y0 die_x1 die_y1
place_pin_row $north_pins top $die_x0 $die_x1 0.288 M5
place_pin_row $south_pins bottom $die_x0 $die_x1 0.288 M5
