include flow/config.mk
export MAX_ROUTING_LAYER = M8
