source [file join [file dirname [info script]] setup.tcl]
# the routed database after the ECO and its second threshold pass; FINAL_FROM=route or FINAL_FROM=eco writes the
# views of an earlier stage's database
set from eco_pass
if {[info exists ::env(FINAL_FROM)]} {
  set from $::env(FINAL_FROM)
}

# two steps, each its own session: the first gives the top-level bus bits their plain names and saves the final
# database; the second reads that database again, so that the timer sees the bus ports, and writes the views
if {[info exists ::env(FINAL_STEP)] && $::env(FINAL_STEP) eq "ports"} {
  read_design $from
  # synthesis writes each bit of a bus port as a scalar port with escaped brackets (pkt_in_data\[0\]), and the
  # database kept those names, so a netlist written from it had no bus ports: the sign-off command's power and
  # IR checks of run 08 stopped on the missing ports pkt_in_data and nine others. Each such port and its net take
  # the plain bit name (pkt_in_data[0]), which a netlist reader groups into a bus.
  set renamed 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[regexp {^(.+)\\\[([0-9]+)\\\]$} $name -> base index]} {
      set plain "$base\[$index\]"
      set net [$bterm getNet]
      if {[$net getName] eq $name} {
        $net rename $plain
      }
      $bterm rename $plain
      incr renamed
    }
  }
  puts "ports renamed to plain bus bits: $renamed"
  global_connect
  save_stage final
  exit
}

read_design final
set ::clock_tree_built 1

# hand-off views
# the DEF is written ahead of extraction, which drops the router's patches
write_def $flow_out/final.def
write_verilog $flow_out/final.v

# extraction
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $flow_out/final.spef

# the one extraction annotated at both corners
foreach corner $corners {
  read_spef -corner $corner $flow_out/final.spef
}

# the constraints after the parasitics: the port budgets' reference pin is the register nearest the clock's mean
# arrival when they are read (at_mean_arrival), which before extraction is a register 26 ps earlier (run 12)
read_constraints
write_sdc $flow_out/final.sdc

# reports
report_design_area
report_clock_latency -clocks core_clk
report_clock_latency -clocks cell_clk
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end
