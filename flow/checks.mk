# Coosa-BRC own sign-off scripts

CHECK_DIR ?= $(B)/check
SCAN_STAGE ?= scan_stitch
SCAN_NETLIST ?= $(or $(wildcard $(B)/$(SCAN_STAGE)/$(DESIGN).v),$(CHECK_DIR)/netlist/$(SCAN_STAGE).v)
RESET_NETLIST ?= $(SCAN_NETLIST)
VT_MIX_DESIGN ?= $(B)/detail_place/$(DESIGN).def
PORT_TIMING_STAGE ?= cts
RESET_SEEDS ?= 1,2,3

.PHONY: project-checks project-checks-fails check-scan-shift check-scan-shift-fails check-reset check-reset-fails \
  check-reset-netlist \
  check-vt-mix check-vt-mix-fails check-port-timing check-port-timing-fails

project-checks: check-scan-shift check-reset check-vt-mix check-port-timing check-reset-netlist
project-checks-fails: check-scan-shift-fails check-reset-fails check-vt-mix-fails check-port-timing-fails

# Run a check on a bad case; it must exit 1 and print every expected reason
# (1: name, 2: log, 3: command, 4: reasons)
define expect_failure
	@mkdir -p $(CHECK_DIR)/tests
	@$(3) > $(2) 2>&1; status=$$?; \
	if [ $$status -ne 1 ]; then cat $(2); echo "$(1): exit $$status on the bad case, not 1"; exit 1; fi; \
	for reason in $(4); do \
	  grep -q -- "$$reason" $(2) || { cat $(2); echo "$(1): missed '$$reason'"; exit 1; }; \
	  echo "$(1): bad case fails with '$$reason'"; \
	done
endef

# Write a netlist for a stage that leaves none
$(CHECK_DIR)/netlist/%.v: $(B)/%/$(DESIGN).odb
	@mkdir -p $(@D)
	STAGE_DATABASE=$< STAGE_VERILOG=$@ $(LAYOUT) -log $(@D)/$*.log scripts/export_stage.tcl > /dev/null

# Scan shift through every chain, both clocks from one source
check-scan-shift: $(B)/$(SCAN_STAGE)/$(DESIGN).odb $(SCAN_NETLIST)
	SIMULATE="$(SIMULATE)" python3 scripts/scan_shift_sim.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) \
	  --work $(CHECK_DIR)/scan_shift

check-scan-shift-fails:
	$(call expect_failure,check-scan-shift,$(CHECK_DIR)/tests/scan_broken_link.log,\
	  SIMULATE="$(SIMULATE)" python3 scripts/scan_shift_sim.py --netlist tests/cases/scan_broken_link.v \
	  --chains $(SCAN_CHAINS) --work $(CHECK_DIR)/tests/scan_broken_link,\
	  "chain  5 broken: net chain5_cut comes from AND2x2" "chain  5 scan_out never repeats scan_in FAIL" \
	  "chain  2 length    2 inverted PASS" "chain 15 length    2 true PASS" "15 of 16 chains shift")

# Four-state reset of both domains for their minimum length, from an unknown start
check-reset:
	SIMULATE="$(SIMULATE)" python3 scripts/reset_xcheck.py --seeds $(RESET_SEEDS) --work $(CHECK_DIR)/reset_xcheck

# The same on the netlist, whose gates show unknowns that the RTL's if statements can hide,
# with the scan outputs whose chain ends on a reset flop
check-reset-netlist: $(B)/$(SCAN_STAGE)/$(DESIGN).odb $(RESET_NETLIST)
	SIMULATE="$(SIMULATE)" python3 scripts/reset_xcheck.py --netlist $(RESET_NETLIST) --seeds $(RESET_SEEDS) \
	  --chains $(SCAN_CHAINS) --work $(CHECK_DIR)/reset_xcheck_netlist

check-reset-fails:
	$(call expect_failure,check-reset,$(CHECK_DIR)/tests/bridge_ack_no_reset.log,\
	  SIMULATE="$(SIMULATE)" python3 scripts/reset_xcheck.py --seeds 1 --patch tests/cases/bridge_ack_no_reset.patch \
	  --work $(CHECK_DIR)/tests/bridge_ack_no_reset,\
	  "host_ack x at the end of the reset" "host_ack unknown in 2000 cycles" "no acknowledge for the read of 0x000")
	$(call expect_failure,check-reset,$(CHECK_DIR)/tests/bank_shift_no_reset.log,\
	  SIMULATE="$(SIMULATE)" python3 scripts/reset_xcheck.py --seeds 1 --patch tests/cases/bank_shift_no_reset.patch \
	  --work $(CHECK_DIR)/tests/bank_shift_no_reset,\
	  "read of 0x005 gives 0000000x while host_ack is high" "18 done and 1 with bad data")

# Threshold voltage mix against the specification's caps
check-vt-mix: $(B)/detail_place/$(DESIGN).odb
	python3 scripts/check_vt_mix.py $(VT_MIX_DESIGN)

check-vt-mix-fails:
	$(call expect_failure,check-vt-mix,$(CHECK_DIR)/tests/vt_over_cap.log,\
	  python3 scripts/check_vt_mix.py tests/cases/vt_over_cap.v,\
	  "excluded 1 tap" "1 decap" "FAIL SLVT 50.00 % over the cap" "FAIL RVT 20.00 % under the floor")

# Clock arrival at the port registers against the mean, at SS and FF
check-port-timing: $(B)/$(PORT_TIMING_STAGE)/$(DESIGN).odb
	LAYOUT="$(LAYOUT)" python3 scripts/check_port_timing.py --stage $(PORT_TIMING_STAGE) \
	  --work $(CHECK_DIR)/port_timing/$(PORT_TIMING_STAGE)

check-port-timing-fails: $(B)/detail_place/$(DESIGN).odb
	$(call expect_failure,check-port-timing,$(CHECK_DIR)/tests/port_register_late.log,\
	  python3 scripts/check_port_timing.py --stage detail_place --sdc tests/cases/port_register_late.sdc \
	  --work $(CHECK_DIR)/tests/port_register_late,\
	  "SS core_clk: 1 port registers beyond" "FF core_clk: 1 port registers beyond" \
	  "u_band0.in_valid\$$_DFF_P_ (input) at 60.0 ps")
