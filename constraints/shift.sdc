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

# the reset pins' bound on wire delay counts from their input delay, 3000 ps in this mode against 380 ps in func,
# so it keeps func's 520 ps beyond that delay; with func's 900 ps, run 08's routed block missed setup by 2.44 ns here
set_max_delay 3520 -ignore_clock_latency -from [get_ports {core_rst_n cell_rst_n}]
