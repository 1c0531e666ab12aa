# Insertion delay and skew of the core clock, by group of registers
# A register's arrival is the midpoint of its early and late rising edge at
# the clock pin. Groups are instance name prefixes; the empty prefix takes
# what no other group takes.

proc clock_stats {clock groups out} {
  set found {}
  foreach pin [all_registers -clock $clock -rise_clock $clock -clock_pins] {
    set name [get_full_name $pin]
    set kind [expr {[get_property [$pin instance] is_macro] ? "macro" : "flops"}]
    set group ""
    foreach prefix $groups {
      if {$prefix ne "" && [string match $prefix/* $name]} {
        set group $prefix
        break
      }
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq ""} {
      error "no clock arrival at $name"
    }
    dict lappend found [list $group $kind] [expr {($early + $late) / 2.0}]
  }
  if {![dict size $found]} {
    error "no register clock pins on $clock"
  }
  set all {}
  puts $out [format "%-12s %-6s %7s %9s %9s %9s %8s" group kind pins "min ps" "mean ps" "max ps" "skew ps"]
  foreach key [lsort [dict keys $found]] {
    lassign $key group kind
    set times [dict get $found $key]
    set min [tcl::mathfunc::min {*}$times]
    set max [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts $out [format "%-12s %-6s %7d %9.1f %9.1f %9.1f %8.1f" \
      [expr {$group eq "" ? "(level)" : $group}] $kind [llength $times] $min $mean $max [expr {$max - $min}]]
    if {$kind eq "flops"} {
      lappend all {*}$times
    }
  }
  set min [tcl::mathfunc::min {*}$all]
  set max [tcl::mathfunc::max {*}$all]
  puts $out [format "all flops: insertion %.1f to %.1f ps, skew %.1f ps" $min $max [expr {$max - $min}]]
}
