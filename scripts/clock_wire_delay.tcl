source [file join [file dirname [info script]] .. flow setup.tcl]
proc usage {} {
  puts "usage: CORNERS=slow CLOCK_STAGE=global_route \[TOP=20\] openroad -exit -no_init scripts/clock_wire_delay.tcl"
  puts "  for each clock net of a stage with global-route guides (global_route and later): the largest driver-to-load"
  puts "  delay at SS on placement estimates and on global-route parasitics, the pins' half perimeter, the guides' length,"
  puts "  and whether a macro stands between its pins inside the macro row; exits non-zero when no clock net is compared"
}

set stage global_route
if {[info exists ::env(CLOCK_STAGE)]} {
  set stage $::env(CLOCK_STAGE)
}
set top 20
if {[info exists ::env(TOP)]} {
  set top $::env(TOP)
}
if {[llength $corners] != 1} {
  usage
  puts "clock wire delay FAIL: load one corner, not $corners"
  exit 1
}
if {[catch {read_design $stage} message]} {
  puts "clock wire delay FAIL: $message"
  exit 1
}
source [file join [file dirname [info script]] .. flow route_layers.tcl]
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# the clock nets and their geometry
set geometry [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {[llength $xs] < 2} {
    continue
  }
  set x0 [tcl::mathfunc::min {*}$xs]
  set x1 [tcl::mathfunc::max {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  set y1 [tcl::mathfunc::max {*}$ys]
  set guide 0.0
  foreach g [$net getGuides] {
    set box [$g getBox]
    set w [expr {[$box xMax] - [$box xMin]}]
    set h [expr {[$box yMax] - [$box yMin]}]
    # a guide is a row of gcells; one gcell of it is the via or pin access, the rest is wire
    set guide [expr {$guide + (max($w, $h) - min($w, $h)) / 1000.0}]
  }
  set straddle 0
  foreach m $macros {
    lassign $m mx0 my0 mx1 my1
    if {$mx0 > $x0 && $mx1 < $x1 && $my0 < $y1 && $my1 > $y0} {
      set straddle 1
    }
  }
  dict set geometry [$net getName] [list [expr {($x1 - $x0 + $y1 - $y0) / 1000.0}] $guide $straddle]
}

proc wire_delays {names} {
  set delays [dict create]
  foreach name $names {
    set net [get_nets -quiet $name]
    if {$net eq ""} {
      continue
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1} {
      continue
    }
    set start [get_property $driver arrival_max_rise]
    if {![string is double -strict $start] || abs($start) > 1e6} {
      continue
    }
    set worst 0.0
    set worst_pin ""
    foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
      set arrival [get_property $pin arrival_max_rise]
      if {[string is double -strict $arrival] && abs($arrival) < 1e6 && $arrival - $start >= $worst} {
        set worst [expr {$arrival - $start}]
        set worst_pin [get_full_name $pin]
      }
    }
    dict set delays $name [list $worst $worst_pin]
  }
  return $delays
}

set names [dict keys $geometry]
estimate_parasitics -placement
set placed [wire_delays $names]
if {[catch {estimate_parasitics -global_routing} message]} {
  puts "clock wire delay FAIL: no global-route parasitics on $stage ($message)"
  exit 1
}
set routed [wire_delays $names]

set rows {}
dict for {name value} $routed {
  if {![dict exists $placed $name]} {
    continue
  }
  set before [lindex [dict get $placed $name] 0]
  set after [lindex $value 0]
  lappend rows [concat [list $name $before $after [expr {$after - $before}]] [dict get $geometry $name] [list [lindex $value 1]]]
}
if {[llength $rows] == 0} {
  puts "clock wire delay FAIL: no clock net compared"
  exit 1
}
set rows [lsort -real -decreasing -index 3 $rows]

puts "stage $stage, corner $corner: [llength $rows] clock nets compared (wire delay at SS, driver to slowest load)"
foreach limit {10 25 50} {
  set count 0
  set straddling 0
  foreach row $rows {
    if {[lindex $row 3] > $limit} {
      incr count
      incr straddling [lindex $row 6]
    }
  }
  puts "  longer by more than $limit ps on global route: $count nets, $straddling of them with a macro between their pins"
}
puts [format "%-70s %9s %9s %7s %7s %7s %8s  %s" net placement groute up hpwl guide straddle "slowest load"]
foreach row [lrange $rows 0 [expr {$top - 1}]] {
  lassign $row name before after up hpwl guide straddle pin
  puts [format "%-70s %9.1f %9.1f %7.1f %7.1f %7.1f %8s  %s" $name $before $after $up $hpwl $guide [expr {$straddle ? "yes" : "no"}] $pin]
}
