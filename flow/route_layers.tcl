set_routing_layers -signal M2-M7 -clock M4-M7
# signals on M2 to M7; the clock range M4 to M7 binds the clock tree's trunk and branch nets only, since the global
# router routes leaf clock nets (those that drive registers) in the signal range (run 11: 47.0 of 94.6 mm of routed
# clock wire on M2 and M3). M2 and M3 have 2 to 2.4 times the resistance of M4 and M5 per um; clock nets left free to
# use them (global route of run 08's first pass: 61 and 57 mm of clock guides on M2 and M3, 20 and 9 mm on M4 and M5)
# arrived up to 90 ps late on one leaf net, against the tree built on M5 estimates
