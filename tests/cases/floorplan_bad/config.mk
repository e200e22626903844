# Flow settings with the signal layers one too high

export MAX_ROUTING_LAYER = TopMetal2
export MACRO_PLACE_HALO = 20 20
