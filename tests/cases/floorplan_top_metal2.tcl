# settings that let signals route on the chip's own top layer
set top_layer TopMetal2
set signal_layers Metal2-TopMetal2
