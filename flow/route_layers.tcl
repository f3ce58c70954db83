# Global-route layer capacity

# Reserve part of the lower layers for the detailed router
# M2 and M3 give room to pin access under the dense datapath. M4 to M7 keep their full capacity: over the macros only
# M5 to M7 are free, and with a fifth of them held back the first route of flow5 overflowed 7,497 times, mostly on
# horizontal crossings of the west frontier macro and the east column of the bank. The congestion iterations then
# moved nets up to ten times their pin box (2,011,475 um, -1,065 ps). With no reserve there the first route overflows
# 3,580 times and the iterations end at 1,735,463 um and -100.6 ps (runs grt-4 and grt-5).
set_global_routing_layer_adjustment M2 0.35
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M7 0.0
