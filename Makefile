# Coosa-BRC build

include flow/settings.mk

# A speed grade's own settings, read over the 1.125 GHz grade's: make GRADE=g1250
GRADE ?=
ifneq ($(GRADE),)
include flow/$(GRADE).mk
endif

include tools/tools.mk

# Release 1.6 starts from the level's released final database, release
# 1.3's here and release 1.4's for the 1.25 GHz grade
ENABLE_HOLD_START ?= scan_gates

BUILD_DIR ?= build
RTL_FILES ?= $(wildcard rtl/*.sv)
SIGNOFF_CONFIG ?= signoff/$(DESIGN).toml
VIEW_NAME ?= $(DESIGN)
SIGNOFF_LIMITS = $(SIGNOFF_CONFIG:.toml=.limits.toml)
SHARED_SDC ?= constraints/shared.sdc
FLOORPLAN_SETTINGS ?= flow/settings.mk
export BUILD_DIR RTL_FILES

B = $(BUILD_DIR)

# The layout flow builds release 1.0's database, which later releases change
# by ECO stages, from release 1.0's RTL: the RTL of record with the reverse
# patch in eco/ applied to a copy. CI sets LAYOUT_RTL_FILES to the RTL of
# record, to place and prove the shipped RTL.
RELEASE_1_0_SOURCE = $(B)/release_1_0
RELEASE_1_0_RTL_FILES = $(patsubst rtl/%,$(RELEASE_1_0_SOURCE)/rtl/%,$(RTL_FILES))
LAYOUT_RTL_FILES ?= $(RELEASE_1_0_RTL_FILES)
include flow/checks.mk
include flow/spares.mk
include flow/masks.mk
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

$(B)/synth/inputs.sha: FORCE | $(RELEASE_1_0_SOURCE)/applied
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
# the final stage: release 1.6's database with the scan_en chains. The
# released level's views are kept in a folder of their own, because both
# releases name their views alike.
FINAL_STAGE ?= enable_hold
FINAL = $(B)/$(FINAL_STAGE)
HANDOFF = $(B)/handoff
RELEASED_HANDOFF = $(B)/released_views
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
LEAKAGE_RECORD ?= $(B)/$(FINAL_STAGE)_leakage/leakage.txt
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

# The released level's views, from its final database, in their own folder
.PHONY: released-views
released-views:
	@$(MAKE) --no-print-directory FINAL_STAGE=$(ENABLE_HOLD_START) LEAKAGE_RECORD=$(RELEASED_LEAKAGE) \
	  HANDOFF=$(RELEASED_HANDOFF) SPARE_CHAINS= check-views

# Sign-off from a clean checkout: the whole flow to GDS, release 1.3's and
# release 1.6's views, then the sign-off command and the DRC draws side by
# side, then the project's own checks on the final database. Sign-off times
# scan_en in shift from release 1.6, so the own scan_out arc check is not
# run.
FINAL_CHECKS = SCAN_STAGE=$(FINAL_STAGE) VT_MIX_DESIGN=$(FINAL)/$(DESIGN).def
signoff: handoff released-views
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) > $(B)/signoff.log 2>&1 & signoff=$$!; \
	$(MAKE) --no-print-directory enable-hold-drc-draws > $(B)/drc_draws.log 2>&1 & draws=$$!; \
	wait $$signoff || status=1; tail -40 $(B)/signoff.log; \
	wait $$draws || status=1; cat $(B)/drc_draws.log; \
	$(MAKE) --no-print-directory enable-hold-drc-union || status=1; \
	$(MAKE) --no-print-directory check-released-databases RELEASED_DATABASES=build/scan_gates || status=1; \
	$(MAKE) --no-print-directory check-released-databases-fails || status=1; \
	$(MAKE) -k --no-print-directory project-checks $(FINAL_CHECKS) || status=1; \
	$(MAKE) --no-print-directory check-floorplan-final || status=1; \
	$(MAKE) --no-print-directory check-spares || status=1; \
	$(MAKE) --no-print-directory eco-fails || status=1; \
	$(MAKE) --no-print-directory check-spares-fails || status=1; \
	$(MAKE) --no-print-directory check-reset-netlist-fails || status=1; \
	$(MAKE) --no-print-directory check-cells-kept-fails || status=1; \
	$(MAKE) --no-print-directory check-masks || status=1; \
	$(MAKE) --no-print-directory check-masks-fails || status=1; \
	$(MAKE) --no-print-directory compare-abstracts RELEASED_ABSTRACT=$(RELEASED_HANDOFF)/$(VIEW_NAME).lef || status=1; \
	$(MAKE) --no-print-directory compare-released-abstracts-fails || status=1; \
	exit $$status

# Sign-off of the 1.25 GHz grade: its flow from the RTL of record to GDS,
# release 1.4's and release 1.6's views, beside release 1.3's chain, whose
# kept abstract the grade's drop-in comparison reads, and the compact
# derivative's flow, whose database must come out as run S10 left it; then
# the sign-off command, the project's own checks on the grade's database and
# the DRC draws over its die
.PHONY: signoff-g1250 signoff-grade
signoff-g1250:
	@mkdir -p $(B)
	@status=0; \
	$(MAKE) --no-print-directory released-views > $(B)/release_1_3_chain.log 2>&1 & release=$$!; \
	$(MAKE) --no-print-directory GRADE=compact finish > $(B)/compact_flow.log 2>&1 & compact=$$!; \
	$(MAKE) --no-print-directory GRADE=g1250 handoff released-views || status=1; \
	wait $$release || { tail -20 $(B)/release_1_3_chain.log; status=1; }; \
	wait $$compact || { tail -20 $(B)/compact_flow.log; status=1; }; \
	$(MAKE) --no-print-directory check-released-databases || status=1; \
	$(MAKE) --no-print-directory check-released-databases-fails || status=1; \
	test $$status -eq 0 && $(MAKE) --no-print-directory GRADE=g1250 signoff-grade || status=1; \
	exit $$status

signoff-grade: handoff
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) > $(B)/signoff.log 2>&1 & signoff=$$!; \
	$(MAKE) --no-print-directory enable-hold-drc-draws > $(B)/drc_draws.log 2>&1 & draws=$$!; \
	wait $$signoff || status=1; tail -40 $(B)/signoff.log; \
	wait $$draws || status=1; cat $(B)/drc_draws.log; \
	$(MAKE) --no-print-directory enable-hold-drc-union || status=1; \
	$(MAKE) -k --no-print-directory project-checks $(FINAL_CHECKS) || status=1; \
	$(MAKE) --no-print-directory check-floorplan-final || status=1; \
	$(MAKE) --no-print-directory check-spares || status=1; \
	$(MAKE) --no-print-directory check-masks || status=1; \
	$(MAKE) --no-print-directory compare-abstracts || status=1; \
	$(MAKE) --no-print-directory compare-abstracts-fails || status=1; \
	$(MAKE) --no-print-directory compare-abstracts RELEASED_ABSTRACT=$(RELEASED_HANDOFF)/$(VIEW_NAME).lef || status=1; \
	$(MAKE) --no-print-directory compare-released-abstracts-fails || status=1; \
	exit $$status

# Sign-off of the compact outline derivative: its flow from the RTL of record
# to GDS and its views, beside release 1.3's chain and the 1.25 GHz grade's
# flow, whose final databases must come out byte for byte as runs S8 and S9
# left them; then the sign-off command, the project's own checks on the
# derivative's database and the DRC draws over its die
.PHONY: signoff-compact signoff-derivative check-released-databases check-released-databases-fails
signoff-compact:
	@mkdir -p $(B)
	@status=0; \
	$(MAKE) --no-print-directory released-views > $(B)/release_1_3_chain.log 2>&1 & release=$$!; \
	$(MAKE) --no-print-directory GRADE=g1250 finish > $(B)/g1250_flow.log 2>&1 & grade=$$!; \
	$(MAKE) --no-print-directory GRADE=compact handoff || status=1; \
	wait $$release || { tail -20 $(B)/release_1_3_chain.log; status=1; }; \
	wait $$grade || { tail -20 $(B)/g1250_flow.log; status=1; }; \
	$(MAKE) --no-print-directory check-released-databases || status=1; \
	$(MAKE) --no-print-directory check-released-databases-fails || status=1; \
	test $$status -eq 0 && $(MAKE) --no-print-directory GRADE=compact signoff-derivative || status=1; \
	exit $$status

# The sign-off command and the DRC draws side by side, then the own checks.
# Sign-off times scan_en in shift on this level, so the own scan_out arc
# check is not run here.
signoff-derivative: handoff
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) > $(B)/signoff.log 2>&1 & signoff=$$!; \
	$(MAKE) --no-print-directory grade-drc-draws > $(B)/drc_draws.log 2>&1 & draws=$$!; \
	wait $$signoff || status=1; tail -40 $(B)/signoff.log; \
	wait $$draws || status=1; cat $(B)/drc_draws.log; \
	$(MAKE) --no-print-directory grade-drc-union || status=1; \
	$(MAKE) -k --no-print-directory project-checks $(FINAL_CHECKS) || status=1; \
	$(MAKE) --no-print-directory check-floorplan-final || status=1; \
	$(MAKE) --no-print-directory check-floorplan-compact-fails || status=1; \
	$(MAKE) --no-print-directory check-spares || status=1; \
	$(MAKE) --no-print-directory compare-abstracts COMPARE_ABSTRACTS_FLAGS=--outline || status=1; \
	$(MAKE) --no-print-directory compare-outline-abstracts-fails || status=1; \
	exit $$status

# The released final databases against the SHA-256 that runs S8, S9 and S10
# recorded: release 1.3's, the 1.25 GHz grade's release 1.4 and the compact
# derivative's release 1.5, or those of the folders named. The failure case
# takes release 1.2's database for release 1.3's.
RELEASED_DATABASES ?= build/scan_gates build/g1250/finish build/compact/finish
check-released-databases:
	@mkdir -p $(B)
	@grep -E "  ($(subst $(eval) ,|,$(strip $(RELEASED_DATABASES))))/" runs/released_databases.sha256 \
	  > $(B)/released_databases.sha256
	@test $$(wc -l < $(B)/released_databases.sha256) -eq $$((2 * $(words $(RELEASED_DATABASES)))) \
	  || { echo "check-released-databases: runs/released_databases.sha256 lacks a database of $(RELEASED_DATABASES)"; exit 1; }
	sha256sum --check $(B)/released_databases.sha256

check-released-databases-fails:
	@mkdir -p $(CHECK_DIR)/tests
	@grep "  build/scan_gates/" runs/released_databases.sha256 | sed 's|build/scan_gates/coosa_brc.odb|build/spares/coosa_brc.odb|' \
	  > $(CHECK_DIR)/tests/released_databases_swapped.sha256
	$(call expect_failure,check-released-databases,$(CHECK_DIR)/tests/released_databases_swapped.log,\
	  sha256sum --check $(CHECK_DIR)/tests/released_databases_swapped.sha256,\
	  "build/spares/coosa_brc.odb: FAILED" "build/scan_gates/coosa_brc.def: OK")

# The derivative's floorplan check with release 1.3's rules alone, which
# want a 3:2 core, must fail on the derivative's stitched database
check-floorplan-compact-fails: $(B)/scan_stitch/$(DESIGN).odb
	$(call expect_failure,check-floorplan,$(CHECK_DIR)/tests/compact_release_rules.log,\
	  python3 scripts/check_floorplan.py --def $(B)/scan_stitch/$(DESIGN).def --settings flow/settings.mk,\
	  "FAIL core aspect 1.521 is not 3:2")

# The derivative's abstract with two pins of the west edge swapped and one
# pin moved to M5 must fail the comparison with release 1.3's
compare-outline-abstracts-fails: $(HANDOFF)/$(VIEW_NAME).lef
	@mkdir -p $(CHECK_DIR)/tests
	@python3 -c 'import re,sys; t=open(sys.argv[1]).read(); \
	  a=re.search(r"PIN band0_data\[0\].*?END band0_data\[0\]",t,re.S).group(0); b=re.search(r"PIN band0_data\[1\].*?END band0_data\[1\]",t,re.S).group(0); \
	  ra=re.findall(r"RECT .*;",a); rb=re.findall(r"RECT .*;",b); \
	  t=t.replace(a,a.replace(ra[0],rb[0])).replace(b,b.replace(rb[0],ra[0])); \
	  c=re.search(r"PIN out_data\[7\].*?END out_data\[7\]",t,re.S).group(0); t=t.replace(c,c.replace("LAYER M4","LAYER M5")); \
	  open(sys.argv[2],"w").write(t)' $(HANDOFF)/$(VIEW_NAME).lef $(CHECK_DIR)/tests/abstract_outline_bad.lef
	$(call expect_failure,compare-abstracts,$(CHECK_DIR)/tests/abstract_outline_bad.log,\
	  python3 scripts/compare_abstracts.py --outline --released $(RELEASED_ABSTRACT) --grade $(CHECK_DIR)/tests/abstract_outline_bad.lef,\
	  "FAIL pin order on the west edge differs from place" "FAIL pin out_data.7. differs in layers or shape sizes")

# Sign-off's timing and crossing checks on the final databases of releases
# 1.3 and 1.4 as they stand, with shift constraint files that leave scan_en
# free; each run in a folder of its own. A miss here is a finding for a
# metal-only release, and the target fails on it.
.PHONY: enable-timing-released
enable-timing-released:
	@status=0; \
	signoff run signoff/coosa_brc_enable.toml --only timing,crossings -j 4 --out build/signoff/enable_r13 \
	  > build/signoff/enable_r13.log 2>&1 & release=$$!; \
	signoff run signoff/coosa_brc_g1250_enable.toml --only timing,crossings -j 4 --out build/signoff/enable_g1250 \
	  > build/signoff/enable_g1250.log 2>&1 & grade=$$!; \
	wait $$release || status=1; wait $$grade || status=1; \
	grep -h -A6 "^SIGNOFF" build/signoff/enable_r13.log build/signoff/enable_g1250.log; \
	exit $$status

# The grade's abstract against release 1.3's, which the release chain keeps
# in build/released_views: size, pins and obstructions must be equal. The
# failure case widens the die by one site and moves one pin by one track.
RELEASED_ABSTRACT = build/released_views/$(DESIGN).lef
.PHONY: compare-abstracts compare-abstracts-fails
compare-abstracts: $(HANDOFF)/$(VIEW_NAME).lef
	python3 scripts/compare_abstracts.py $(COMPARE_ABSTRACTS_FLAGS) --released $(RELEASED_ABSTRACT) --grade $(HANDOFF)/$(VIEW_NAME).lef

compare-abstracts-fails: $(HANDOFF)/$(VIEW_NAME).lef
	@mkdir -p $(CHECK_DIR)/tests
	@sed -e 's/^\( *SIZE\) 161.838 BY/\1 161.892 BY/' -e '0,/RECT  0 40.416 0.084 40.44 ;/s//RECT  0 40.464 0.084 40.488 ;/' \
	  $(HANDOFF)/$(VIEW_NAME).lef > $(CHECK_DIR)/tests/abstract_moved.lef
	$(call expect_failure,compare-abstracts,$(CHECK_DIR)/tests/abstract_moved.log,\
	  python3 scripts/compare_abstracts.py --released $(RELEASED_ABSTRACT) --grade $(CHECK_DIR)/tests/abstract_moved.lef,\
	  "FAIL size 161.892 x 109.35 um" "FAIL pin band0_data.0. differs in shapes" "FAIL$(comma) 2 differences")

# Draws of the DRC deck on the grade's GDS, beside the sign-off run's own
# draw, whose union must judge 90% of the die's windows, as release 1.0's
# draws did
GRADE_DRC_RUNS = $(foreach seed,$(GRADE_DRC_SEEDS),$(B)/signoff/drc_seed$(seed))
grade-drc: grade-drc-draws
	@$(MAKE) --no-print-directory grade-drc-union

.PHONY: grade-drc-draws grade-drc-union
grade-drc-draws: $(FINAL)/$(DESIGN).gds
	@mkdir -p $(B)/signoff
	@status=0; running=0; pids=""; \
	for seed in $(GRADE_DRC_SEEDS); do \
	  echo "drc: draw with seed $$seed"; \
	  signoff run $(SIGNOFF_CONFIG) --only drc --seed $$seed --out $(B)/signoff/drc_seed$$seed -j 3 \
	    > $(B)/signoff/drc_seed$$seed.log 2>&1 & \
	  pids="$$pids $$!"; running=$$((running + 1)); \
	  if [ $$running -eq $(GRADE_DRC_PARALLEL) ]; then \
	    for pid in $$pids; do wait $$pid || status=1; done; pids=""; running=0; \
	  fi; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for seed in $(GRADE_DRC_SEEDS); do tail -1 $(B)/signoff/drc_seed$$seed.log; done; \
	exit $$status

grade-drc-union:
	python3 scripts/drc_window_union.py --die $(DIE_SIZE) --goal 90 build/signoff/$(GRADE_LEVEL) $(GRADE_DRC_RUNS)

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
  ci-g1250-signoff ci-g1250-flow ci-enable-shift ci-compact-signoff ci-compact-flow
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

# Release 1.6's shift constraints, which leave scan_en free, on the
# stitched placements of both levels that ci-flow and ci-g1250-flow build,
# and their failure case. The sign-off configurations that read them are
# checked by ci-signoff and ci-g1250-signoff.
.PHONY: ci-enable-shift
ci-enable-shift:
	$(MAKE) --no-print-directory check-shift-constraints check-shift-constraints-fails
	$(MAKE) --no-print-directory GRADE=g1250 check-shift-constraints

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
# The ECO picture selects cells, which takes the graphical mode
pictures: $(output_detail_place) $(FINAL)/$(DESIGN).odb
	@mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen PICTURE_STAGE=detail_place PICTURE=doc/images/placed.png PICTURE_RESOLUTION=0.25 openroad -no_splash -exit flow/picture.tcl > $(B)/picture_placed.log 2>&1
	QT_QPA_PLATFORM=offscreen PICTURE_STAGE=$(FINAL_STAGE) PICTURE=doc/images/routed.png PICTURE_RESOLUTION=0.4 openroad -no_splash -exit flow/picture.tcl > $(B)/picture_routed.log 2>&1
	QT_QPA_PLATFORM=offscreen PICTURE_STAGE=$(FINAL_STAGE) PICTURE=doc/images/eco.png PICTURE_RESOLUTION=0.08 PICTURE_AREA="50 55 100 95" \
	  PICTURE_SELECT="eco_*" PICTURE_CELLS_ONLY=1 openroad -gui -no_splash -exit flow/picture.tcl > $(B)/picture_eco.log 2>&1
	QT_QPA_PLATFORM=offscreen PICTURE_STAGE=$(FINAL_STAGE) PICTURE=doc/images/spares.png PICTURE_RESOLUTION=0.2 PICTURE_AREA="0 0 $(DIE_SIZE)" \
	  PICTURE_SELECT="$(SPARE_PREFIX)*" PICTURE_CELLS_ONLY=1 openroad -gui -no_splash -exit flow/picture.tcl > $(B)/picture_spares.log 2>&1
	QT_QPA_PLATFORM=offscreen PICTURE_STAGE=$(FINAL_STAGE) PICTURE=doc/images/scan_gates.png PICTURE_RESOLUTION=0.2 PICTURE_AREA="0 0 $(DIE_SIZE)" \
	  PICTURE_SELECT_NETS="scan_out_gate_*" PICTURE_CELLS_ONLY=1 openroad -gui -no_splash -exit flow/picture.tcl > $(B)/picture_scan_gates.log 2>&1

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

# Release 1.0's RTL, for the layout flow: a copy of the RTL of record with
# the reverse patch applied
RELEASE_1_0_PATCH = eco/release_1_0_rtl.patch

.PHONY: release-1.0-source eco-synth eco-diff eco-route eco-repair eco-finish eco-gds eco-windows eco-drc eco-fails
release-1.0-source: $(RELEASE_1_0_SOURCE)/applied

$(RELEASE_1_0_SOURCE)/inputs.sha: FORCE
	$(call record_inputs,$(RTL_FILES) $(RELEASE_1_0_PATCH),)

$(RELEASE_1_0_SOURCE)/applied: $(RELEASE_1_0_SOURCE)/inputs.sha
	@rm -rf $(RELEASE_1_0_SOURCE)/rtl
	@cp -r rtl $(RELEASE_1_0_SOURCE)/
	@echo "release 1.0: applying $(RELEASE_1_0_PATCH)"
	@patch -d $(RELEASE_1_0_SOURCE) -p1 --quiet --no-backup-if-mismatch < $(RELEASE_1_0_PATCH)
	@touch $@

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
include flow/enable_hold.mk
