# Coosa-BRC tool commands

SYNTHESIZE = gatesyn tools/synth.tcl
LAYOUT = laypnr -threads $(THREADS) -no_splash -exit
SIMULATE = poppy sim -nospecify --threads $(THREADS)
REFERENCE = gatesyn ref --threads $(THREADS)
EQUIVALENCE = eqcheck --config

# Equivalence of a stitched netlist with the RTL: the reference from the RTL
# without the scan outputs, the netlist with them as inner wires, scan held off
EQ_LIBS = $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_*.lib) \
  $(foreach vt,RVT LVT SLVT,$(foreach group,INVBUF SIMPLE AO OA,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib.gz))) \
  $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_*.lib $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_SLVT_SS_nldm_*.lib)
MACRO_LIBS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

define run_equivalence
	mkdir -p $(EQ_DIR)/in
	$(REFERENCE) --top $(DESIGN) $(addprefix --lib ,$(EQ_LIBS) $(MACRO_LIBS)) -G TAPS=$(TAPS) --remove-port scan_out \
	  --findings $(EQ_DIR)/in/ref.found -o $(EQ_DIR)/in/ref.v $(1) > $(EQ_DIR)/reference.log 2>&1
	python3 tools/eqcheck_netlist.py $(EQ_NETLIST) $(EQ_DIR)/in/net.v scan_out --drop TAPCELL_ASAP7_75t_R
	cp -r $(B)/synth/stages $(EQ_DIR)/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(DESIGN)'"; \
	  echo "verilog_design2_top: '$(DESIGN)'"; \
	  echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(strip $(EQ_LIBS) $(MACRO_LIBS)))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['core_clk', 'reg_clk']"; \
	  echo "control_rule: off"; \
	  echo "constants: {$(SCAN_ENABLE): 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "budget_wall_s: 3600"; \
	  echo "threads: $(THREADS)"; \
	  echo "report_json: 'report.json'"; } > $(EQ_DIR)/job.yaml
	cd $$(realpath $(EQ_DIR)) && $(EQUIVALENCE) job.yaml > eqcheck.log 2>&1; status=$$?; tail -5 eqcheck.log; exit $$status
endef
comma = ,

# Routing stages may take more threads than the rest of the flow
LAYOUT_ROUTE = laypnr -threads $(ROUTE_THREADS) -no_splash -exit

# Register inputs whose logic differs between the released and the changed
# synthesized netlists (1: released, 2: changed, 3: list), registers paired by
# name. One sweep lists the points left, so the check ends inconclusive (2).
define eco_compare
	rm -rf $(ECO_COMPARE_DIR) && mkdir -p $(ECO_COMPARE_DIR)/in
	cp $(1) $(ECO_COMPARE_DIR)/in/released.v
	cp $(2) $(ECO_COMPARE_DIR)/in/changed.v
	{ echo "input_paths: ['in/released.v', 'in/changed.v']"; \
	  echo "verilog_design1_top: '$(DESIGN)'"; \
	  echo "verilog_design2_top: '$(DESIGN)'"; \
	  echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(strip $(EQ_LIBS) $(MACRO_LIBS)))]"; \
	  echo "registers: paired"; \
	  echo "clock: ['core_clk', 'reg_clk']"; \
	  echo "control_rule: off"; \
	  echo "search: points"; \
	  echo "budget_wall_s: 1800"; \
	  echo "threads: $(THREADS)"; \
	  echo "report_json: 'report.json'"; } > $(ECO_COMPARE_DIR)/job.yaml
	cd $$(realpath $(ECO_COMPARE_DIR)) && $(EQUIVALENCE) job.yaml > eqcheck.log 2>&1; status=$$?; tail -1 eqcheck.log; \
	  test $$status -eq 2
	python3 tools/eqcheck_points.py $(ECO_COMPARE_DIR)/report.json $(3)
endef
