# DROP-IN TRIAL
# Two engines placed in a trial outline from the hand-off alone, as the chip would take them.
include flow/drop_in/layout.mk
include flow/drop_in/timing.mk
