# Flow settings that let signals climb to TopMetal1
set signal_layers Metal1-TopMetal1
