# Coosa-BRC build

include flow/settings.mk

# A speed grade's own settings, read over the 1.125 GHz grade's: make GRADE=g1250
GRADE ?=
ifneq ($(GRADE),)
include flow/$(GRADE).mk
endif

include tools/tools.mk

BUILD_DIR ?= build
RTL_FILES ?= $(wildcard rtl/*.sv)
SIGNOFF_CONFIG ?= signoff/$(DESIGN).toml
VIEW_NAME ?= $(DESIGN)
SIGNOFF_LIMITS = $(SIGNOFF_CONFIG:.toml=.limits.toml)
SHARED_SDC ?= constraints/shared.sdc
FLOORPLAN_SETTINGS ?= flow/settings.mk
export BUILD_DIR RTL_FILES

B = $(BUILD_DIR)

# Every level is laid out from the RTL of record. Release 1.0's RTL, the
# RTL of record with the reverse patch in eco/ applied to a copy, serves the
# bench's failure case of release 1.0's fault.
RELEASE_1_0_SOURCE = $(B)/release_1_0
RELEASE_1_0_RTL_FILES = $(patsubst rtl/%,$(RELEASE_1_0_SOURCE)/rtl/%,$(RTL_FILES))
LAYOUT_RTL_FILES ?= $(RTL_FILES)
include flow/checks.mk
include flow/spares.mk
STAGES ?= floorplan pdn taps scan_swap global_place scan_stitch detail_place
LAYOUT_INPUTS = flow/common.tcl $(FUNC_SDC) $(SHARED_SDC)

CI_SIGNOFF_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: ci all synth floorplan place $(BACKEND_STAGES) route gds handoff check-views check-views-agreement-fails signoff ci-flow checks report equivalence early check-floorplan \
  check-floorplan-legal check-floorplan-fails checks-fail clean FORCE
.DELETE_ON_ERROR:

all: place

# Record a stage's input files and settings by content; the record changes only when they do
define record_inputs
	@mkdir -p $(@D)
	@{ sha256sum $(1); $(foreach v,$(2),echo '$(v)=$($(v))';) } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs changed: $(@D)"; fi
endef

# Synthesis
synth: $(B)/synth/$(DESIGN).v

$(B)/synth/inputs.sha: FORCE
	$(call record_inputs,$(LAYOUT_RTL_FILES) tools/synth.tcl $(FUNC_SDC) $(SHARED_SDC),DESIGN TAPS SYNTH_EFFORT SYNTH_GOAL MACROS PLATFORM_DIR LAYOUT_RTL_FILES)

$(B)/synth/$(DESIGN).v: $(B)/synth/inputs.sha
	@echo "synthesis: TAPS=$(TAPS), effort $(SYNTH_EFFORT), goal $(SYNTH_GOAL)"
	@start=$$(date +%s); \
	SYNTH_DIR=$(@D) SYNTH_SDC=$(FUNC_SDC) RTL_FILES="$(LAYOUT_RTL_FILES)" $(SYNTHESIZE) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }; \
	echo "synthesis: took $$(( $$(date +%s) - start )) s"
	@cat $(@D)/vt_count.txt

# Layout stages, each on the database of the one before
previous_floorplan = synth
previous_pdn = floorplan
previous_taps = pdn
previous_scan_swap = taps
previous_global_place = scan_swap
previous_scan_stitch = global_place
previous_detail_place ?= scan_stitch
previous_report = detail_place
output_synth = $(B)/synth/$(DESIGN).v
$(foreach stage,$(STAGES),$(eval output_$(stage) = $(B)/$(stage)/$(DESIGN).odb))

define stage_inputs
$(B)/$(1)/inputs.sha: $(B)/$(previous_$(1))/inputs.sha FORCE
	$$(call record_inputs,flow/$(1).tcl $(LAYOUT_INPUTS) $$<,$(FLOW_SETTINGS))
endef
$(foreach stage,$(STAGES) report,$(eval $(call stage_inputs,$(stage))))

.SECONDEXPANSION:
$(foreach stage,$(STAGES),$(output_$(stage))): $(B)/%/$(DESIGN).odb: $(B)/%/inputs.sha | $$(output_$$(previous_$$*))
	@echo "layout: $*"
	@start=$$(date +%s); \
	STAGE_BEFORE=$(previous_$*) $(LAYOUT) -log $(@D)/$*.log flow/$*.tcl > /dev/null 2>&1 || { tail -30 $(@D)/$*.log; exit 1; }; \
	echo "layout: $* took $$(( $$(date +%s) - start )) s"

# Timing report on the placed design
report: $(B)/report/timing.rpt

$(B)/report/timing.rpt: $(B)/report/inputs.sha | $(B)/detail_place/$(DESIGN).odb
	@echo "layout: report"
	@$(LAYOUT) -log $(@D)/report.log flow/report.tcl > /dev/null 2>&1 || { tail -30 $(@D)/report.log; exit 1; }
	@cat $(@D)/summary.txt

# Setup slack, thresholds and area by unit at one stage
CLASS_STAGE ?= detail_place
CLASS_WIRES ?= placement
.PHONY: slack-classes
slack-classes:
	@mkdir -p $(B)/classes
	@CLASS_STAGE=$(CLASS_STAGE) CLASS_WIRES=$(CLASS_WIRES) CLASS_OUT=$(B)/classes/$(CLASS_STAGE).txt \
	  $(LAYOUT) -log $(B)/classes/$(CLASS_STAGE).log scripts/slack_classes.tcl > /dev/null 2>&1 \
	  || { tail -20 $(B)/classes/$(CLASS_STAGE).log; exit 1; }
	@cat $(B)/classes/$(CLASS_STAGE).txt

# Cell area by unit and density by region at one stage: the engine band and
# the three filter stripes
DENSITY_STAGE ?= detail_place
.PHONY: region-density
region-density: $(B)/$(DENSITY_STAGE)/$(DESIGN).odb
	@mkdir -p $(B)/density
	@DENSITY_STAGE=$(DENSITY_STAGE) DENSITY_OUT=$(B)/density/$(DENSITY_STAGE).txt ENGINE_DEPTH=$(ENGINE_DEPTH) \
	  $(LAYOUT) -log $(B)/density/$(DENSITY_STAGE).log scripts/region_density.tcl > /dev/null 2>&1 \
	  || { tail -20 $(B)/density/$(DENSITY_STAGE).log; exit 1; }
	@cat $(B)/density/$(DENSITY_STAGE).txt

# Cell area by kind at each stage, for the area budget
AREA_STAGES ?= floorplan taps scan_swap detail_place $(BACKEND_STAGES)
.PHONY: stage-areas
stage-areas:
	@mkdir -p $(B)/density
	@printf "%-16s%10s%9s%9s%9s%9s%9s%9s%9s%9s%10s\n" stage logic flop tap repair holdcell spare port tree hold total \
	  > $(B)/density/areas.txt
	@for stage in $(AREA_STAGES); do \
	  AREA_STAGE=$$stage AREA_OUT=$(B)/density/areas.txt $(LAYOUT) -log $(B)/density/areas_$$stage.log scripts/stage_areas.tcl \
	    > /dev/null 2>&1 || { tail -20 $(B)/density/areas_$$stage.log; exit 1; }; \
	done
	@cat $(B)/density/areas.txt

floorplan: $(B)/floorplan/$(DESIGN).odb
place: report check-floorplan-legal

# Clock tree to final database, each on the database of the one before
BACKEND_STAGES ?= cts global_route detail_route eco leakage finish
ROUTE_STAGES = detail_route eco
BACKEND_INPUTS = flow/common.tcl flow/backend.tcl $(FUNC_SDC) $(SHIFT_SDC) $(SHARED_SDC) $(GRADE_BACKEND_INPUTS)
RUN_LOG ?= $(abspath $(B))/runs.txt
export RUN_LOG
previous_cts = detail_place
previous_global_route ?= cts
previous_detail_route = global_route
previous_eco = detail_route
previous_leakage = eco
previous_finish ?= leakage
$(foreach stage,$(BACKEND_STAGES),$(eval output_$(stage) = $(B)/$(stage)/$(DESIGN).odb))

define backend_inputs
$(B)/$(1)/inputs.sha: $(B)/$(previous_$(1))/inputs.sha FORCE
	$$(call record_inputs,flow/$(1).tcl $(BACKEND_INPUTS) $$<,$(FLOW_SETTINGS) $(BACKEND_SETTINGS))
endef
$(foreach stage,$(BACKEND_STAGES),$(eval $(call backend_inputs,$(stage))))

$(foreach stage,$(BACKEND_STAGES),$(output_$(stage))): $(B)/%/$(DESIGN).odb: $(B)/%/inputs.sha | $$(output_$$(previous_$$*))
	@echo "layout: $*"
	@start=$$(date +%s); \
	STAGE_BEFORE=$(previous_$*) $(if $(filter $(ROUTE_STAGES),$*),$(LAYOUT_ROUTE),$(LAYOUT)) -log $(@D)/$*.log flow/$*.tcl > /dev/null 2>&1 \
	  || { tail -30 $(@D)/$*.log; exit 1; }; \
	echo "layout: $* took $$(( $$(date +%s) - start )) s"
	@cat $(@D)/figures.txt

$(foreach stage,$(BACKEND_STAGES),$(eval $(stage): $(output_$(stage))))
route: detail_route

# GDS: the routed DEF with the kit's cell layouts; the memories have none
# and stay empty cells
PYTHON_EXE ?= python3
CELL_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
CELL_GDS = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
gds: $(B)/finish/$(DESIGN).gds

$(B)/finish/$(DESIGN).gds: $(output_finish) flow/gds.py
	@echo "layout: gds"
	@$(PYTHON_EXE) flow/gds.py --def $(B)/finish/$(DESIGN).def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(CELL_LEFS) --gds $(CELL_GDS) --allow-empty 'fake.*' --top $(DESIGN) --out $(@D)/partial.gds > $(@D)/gds.log 2>&1 \
	  || { tail -20 $(@D)/gds.log; exit 1; }
	@mv $(@D)/partial.gds $@
	@tail -1 $(@D)/gds.log

# Timing views, each corner in a session of its own, and the abstract, from
# the final stage
FINAL_STAGE ?= finish
FINAL = $(B)/$(FINAL_STAGE)
HANDOFF = $(B)/handoff
$(HANDOFF)/$(VIEW_NAME)_%.lib: $(FINAL)/$(DESIGN).odb flow/views.tcl
	@mkdir -p $(@D)
	@echo "layout: views $*"
	@VIEW_STAGE=$(FINAL_STAGE) VIEW_CORNER=$* VIEW_NAME=$(VIEW_NAME) VIEW_DIR=$(HANDOFF) $(LAYOUT) -log $(@D)/views_$*.log flow/views.tcl > /dev/null 2>&1 \
	  || { tail -30 $(@D)/views_$*.log; exit 1; }

$(HANDOFF)/$(VIEW_NAME).lef: $(HANDOFF)/$(VIEW_NAME)_SS.lib

# Hand-off views for chip integration, checked as the last step
VIEW_CORNERS = SS FF TT
HANDOFF_VIEWS = $(VIEW_NAME).gds $(VIEW_NAME).lef $(foreach corner,$(VIEW_CORNERS),$(VIEW_NAME)_$(corner).lib) $(VIEW_NAME).v \
  $(VIEW_NAME).spef $(VIEW_NAME).func.sdc $(VIEW_NAME).shift.sdc leakage.txt $(VIEW_NAME).spares.csv
handoff: check-views

$(HANDOFF)/$(VIEW_NAME).gds: $(FINAL)/$(DESIGN).gds
	@mkdir -p $(@D) && cp $< $@
$(HANDOFF)/$(VIEW_NAME).v $(HANDOFF)/$(VIEW_NAME).spef: $(HANDOFF)/$(VIEW_NAME).%: $(FINAL)/$(DESIGN).odb
	@mkdir -p $(@D) && cp $(FINAL)/$(DESIGN).$* $@
LEAKAGE_RECORD ?= $(B)/leakage/leakage.txt
$(HANDOFF)/leakage.txt: $(LEAKAGE_RECORD)
	@mkdir -p $(@D) && cp $< $@

# The leakage stage writes its record beside its database
$(B)/leakage/leakage.txt: $(B)/leakage/$(DESIGN).odb ;

# Drop the library from each driving cell: write_sdc names the slow
# corner's, which a session at any other corner does not have
$(HANDOFF)/$(VIEW_NAME).func.sdc $(HANDOFF)/$(VIEW_NAME).shift.sdc: $(HANDOFF)/$(VIEW_NAME).%: $(FINAL)/$(DESIGN).odb
	@mkdir -p $(@D)
	@sed -e '/^# libraries: /d' -e 's/^\(set_driving_cell\) -library [^ ]* /\1 /' $(FINAL)/$(DESIGN).$* > $@

check-views: $(addprefix $(HANDOFF)/,$(HANDOFF_VIEWS))
	LAYOUT="$(LAYOUT)" python3 scripts/check_views.py --views $(HANDOFF) --name $(VIEW_NAME) --routed $(FINAL) \
	  --liberty $(foreach corner,$(VIEW_CORNERS),$(corner)=$(HANDOFF)/$(VIEW_NAME)_$(corner).lib) --work $(CHECK_DIR)/views \
	  --limits $(SIGNOFF_LIMITS) --shared-sdc $(SHARED_SDC) $(VIEW_CHECK_FLAGS)

# Show that the model's agreement fails on the fast model taken for the slow
# one. It needs the routed database, which CI does not build, so CI leaves
# it out.
check-views-agreement-fails: $(addprefix $(HANDOFF)/,$(HANDOFF_VIEWS))
	$(call expect_failure,check-views,$(CHECK_DIR)/tests/views_wrong_corner.log,\
	  LAYOUT="$(LAYOUT)" python3 scripts/check_views.py --parts agreement --views $(HANDOFF) --routed $(FINAL) \
	  --liberty SS=$(HANDOFF)/$(DESIGN)_FF.lib --work $(CHECK_DIR)/tests/views_wrong_corner,\
	  "FAIL SS setup: the model's slack at" "FAIL SS hold: the model's slack at" "ports beyond")

# Sign-off from a clean checkout: the level's flow to GDS and its views, then
# the sign-off command and the DRC draws side by side, then the project's own
# checks on the final database. Sign-off times scan_en in shift, so no own
# scan_out arc check is run.
FINAL_CHECKS = SCAN_STAGE=$(FINAL_STAGE) VT_MIX_DESIGN=$(FINAL)/$(DESIGN).def
SIGNOFF_LEVEL = $(notdir $(basename $(SIGNOFF_CONFIG)))
.PHONY: signoff-g1250 signoff-compact signoff-level
signoff: handoff
	@$(MAKE) --no-print-directory signoff-level

# The 1.25 GHz grade and the compact derivative beside the 1.125 GHz level's
# flow, whose routed database and abstract give the grade's outline, pins and
# pin order, and the derivative's pin order
signoff-g1250 signoff-compact: signoff-%:
	@mkdir -p $(B)
	@status=0; \
	$(MAKE) --no-print-directory handoff > $(B)/base_flow_$*.log 2>&1 & base=$$!; \
	$(MAKE) --no-print-directory GRADE=$* handoff || status=1; \
	wait $$base || { tail -20 $(B)/base_flow_$*.log; status=1; }; \
	test $$status -eq 0 && $(MAKE) --no-print-directory GRADE=$* signoff-level || status=1; \
	exit $$status

signoff-level: handoff
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) > $(B)/signoff.log 2>&1 & signoff=$$!; \
	$(MAKE) --no-print-directory drc-draws > $(B)/drc_draws.log 2>&1 & draws=$$!; \
	wait $$signoff || status=1; tail -40 $(B)/signoff.log; \
	wait $$draws || status=1; cat $(B)/drc_draws.log; \
	$(MAKE) --no-print-directory drc-union || status=1; \
	$(MAKE) -k --no-print-directory project-checks $(FINAL_CHECKS) || status=1; \
	$(MAKE) --no-print-directory check-floorplan-final || status=1; \
	$(MAKE) --no-print-directory check-spares || status=1; \
	$(MAKE) --no-print-directory check-spares-fails || status=1; \
	$(MAKE) --no-print-directory check-reset-netlist-fails $(FINAL_CHECKS) || status=1; \
	$(MAKE) --no-print-directory check-shift-constraints || status=1; \
	for check in $(LEVEL_CHECKS); do $(MAKE) --no-print-directory $$check || status=1; done; \
	exit $$status

# The derivative's floorplan check with release 1.3's rules alone, which
# want a 3:2 core, must fail on the derivative's stitched database
check-floorplan-compact-fails: $(B)/scan_stitch/$(DESIGN).odb
	$(call expect_failure,check-floorplan,$(CHECK_DIR)/tests/compact_release_rules.log,\
	  python3 scripts/check_floorplan.py --def $(B)/scan_stitch/$(DESIGN).def --settings flow/settings.mk,\
	  "FAIL core aspect 1.521 is not 3:2")

# The derivative's abstract with two pins of the west edge swapped and one
# pin moved to M5 must fail the comparison with the 1.125 GHz level's
compare-outline-abstracts-fails: $(HANDOFF)/$(VIEW_NAME).lef
	@mkdir -p $(CHECK_DIR)/tests
	@python3 -c 'import re,sys; t=open(sys.argv[1]).read(); \
	  a=re.search(r"PIN band0_data\[0\].*?END band0_data\[0\]",t,re.S).group(0); b=re.search(r"PIN band0_data\[1\].*?END band0_data\[1\]",t,re.S).group(0); \
	  ra=re.findall(r"RECT .*;",a); rb=re.findall(r"RECT .*;",b); \
	  t=t.replace(a,a.replace(ra[0],rb[0])).replace(b,b.replace(rb[0],ra[0])); \
	  c=re.search(r"PIN out_data\[7\].*?END out_data\[7\]",t,re.S).group(0); t=t.replace(c,c.replace("LAYER M4","LAYER M5")); \
	  open(sys.argv[2],"w").write(t)' $(HANDOFF)/$(VIEW_NAME).lef $(CHECK_DIR)/tests/abstract_outline_bad.lef
	$(call expect_failure,compare-abstracts,$(CHECK_DIR)/tests/abstract_outline_bad.log,\
	  python3 scripts/compare_abstracts.py --outline --released $(BASE_ABSTRACT) --grade $(CHECK_DIR)/tests/abstract_outline_bad.lef,\
	  "FAIL pin order on the west edge differs from place" "FAIL pin out_data.7. differs in layers or shape sizes")

# A level's abstract against the 1.125 GHz level's: size, pins and
# obstructions must be equal, or with --outline the pins' edges, order,
# layers and shapes. The failure case widens the die by one site and moves
# one pin by one track.
BASE_ABSTRACT = build/handoff/$(DESIGN).lef
.PHONY: compare-abstracts compare-abstracts-fails
compare-abstracts: $(HANDOFF)/$(VIEW_NAME).lef
	python3 scripts/compare_abstracts.py $(COMPARE_ABSTRACTS_FLAGS) --released $(BASE_ABSTRACT) --grade $(HANDOFF)/$(VIEW_NAME).lef

compare-abstracts-fails: $(HANDOFF)/$(VIEW_NAME).lef
	@mkdir -p $(CHECK_DIR)/tests
	@sed -e 's/^\( *SIZE\) 161.838 BY/\1 161.892 BY/' -e '0,/RECT  0 40.416 0.084 40.44 ;/s//RECT  0 40.464 0.084 40.488 ;/' \
	  $(HANDOFF)/$(VIEW_NAME).lef > $(CHECK_DIR)/tests/abstract_moved.lef
	$(call expect_failure,compare-abstracts,$(CHECK_DIR)/tests/abstract_moved.log,\
	  python3 scripts/compare_abstracts.py --released $(BASE_ABSTRACT) --grade $(CHECK_DIR)/tests/abstract_moved.lef,\
	  "FAIL size 161.892 x 109.35 um" "FAIL pin band0_data.0. differs in shapes" "FAIL$(comma) 2 differences")

# The shift constraints on the stitched placement: every name matches, no
# endpoint is left open, and each scan output is timed on the clock of the
# flop that drives it. The failure cases name a port that the block lacks,
# and time scan_out[15] on core_clk.
.PHONY: check-shift-constraints check-shift-constraints-fails
check-shift-constraints: $(B)/scan_stitch/$(DESIGN).odb
	@mkdir -p $(CHECK_DIR)
	@CHECK_SHIFT_SDC=$(SHIFT_SDC) $(LAYOUT) -log $(CHECK_DIR)/shift_constraints.log flow/check_shift.tcl \
	  > /dev/null 2>&1; status=$$?; grep "^shift constraints:" $(CHECK_DIR)/shift_constraints.log; exit $$status

check-shift-constraints-fails: $(B)/scan_stitch/$(DESIGN).odb
	@mkdir -p $(CHECK_DIR)/tests
	@sed 's/get_ports scan_en\]/get_ports scan_enable]/' $(SHIFT_SDC) > $(CHECK_DIR)/tests/shift_dead_name.sdc
	$(call expect_failure,check-shift-constraints,$(CHECK_DIR)/tests/shift_dead_name.log,\
	  CHECK_SHIFT_SDC=$(CHECK_DIR)/tests/shift_dead_name.sdc $(LAYOUT) flow/check_shift.tcl,\
	  "shift constraints: FAIL" "scan_enable")
	@sed 's/{\*}$$reg_outside \(-m[axin]* [0-9]*\) \[get_ports {scan_out\[15\]}\]/{*}$$core_outside \1 [get_ports {scan_out[15]}]/' \
	  $(SHIFT_SDC) > $(CHECK_DIR)/tests/shift_tail_on_core.sdc
	$(call expect_failure,check-shift-constraints,$(CHECK_DIR)/tests/shift_tail_on_core.log,\
	  CHECK_SHIFT_SDC=$(CHECK_DIR)/tests/shift_tail_on_core.sdc $(LAYOUT) flow/check_shift.tcl,\
	  "shift constraints: FAIL scan_out.15. is timed on core_clk" "from a reg_clk flop")

# Draws of the DRC deck on the level's GDS, beside the sign-off run's own
# draw, whose union must judge 90% of the die's windows
DRC_RUNS = $(foreach seed,$(DRC_SEEDS),$(B)/signoff/drc_seed$(seed))
.PHONY: drc-draws drc-union
drc-draws: $(FINAL)/$(DESIGN).gds
	@mkdir -p $(B)/signoff
	@status=0; running=0; pids=""; \
	for seed in $(DRC_SEEDS); do \
	  echo "drc: draw with seed $$seed"; \
	  signoff run $(SIGNOFF_CONFIG) --only drc --seed $$seed --out $(B)/signoff/drc_seed$$seed -j 3 \
	    > $(B)/signoff/drc_seed$$seed.log 2>&1 & \
	  pids="$$pids $$!"; running=$$((running + 1)); \
	  if [ $$running -eq $(DRC_PARALLEL) ]; then \
	    for pid in $$pids; do wait $$pid || status=1; done; pids=""; running=0; \
	  fi; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for seed in $(DRC_SEEDS); do tail -1 $(B)/signoff/drc_seed$$seed.log; done; \
	exit $$status

drc-union:
	python3 scripts/drc_window_union.py --die $(DIE_SIZE) --goal 90 build/signoff/$(SIGNOFF_LEVEL) $(DRC_RUNS)

check-floorplan-final: $(FINAL)/$(DESIGN).odb
	python3 scripts/check_floorplan.py --legal --routed --def $(FINAL)/$(DESIGN).def --settings $(FLOORPLAN_SETTINGS)

# Checks on the first placement, as run in CI
checks: $(B)/checks/passed

$(B)/checks/passed: $(B)/scan_stitch/$(DESIGN).odb flow/checks.tcl $(LAYOUT_INPUTS)
	@mkdir -p $(@D)
	@echo "layout: checks"
	@$(LAYOUT) -log $(@D)/checks.log flow/checks.tcl > /dev/null 2>&1 || { tail -30 $(@D)/checks.log; exit 1; }
	@grep "^checks:" $(@D)/checks.log
	@touch $@

ci-flow: checks check-floorplan

# Show that the checks fail constraints with an open endpoint and a dead name
checks-fail: $(B)/scan_stitch/$(DESIGN).odb
	@mkdir -p $(B)/tests
	@if FUNC_SDC=tests/cases/bad_func.sdc $(LAYOUT) -log $(B)/tests/bad_func.log flow/checks.tcl > /dev/null 2>&1; then \
	  echo "checks: passed bad constraints"; exit 1; fi
	@grep -q "FAIL constraints:.*no_such_port" $(B)/tests/bad_func.log || { echo "checks: missed the dead name"; exit 1; }
	@grep -q "out_data\[0\]" $(B)/tests/bad_func.log || { echo "checks: missed the open endpoint"; exit 1; }
	@echo "checks: bad constraints fail with a dead name and an open endpoint, as they must"

# Scan and floorplan targets on the placed design
check-floorplan: $(B)/scan_stitch/$(DESIGN).odb
	python3 scripts/check_floorplan.py --def $(B)/scan_stitch/$(DESIGN).def --settings $(FLOORPLAN_SETTINGS)

check-floorplan-legal: $(B)/detail_place/$(DESIGN).odb
	python3 scripts/check_floorplan.py --legal --def $(B)/detail_place/$(DESIGN).def --settings $(FLOORPLAN_SETTINGS)

# Show that the check fails a bad floorplan for the expected reasons
BAD_FLOORPLAN_FAILURES = "not R0 or MY" "not flush" "not all north of band" "not the east edge" \
  "over 5% from the mean" "ends on the synchronizer first stage" "not M9 alone" "no placement blockage"
check-floorplan-fails:
	@mkdir -p $(B)/tests
	@python3 scripts/check_floorplan.py --def tests/cases/bad_floorplan.def --settings flow/settings.mk \
	  > $(B)/tests/bad_floorplan.log 2>&1; status=$$?; \
	if [ $$status -ne 1 ]; then cat $(B)/tests/bad_floorplan.log; echo "check-floorplan: exit $$status on the bad case, not 1"; exit 1; fi; \
	for reason in $(BAD_FLOORPLAN_FAILURES); do \
	  grep -q "FAIL.*$$reason" $(B)/tests/bad_floorplan.log || { echo "check-floorplan: missed '$$reason'"; exit 1; }; \
	  echo "check-floorplan: bad case fails with '$$reason'"; \
	done

# Equivalence of the stitched netlist with the RTL, scan held off
equivalence: $(B)/equivalence/passed

$(B)/equivalence/passed: EQ_DIR = $(B)/equivalence
$(B)/equivalence/passed: EQ_NETLIST = $(B)/scan_stitch/$(DESIGN).v
$(B)/equivalence/passed: $(B)/scan_stitch/$(DESIGN).odb $(LAYOUT_RTL_FILES)
	@rm -rf $(@D) && mkdir -p $(@D)
	$(call run_equivalence,$(LAYOUT_RTL_FILES))
	@touch $@

# Constraints and taps of the placed design
early: $(B)/scan_stitch/$(DESIGN).odb
	signoff run $(SIGNOFF_CONFIG) --early $(B)/scan_stitch/$(DESIGN).def

clean:
	rm -rf $(addprefix $(B)/,synth $(STAGES) $(BACKEND_STAGES) handoff report checks equivalence)

FORCE:

# The test command: each step runs, and the summary counts them
CI_STEPS = ci-signoff ci-flow checks-fail check-floorplan-fails equivalence early check-reset formal unit project-checks-fails \
  ci-g1250-signoff ci-g1250-flow ci-compact-signoff ci-compact-flow ci-shift-constraints
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "ci: $$step"; \
	  if $(MAKE) --no-print-directory $$step LAYOUT_RTL_FILES="$(RTL_FILES)"; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "ci: $$step FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-signoff:
	signoff run $(SIGNOFF_CONFIG) --only $(CI_SIGNOFF_CHECKS) --out $(B)/signoff/ci

# The 1.25 GHz grade: its lock, its design description and its bench at
# 0.800 ns, then its flow from the RTL of record through the scan stitch,
# with the flow's checks, the floorplan check, the early sign-off and the
# equivalence of its stitched netlist. Routing and sign-off are left to
# make signoff-g1250.
.PHONY: ci-g1250-signoff ci-g1250-flow
ci-g1250-signoff:
	signoff run signoff/coosa_brc_g1250.toml --only lock,design,bench --out $(B)/signoff/ci_g1250

ci-g1250-flow:
	$(MAKE) --no-print-directory GRADE=g1250 ci-flow early equivalence

# The shift constraints of every level on the stitched placements that the
# flow steps build, and their failure cases on the 1.125 GHz level. The
# sign-off configurations that read them are checked by the lock and design
# steps.
.PHONY: ci-shift-constraints
ci-shift-constraints:
	$(MAKE) --no-print-directory check-shift-constraints check-shift-constraints-fails
	$(MAKE) --no-print-directory GRADE=g1250 check-shift-constraints
	$(MAKE) --no-print-directory GRADE=compact check-shift-constraints

# The compact derivative: its lock and design description, then its flow
# from the RTL of record through the scan stitch, with the flow's checks,
# the floorplan check at the slot's rules and its failure case with release
# 1.3's core rule, the early sign-off and the equivalence of its stitched
# netlist. Its bench is release 1.3's, which ci-signoff runs. The lock is
# not applicable in a checkout with no lock folder beside it, and a run
# that judges nothing fails, so the design check runs with it. Routing,
# sign-off, the DRC draws and the views are left to make signoff-compact.
.PHONY: ci-compact-signoff ci-compact-flow
ci-compact-signoff:
	signoff run signoff/coosa_brc_compact.toml --only lock,design --out $(B)/signoff/ci_compact

ci-compact-flow:
	$(MAKE) --no-print-directory GRADE=compact ci-flow check-floorplan-compact-fails early equivalence

# Layout pictures for the documents, drawn by OpenROAD from the stages' DEF
pictures: $(output_detail_place) $(FINAL)/$(DESIGN).odb
	@mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen PICTURE_STAGE=detail_place PICTURE=doc/images/placed.png PICTURE_RESOLUTION=0.25 openroad -no_splash -exit flow/picture.tcl > $(B)/picture_placed.log 2>&1
	QT_QPA_PLATFORM=offscreen PICTURE_STAGE=$(FINAL_STAGE) PICTURE=doc/images/routed.png PICTURE_RESOLUTION=0.4 openroad -no_splash -exit flow/picture.tcl > $(B)/picture_routed.log 2>&1

# The global router's congestion over the placed cells of a level, routed
# again from the global routing stage's database, with make GRADE=compact
.PHONY: picture-congestion
picture-congestion: $(B)/global_route/$(DESIGN).odb
	@mkdir -p doc/images $(B)/pictures
	STAGE_DATABASE=$< STAGE_DEF=$(B)/pictures/global_route.def $(LAYOUT) scripts/export_stage.tcl > /dev/null
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(B)/pictures/global_route.def PICTURE=$(B)/pictures/congestion.png PICTURE_RESOLUTION=0.2 \
	  openroad -gui -no_splash -exit flow/congestion.tcl > $(B)/pictures/congestion.log 2>&1
	cp $(B)/pictures/congestion.png doc/images/$(GRADE_LEVEL)_congestion.png
	@grep -A12 "Final congestion report" $(B)/pictures/congestion.log

# The placed layout of a level, its cells coloured by unit, with the engine
# band and the filter stripes marked, with make GRADE=compact
.PHONY: picture-regions
picture-regions: $(B)/detail_place/$(DESIGN).odb
	@$(MAKE) --no-print-directory region-density DENSITY_STAGE=detail_place > /dev/null
	@mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(B)/detail_place/$(DESIGN).def PICTURE_UNITS=$(B)/density/detail_place.units \
	  PICTURE=doc/images/$(GRADE_LEVEL)_placed.png PICTURE_RESOLUTION=0.2 ENGINE_DEPTH=$(ENGINE_DEPTH) \
	  openroad -gui -no_splash -exit flow/picture_regions.tcl > $(B)/picture_regions.log 2>&1
	@grep "picture_regions:" $(B)/picture_regions.log

# The speed grade's routed layout, with make GRADE=g1250
.PHONY: picture-grade
picture-grade: $(FINAL)/$(DESIGN).odb
	@mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen PICTURE_STAGE=$(FINAL_STAGE) PICTURE=doc/images/$(GRADE_LEVEL)_routed.png PICTURE_RESOLUTION=0.4 \
	  openroad -no_splash -exit flow/picture.tcl > $(B)/picture_routed.log 2>&1

# Release 1.0's RTL: a copy of the RTL of record with the reverse patch
# applied
RELEASE_1_0_PATCH = eco/release_1_0_rtl.patch

.PHONY: release-1.0-source
release-1.0-source: $(RELEASE_1_0_SOURCE)/applied

$(RELEASE_1_0_SOURCE)/inputs.sha: FORCE
	$(call record_inputs,$(RTL_FILES) $(RELEASE_1_0_PATCH),)

$(RELEASE_1_0_SOURCE)/applied: $(RELEASE_1_0_SOURCE)/inputs.sha
	@rm -rf $(RELEASE_1_0_SOURCE)/rtl
	@cp -r rtl $(RELEASE_1_0_SOURCE)/
	@echo "release 1.0: applying $(RELEASE_1_0_PATCH)"
	@patch -d $(RELEASE_1_0_SOURCE) -p1 --quiet --no-backup-if-mismatch < $(RELEASE_1_0_PATCH)
	@touch $@
