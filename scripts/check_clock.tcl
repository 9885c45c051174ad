source [file join [file dirname [info script]] .. flow setup.tcl]
proc usage {} {
  puts "usage: CORNERS=slow|fast CLOCK_STAGE=cts openroad -exit -no_init scripts/check_clock.tcl"
  puts "  limits in ps from INSERTION_LIMIT_PS and SKEW_LIMIT_PS, the specification's 350 and 80 by default"
}

set stage cts
if {[info exists ::env(CLOCK_STAGE)]} {
  set stage $::env(CLOCK_STAGE)
}
set insertion_limit 350
if {[info exists ::env(INSERTION_LIMIT_PS)]} {
  set insertion_limit $::env(INSERTION_LIMIT_PS)
}
set skew_limit 80
if {[info exists ::env(SKEW_LIMIT_PS)]} {
  set skew_limit $::env(SKEW_LIMIT_PS)
}
if {[llength $corners] != 1} {
  usage
  puts "clock check FAIL: load one corner at a time, not $corners"
  exit 1
}
set corner [lindex $corners 0]

if {[catch {read_design $stage} message]} {
  puts "clock check FAIL: $message"
  exit 1
}
set ::clock_tree_built 1
read_constraints
# a routed stage is read with its extracted parasitics, which must exist; earlier stages with placement estimates
if {$stage in {route eco final}} {
  set spef $::flow_out/$stage.spef
  if {![file exists $spef]} {
    puts "clock check FAIL: $spef is missing"
    exit 1
  }
  read_spef $spef
  puts "parasitics: $spef"
} else {
  estimate_parasitics -placement
  puts "parasitics: placement estimates"
}

# sinks per domain
# every memory is on core_clk, and its clock pin is a sink as much as a register's
set memory_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend memory_pins [get_pins [$inst getName]/clk]
  }
}

set failures 0
foreach clock {core_clk cell_clk} {
  set sinks [all_registers -clock $clock -clock_pins]
  if {$clock eq "core_clk"} {
    set sinks [concat $sinks $memory_pins]
  }
  if {[llength $sinks] == 0} {
    puts "$clock: no sinks"
    incr failures
    continue
  }

  # a sink without an arrival is behind a gate that the timer holds constant, and is counted as a failure
  set arrivals {}
  set untimed {}
  foreach pin $sinks {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      lappend untimed [get_full_name $pin]
      continue
    }
    lappend arrivals [list [get_full_name $pin] $arrival]
  }
  if {[llength $untimed] > 0} {
    puts "$clock $corner: [llength $untimed] sinks without a clock arrival, first [lindex $untimed 0]"
    incr failures
  }
  if {[llength $arrivals] == 0} {
    continue
  }
  set arrivals [lsort -real -index 1 $arrivals]
  lassign [lindex $arrivals 0] earliest_pin earliest
  lassign [lindex $arrivals end] latest_pin latest
  set skew [expr {$latest - $earliest}]

  puts [format "%s %s: %d sinks, insertion %.1f to %.1f ps, skew %.1f ps" $clock $corner [llength $arrivals] $earliest $latest $skew]
  set count [llength $arrivals]
  puts [format "  registers 10%% %.1f, median %.1f, 90%% %.1f ps" \
    [lindex $arrivals [expr {$count / 10}] 1] [lindex $arrivals [expr {$count / 2}] 1] [lindex $arrivals [expr {$count * 9 / 10}] 1]]
  puts "  earliest $earliest_pin"
  puts "  latest   $latest_pin"
  set memory_arrivals [lmap pin $memory_pins {get_property $pin arrival_max_rise}]
  if {$clock eq "core_clk" && [llength $memory_arrivals] > 0} {
    puts [format "  memories %.1f to %.1f ps" [tcl::mathfunc::min {*}$memory_arrivals] [tcl::mathfunc::max {*}$memory_arrivals]]
  }

  if {$skew > $skew_limit} {
    puts [format "%s %s: skew %.1f ps is over %s ps" $clock $corner $skew $skew_limit]
    incr failures
  }
  if {$clock eq "core_clk" && $corner eq "slow" && $latest > $insertion_limit} {
    puts [format "%s %s: insertion delay %.1f ps is over %s ps" $clock $corner $latest $insertion_limit]
    incr failures
  }
}

if {$failures > 0} {
  puts "clock check FAIL ($corner, $failures failures)"
  exit 1
}
puts "clock check PASS ($corner)"
