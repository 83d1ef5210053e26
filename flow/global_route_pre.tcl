# LAYER ADJUSTMENTS FOR GLOBAL ROUTING
# More of M2 and M3 is held back than the platform's 0.25, so that longer connections climb to the
# upper layers and the pin-access layers keep room. M6, a tenth used, keeps more of its tracks: at 0.15
# run v8's route kept one overflow there. Set for this stage only, because the placer's
# routability mode reads the platform's values and a larger reserve there inflates every cell.
foreach {layer adjustment} {M2 0.50 M3 0.40 M4 0.25 M5 0.15 M6 0.10 M7 0.15} {
  set_global_routing_layer_adjustment $layer $adjustment
}
puts "Global routing layer adjustments: M2 0.50, M3 0.40, M4 0.25, M5 0.15, M6 0.10, M7 0.15"
