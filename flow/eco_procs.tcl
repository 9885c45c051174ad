proc slew_limit {} {
  # the slew limit of the standard cells, the libraries' default; this and every procedure below read timing on the
  # extracted parasitics of the routed wires that the ECO stage has loaded
  set limit [expr {[rsz::default_max_slew] * 1e12}]
  if {!($limit > 0)} {
    error "ECO: the libraries give no slew limit"
  }
  return $limit
}

# standard-cell input pins whose slew is above a fraction of the limit, of one pin name if given
# (a design-wide limit set for the search would stay on the macros' pins, whose own limit is higher)
proc slow_pins {fraction {pin_name ""}} {
  set threshold [expr {$fraction * [slew_limit]}]
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      if {$pin_name ne "" && [[$iterm getMTerm] getName] ne $pin_name} {
        continue
      }
      set name "[$inst getName]/[[$iterm getMTerm] getName]"
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        error "ECO: the timer has no pin $name"
      }
      if {[get_property $pin slew_max] > $threshold} {
        lappend pins $name
      }
    }
  }
  return $pins
}

proc pin_location {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL"} {
    return {}
  }
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]
}

# Long nets whose far loads see a slew above a fraction of the limit on the extracted wires.
# The resizer's own design repair times the nets it looks at on its estimates, which put these nets
# under the limit (run 10: the banks' write-data nets, 127 um along the macro row, 379 ps routed).
# A buffer halfway between the driver and the centre of the far loads takes those loads over.
proc split_slow_nets {pins buffer_cell} {
  set nets [dict create]
  foreach name $pins {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      continue
    }
    set net [get_nets -of_objects $pin]
    dict set nets [get_full_name $net] $net
  }
  set split 0
  dict for {name net} $nets {
    set dbnet [sta::sta_to_db_net $net]
    if {[$dbnet getSigType] eq "CLOCK"} {
      continue
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1} {
      continue
    }
    set from [pin_location $driver]
    set loads {}
    set reach 0.0
    foreach load [get_pins -of_objects $net -filter "direction==input"] {
      set at [pin_location $load]
      set distance [expr {abs([lindex $at 0] - [lindex $from 0]) + abs([lindex $at 1] - [lindex $from 1])}]
      lappend loads [list $load $at $distance]
      set reach [expr {max($reach, $distance)}]
    }
    set far {}
    set sx 0.0
    set sy 0.0
    foreach load $loads {
      lassign $load pin at distance
      if {$distance > $reach / 2.0} {
        lappend far [get_full_name $pin]
        set sx [expr {$sx + [lindex $at 0]}]
        set sy [expr {$sy + [lindex $at 1]}]
      }
    }
    if {$reach < 20.0 || [llength $far] == 0} {
      puts [format "ECO: net %s left as it is (reach %.1f um)" $name $reach]
      continue
    }
    set x [expr {([lindex $from 0] + $sx / [llength $far]) / 2.0}]
    set y [expr {([lindex $from 1] + $sy / [llength $far]) / 2.0}]
    insert_buffer -buffer_cell $buffer_cell -net $name -load_pins $far -location [list $x $y] \
      -buffer_name eco_split -net_name eco_split_net
    puts [format "ECO: net %s split, %d of %d loads behind a buffer at %.1f %.1f (reach %.1f um)" \
      $name [llength $far] [llength $loads] $x $y $reach]
    incr split
  }
  return $split
}

# threshold flavour of a cell, and the same cell in another flavour
# the flavours share footprint and pins, so a swap moves no wire
proc vt_of {master} {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt]} {
    return $vt
  }
  return ""
}

proc vt_swap {inst vt} {
  set master [[$inst getMaster] getName]
  regsub {_(R|L|SL)$} $master "_$vt" target
  if {$target in $::dont_use} {
    return 0
  }
  set lib_cell [get_lib_cells -quiet */$target]
  if {$lib_cell eq ""} {
    return 0
  }
  replace_cell [get_cells [$inst getName]] [lindex $lib_cell 0]
  return 1
}

# flops, latches and clock gates of this kit, by name
proc is_sequential {inst} {
  regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC)} [[$inst getMaster] getName]
}

# Setup repair on routed wires without new cells: a cell on a violating path goes to a faster flavour
# (RVT to LVT, LVT to SLVT; the list keeps SLVT off flops, latches and clock gates) where the hold slack
# through it stays above the margin. The resizer's own flavour swap is not used here: its incremental
# global route removes the detailed wires of every net that it touches (run 11's first ECO: 16 nets).
proc setup_by_flavour {setup_margin hold_margin rounds} {
  set faster {R L L SL}
  set block [ord::get_db_block]
  set swapped 0
  set tried [dict create]
  for {set round 0} {$round < $rounds} {incr round} {
    set work {}
    foreach end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
                   -slack_max $setup_margin] {
      set endpoint [get_full_name [[$end path] pin]]
      set cells {}
      foreach pin [[$end path] pins] {
        if {[get_property $pin direction] ne "output"} {
          continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || [[$iterm getNet] getSigType] eq "CLOCK"} {
          continue
        }
        lappend cells [list [[$iterm getInst] getName] [get_full_name $pin]]
      }
      lappend work [list $endpoint $cells]
    }
    if {[llength $work] == 0} {
      break
    }
    set before $swapped
    foreach item $work {
      lassign $item endpoint cells
      foreach cell $cells {
        lassign $cell name out
        if {[get_property [get_pins $endpoint] slack_max] >= $setup_margin} {
          break
        }
        if {[dict exists $tried $name]} {
          continue
        }
        dict set tried $name 1
        set inst [$block findInst $name]
        set master [[$inst getMaster] getName]
        set vt [vt_of $master]
        if {![dict exists $faster $vt]} {
          continue
        }
        set setup_before [get_property [get_pins $endpoint] slack_max]
        if {![vt_swap $inst [dict get $faster $vt]]} {
          continue
        }
        set hold_after [get_property [get_pins $out] slack_min]
        set setup_after [get_property [get_pins $endpoint] slack_max]
        if {$hold_after < $hold_margin || $setup_after <= $setup_before} {
          replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
        } else {
          incr swapped
          puts [format "ECO: setup, %s %s to %s: setup at %s %.2f to %.2f ps, hold through it %.2f ps" \
            $name $master [[$inst getMaster] getName] $endpoint $setup_before $setup_after $hold_after]
        }
      }
    }
    if {$swapped == $before} {
      break
    }
  }
  return $swapped
}

# signal nets with a routed wire
proc wired_nets {} {
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      lappend names [$net getName]
    }
  }
  return $names
}

# Hold repair on routed wires without new cells: a cell on a violating path goes to a slower flavour
# (SLVT to LVT, LVT to RVT) where the setup slack through it stays above the margin; clock-tree cells
# are left alone. Paths are read into names first, since a swap leaves the timer's path objects stale.
proc hold_by_flavour {setup_margin rounds} {
  set slower {SL L L R}
  set block [ord::get_db_block]
  set swapped 0
  set tried [dict create]
  for {set round 0} {$round < $rounds} {incr round} {
    set work {}
    foreach end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
      set endpoint [get_full_name [[$end path] pin]]
      set cells {}
      foreach pin [[$end path] pins] {
        if {[get_property $pin direction] ne "output"} {
          continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || [[$iterm getNet] getSigType] eq "CLOCK"} {
          continue
        }
        lappend cells [list [[$iterm getInst] getName] [get_full_name $pin]]
      }
      lappend work [list $endpoint $cells]
    }
    if {[llength $work] == 0} {
      break
    }
    set before $swapped
    foreach item $work {
      lassign $item endpoint cells
      foreach cell $cells {
        lassign $cell name out
        if {[get_property [get_pins $endpoint] slack_min] >= 0} {
          break
        }
        if {[dict exists $tried $name]} {
          continue
        }
        dict set tried $name 1
        set inst [$block findInst $name]
        set master [[$inst getMaster] getName]
        set vt [vt_of $master]
        if {![dict exists $slower $vt]} {
          continue
        }
        set hold_before [get_property [get_pins $endpoint] slack_min]
        if {![vt_swap $inst [dict get $slower $vt]]} {
          continue
        }
        set setup_after [get_property [get_pins $out] slack_max]
        set hold_after [get_property [get_pins $endpoint] slack_min]
        if {$setup_after < $setup_margin || $hold_after <= $hold_before} {
          replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
        } else {
          incr swapped
          puts [format "ECO: hold, %s %s to %s: hold at %s %.2f to %.2f ps, setup through it %.2f ps" \
            $name $master [[$inst getMaster] getName] $endpoint $hold_before $hold_after $setup_after]
        }
      }
    }
    if {$swapped == $before} {
      break
    }
  }
  return $swapped
}

# Slew repair on routed wires without new cells: the driver of a pin over the limit goes to a faster
# flavour where hold through it stays above the margin; sequential cells stay off SLVT.
proc slew_by_flavour {hold_margin} {
  set faster {R L L SL}
  set swapped 0
  foreach name [slow_pins 1.0] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      continue
    }
    set net [get_nets -of_objects $pin]
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1} {
      continue
    }
    set iterm [sta::sta_to_db_pin $driver]
    if {$iterm eq "NULL"} {
      continue
    }
    set driver_name [get_full_name $driver]
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set vt [vt_of $master]
    if {![dict exists $faster $vt] || ([dict get $faster $vt] eq "SL" && [is_sequential $inst])} {
      continue
    }
    set slew_before [get_property $pin slew_max]
    if {![vt_swap $inst [dict get $faster $vt]]} {
      continue
    }
    set slew_after [get_property [get_pins $name] slew_max]
    set hold_after [get_property [get_pins $driver_name] slack_min]
    if {$slew_after >= $slew_before || $hold_after < $hold_margin} {
      replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$master] 0]
    } else {
      incr swapped
      puts [format "ECO: slew, %s %s to %s: %s %.1f to %.1f ps" [$inst getName] $master \
        [[$inst getMaster] getName] $name $slew_before $slew_after]
    }
  }
  return $swapped
}

# patch shapes of the router in the routed wires
proc patch_count {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {1} {
      set op [$decoder next]
      if {$op == $odb::dbWireDecoder_END_DECODE} {
        break
      }
      if {$op == $odb::dbWireDecoder_RECT} {
        incr count
      }
    }
  }
  return $count
}

# the threshold pass's swaps, one "instance master" line each, onto the open database
proc apply_swaps {file} {
  set block [ord::get_db_block]
  set handle [open $file]
  set lines [split [string trim [read $handle]] "\n"]
  close $handle
  set applied 0
  foreach line $lines {
    if {$line eq ""} {
      continue
    }
    # names keep their escaped brackets, so the line is split on its space and not read as a Tcl list
    set parts [split $line " "]
    if {[llength $parts] != 2} {
      error "ECO: swap line not read: $line"
    }
    lassign $parts name master
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "ECO: no instance $name for a swap"
    }
    set before [[$inst getMaster] getName]
    regsub {_(R|L|SL)$} $before "" base
    regsub {_(R|L|SL)$} $master "" target
    if {$base ne $target || $master in $::dont_use} {
      error "ECO: swap of $name from $before to $master is not a change of flavour on the list"
    }
    replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
    incr applied
  }
  return $applied
}
