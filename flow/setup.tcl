set platform $::env(PLATFORM_DIR)
set flow_out $::env(FLOW_OUT)
set_thread_count $::env(THREADS)

# the kit's Liberty has timing groups on output pins of some cells
suppress_message STA 1212

# technology and cells
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef [glob $platform/lef/asap7sc7p5t_28_${vt}_1x_*.lef]
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram7_256x32.lef

# timing views, SS only up to placement, SS and FF from the clock tree on
# the memories have a typical view only, so it stands in at both corners
set corners slow
if {[info exists ::env(CORNERS)]} {
  set corners $::env(CORNERS)
}
define_corners {*}$corners
foreach corner $corners {
  set process [dict get {slow SS fast FF} $corner]
  foreach vt {LVT RVT SLVT} {
    foreach family {AO INVBUF OA SIMPLE SEQ} {
      read_liberty -corner $corner [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_${process}_nldm_*.lib*]] 0]
    }
  }
  read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x128.lib
  read_liberty -corner $corner $platform/lib/NLDM/fakeram7_256x32.lib
}

set handle [open $::env(DONT_USE_FILE)]
set dont_use [lsearch -all -inline -not [split [read $handle] "\n"] {}]
close $handle

proc read_design {stage} {
  set path [expr {$stage eq "synth" ? "$::flow_out/synth.v" : "$::flow_out/$stage.odb"}]
  if {![file exists $path] || [file size $path] == 0} {
    error "$path is missing: build the stage first"
  }
  if {$stage eq "synth"} {
    read_verilog $path
    link_design sar_slice
  } else {
    read_db $path
  }

  # restricted cell list
  set_dont_use $::dont_use

  # parasitics estimates
  source $::platform/setRC.tcl
  # the kit gives M8 and M9 no resistance, which stops grid analysis, so take the extraction rules' values
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1
  set_wire_rc -clock -layer M5

  if {$stage ne "synth"} {
    set_layers
  }
}

# M1 carries cell pins and rails, so signals start on M2
proc set_layers {} {
  set_routing_layers -signal M2-M7 -clock M2-M7
}

proc read_constraints {} {
  read_sdc $::env(FUNC_SDC)
}

proc save_stage {stage} {
  write_db $::flow_out/$stage.odb
}
