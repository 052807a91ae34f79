# GDS MERGE AND CHECK
# The engines stand where the trial's layout placed them.
DROP_IN_ENGINE := $(DROP_IN_HANDOFF)
DROP_IN_CELL_GDS = $(sort $(wildcard $(DROP_IN_PLATFORM)/gds/*.gds))
DROP_IN_TECHNOLOGY = $(DROP_IN_PLATFORM)/KLayout/asap7.lyt
DROP_IN_LAYER_PROPERTIES = $(DROP_IN_PLATFORM)/KLayout/asap7.lyp
DROP_IN_PLACEMENT_DEF := $(DROP_IN_DIR)/3_power.def
DROP_IN_PLACEMENT = --def $(DROP_IN_PLACEMENT_DEF)

DROP_IN_GDS_CHECK = flow/drop_in/check_gds.py --library $(DROP_IN_CELL_GDS) \
  --technology $(DROP_IN_TECHNOLOGY) --layer-properties $(DROP_IN_LAYER_PROPERTIES)

.PHONY: drop-in-gds drop-in-gds-check drop-in-bad-gds-cells drop-in-bad-gds-pin drop-in-bad-gds-outline

# GDS CHECK
$(DROP_IN_DIR)/gds_check.txt: $(DROP_IN_ENGINE)/match_engine.gds $(DROP_IN_ENGINE)/match_engine.lef \
  flow/drop_in/check_gds.py
	@mkdir -p $(@D)
	$(DROP_IN_GDS_CHECK) $(DROP_IN_ENGINE)/match_engine.gds $(DROP_IN_ENGINE)/match_engine.lef match_engine \
	  --report $(@:.txt=.partial.txt)
	mv $(@:.txt=.partial.txt) $@

drop-in-gds-check: $(DROP_IN_DIR)/gds_check.txt

# MERGE
# The trial's own wires are not streamed, so the merged GDS holds the two engines alone.
$(DROP_IN_DIR)/drop_in_trial.gds: $(DROP_IN_ENGINE)/match_engine.gds $(DROP_IN_PLACEMENT_DEF) \
  flow/drop_in/merge_gds.py flow/drop_in/check_gds.py
	@mkdir -p $(@D)
	flow/drop_in/merge_gds.py $(DROP_IN_ENGINE)/match_engine.gds match_engine --library $(DROP_IN_CELL_GDS) \
	  --technology $(DROP_IN_TECHNOLOGY) $(DROP_IN_PLACEMENT) --top drop_in_trial \
	  --output $(@:.gds=.partial.gds) --report $(DROP_IN_DIR)/gds_merge.txt
	mv $(@:.gds=.partial.gds) $@

drop-in-gds: $(DROP_IN_DIR)/drop_in_trial.gds $(DROP_IN_DIR)/gds_check.txt

# BAD INPUTS
drop-in-bad-gds-cells: $(DROP_IN_ENGINE)/match_engine.gds $(DROP_IN_PLACEMENT_DEF)
	tests/cases/drop_in/make_bad_input.py cells $(DROP_IN_ENGINE) $(DROP_IN_BAD_DIR)/cells
	! $(DROP_IN_GDS_CHECK) $(DROP_IN_BAD_DIR)/cells/match_engine.gds $(DROP_IN_ENGINE)/match_engine.lef match_engine \
	  --report $(DROP_IN_BAD_DIR)/cells/gds_check.txt > /dev/null
	grep "^FAIL clash: cell BUFx2_ASAP7_75t_R of the engine's GDS differs from the cell of that name in asap7sc7p5t_28_R_220121a.gds" \
	  $(DROP_IN_BAD_DIR)/cells/gds_check.txt
	grep "^FAIL repeat: cell VIA_via6_7_544_288_4_7_78_78 of the engine's GDS holds 1 of its shapes twice" \
	  $(DROP_IN_BAD_DIR)/cells/gds_check.txt
	! flow/drop_in/merge_gds.py $(DROP_IN_BAD_DIR)/cells/match_engine.gds match_engine --library $(DROP_IN_CELL_GDS) \
	  --technology $(DROP_IN_TECHNOLOGY) $(DROP_IN_PLACEMENT) --output $(DROP_IN_BAD_DIR)/cells/drop_in_trial.gds \
	  --report $(DROP_IN_BAD_DIR)/cells/gds_merge.txt 2> $(DROP_IN_BAD_DIR)/cells/merge.log
	grep "^FAIL clash: cell BUFx2_ASAP7_75t_R" $(DROP_IN_BAD_DIR)/cells/merge.log

drop-in-bad-gds-pin: $(DROP_IN_ENGINE)/match_engine.gds $(DROP_IN_ENGINE)/match_engine.lef
	tests/cases/drop_in/make_bad_input.py pin $(DROP_IN_ENGINE) $(DROP_IN_BAD_DIR)/pin
	! $(DROP_IN_GDS_CHECK) $(DROP_IN_ENGINE)/match_engine.gds $(DROP_IN_BAD_DIR)/pin/match_engine.lef match_engine \
	  --report $(DROP_IN_BAD_DIR)/pin/gds_check.txt > /dev/null
	grep "^FAIL label: pin control_phase has no label inside its LEF shape on M5" $(DROP_IN_BAD_DIR)/pin/gds_check.txt

drop-in-bad-gds-outline: $(DROP_IN_ENGINE)/match_engine.gds $(DROP_IN_ENGINE)/match_engine.lef
	tests/cases/drop_in/make_bad_input.py outline $(DROP_IN_ENGINE) $(DROP_IN_BAD_DIR)/outline
	! $(DROP_IN_GDS_CHECK) $(DROP_IN_ENGINE)/match_engine.gds $(DROP_IN_BAD_DIR)/outline/match_engine.lef match_engine \
	  --report $(DROP_IN_BAD_DIR)/outline/gds_check.txt > /dev/null
	grep "^FAIL outline: DIEAREA box (0,0;642.06,321.03) um differs from the LEF SIZE 642.06 by 321.3 at ORIGIN 0 0" \
	  $(DROP_IN_BAD_DIR)/outline/gds_check.txt
