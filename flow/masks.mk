# Coosa-BRC mask comparison

.PHONY: check-masks check-masks-fails

# Expand FINAL when a rule is used, because the Makefile sets it after it
# includes this file
.SECONDEXPANSION:

comma := ,

# Layers that a metal-only change may touch, as the integration guide sets
# them in its section Metal-only ECOs
MASK_LAYERS_CHANGEABLE = M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6

MASK_BASE_GDS ?= $(B)/$(ENABLE_HOLD_START)/$(DESIGN).gds
MASK_FINAL_GDS ?= $(FINAL)/$(DESIGN).gds
MASK_TECH ?= $(PLATFORM_DIR)/KLayout/asap7.lyt
compare_masks = $(PYTHON_EXE) scripts/compare_masks.py --base $(MASK_BASE_GDS) --final $(1) --top $(DESIGN) \
  --tech $(MASK_TECH) --allow $(MASK_LAYERS_CHANGEABLE) --report $(2)

# The released level's masks against release 1.6's, layer by layer and cell
# by cell: release 1.3's on this level, release 1.4's on the 1.25 GHz grade
check-masks: $$(MASK_FINAL_GDS) $(MASK_BASE_GDS)
	$(call compare_masks,$(MASK_FINAL_GDS),$(CHECK_DIR)/masks/report.txt)

# Show that the comparison fails copies of the released level's GDS with a spare
# moved by one site or an M1 rail widened, and passes one with an M2 wire
# moved by one track
MASK_CASES = $(CHECK_DIR)/tests/masks
mask_case = $(call compare_masks,$(MASK_CASES)/$(1).gds,$(MASK_CASES)/$(1).txt)

check-masks-fails: $(MASK_BASE_GDS)
	@mkdir -p $(MASK_CASES)
	$(PYTHON_EXE) scripts/mask_cases.py --gds $(MASK_BASE_GDS) --top $(DESIGN) --tech $(MASK_TECH) \
	  --instance spare_00_00 --out $(MASK_CASES)
	$(call expect_failure,check-masks,$(MASK_CASES)/moved_cell.log,$(call mask_case,moved_cell),\
	  "instance moved or changed: spare_00_00 (INVx1_ASAP7_75t_R) moved from" "FAIL 1 instance differs" \
	  "FAIL 16 layers outside the allowed set differ" "18/0 V0$(comma) 19/0 M1$(comma) 19/251 M1.PIN")
	$(call expect_failure,check-masks,$(MASK_CASES)/m1_changed.log,$(call mask_case,m1_changed),\
	  "19/0 M1: 1255868 and 1255868 polygons$(comma) 2 differing" "FAIL 1 layer outside the allowed set differs: 19/0 M1")
	@$(call mask_case,m2_changed) > $(MASK_CASES)/m2_changed.log 2>&1; status=$$?; \
	if [ $$status -ne 0 ]; then \
	  cat $(MASK_CASES)/m2_changed.log; echo "check-masks: exit $$status on the M2 case, not 0"; exit 1; \
	fi; \
	grep -q "PASS, changed layers: 20/0 M2$$" $(MASK_CASES)/m2_changed.log || \
	  { cat $(MASK_CASES)/m2_changed.log; echo "check-masks: the M2 case does not list 20/0 M2 alone"; exit 1; }; \
	echo "check-masks: M2 case passes with '$$(grep -o 'PASS, changed layers.*' $(MASK_CASES)/m2_changed.log)'"
