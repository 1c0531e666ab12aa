# Worst paths of one routed level on one SPEF, for the extraction comparison
# of flow/extraction_table.py

set parasitics $::env(PARASITICS)
set table $::env(PATHS_OUT)
set path_delay [expr {$::env(CORNER) eq "FF" ? "min" : "max"}]
set input $::env(RESULTS_DIR)/6_final.odb
foreach file [list $input $parasitics] {
  if {![file readable $file]} {
    puts "EXTRACTION PATHS FAIL: missing $file"
    exit 1
  }
}

source flow/common.tcl

# Parasitics before the constraints, so that the port budgets count from the
# mean clock arrival on this SPEF, then once more for the SDC's loads
set ::clock_tree_built 1
read_spef $parasitics
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $parasitics

proc one_pin {name} {
  set pins [get_pins -quiet $name]
  if {![llength $pins]} {
    set pins [get_ports -quiet $name]
  }
  if {[llength $pins] != 1} {
    puts "EXTRACTION PATHS FAIL: $name matches [llength $pins] pins"
    exit 1
  }
  return $pins
}

# Clock pin of the register or macro that launches a path; none for a port
proc launch_clock_pin {start} {
  set name [get_full_name $start]
  if {![regexp {^(.*)/([^/]+)$} $name -> instance pin]} {
    return {}
  }
  set clock [expr {[string match rdata_out* $pin] ? "rclk" : "CLK"}]
  foreach candidate [list $clock clk] {
    set pins [get_pins -quiet $instance/$candidate]
    if {[llength $pins] == 1} {
      return $pins
    }
  }
  return {}
}

# One line per path: slack and its parts, then the nets and pins of the
# data path
set out [open $table w]
puts $out [join {start end slack arrival required launch_clock start_arrival cell_delay wire_delay nets pins} \t]
proc write_path {out path_end} {
  global path_delay
  set points [get_property $path_end points]
  set start [get_property [lindex $points 0] pin]
  set clock_pin [launch_clock_pin $start]
  set launch 0.0
  if {$clock_pin ne ""} {
    set launch [get_property $clock_pin arrival_${path_delay}_rise]
  }
  set cells 0.0
  set wires 0.0
  set nets {}
  set pins {}
  set previous {}
  foreach point $points {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    lappend pins [get_full_name $pin]
    if {$previous ne ""} {
      lassign $previous previous_pin previous_arrival
      set step [expr {$arrival - $previous_arrival}]
      set previous_name [get_full_name $previous_pin]
      if {[get_property $previous_pin direction] eq "input" && [string first / $previous_name] >= 0} {
        set cells [expr {$cells + $step}]
      } else {
        set wires [expr {$wires + $step}]
        lappend nets [get_full_name [get_nets -of_objects $pin]]
      }
    }
    set previous [list $pin $arrival]
  }
  puts $out [join [list [get_full_name $start] [get_full_name [get_property $path_end endpoint]] \
    [format %.2f [get_property $path_end slack]] [format %.2f [get_property $path_end arrival]] \
    [format %.2f [get_property $path_end required]] [format %.2f $launch] \
    [format %.2f [get_property [lindex $points 0] arrival]] [format %.2f $cells] [format %.2f $wires] \
    [join $nets " "] [join $pins " "]] \t]
}

# The 20 worst paths over all clocks, one for each endpoint, or the paths of
# an earlier table timed again through the same pins
if {![info exists ::env(PATHS_IN)]} {
  set ranked {}
  foreach path_end [find_timing_paths -path_delay $path_delay -group_path_count 20 -endpoint_path_count 1] {
    lappend ranked [list [get_property $path_end slack] $path_end]
  }
  foreach entry [lrange [lsort -real -index 0 $ranked] 0 19] {
    write_path $out [lindex $entry 1]
  }
} else {
  set listing [open $::env(PATHS_IN)]
  gets $listing
  while {[gets $listing line] >= 0} {
    set pins [lindex [split $line \t] end]
    set through {}
    foreach name [lrange $pins 0 end-1] {
      lappend through -through [one_pin $name]
    }
    set found [find_timing_paths -path_delay $path_delay {*}$through -to [one_pin [lindex $pins end]]]
    if {[llength $found] != 1} {
      puts "EXTRACTION PATHS FAIL: no single path through $pins"
      exit 1
    }
    write_path $out [lindex $found 0]
  }
  close $listing
}
close $out
puts "EXTRACTION PATHS DONE: $table"
