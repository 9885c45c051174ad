set database [expr {[info exists ::env(BUMP_DB)] ? $::env(BUMP_DB) : "build/flow/pdn.odb"}]
if {![file readable $database]} {
  puts "usage: \[BUMP_DB=build/flow/pdn.odb\] openroad -exit -no_init scripts/bump_sources.tcl"
  puts "  writes the \[power\] sources of the sign-off configuration: the chip's bumps lie over the block on a 50 um grid"
  puts "  with VDD and VSS alternating, and each feeds the M9 straps of its net under its 16 um pad"
  puts "bump sources FAIL: $database can't be read"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die xMax]) / $units}]
set height [expr {double([$die yMax]) / $units}]

set pitch 50.0
set pad 16.0
set points {VDD {} VSS {}}
for {set row 0} {($row + 0.5) * $pitch <= $height} {incr row} {
  for {set column 0} {($column + 0.5) * $pitch <= $width} {incr column} {
    set net_name [expr {($row + $column) % 2 == 0 ? "VDD" : "VSS"}]
    set x [expr {($column + 0.5) * $pitch}]
    set y [expr {($row + 0.5) * $pitch}]
    set x0 [expr {$x - $pad / 2}]
    set x1 [expr {$x + $pad / 2}]
    set y0 [expr {$y - $pad / 2}]
    set y1 [expr {$y + $pad / 2}]
    set found 0
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} {
          continue
        }
        set wx0 [expr {double([$wire xMin]) / $units}]
        set wx1 [expr {double([$wire xMax]) / $units}]
        set wy0 [expr {double([$wire yMin]) / $units}]
        set wy1 [expr {double([$wire yMax]) / $units}]
        set ix0 [expr {max($wx0, $x0)}]
        set ix1 [expr {min($wx1, $x1)}]
        set iy0 [expr {max($wy0, $y0)}]
        set iy1 [expr {min($wy1, $y1)}]
        if {$ix0 >= $ix1 || $iy0 >= $iy1} {
          continue
        }
        # three points along the strap under the pad
        foreach fraction {0.1 0.5 0.9} {
          if {$wx1 - $wx0 > $wy1 - $wy0} {
            set px [expr {$ix0 + $fraction * ($ix1 - $ix0)}]
            set py [expr {($iy0 + $iy1) / 2}]
          } else {
            set px [expr {($ix0 + $ix1) / 2}]
            set py [expr {$iy0 + $fraction * ($iy1 - $iy0)}]
          }
          dict lappend points $net_name [format {["M9", %.3f, %.3f]} $px $py]
        }
        incr found
      }
    }
    if {$found == 0} {
      error "no $net_name strap on M9 under the bump at $x $y"
    }
  }
}
foreach net_name {VDD VSS} {
  puts "sources.$net_name = \[[join [dict get $points $net_name] {, }]\]"
}
