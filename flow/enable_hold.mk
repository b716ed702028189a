# Coosa-BRC release 1.6: scan enable hold from spare cells

# The stage starts from the level's released final database and reads the
# shift constraints that leave scan_en free. Spares are taken only from
# clusters outside the DRC windows that no draw has judged on the release.
ENABLE_HOLD_START ?= scan_gates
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
