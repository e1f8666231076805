# Margins of ECO 1's repair: the released stage's 5% of the slew and load
# limits, 0.1 ns of setup and 0.01 ns of hold. The repair's buffers go into
# the fill nearest to where it wanted them, so a third round catches what
# that moved.
ECO1_REPAIR_SETTINGS = ECO_MAX_WIRE=0 ECO_MARGIN=5 ECO_SETUP_MARGIN=0.1 ECO_HOLD_MARGIN=0.01
