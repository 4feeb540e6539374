# The platform keeps a quarter of every layer's tracks back from the global
# router. A fifth leaves it a little more room at the pin columns of the task
# macros and in the pin strip below them on the south edge.
set_global_routing_layer_adjustment M2-M7 0.20
