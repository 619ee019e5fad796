# a signal layer above the block's top layer, which the floorplan check must refuse
MAX_ROUTING_LAYER = M8
