source [file join [file dirname [info script]] .. flow setup.tcl]
set stage global_route
if {[info exists ::env(CONGESTION_STAGE)]} {
  set stage $::env(CONGESTION_STAGE)
}
if {![gui::enabled]} {
  puts "usage: QT_QPA_PLATFORM=offscreen CONGESTION_STAGE=global_route openroad -gui -exit -no_init scripts/congestion_map.tcl"
  puts "  writes the global router's usage per tile, as saved in the stage's database, to reports/congestion_<stage>.csv;"
  puts "  the heat maps exist only with the GUI"
  puts "congestion map FAIL: the GUI is not running, so no heat map can be read"
  exit 1
}
read_design $stage
file mkdir $flow_out/reports
set csv $flow_out/reports/congestion_$stage.csv
file delete -force $csv
gui::dump_heatmap Routing $csv
if {![file exists $csv] || [file size $csv] == 0} {
  puts "congestion map FAIL: no heat map written"
  exit 1
}
puts "congestion map: $csv"
