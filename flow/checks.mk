# Coosa-BRC own sign-off scripts

CHECK_DIR ?= $(B)/check
SCAN_STAGE ?= scan_stitch
SCAN_NETLIST ?= $(or $(wildcard $(B)/$(SCAN_STAGE)/$(DESIGN).v),$(CHECK_DIR)/netlist/$(SCAN_STAGE).v)
RESET_NETLIST ?= $(SCAN_NETLIST)
VT_MIX_DESIGN ?= $(B)/detail_place/$(DESIGN).def
RESET_SEEDS ?= 1,2,3

.PHONY: project-checks project-checks-fails check-scan-shift check-scan-shift-fails check-reset check-reset-fails \
  check-reset-netlist check-reset-netlist-fails bench-fails formal formal-fails \
  check-vt-mix check-vt-mix-fails check-views-fails unit unit-fails bench-release-fails engine-length-fails

project-checks: check-scan-shift check-reset check-vt-mix check-reset-netlist
project-checks-fails: check-scan-shift-fails check-reset-fails check-vt-mix-fails check-views-fails bench-fails \
  formal-fails unit-fails bench-release-fails engine-length-fails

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
	  --spare-prefix $(SPARE_PREFIX) --work $(CHECK_DIR)/scan_shift

# Gate a chain's scan_out with a NAND2 and an inverter (1: chain, 2: the NAND2's other input)
scan_gate = NAND2x1_ASAP7_75t_R chain$(1)_gate (.A(chain$(1)_q1), .B($(2)), .Y(chain$(1)_gate_n)); \
  INVx1_ASAP7_75t_R chain$(1)_out (.A(chain$(1)_gate_n), .Y(scan_out[$(1)]));

# The broken link, and gates that take quiet and an inverted scan_en in place of scan_en
check-scan-shift-fails:
	$(call expect_failure,check-scan-shift,$(CHECK_DIR)/tests/scan_broken_link.log,\
	  SIMULATE="$(SIMULATE)" python3 scripts/scan_shift_sim.py --netlist tests/cases/scan_broken_link.v \
	  --chains $(SCAN_CHAINS) --work $(CHECK_DIR)/tests/scan_broken_link,\
	  "chain  5 broken: net chain5_cut comes from AND2x2" "chain  5 scan_out never repeats scan_in FAIL" \
	  "chain  2 length    2 inverted PASS" "chain 15 length    2 true PASS" "15 of 16 chains shift")
	@sed -e 's/^ assign scan_out\[3\] = chain3_q1;/ $(call scan_gate,3,quiet)/' \
	  -e 's/^ assign scan_out\[4\] = chain4_q1;/ $(call scan_gate,4,scan_en)/' \
	  -e 's/^ assign scan_out\[6\] = chain6_q1;/ INVx1_ASAP7_75t_R chain6_enable (.A(scan_en), .Y(chain6_enable_n)); \
	  $(call scan_gate,6,chain6_enable_n)/' \
	  tests/cases/scan_broken_link.v > $(CHECK_DIR)/tests/scan_gates_miswired.v
	$(call expect_failure,check-scan-shift,$(CHECK_DIR)/tests/scan_gates_miswired.log,\
	  SIMULATE="$(SIMULATE)" python3 scripts/scan_shift_sim.py --netlist $(CHECK_DIR)/tests/scan_gates_miswired.v \
	  --chains $(SCAN_CHAINS) --work $(CHECK_DIR)/tests/scan_gates_miswired,\
	  "chain  3 broken: net chain3_gate_n comes from NAND2x1_ASAP7_75t_R chain3_gate$(comma) which has no input on the scan_en tree" \
	  "chain  6 broken: net chain6_gate_n comes from NAND2x1_ASAP7_75t_R chain6_gate$(comma) which takes scan_en inverted on B" \
	  "chain  4 length    2 true PASS" "13 of 16 chains shift")

# Four-state reset of both domains for their minimum length, from an unknown start
check-reset:
	SIMULATE="$(SIMULATE)" python3 scripts/reset_xcheck.py --seeds $(RESET_SEEDS) --work $(CHECK_DIR)/reset_xcheck

# The same on the netlist, whose gates show unknowns that the RTL's if statements can hide,
# with every scan output held at 0 by its scan_en gate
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

# The final netlist with every scan_out gate's enable input, B, tied high,
# so that the scan outputs show the chain tails in functional mode. It needs the
# routed database, which CI does not build, so CI leaves it out.
RESET_BAD_NETLIST = $(CHECK_DIR)/tests/reset_scan_out_ungated.v
check-reset-netlist-fails: $(B)/$(SCAN_STAGE)/$(DESIGN).odb $(RESET_NETLIST)
	@mkdir -p $(CHECK_DIR)/tests
	@perl -0pe 's/(scan_out_gate_\d+_nand \(\.A\([^)]*\),\s*\.B\()[^)]*\)/$${1}1\x27b1)/g' $(RESET_NETLIST) > $(RESET_BAD_NETLIST)
	@test "$$(grep -c "1'b1)" $(RESET_BAD_NETLIST))" -ge $(SCAN_CHAINS) || { echo "check-reset-netlist-fails: the gates were not tied"; exit 1; }
	$(call expect_failure,check-reset-netlist,$(CHECK_DIR)/tests/reset_scan_out_ungated.log,\
	  SIMULATE="$(SIMULATE)" python3 scripts/reset_xcheck.py --netlist $(RESET_BAD_NETLIST) --seeds 1 \
	  --chains $(SCAN_CHAINS) --work $(CHECK_DIR)/tests/reset_scan_out_ungated,\
	  "scan_out not zero after the reset" "RESET XCHECK FAIL")

# The testbench's end-of-run checks on bad inputs to the workload: band inputs
# held at zero, and a DESKEW write inside the measured window
BENCH_MODELS = $(wildcard model/macros/*.sv model/cells/*.sv)
BENCH_SOURCES = $(BENCH_MODELS) $(RTL_FILES) model/brc_model.sv tb/coosa_brc_tb.sv
BENCH_WORKLOAD = $(SIMULATE) -Itb $(BENCH_SOURCES) --top coosa_brc_tb +test=workload +seed=1

bench-fails:
	$(call expect_failure,bench-fails,$(CHECK_DIR)/tests/bench_bands_zero.log,$(BENCH_WORKLOAD) +hold_bands_zero,\
	  "BENCH FAIL every compared output word is zero" "BENCH FAIL no update was resolved on out_data")
	$(call expect_failure,bench-fails,$(CHECK_DIR)/tests/bench_window_deskew.log,$(BENCH_WORKLOAD) +window_deskew_write,\
	  "FIGURE out_samples_per_cycle 3.99" "BENCH FAIL out_samples_per_cycle is 3.99")

# The bench on release 1.0's RTL, which must fail where release 1.0's fault
# shows: a clear at the swap edge, and a cancel at the edge that sets the
# weights-valid flag
RELEASE_BENCH = $(SIMULATE) -Itb $(BENCH_MODELS) $(RELEASE_1_0_RTL_FILES) model/brc_model.sv tb/coosa_brc_tb.sv --top coosa_brc_tb

bench-release-fails: release-1.0-source
	$(call expect_failure,bench-release-fails,$(CHECK_DIR)/tests/release_clear_at_swap.log,\
	  $(RELEASE_BENCH) +test=clear_at_swap +seed=12,\
	  "BENCH FAIL UPDATE_CYCLES is 0 after UPDATE_EN cleared at the swap edge S" "expected 5327" \
	  "RESTART_REQ 1")
	$(call expect_failure,bench-release-fails,$(CHECK_DIR)/tests/release_cancel.log,\
	  $(RELEASE_BENCH) +test=cancel +seed=7,\
	  "BENCH FAIL STATUS reads 00000408 after UPDATE_EN cleared 5059 edges after the snapshot end" \
	  "expected 0000040c: WEIGHTS_VALID 0")

# The bench on an engine one cycle longer and one cycle shorter than
# the specification's length, patched into a scratch copy of the RTL: the
# swap lands a frame away from where the bench puts it
ENGINE_COPY = $(CHECK_DIR)/tests/engine
engine_bench = $(SIMULATE) -Itb $(patsubst rtl/%,$(ENGINE_COPY)_$(1)/rtl/%,$(BENCH_SOURCES)) \
  --top coosa_brc_tb +test=clear_at_swap +seed=12

engine-length-fails:
	@for length in longer shorter; do \
	  rm -rf $(ENGINE_COPY)_$$length && mkdir -p $(ENGINE_COPY)_$$length && cp -r rtl $(ENGINE_COPY)_$$length/ && \
	  patch -d $(ENGINE_COPY)_$$length -p1 --quiet < tests/cases/engine_one_cycle_$$length.patch || exit 1; \
	done
	$(call expect_failure,engine-length-fails,$(CHECK_DIR)/tests/engine_longer.log,$(call engine_bench,longer),\
	  "BENCH FAIL no swap at edge")
	$(call expect_failure,engine-length-fails,$(CHECK_DIR)/tests/engine_shorter.log,$(call engine_bench,shorter),\
	  "BENCH FAIL swap at edge" "where the engine's length puts it")

# Proofs that the correlator's sum_pending mutant changes no output, with the
# mutant written from the RTL into the build folder
FORMAL_DIR = $(abspath $(B))/formal
CORRELATOR_MUTANT = $(FORMAL_DIR)/brc_correlator_mutant.sv

$(CORRELATOR_MUTANT): rtl/brc_correlator.sv
	@mkdir -p $(@D)
	@sed -e 's/^module brc_correlator (/module brc_correlator_mutant (/' \
	  -e 's/end else if (post_state == POST_IDLE) begin/end else if (post_state != POST_IDLE) begin/' $< > $@.new
	@test "$$(diff $< $@.new | grep -c '^>')" -eq 2 || { echo "formal: the sum_pending mutant was not written"; exit 1; }
	@mv $@.new $@

# The capture gate enable without its stage 2 term (sign-off mutant 109), and
# without its stage 1 term as the failure case
CAPTURE_GATE_MUTANT = $(FORMAL_DIR)/brc_capture_gate_mutant.sv
CAPTURE_LAUNCH_MUTANT = $(FORMAL_DIR)/brc_capture_launch_mutant.sv

$(CAPTURE_GATE_MUTANT) $(CAPTURE_LAUNCH_MUTANT): $(FORMAL_DIR)/brc_capture_%_mutant.sv: rtl/brc_capture.sv
	@mkdir -p $(@D)
	@stage=$$(if [ $* = gate ]; then echo 2; else echo 1; fi); \
	sed -e 's/^module brc_capture (/module brc_capture_gate_mutant (/' \
	  -e "s/capture_active = capture_active | delay_valid\[n\];/capture_active = capture_active | (n != $$stage \&\& delay_valid[n]);/" $< > $@.new
	@test "$$(diff $< $@.new | grep -c '^>')" -eq 2 || { echo "formal: the capture $* mutant was not written"; exit 1; }
	@mv $@.new $@

# A register bank that releases the analyzer gate one edge early
HOST_HOLD_EARLY = $(FORMAL_DIR)/brc_reg_bank_early.sv

$(HOST_HOLD_EARLY): rtl/brc_reg_bank.sv
	@mkdir -p $(@D)
	@sed -e 's/end else if (phase\[3\]) begin/end else if (phase[2]) begin/' $< > $@.new
	@test "$$(diff $< $@.new | grep -c '^>')" -eq 1 || { echo "formal: the early gate release was not written"; exit 1; }
	@mv $@.new $@

# The correlator with its six products taken from ports, for the proof that
# the analyzer gate's host hold stuck at 1 changes no output
CORRELATOR_CUT = $(FORMAL_DIR)/brc_correlator_cut.sv

$(CORRELATOR_CUT): rtl/brc_correlator.sv
	@mkdir -p $(@D)
	@sed -e 's/^module brc_correlator (/module brc_correlator_cut (/' \
	  -e 's/^  output logic        busy$$/  output logic        busy,\n  input  logic [3:0][16:0] window_high_product,\n  input  logic [3:0][17:0] window_low_product,\n  input  logic [3:0][24:0] cos_high_product,\n  input  logic [3:0][25:0] cos_low_product,\n  input  logic [3:0][24:0] sin_high_product,\n  input  logic [3:0][25:0] sin_low_product/' \
	  -e 's/s4_sample\[j\] \* \$$signed({1.b0, s4_window\[j\]\[14:8\]})/window_high_product[j]/' \
	  -e 's/s4_sample\[j\] \* \$$signed({1.b0, s4_window\[j\]\[7:0\]})/window_low_product[j]/' \
	  -e 's/s7_cos_sample\[j\] \* \$$signed({1.b0, s7_cos_mag\[j\]\[14:8\]})/cos_high_product[j]/' \
	  -e 's/s7_cos_sample\[j\] \* \$$signed({1.b0, s7_cos_mag\[j\]\[7:0\]})/cos_low_product[j]/' \
	  -e 's/s7_sin_sample\[j\] \* \$$signed({1.b0, s7_sin_mag\[j\]\[14:8\]})/sin_high_product[j]/' \
	  -e 's/s7_sin_sample\[j\] \* \$$signed({1.b0, s7_sin_mag\[j\]\[7:0\]})/sin_low_product[j]/' $< > $@.new
	@test "$$(diff $< $@.new | grep -c '^>')" -eq 14 || { echo "formal: the correlator products were not cut"; exit 1; }
	@mv $@.new $@

formal: $(CORRELATOR_MUTANT) $(CAPTURE_GATE_MUTANT) $(CORRELATOR_CUT)
	@cd formal && sby -f --prefix $(FORMAL_DIR)/host_stall host_stall.sby design > $(FORMAL_DIR)/host_stall.log 2>&1; \
	status=$$?; grep "DONE" $(FORMAL_DIR)/host_stall.log; exit $$status
	@cd formal && FORMAL_WORK=$(FORMAL_DIR) sby -f --prefix $(FORMAL_DIR)/correlator_pending correlator_pending.sby design mutant \
	  > $(FORMAL_DIR)/correlator_pending.log 2>&1; status=$$?; grep "DONE" $(FORMAL_DIR)/correlator_pending.log; exit $$status
	@cd formal && FORMAL_WORK=$(FORMAL_DIR) sby -f --prefix $(FORMAL_DIR)/capture_gate capture_gate.sby design \
	  > $(FORMAL_DIR)/capture_gate.log 2>&1; status=$$?; grep "DONE" $(FORMAL_DIR)/capture_gate.log; exit $$status
	@cd formal && FORMAL_WORK=$(FORMAL_DIR) sby -f --prefix $(FORMAL_DIR)/analyzer_hold analyzer_hold.sby buffers correlator \
	  > $(FORMAL_DIR)/analyzer_hold.log 2>&1; status=$$?; grep "DONE" $(FORMAL_DIR)/analyzer_hold.log; exit $$status

# Without the bound on noise memory stalls a pending sum meets a busy power unit,
# a register bank that drops its hold early leaves a read register behind a
# closed gate, a capture gate without its stage 1 term misses a launch edge, and
# an analyzer gate without its host hold or busy term changes a read or the
# correlator's busy flag
formal-fails: $(HOST_HOLD_EARLY) $(CAPTURE_LAUNCH_MUTANT) $(CORRELATOR_CUT)
	@mkdir -p $(FORMAL_DIR)
	@cd formal && sby -f --prefix $(FORMAL_DIR)/correlator_pending correlator_pending.sby unbounded > $(FORMAL_DIR)/unbounded.log 2>&1; \
	status=$$?; if [ $$status -ne 2 ]; then tail -20 $(FORMAL_DIR)/unbounded.log; echo "formal-fails: exit $$status on the unbounded stall, not 2"; exit 1; fi
	@grep -q "failed assertion correlator_pending" $(FORMAL_DIR)/unbounded.log || { echo "formal-fails: no failed assertion"; exit 1; }
	@echo "formal-fails: unbounded stall fails with '$$(grep -o 'failed assertion.*' $(FORMAL_DIR)/unbounded.log | head -1)'"
	@cd formal && FORMAL_WORK=$(FORMAL_DIR) sby -f --prefix $(FORMAL_DIR)/host_stall host_stall.sby early_release \
	  > $(FORMAL_DIR)/early_release.log 2>&1; status=$$?; if [ $$status -ne 2 ]; then tail -20 $(FORMAL_DIR)/early_release.log; \
	  echo "formal-fails: exit $$status on the early gate release, not 2"; exit 1; fi
	@grep -q "failed assertion host_stall" $(FORMAL_DIR)/early_release.log || { echo "formal-fails: no failed assertion"; exit 1; }
	@echo "formal-fails: early gate release fails with '$$(grep -o 'failed assertion.*' $(FORMAL_DIR)/early_release.log | head -1)'"
	@cd formal && FORMAL_WORK=$(FORMAL_DIR) sby -f --prefix $(FORMAL_DIR)/capture_gate capture_gate.sby launch_edge \
	  > $(FORMAL_DIR)/launch_edge.log 2>&1; status=$$?; if [ $$status -ne 2 ]; then tail -20 $(FORMAL_DIR)/launch_edge.log; \
	  echo "formal-fails: exit $$status on the missed launch edge, not 2"; exit 1; fi
	@grep -q "failed assertion capture_gate" $(FORMAL_DIR)/launch_edge.log || { echo "formal-fails: no failed assertion"; exit 1; }
	@echo "formal-fails: missed launch edge fails with '$$(grep -o 'failed assertion.*' $(FORMAL_DIR)/launch_edge.log | head -1)'"
	@cd formal && FORMAL_WORK=$(FORMAL_DIR) sby -f --prefix $(FORMAL_DIR)/analyzer_hold analyzer_hold.sby no_host_hold \
	  > $(FORMAL_DIR)/no_host_hold.log 2>&1; status=$$?; if [ $$status -ne 2 ]; then tail -20 $(FORMAL_DIR)/no_host_hold.log; \
	  echo "formal-fails: exit $$status on the snapshot read without the host hold, not 2"; exit 1; fi
	@grep -q "failed assertion analyzer_" $(FORMAL_DIR)/no_host_hold.log || { echo "formal-fails: no failed assertion"; exit 1; }
	@echo "formal-fails: snapshot read without the host hold fails with '$$(grep -o 'failed assertion.*' $(FORMAL_DIR)/no_host_hold.log | head -1)'"
	@cd formal && FORMAL_WORK=$(FORMAL_DIR) sby -f --prefix $(FORMAL_DIR)/analyzer_hold analyzer_hold.sby no_noise_hold \
	  > $(FORMAL_DIR)/no_noise_hold.log 2>&1; status=$$?; if [ $$status -ne 2 ]; then tail -20 $(FORMAL_DIR)/no_noise_hold.log; \
	  echo "formal-fails: exit $$status on the noise memory read without the host hold, not 2"; exit 1; fi
	@grep -q "failed assertion analyzer_" $(FORMAL_DIR)/no_noise_hold.log || { echo "formal-fails: no failed assertion"; exit 1; }
	@echo "formal-fails: noise memory read without the host hold fails with '$$(grep -o 'failed assertion.*' $(FORMAL_DIR)/no_noise_hold.log | head -1)'"
	@cd formal && FORMAL_WORK=$(FORMAL_DIR) sby -f --prefix $(FORMAL_DIR)/analyzer_hold analyzer_hold.sby no_busy_hold \
	  > $(FORMAL_DIR)/no_busy_hold.log 2>&1; status=$$?; if [ $$status -ne 2 ]; then tail -20 $(FORMAL_DIR)/no_busy_hold.log; \
	  echo "formal-fails: exit $$status on the correlator without its busy hold, not 2"; exit 1; fi
	@grep -q "failed assertion analyzer_" $(FORMAL_DIR)/no_busy_hold.log || { echo "formal-fails: no failed assertion"; exit 1; }
	@echo "formal-fails: correlator without its busy hold fails with '$$(grep -o 'failed assertion.*' $(FORMAL_DIR)/no_busy_hold.log | head -1)'"

# Unit testbenches of the filter, synthesizer, bridge and engine, and a band
# sum that rounds ties up, which the filter bench must catch
unit:
	SIMULATE="$(SIMULATE)" python3 scripts/unit_benches.py --taps $(TAPS) --work $(CHECK_DIR)/unit

unit-fails:
	$(call expect_failure,unit,$(CHECK_DIR)/tests/band_sum_ties_up.log,\
	  SIMULATE="$(SIMULATE)" python3 scripts/unit_benches.py --taps $(TAPS) --benches brc_fir_band_tb \
	  --patch tests/cases/band_sum_ties_up.patch --work $(CHECK_DIR)/tests/band_sum_ties_up,\
	  "FAIL: " "UNIT BENCHES FAIL")

# Threshold voltage mix against the specification's caps
check-vt-mix: $(B)/detail_place/$(DESIGN).odb
	python3 scripts/check_vt_mix.py $(VT_MIX_DESIGN)

check-vt-mix-fails:
	$(call expect_failure,check-vt-mix,$(CHECK_DIR)/tests/vt_over_cap.log,\
	  python3 scripts/check_vt_mix.py tests/cases/vt_over_cap.v,\
	  "excluded 1 tap" "1 decap" "FAIL SLVT 50.00 % over the cap" "FAIL RVT 20.00 % under the floor")

# Hand-off views: an abstract with a moved pin, one shrunk to the core, a
# model that misses the port budgets and bends too much between its table
# points, and constraints that lean on other files. None needs the routed
# database.
check-views-fails:
	$(call expect_failure,check-views,$(CHECK_DIR)/tests/views_moved_pin.log,\
	  LAYOUT="$(LAYOUT)" python3 scripts/check_views.py --parts abstract --lef tests/cases/views_moved_pin.lef \
	  --work $(CHECK_DIR)/tests/views_moved_pin,\
	  "FAIL R0: pin quiet is on the north edge" "FAIL MY: pin quiet is on the north edge")
	$(call expect_failure,check-views,$(CHECK_DIR)/tests/views_shrunk_outline.log,\
	  LAYOUT="$(LAYOUT)" python3 scripts/check_views.py --parts abstract --lef tests/cases/views_shrunk_outline.lef \
	  --work $(CHECK_DIR)/tests/views_shrunk_outline,\
	  "FAIL outline: SIZE 157.518 x 105.03 um" "FAIL R0: the block covers 157.518 x 105.03 um" \
	  "FAIL R0: pin out_data.0. is not on the die edge")
	$(call expect_failure,check-views,$(CHECK_DIR)/tests/views_slow_ports.log,\
	  LAYOUT="$(LAYOUT)" python3 scripts/check_views.py --parts abstract budgets --lef tests/cases/views_small.lef \
	  --liberty SS=tests/cases/views_slow_ports.lib --work $(CHECK_DIR)/tests/views_slow_ports,\
	  "inputs at input delay 355 ps: slack -316.5 ps" "outputs at output delay 0 ps: slack -79.6 ps" \
	  "quiet inputs at input delay 445 ps: no path timed" "no ports for the clock reg_clk" \
	  "21.15 ps on the delays" "beyond the 5 ps tolerance")
	$(call expect_failure,check-views,$(CHECK_DIR)/tests/views_sourced.log,\
	  python3 scripts/check_views.py --parts sdc --sdc func=tests/cases/views_sourced.sdc \
	  --work $(CHECK_DIR)/tests/views_sourced,\
	  "line 3 sources another file" "machine path /opt/signoff/sdc.tcl" "calls at_mean_arrival" \
	  "names the library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120")
