# Shared set-up of every stage: platform views and the design

set design $::env(DESIGN_NAME)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set platform $::env(PLATFORM_DIR)
set corner $::env(CORNER)
file mkdir $reports

source flow/$design/setup.tcl

# Steps that the layout tool provides as procedures (build_clock_tree,
# finish_routing, write_layout_gds)
source $::env(PNR_STEPS)

# Liberty of one corner, or of several where CORNERS names them (the
# slow corner first, so that reports and repairs take it as the main one),
# LVT first
# The packed files of the platform are read from unpacked copies in the
# build folder.
set objects $::env(OBJECTS_DIR)
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : $corner}]
proc read_corner_liberty {corner args} {
  global objects platform blocks
  foreach vt {LVT RVT SLVT} {
    read_liberty {*}$args $objects/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib
    read_liberty {*}$args $objects/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib
    read_liberty {*}$args $objects/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib
    read_liberty {*}$args $objects/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib
    read_liberty {*}$args $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  read_liberty {*}$args $platform/lib/NLDM/fakeregfile_64x64.lib
  foreach block $blocks {
    read_liberty {*}$args $::env(VIEWS_DIR)/$block/views/${block}_$corner.lib
  }
}
if {[llength $corners] > 1} {
  define_corners {*}$corners
  foreach one $corners {
    read_corner_liberty $one -corner $one
  }
} else {
  read_corner_liberty $corner
}

# Design: a netlist with the LEF views, or an earlier stage's database
if {[file extension $input] eq ".v"} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeregfile_64x64.lef
  foreach block $blocks {
    read_lef $::env(VIEWS_DIR)/$block/views/$block.lef
  }
  read_verilog $input
  link_design $design
} else {
  read_db $input
}

source $platform/setRC.tcl

# Repairs add no SLVT cells, so that a level keeps the SLVT share of its
# synthesis, which stays under the 25% limit.
set_dont_use $::env(DONT_USE_CELLS)
set_dont_use *_ASAP7_75t_SL

# Repairs may size the scan flops that the swap put in, though they add none,
# so that a port or reset register can drive its long wire.
unset_dont_use [get_lib_cells {SDFHx*_ASAP7_75t_L SDFHx*_ASAP7_75t_R}]

# Repair of the scan paths under the shift constraints: the function
# constraints hold scan_en at 0, so its buffer tree is repaired here for slew
# and load with scan_en free, and the paths into the scan inputs for hold.
# The function constraints are then read again.
proc repair_scan_paths {sdc margin} {
  set shift [string map {.func.sdc .shift.sdc} $sdc]
  read_sdc $shift
  set_propagated_clock [all_clocks]
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin 10
  repair_timing -hold -hold_margin $margin
  read_sdc $sdc
  set_propagated_clock [all_clocks]
}

# Cells that a step adds inside a placement guide (port buffers, repair and
# clock buffers) join that guide's group, since the placer keeps a guide's
# box for its own group and would otherwise legalize them outside it, often
# far from their loads.
proc adopt_guided_cells {} {
  set block [ord::get_db_block]
  set boxes {}
  foreach region [$block getRegions] {
    set groups [$region getGroups]
    if {![llength $groups]} {
      continue
    }
    foreach box [$region getBoundaries] {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [lindex $groups 0]]
    }
  }
  if {![llength $boxes]} {
    return
  }
  set adopted 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} {
      continue
    }
    set cell [$inst getBBox]
    foreach box $boxes {
      lassign $box x0 y0 x1 y1 group
      if {[$cell xMin] >= $x0 && [$cell xMax] <= $x1 && [$cell yMin] >= $y0 && [$cell yMax] <= $y1} {
        $group addInst $inst
        incr adopted
        break
      }
    }
  }
  puts "cells joined to placement guides: $adopted"
}

# The placement guides hold the logic during placement only. The clock tree
# builder legalizes its buffers without regard to groups, so they are
# removed before the tree, and the cells stay where the placement put them.
proc release_guides {} {
  set block [ord::get_db_block]
  set released 0
  foreach group [$block getGroups] {
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
    incr released
  }
  foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
  }
  puts "placement guides released: $released"
}
