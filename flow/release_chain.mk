# Coosa-BRC release chain of releases 1.1 to 1.3

# The ECO stages that made releases 1.1 to 1.3 from release 1.0's routed
# database. Release 1.7 lays every level out anew from the RTL of record,
# so the Makefile no longer includes this file; make signoff runs these
# rules at commit 996bfef, with flow/enable_hold.mk and flow/masks.mk.

# Release 1.1: a functional ECO on release 1.0's routed database, from the
# RTL of record
ECO_LEFS = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
ECO_COMPARE_DIR = $(B)/eco_diff/compare
ECO_STAGE_INPUTS = flow/common.tcl flow/backend.tcl $(FUNC_SDC) $(SHIFT_SDC) constraints/shared.sdc
ECO_START_STAGE = finish
export ECO_START_STAGE

# Synthesis of the changed RTL, with the release's settings
eco-synth: $(B)/eco_synth/$(DESIGN).v

$(B)/eco_synth/inputs.sha: FORCE
	$(call record_inputs,$(RTL_FILES) tools/synth.tcl $(FUNC_SDC) constraints/shared.sdc,DESIGN TAPS SYNTH_EFFORT SYNTH_GOAL MACROS PLATFORM_DIR)

$(B)/eco_synth/$(DESIGN).v: $(B)/eco_synth/inputs.sha
	@echo "eco: synthesis of the changed RTL"
	@SYNTH_DIR=$(@D) SYNTH_SDC=$(FUNC_SDC) $(SYNTHESIZE) > $(@D)/synth.log 2>&1 \
	  || { tail -20 $(@D)/synth.log; exit 1; }
	@cat $(@D)/vt_count.txt

# The netlist difference: register inputs whose logic changed, then the cells
# to add, the pins to move and the cells left without a load
eco-diff: $(B)/eco_diff/edits.txt

$(B)/eco_diff/inputs.sha: $(B)/eco_synth/inputs.sha $(B)/finish/inputs.sha FORCE
	$(call record_inputs,scripts/eco_netlist_diff.py tools/eqcheck_points.py tools/tools.mk $(B)/eco_synth/inputs.sha $(B)/finish/inputs.sha,)

$(B)/eco_diff/edits.txt: $(B)/eco_diff/inputs.sha | $(B)/eco_synth/$(DESIGN).v $(output_finish)
	@echo "eco: netlist difference"
	$(call eco_compare,$(B)/synth/$(DESIGN).v,$(B)/eco_synth/$(DESIGN).v,$(B)/eco_diff/points.txt)
	python3 scripts/eco_netlist_diff.py --released $(B)/synth/$(DESIGN).v --changed $(B)/eco_synth/$(DESIGN).v \
	  --layout $(B)/finish/$(DESIGN).v --lef $(ECO_LEFS) --points $(B)/eco_diff/points.txt \
	  --edits $@.new --report $(@D)/report.json > $(@D)/diff.log 2>&1 || { cat $(@D)/diff.log; exit 1; }
	@grep -v "eco diff: changed" $(@D)/diff.log
	@mv $@.new $@

# Edits, placement and routing on the release's routed database
eco-route: $(B)/eco_route/$(DESIGN).odb

$(B)/eco_route/inputs.sha: $(B)/eco_diff/inputs.sha FORCE
	$(call record_inputs,flow/eco_route.tcl flow/eco_edit.tcl flow/eco_common.tcl $(ECO_STAGE_INPUTS) $<,$(FLOW_SETTINGS) $(BACKEND_SETTINGS) ECO_START_STAGE)

$(B)/eco_route/$(DESIGN).odb: $(B)/eco_route/inputs.sha | $(B)/eco_diff/edits.txt
	@echo "layout: eco_route"
	@start=$$(date +%s); \
	ECO_EDITS=$(B)/eco_diff/edits.txt $(LAYOUT_ROUTE) -log $(@D)/eco_route.log flow/eco_route.tcl > /dev/null 2>&1 \
	  || { tail -30 $(@D)/eco_route.log; exit 1; }; \
	echo "layout: eco_route took $$(( $$(date +%s) - start )) s"
	@cat $(@D)/figures.txt

# Setup and hold repair of what the change made critical
eco-repair: $(B)/eco_repair/$(DESIGN).odb

$(B)/eco_repair/inputs.sha: $(B)/eco_route/inputs.sha FORCE
	$(call record_inputs,flow/eco_repair.tcl flow/eco_common.tcl $(ECO_STAGE_INPUTS) $<,$(FLOW_SETTINGS) $(BACKEND_SETTINGS))

$(B)/eco_repair/$(DESIGN).odb: $(B)/eco_repair/inputs.sha | $(B)/eco_route/$(DESIGN).odb
	@echo "layout: eco_repair"
	@start=$$(date +%s); \
	$(LAYOUT_ROUTE) -log $(@D)/eco_repair.log flow/eco_repair.tcl > /dev/null 2>&1 || { tail -30 $(@D)/eco_repair.log; exit 1; }; \
	echo "layout: eco_repair took $$(( $$(date +%s) - start )) s"
	@cat $(@D)/figures.txt

# Fill, and the final database, netlist, constraints and parasitics
eco-finish: $(B)/eco_finish/$(DESIGN).odb

$(B)/eco_finish/inputs.sha: $(B)/eco_repair/inputs.sha FORCE
	$(call record_inputs,flow/eco_finish.tcl $(ECO_STAGE_INPUTS) $<,$(FLOW_SETTINGS) $(BACKEND_SETTINGS))

$(B)/eco_finish/$(DESIGN).odb: $(B)/eco_finish/inputs.sha | $(B)/eco_repair/$(DESIGN).odb
	@echo "layout: eco_finish"
	@start=$$(date +%s); \
	$(LAYOUT) -log $(@D)/eco_finish.log flow/eco_finish.tcl > /dev/null 2>&1 || { tail -30 $(@D)/eco_finish.log; exit 1; }; \
	echo "layout: eco_finish took $$(( $$(date +%s) - start )) s"
	@cat $(@D)/figures.txt

eco-gds: $(B)/eco_finish/$(DESIGN).gds

$(B)/eco_finish/$(DESIGN).gds: $(B)/eco_finish/$(DESIGN).odb flow/gds.py
	@echo "layout: eco gds"
	@$(PYTHON_EXE) flow/gds.py --def $(B)/eco_finish/$(DESIGN).def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(CELL_LEFS) --gds $(CELL_GDS) --allow-empty 'fake.*' --top $(DESIGN) --out $(@D)/partial.gds > $(@D)/gds.log 2>&1 \
	  || { tail -20 $(@D)/gds.log; exit 1; }
	@mv $(@D)/partial.gds $@
	@tail -1 $(@D)/gds.log

# Release 1.2: spare cell clusters on release 1.1's final database, their
# tie nets routed, every release cell and wire kept
.PHONY: spares spares-gds spare-windows spare-trial
spares: $(B)/spares/$(DESIGN).odb

$(B)/spares/inputs.sha: $(B)/eco_finish/inputs.sha FORCE
	$(call record_inputs,flow/spares.tcl $(ECO_STAGE_INPUTS) $<,$(FLOW_SETTINGS) $(BACKEND_SETTINGS) $(SPARE_SETTINGS))

$(B)/spares/$(DESIGN).odb: $(B)/spares/inputs.sha | $(B)/eco_finish/$(DESIGN).odb
	@echo "layout: spares"
	@start=$$(date +%s); \
	$(LAYOUT_ROUTE) -log $(@D)/spares.log flow/spares.tcl > /dev/null 2>&1 || { tail -30 $(@D)/spares.log; exit 1; }; \
	echo "layout: spares took $$(( $$(date +%s) - start )) s"
	@cat $(@D)/figures.txt

spares-gds: $(B)/spares/$(DESIGN).gds

$(B)/spares/$(DESIGN).gds: $(B)/spares/$(DESIGN).odb flow/gds.py
	@echo "layout: spares gds"
	@$(PYTHON_EXE) flow/gds.py --def $(B)/spares/$(DESIGN).def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(CELL_LEFS) --gds $(CELL_GDS) --allow-empty 'fake.*' --top $(DESIGN) --out $(@D)/partial.gds > $(@D)/gds.log 2>&1 \
	  || { tail -20 $(@D)/gds.log; exit 1; }
	@mv $(@D)/partial.gds $@
	@tail -1 $(@D)/gds.log

# DRC windows that the spares touched: cells placed anew and new wires
spare-windows: $(B)/spares/windows.txt

$(B)/spares/windows.txt: $(B)/spares/$(DESIGN).odb scripts/eco_windows.py
	python3 scripts/eco_windows.py --start $(B)/eco_finish/$(DESIGN).def --final $(B)/spares/$(DESIGN).def \
	  --die $(DIE_SIZE) --out $@

# A trial metal-only change on a scratch copy of release 1.2's database: one
# spare gate and one spare flop wired in, judged by the frozen check with
# every base layer kept. It is not released.
spare-trial: $(B)/spare_trial/$(DESIGN).odb
	signoff run signoff/spare_trial.toml --only frozen --out $(B)/signoff/spare_trial

$(B)/spare_trial/$(DESIGN).odb: $(B)/spares/$(DESIGN).odb flow/spare_trial.tcl
	@mkdir -p $(@D)
	@echo "layout: spare_trial"
	@$(LAYOUT_ROUTE) -log $(@D)/spare_trial.log flow/spare_trial.tcl > /dev/null 2>&1 || { tail -30 $(@D)/spare_trial.log; exit 1; }
	@cat $(@D)/figures.txt

# Release 1.3: scan_out gated by scan_en, wired from spare cells on release
# 1.2's final database by metal and vias alone
.PHONY: scan-gates scan-gates-gds
scan-gates: $(B)/scan_gates/$(DESIGN).odb

$(B)/scan_gates/inputs.sha: $(B)/spares/inputs.sha FORCE
	$(call record_inputs,flow/scan_gates.tcl $(ECO_STAGE_INPUTS) $<,$(FLOW_SETTINGS) $(BACKEND_SETTINGS) $(SPARE_SETTINGS) \
	  $(SCAN_OUT_GATE_SETTINGS))

$(B)/scan_gates/$(DESIGN).odb: $(B)/scan_gates/inputs.sha | $(B)/spares/$(DESIGN).odb
	@echo "layout: scan_gates"
	@start=$$(date +%s); \
	$(LAYOUT_ROUTE) -log $(@D)/scan_gates.log flow/scan_gates.tcl > /dev/null 2>&1 || { tail -30 $(@D)/scan_gates.log; exit 1; }; \
	echo "layout: scan_gates took $$(( $$(date +%s) - start )) s"
	@cat $(@D)/figures.txt

scan-gates-gds: $(B)/scan_gates/$(DESIGN).gds

$(B)/scan_gates/$(DESIGN).gds: $(B)/scan_gates/$(DESIGN).odb flow/gds.py
	@echo "layout: scan_gates gds"
	@$(PYTHON_EXE) flow/gds.py --def $(B)/scan_gates/$(DESIGN).def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(CELL_LEFS) --gds $(CELL_GDS) --allow-empty 'fake.*' --top $(DESIGN) --out $(@D)/partial.gds > $(@D)/gds.log 2>&1 \
	  || { tail -20 $(@D)/gds.log; exit 1; }
	@mv $(@D)/partial.gds $@
	@tail -1 $(@D)/gds.log

# DRC windows that the scan_out gates touched: new wires
$(B)/scan_gates/windows.txt: $(B)/scan_gates/$(DESIGN).odb scripts/eco_windows.py
	python3 scripts/eco_windows.py --start $(B)/spares/$(DESIGN).def --final $(B)/scan_gates/$(DESIGN).def \
	  --die $(DIE_SIZE) --out $@

# Leakage of an ECO's final database at the typical corner, beside release
# 1.0's before and after its leakage recovery
$(B)/eco_leakage/leakage.txt: LEAKAGE = LEAKAGE_STAGE=eco_finish LEAKAGE_RELEASE=1.1
$(B)/eco_leakage/leakage.txt: $(B)/eco_finish/$(DESIGN).odb
$(B)/spares_leakage/leakage.txt: LEAKAGE = LEAKAGE_STAGE=spares LEAKAGE_RELEASE=1.2
$(B)/spares_leakage/leakage.txt: $(B)/spares/$(DESIGN).odb
$(B)/scan_gates_leakage/leakage.txt: LEAKAGE = LEAKAGE_STAGE=scan_gates LEAKAGE_RELEASE=1.3
$(B)/scan_gates_leakage/leakage.txt: $(B)/scan_gates/$(DESIGN).odb
$(B)/eco_leakage/leakage.txt $(B)/spares_leakage/leakage.txt $(B)/scan_gates_leakage/leakage.txt: flow/eco_leakage.tcl
	@mkdir -p $(@D)
	@echo "layout: leakage of $(@D)"
	@$(LEAKAGE) LEAKAGE_OUT=$(@D) $(LAYOUT) -log $(@D)/leakage.log flow/eco_leakage.tcl > /dev/null 2>&1 || { tail -30 $(@D)/leakage.log; exit 1; }
	@cat $@

# DRC windows that the ECO touched: cells placed anew and new wires
eco-windows: $(B)/eco_finish/windows.txt

$(B)/eco_finish/windows.txt: $(B)/eco_finish/$(DESIGN).odb scripts/eco_windows.py
	python3 scripts/eco_windows.py --start $(B)/finish/$(DESIGN).def --final $(B)/eco_finish/$(DESIGN).def \
	  --die $(DIE_SIZE) --out $@

# Draws of the DRC deck on the final GDS that judge the windows that release
# 1.1's ECO, release 1.2's spares and release 1.3's gates touched. The seeds
# are those whose draws took these windows: 37, 18, 13 and 42 on release
# 1.0's layout for release 1.1's windows, the rest on release 1.2's for the
# spares'. Together they took all of release 1.3's windows on release 1.2. The union
# check fails if a draw of the final layout falls elsewhere. A window that no
# draw on release 1.0 ever took is listed as not judged instead.
ECO_DRC_SEEDS = 37 18 13 42 1 2 3 4 5 8 45
DIE_SIZE ?= 161.84 109.35
ECO_DRC_RUNS = $(foreach seed,$(ECO_DRC_SEEDS),$(B)/signoff/drc_seed$(seed))
ECO_DRC_PARALLEL = 4
eco-drc: $(B)/eco_finish/windows.txt $(B)/spares/windows.txt $(B)/scan_gates/windows.txt $(FINAL)/$(DESIGN).gds
	@status=0; running=0; \
	for seed in $(ECO_DRC_SEEDS); do \
	  echo "eco: DRC draw with seed $$seed"; \
	  signoff run $(SIGNOFF_CONFIG) --only drc --seed $$seed --out $(B)/signoff/drc_seed$$seed -j 3 \
	    > $(B)/signoff/drc_seed$$seed.log 2>&1 & \
	  pids="$$pids $$!"; running=$$((running + 1)); \
	  if [ $$running -eq $(ECO_DRC_PARALLEL) ]; then \
	    for pid in $$pids; do wait $$pid || status=1; done; pids=""; running=0; \
	  fi; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for seed in $(ECO_DRC_SEEDS); do tail -1 $(B)/signoff/drc_seed$$seed.log; done; \
	for windows in $(B)/eco_finish/windows.txt $(B)/spares/windows.txt $(B)/scan_gates/windows.txt; do \
	  python3 scripts/drc_window_union.py --die $(DIE_SIZE) --goal 0 --need $$windows --undrawn flow/drc_undrawn.txt \
	    $(B)/signoff/$(DESIGN) $(ECO_DRC_RUNS) || status=1; \
	done; \
	exit $$status

# Show that the ECO's own checks fail on bad inputs: the DRC union without the
# seeded draws, a register whose gates synthesis left as they were named as
# changed, and two databases with no change between them
eco-fails: $(B)/eco_finish/windows.txt $(B)/spares/windows.txt $(B)/eco_diff/edits.txt
	$(call expect_failure,eco-fails,$(CHECK_DIR)/tests/eco_drc_default_only.log,\
	  python3 scripts/drc_window_union.py --die $(DIE_SIZE) --goal 0 --need $(B)/eco_finish/windows.txt $(B)/signoff/$(DESIGN),\
	  "windows in" "not judged (column, line):")
	$(call expect_failure,eco-fails,$(CHECK_DIR)/tests/spares_drc_default_only.log,\
	  python3 scripts/drc_window_union.py --die $(DIE_SIZE) --goal 0 --need $(B)/spares/windows.txt \
	  --undrawn flow/drc_undrawn.txt $(B)/signoff/$(DESIGN),\
	  "not judged$(comma) never drawn (column$(comma) line): " "not judged (column, line):")
	@mkdir -p $(CHECK_DIR)/tests
	@{ cat $(B)/eco_diff/points.txt; echo 'u_band0.port_data[0]$$_DFF_P_ D'; } > $(CHECK_DIR)/tests/eco_unchanged_point.txt
	$(call expect_failure,eco-fails,$(CHECK_DIR)/tests/eco_unchanged_point.log,\
	  python3 scripts/eco_netlist_diff.py --released $(B)/synth/$(DESIGN).v --changed $(B)/eco_synth/$(DESIGN).v \
	  --layout $(B)/finish/$(DESIGN).v --lef $(ECO_LEFS) --points $(CHECK_DIR)/tests/eco_unchanged_point.txt \
	  --edits $(CHECK_DIR)/tests/eco_unchanged_point.edits --report $(CHECK_DIR)/tests/eco_unchanged_point.json,\
	  "has the same gates in both netlists")
	$(call expect_failure,eco-fails,$(CHECK_DIR)/tests/eco_no_change.log,\
	  python3 scripts/eco_windows.py --start $(B)/finish/$(DESIGN).def --final $(B)/finish/$(DESIGN).def \
	  --die $(DIE_SIZE) --out $(CHECK_DIR)/tests/eco_no_change.txt,\
	  "the two DEFs have the same cells and wires")
