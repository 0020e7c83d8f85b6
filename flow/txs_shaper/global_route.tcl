set_routing_layers -signal $::env(TXS_SIGNAL_LAYERS)
set_routing_layers -clock $::env(TXS_CLOCK_LAYERS)

# layer adjustments
# With 0.25 on every layer, CUGR put the vertical wiring on M3 (67% of its
# tracks in the spine, 63% in the east strip) while M5 and M7 kept room, and
# overflowed by 14,765 on the placed top; M4 filled in the row channel while
# M6 did not. Fewer M2 and M3 tracks and more on M5 to M7 moved the wires
# up: 1,344.
foreach {layer adjustment} {M2 0.6 M3 0.5 M4 0.2 M5 0.05 M6 0.1 M7 0.05} {
  set_global_routing_layer_adjustment $layer $adjustment
}
