# Margins of ECO 1's repair. The repair's buffers go into the fill nearest
# to where it wanted them, up to a few rows away, so its own wire estimates
# are off by more than in the released repair stage: slew and load get 15%
# and setup 0.3 ns. Hold keeps 0.01 ns, since a buffer that moves only
# lengthens its wire.
ECO1_REPAIR_SETTINGS = ECO_MAX_WIRE=0 ECO_MARGIN=15 ECO_SETUP_MARGIN=0.3 ECO_HOLD_MARGIN=0.01
