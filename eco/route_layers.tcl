# Release 1.1 routing layers
# Every layer outside them keeps release 1.0's masks. The router's pin access can still add a
# patch on Metal1 beside a pin.
set eco_bottom_layer Metal2
set eco_top_layer Metal3
set_routing_layers -signal $eco_bottom_layer-$eco_top_layer -clock $eco_bottom_layer-$eco_top_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
