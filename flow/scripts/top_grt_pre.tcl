# Top global route settings

# Layer adjustment 0.15 in place of the platform's 0.25
# At 0.25 the spine's horizontal layers overflowed on 115 gcell edges at the
# mouths of the south channels; at 0.15 a probe left 5 edges one track over.
set_global_routing_layer_adjustment M2-M7 0.15
