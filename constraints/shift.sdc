set core_period 10000
set cell_period 10000
set scan_enable 1
set port_load_default 4
set port_load_cell 4
set pkt_delay 3000
set cell_delay 3000
set scan_delay 3000
set reset_delay 3000

source [file join [file dirname [info script]] common.sdc]
