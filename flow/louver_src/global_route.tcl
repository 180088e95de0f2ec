# Global routing capacity
# The floorplan holds back half the tracks of every layer. The east segment carries the 516 load and
# drain wires and their hold buffers in 40 um, and the detailed router recovers far more than that
# half, so the routing layers keep back less.
set_global_routing_layer_adjustment M2-M3 0.4
set_global_routing_layer_adjustment M4-M7 0.3
