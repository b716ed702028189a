# Coosa-BRC release 1.6: scan enable hold from spare cells

# The stage starts from the level's released final database (ENABLE_HOLD_START,
# set in the Makefile and the grade's settings) and reads the shift
# constraints that leave scan_en free. Spares are taken only from
# clusters outside the DRC windows that no draw has judged on the release.
ENABLE_SHIFT_SDC ?= constraints/enable/shift.sdc
ENABLE_HOLD_UNDRAWN ?= flow/drc_undrawn.txt

# Hold aim at every SE pin, and the bound under which an SE pin is moved
# behind a chain, in ps. The bound is above the aim, because the pins left on
# a tapped net see less load and so an earlier enable.
ENABLE_HOLD_AIM = 10
ENABLE_HOLD_SELECT = 20

# SE pins that one spare BUFx2 may drive, and the slew that every touched net
# must keep at SS: 95% of the 320 ps limit
ENABLE_HOLD_GROUP_PINS = 20
ENABLE_HOLD_SLEW_LIMIT = 304

# Delay estimates per cell at FF, in ps, and each corner's delay over FF's
ENABLE_HOLD_DELAY = BUFx2_ASAP7_75t_R:10 INVx1_ASAP7_75t_R:5.5 INVx2_ASAP7_75t_R:5
ENABLE_HOLD_SCALE = ss:1.9 tt:1.35 ff:1

# Rounds of lengthening a chain that is still short after routing
ENABLE_HOLD_ROUNDS = 3

ENABLE_HOLD_SETTINGS = ENABLE_HOLD_START ENABLE_SHIFT_SDC ENABLE_HOLD_UNDRAWN ENABLE_HOLD_AIM ENABLE_HOLD_SELECT \
  ENABLE_HOLD_GROUP_PINS ENABLE_HOLD_SLEW_LIMIT ENABLE_HOLD_DELAY ENABLE_HOLD_SCALE ENABLE_HOLD_ROUNDS
export $(ENABLE_HOLD_SETTINGS)

.PHONY: enable-hold
enable-hold: $(B)/enable_hold/$(DESIGN).odb

$(B)/enable_hold/inputs.sha: $(B)/$(ENABLE_HOLD_START)/inputs.sha FORCE
	$(call record_inputs,flow/enable_hold.tcl flow/cells_kept.tcl flow/eco_common.tcl flow/common.tcl flow/backend.tcl \
	  $(FUNC_SDC) $(ENABLE_SHIFT_SDC) $(SHARED_SDC) $(ENABLE_HOLD_UNDRAWN) $<,$(FLOW_SETTINGS) $(BACKEND_SETTINGS) \
	  $(SPARE_SETTINGS) $(ENABLE_HOLD_SETTINGS))

$(B)/enable_hold/$(DESIGN).odb: $(B)/enable_hold/inputs.sha | $(B)/$(ENABLE_HOLD_START)/$(DESIGN).odb
	@echo "layout: enable_hold"
	@start=$$(date +%s); \
	SHIFT_SDC=$(ENABLE_SHIFT_SDC) $(LAYOUT_ROUTE) -log $(@D)/enable_hold.log flow/enable_hold.tcl > /dev/null 2>&1 \
	  || { tail -30 $(@D)/enable_hold.log; exit 1; }; \
	echo "layout: enable_hold took $$(( $$(date +%s) - start )) s"
	@cat $(@D)/figures.txt

.PHONY: enable-hold-gds
enable-hold-gds: $(B)/enable_hold/$(DESIGN).gds

$(B)/enable_hold/$(DESIGN).gds: $(B)/enable_hold/$(DESIGN).odb flow/gds.py
	@echo "layout: enable_hold gds"
	@$(PYTHON_EXE) flow/gds.py --def $(B)/enable_hold/$(DESIGN).def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(CELL_LEFS) --gds $(CELL_GDS) --allow-empty 'fake.*' --top $(DESIGN) --out $(@D)/partial.gds > $(@D)/gds.log 2>&1 \
	  || { tail -20 $(@D)/gds.log; exit 1; }
	@mv $(@D)/partial.gds $@
	@tail -1 $(@D)/gds.log

# DRC windows that the chains touched: new wires and wires routed again
$(B)/enable_hold/windows.txt: $(B)/enable_hold/$(DESIGN).odb scripts/eco_windows.py
	python3 scripts/eco_windows.py --start $(B)/$(ENABLE_HOLD_START)/$(DESIGN).def --final $(B)/enable_hold/$(DESIGN).def \
	  --die $(DIE_SIZE) --out $@

# Leakage of release 1.6's database at the typical corner, beside the
# release's before and after its leakage recovery
RELEASED_LEAKAGE ?= $(B)/scan_gates_leakage/leakage.txt
LEAKAGE_RECOVERED ?= 1.0
$(B)/enable_hold_leakage/leakage.txt: $(B)/enable_hold/$(DESIGN).odb flow/eco_leakage.tcl
	@mkdir -p $(@D)
	@echo "layout: leakage of $(@D)"
	@LEAKAGE_STAGE=enable_hold LEAKAGE_RELEASE=1.6 LEAKAGE_RECOVERED=$(LEAKAGE_RECOVERED) LEAKAGE_OUT=$(@D) $(LAYOUT) -log $(@D)/leakage.log flow/eco_leakage.tcl \
	  > /dev/null 2>&1 || { tail -30 $(@D)/leakage.log; exit 1; }
	@cat $@

# The chains' spares, for the spare check and map of release 1.6
SPARE_CHAINS = $(if $(filter enable_hold,$(FINAL_STAGE)),$(FINAL)/chains.txt)

# DRC draws beside the sign-off run's own: seeds chosen on release 1.6's
# layout, whose union must judge 90% of the die's windows and every window
# that the chains' wires touch, with no allowance for windows never drawn
SIGNOFF_LEVEL = $(notdir $(basename $(SIGNOFF_CONFIG)))
# The seeds are those whose draws, cut and stopped on release 1.6's layout
# beside the default draw, took windows that the seeds before them had not:
# 17 of seeds 1 to 75, which with the default draw take 170 of the 187
# windows, one over the 90% bar, and every window that the chains touch.
ENABLE_HOLD_DRC_SEEDS ?= 26 27 57 34 47 70 12 6 32 45 53 10 2 28 36 38 4
ENABLE_HOLD_DRC_RUNS = $(foreach seed,$(ENABLE_HOLD_DRC_SEEDS),$(B)/signoff/drc16_seed$(seed))
ENABLE_HOLD_DRC_PARALLEL = 5

.PHONY: enable-hold-drc-draws enable-hold-drc-union
enable-hold-drc-draws: $(B)/enable_hold/$(DESIGN).gds
	@mkdir -p $(B)/signoff
	@status=0; running=0; pids=""; \
	for seed in $(ENABLE_HOLD_DRC_SEEDS); do \
	  echo "drc: draw with seed $$seed"; \
	  signoff run $(SIGNOFF_CONFIG) --only drc --seed $$seed --out $(B)/signoff/drc16_seed$$seed -j 3 \
	    > $(B)/signoff/drc16_seed$$seed.log 2>&1 & \
	  pids="$$pids $$!"; running=$$((running + 1)); \
	  if [ $$running -eq $(ENABLE_HOLD_DRC_PARALLEL) ]; then \
	    for pid in $$pids; do wait $$pid || status=1; done; pids=""; running=0; \
	  fi; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for seed in $(ENABLE_HOLD_DRC_SEEDS); do tail -1 $(B)/signoff/drc16_seed$$seed.log; done; \
	exit $$status

enable-hold-drc-union: $(B)/enable_hold/windows.txt
	python3 scripts/drc_window_union.py --die $(DIE_SIZE) --goal 90 --need $(B)/enable_hold/windows.txt \
	  build/signoff/$(SIGNOFF_LEVEL) $(ENABLE_HOLD_DRC_RUNS)

# Show that the stage's stop on a changed cell fails a database with one
# spare moved by one site
.PHONY: check-cells-kept-fails
check-cells-kept-fails: $(B)/enable_hold/$(DESIGN).odb
	$(call expect_failure,check-cells-kept,$(CHECK_DIR)/tests/cells_kept_moved.log,\
	  CASE_STAGE=enable_hold CASE_CELL=spare_05_05 $(LAYOUT) scripts/cells_kept_case.tcl,\
	  "cells_kept_case: spare_05_05 was" "cells_kept_case: 1 cells differ from the start")

# The abstract of release 1.6 with one pin moved by one track must fail the
# comparison with the released level's kept abstract
.PHONY: compare-released-abstracts-fails
compare-released-abstracts-fails: $(HANDOFF)/$(VIEW_NAME).lef
	@mkdir -p $(CHECK_DIR)/tests
	@sed -e '0,/RECT  0 40.416 0.084 40.44 ;/s//RECT  0 40.464 0.084 40.488 ;/' \
	  $(HANDOFF)/$(VIEW_NAME).lef > $(CHECK_DIR)/tests/abstract_1_6_moved.lef
	$(call expect_failure,compare-abstracts,$(CHECK_DIR)/tests/abstract_1_6_moved.log,\
	  python3 scripts/compare_abstracts.py --released $(RELEASED_HANDOFF)/$(VIEW_NAME).lef \
	  --grade $(CHECK_DIR)/tests/abstract_1_6_moved.lef,\
	  "FAIL pin band0_data.0. differs in shapes")

# The shift constraints of release 1.6 on the stitched placement: every name
# matches, and no endpoint is left unconstrained. The failure case names a
# port that the block lacks.
.PHONY: check-shift-constraints check-shift-constraints-fails
check-shift-constraints: $(B)/scan_stitch/$(DESIGN).odb
	@mkdir -p $(CHECK_DIR)
	@CHECK_SHIFT_SDC=$(ENABLE_SHIFT_SDC) $(LAYOUT) -log $(CHECK_DIR)/shift_constraints.log flow/check_shift.tcl \
	  > /dev/null 2>&1; status=$$?; grep "^shift constraints:" $(CHECK_DIR)/shift_constraints.log; exit $$status

check-shift-constraints-fails: $(B)/scan_stitch/$(DESIGN).odb
	@mkdir -p $(CHECK_DIR)/tests
	@sed 's/get_ports scan_en\]/get_ports scan_enable]/' $(ENABLE_SHIFT_SDC) > $(CHECK_DIR)/tests/shift_dead_name.sdc
	$(call expect_failure,check-shift-constraints,$(CHECK_DIR)/tests/shift_dead_name.log,\
	  CHECK_SHIFT_SDC=$(CHECK_DIR)/tests/shift_dead_name.sdc $(LAYOUT) flow/check_shift.tcl,\
	  "shift constraints: FAIL" "scan_enable")

# The chains of release 1.6 over the routed layout: their nets selected, the
# other signal wires left out
.PHONY: picture-enable-hold
picture-enable-hold: $(B)/enable_hold/$(DESIGN).odb
	@mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen PICTURE_STAGE=enable_hold PICTURE=doc/images/$(SIGNOFF_LEVEL)_enable_hold.png \
	  PICTURE_RESOLUTION=0.2 PICTURE_AREA="0 0 $(DIE_SIZE)" PICTURE_SELECT_NETS="enable_hold_*" PICTURE_CELLS_ONLY=1 \
	  openroad -gui -no_splash -exit flow/picture.tcl > $(B)/picture_enable_hold.log 2>&1

# Copies with one chain fault each: chain 3's second inverter bypassed, so
# its loads take scan_en inverted; chain 18's first inverter driving a
# functional net in place of the next cell; one of chain 1's two loads left
# on its tap net; and a chains file that names a free spare in chain 3 in
# place of the spare that the DEF has there
define spare_chain_cases
	@sed -e 's/ ( spare_01_10 A )//' -e 's/^\( *- enable_hold_3_0\) /\1 ( spare_01_10 A ) /' \
	  $(FINAL)/$(DESIGN).def > $(SPARE_BAD)_chain_bypassed.def
	$(call expect_failure,check-spares,$(SPARE_BAD)_chain_bypassed.log,$(call check_bad_spares,chain_bypassed),\
	  "FAIL spare_01_00 Y drives net enable_hold_3_0 with spare_01_10 A spare_01_01 A$(comma) not spare_01_01 A alone" \
	  "FAIL spare_01_01 Y drives net enable_hold_3_1 with no pin$(comma) not spare_01_10 A alone" \
	  "FAIL out net enable_hold_3_2 of delay chain 3 is inverted against tap net net1510" \
	  "FAIL 542 SE pins behind delay chain 3 are on inverted nets of the scan_en tree" \
	  "delay chains FAIL$(comma) 4 faults" "check_spares: FAIL$(comma) 4 faults")
	@sed -e 's/ ( spare_11_01 Y )//' -e 's/^\( *- _020000_\) /\1 ( spare_11_01 Y ) /' \
	  $(FINAL)/$(DESIGN).def > $(SPARE_BAD)_chain_joined.def
	$(call expect_failure,check-spares,$(SPARE_BAD)_chain_joined.log,$(call check_bad_spares,chain_joined),\
	  "FAIL spare_11_01 Y drives net _020000_ with _061560_ B _061559_ Y$(comma) not spare_11_03 A alone" \
	  "FAIL out net enable_hold_18_2 of delay chain 18 is not on the scan_en tree" \
	  "FAIL 167 SE pins behind delay chain 18 are off the scan_en tree" \
	  "delay chains FAIL$(comma) 3 faults" "check_spares: FAIL$(comma) 3 faults")
	@sed -e 's/ ( rebuffer1761 A )//' -e 's/^\( *- net1734\) /\1 ( rebuffer1761 A ) /' \
	  $(FINAL)/$(DESIGN).def > $(SPARE_BAD)_chain_load_left.def
	$(call expect_failure,check-spares,$(SPARE_BAD)_chain_load_left.log,$(call check_bad_spares,chain_load_left),\
	  "FAIL delay chain 1 load rebuffer1761 A is on net net1734$(comma) not on out net enable_hold_1_0" \
	  "FAIL delay chain 1 reaches 309 SE pins$(comma) not the 658 that the chains file gives" \
	  "delay chains FAIL$(comma) 2 faults" "check_spares: FAIL$(comma) 2 faults")
	@sed '/^chain 3 /s/ spare_01_01 / spare_01_03 /' $(SPARE_CHAINS) > $(SPARE_BAD)_chain_free.txt
	$(call expect_failure,check-spares,$(SPARE_BAD)_chain_free.log,\
	  python3 scripts/check_spares.py --def $(FINAL)/$(DESIGN).def --settings flow/settings.mk --chains $(SPARE_BAD)_chain_free.txt,\
	  "FAIL spare_01_03 of delay chain 3 is free in the DEF" \
	  "FAIL spare_01_01 A is on net enable_hold_3_0$(comma) not on a tie net of cluster 01" \
	  "FAIL spare_01_01 Y is not open: net enable_hold_3_1 has 1 other pins" \
	  "FAIL 542 SE pins behind delay chain 3 are off the scan_en tree" "delay chains FAIL$(comma) 2 faults" \
	  "check_spares: FAIL$(comma) 4 faults")
endef
