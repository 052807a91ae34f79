# DROP-IN TRIAL
# Two engines placed in a trial outline from the hand-off alone, as the chip would take them:
# floorplan, pins and routing, supply, interface timing on the views and on the netlist, and
# the GDS merge. Every check runs, and each failing case after them, even where one fails.
include flow/drop_in/layout.mk
include flow/drop_in/timing.mk
include flow/drop_in/gds.mk

.PHONY: drop-in drop-in-bad

drop-in:
	$(MAKE) -k drop-in-layout drop-in-timing drop-in-gds drop-in-bad

drop-in-bad:
	$(MAKE) -k drop-in-bad-unreached drop-in-bad-unjoined drop-in-bad-timing drop-in-bad-annotation \
	  drop-in-bad-join drop-in-bad-gds-cells drop-in-bad-gds-pin drop-in-bad-gds-outline
