foreach name {DUMP_DB DUMP_CSV} {
  if {![info exists ::env($name)]} {
    puts "usage: DUMP_DB=DATABASE DUMP_CSV=FILE openroad -exit -no_init scripts/clock_dump.tcl"
    puts "  writes the die, macros, standard cells and both clock trees of DATABASE as one CSV for scripts/clock_png.py"
    puts "clock picture FAIL: $name is not set"
    exit 1
  }
}
set database $::env(DUMP_DB)
set csv $::env(DUMP_CSV)
if {![file readable $database]} {
  puts "clock picture FAIL: $database can't be read"
  exit 1
}
if {[catch {read_db $database} message]} {
  puts "clock picture FAIL: $database: $message"
  exit 1
}
set block [ord::get_db_block]
set scale [expr {1.0 / [$block getDefUnits]}]

proc field {text} {
  return "\"[string map {\" \"\"} $text]\""
}

proc row {handle kind clock level driver load role x0 y0 x1 y1} {
  puts $handle [join [list $kind $clock $level [field $driver] [field $load] $role \
    [format %.3f $x0] [format %.3f $y0] [format %.3f $x1] [format %.3f $y1]] ,]
}

proc box_row {handle kind name role box} {
  set s $::scale
  row $handle $kind "" "" $name "" $role [expr {[$box xMin] * $s}] [expr {[$box yMin] * $s}] \
    [expr {[$box xMax] * $s}] [expr {[$box yMax] * $s}]
}

proc centre {box} {
  set s $::scale
  list [expr {([$box xMin] + [$box xMax]) * 0.5 * $s}] [expr {([$box yMin] + [$box yMax]) * 0.5 * $s}]
}

# buffers and inverters pass the clock on, and so do clock gates, from their gated output
# the tree builder's dummy loads are buffers whose output drives nothing
proc tree_role {inst} {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    return gate
  }
  if {![regexp {^(BUF|INV|CKINV)} $master]} {
    return sink
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
      return buffer
    }
  }
  return dummy
}

set handle [open $csv w]
puts $handle "kind,clock,level,driver,load,role,x0,y0,x1,y1"
box_row $handle die "" "" [$block getDieArea]

# placed instances
# fill, decap, taps and other cells without function are left out of the cell rows
set cells 0
set macros 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK"} {
    box_row $handle macro [$inst getName] [$master getName] [$inst getBBox]
    incr macros
  } elseif {[$master getType] eq "CORE" && ![regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
    box_row $handle cell "" "" [$inst getBBox]
    incr cells
  }
}

# clock trees
# each clock port whose net is marked as a clock is a root, and the walk goes down level by level
set edges 0
set roots {}
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || [$port getIoType] ne "INPUT"} {
    continue
  }
  set pins [$port getBPins]
  if {[llength $pins] == 0} {
    continue
  }
  set clock [$port getName]
  lappend roots $clock
  set pending [list [list $net $clock {*}[centre [lindex [[lindex $pins 0] getBoxes] 0]]]]
  set level 1
  set seen [dict create]
  while {[llength $pending] > 0} {
    set next {}
    foreach entry $pending {
      lassign $entry net driver x0 y0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set role [tree_role $inst]
        lassign [centre [$inst getBBox]] x1 y1
        row $handle edge $clock $level $driver [$inst getName] $role $x0 $y0 $x1 $y1
        incr edges
        if {$role in {sink dummy} || [dict exists $seen [$inst getName]]} {
          continue
        }
        dict set seen [$inst getName] 1
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [list [$output getNet] [$inst getName] $x1 $y1]
          }
        }
      }
    }
    set pending $next
    incr level
  }
  puts "$clock: [expr {$level - 1}] levels"
}
close $handle

if {$macros == 0 || $cells == 0 || $edges == 0} {
  puts "clock picture FAIL: $database gave $macros macros, $cells cells and $edges clock edges"
  file delete $csv
  exit 1
}
puts "clock dump: $macros macros, $cells cells, clock roots [join $roots { }], $edges clock edges: $csv"
