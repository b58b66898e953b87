# Routing allowed up to M8, above the block's top layer
export MAX_ROUTING_LAYER = M8
