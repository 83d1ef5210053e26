# LAYER ADJUSTMENTS FOR GLOBAL ROUTING
# With the platform's 0.25 on every layer, the global router left M2 and M3 at 46% and 45% of their
# capacity and M5 to M7 at 14%, 8% and 3%, and the detailed router's first pass met 25,109 violations,
# nearly all on M2 and M3 where it also has to reach the cells' pins. More of M2 and M3 is held back
# here, so that longer connections climb to the free layers and the pin-access layers keep room. Set
# for this stage only: the placer's routability mode reads the platform's values, and a larger
# reserve there inflates every cell.
foreach {layer adjustment} {M2 0.50 M3 0.40 M4 0.25 M5 0.15 M6 0.15 M7 0.15} {
  set_global_routing_layer_adjustment $layer $adjustment
}
puts "Global routing layer adjustments: M2 0.50, M3 0.40, M4 0.25, M5 to M7 0.15"
