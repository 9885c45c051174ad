if {![info exists ::env(DB)] || ![info exists ::env(OUT)]} {
  puts "usage: DB=stage.odb OUT=dump.txt \[ORDER=ids|names\] openroad -exit -no_init scripts/db_order.tcl"
  puts "  writes every instance (id, name, master, location, status) and every net (id, name, type, terminals) of the"
  puts "  database; ORDER=ids (the default) keeps the database's own order with the ids, ORDER=names sorts the lines"
  puts "  without ids, so that two databases with the same cells and nets but other ids compare equal"
  exit 2
}
set order ids
if {[info exists ::env(ORDER)]} {
  set order $::env(ORDER)
}
if {$order ni {ids names}} {
  puts "db_order FAIL: ORDER is $order, not ids or names"
  exit 1
}
if {![file exists $::env(DB)] || [file size $::env(DB)] == 0} {
  puts "db_order FAIL: $::env(DB) is missing or empty"
  exit 1
}
read_db $::env(DB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "db_order FAIL: $::env(DB) has no block"
  exit 1
}
set lines {}
foreach inst [$block getInsts] {
  set line "I [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]"
  lappend lines [expr {$order eq "ids" ? "[$inst getId] $line" : $line}]
}
foreach net [$block getNets] {
  set terminals [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
  set line "N [$net getName] [$net getSigType] [lsort $terminals] [lsort [lmap bterm [$net getBTerms] {$bterm getName}]]"
  lappend lines [expr {$order eq "ids" ? "[$net getId] $line" : $line}]
}
if {$order eq "names"} {
  set lines [lsort $lines]
}
set handle [open $::env(OUT) w]
puts $handle [join $lines "\n"]
close $handle
puts "db_order: $::env(DB): [llength [$block getInsts]] instances and [llength [$block getNets]] nets written to $::env(OUT) ($order)"
