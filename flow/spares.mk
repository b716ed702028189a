# Coosa-BRC spare cells

.PHONY: spare-map check-spares check-spares-fails

# Expand FINAL and HANDOFF when a rule is used, because the Makefile sets
# them after it includes this file
.SECONDEXPANSION:

comma := ,

# Spare-cell map for the hand-off
spare-map: $$(HANDOFF)/$(VIEW_NAME).spares.csv

%/$(VIEW_NAME).spares.csv: $$(FINAL)/$(DESIGN).odb scripts/spare_map.py flow/settings.mk
	python3 scripts/spare_map.py --def $(FINAL)/$(DESIGN).def --settings flow/settings.mk --out $@

# Spare clusters, ties, connections, placement and reach on the final database
check-spares: $$(FINAL)/$(DESIGN).odb
	python3 scripts/check_spares.py --def $(FINAL)/$(DESIGN).def --settings flow/settings.mk

# Show that the check fails copies of the final DEF with one fault each: a
# spare input moved to a functional net, a spare output joined to one, a spare
# flop clocked from a leaf of the core_clk tree, a spare removed, and a spare
# left PLACED. The functional nets are those of the scan_out gates, which
# every layout has, and the leaf is the first that the DEF lists.
SPARE_BAD = $(CHECK_DIR)/tests/spares
check_bad_spares = python3 scripts/check_spares.py --def $(SPARE_BAD)_$(1).def --settings flow/settings.mk
SPARE_CASE_LEAF = $(shell grep -o -m1 'clknet_leaf_[0-9]*_core_clk' $(FINAL)/$(DESIGN).def)

check-spares-fails: $$(FINAL)/$(DESIGN).odb
	@mkdir -p $(CHECK_DIR)/tests
	@sed -e 's/ ( spare_00_06 A )//' -e 's/^\( *- scan_out_gate_0_n\) /\1 ( spare_00_06 A ) /' \
	  $(FINAL)/$(DESIGN).def > $(SPARE_BAD)_input_moved.def
	$(call expect_failure,check-spares,$(SPARE_BAD)_input_moved.log,$(call check_bad_spares,input_moved),\
	  "FAIL spare_00_06 A is on net scan_out_gate_0_n$(comma) not on a tie net of cluster 00" "check_spares: FAIL$(comma) 1 fault")
	@sed -e 's/ ( spare_01_02 Y )//' -e 's/^\( *- scan_out_gate_1\) /\1 ( spare_01_02 Y ) /' \
	  $(FINAL)/$(DESIGN).def > $(SPARE_BAD)_output_joined.def
	$(call expect_failure,check-spares,$(SPARE_BAD)_output_joined.log,$(call check_bad_spares,output_joined),\
	  "FAIL spare_01_02 Y is not open: net scan_out_gate_1 has 2 other pins" \
	  "FAIL spare_01_02 Y feeds the scan chain at port scan_out.1." "check_spares: FAIL$(comma) 2 faults")
	@test -n "$(SPARE_CASE_LEAF)" || { echo "check-spares-fails: no core_clk leaf net in $(FINAL)/$(DESIGN).def"; exit 1; }
	@sed -e 's/ ( spare_02_26 CLK )//' -e 's/^\( *- $(SPARE_CASE_LEAF)\) /\1 ( spare_02_26 CLK ) /' \
	  $(FINAL)/$(DESIGN).def > $(SPARE_BAD)_clock_leaf.def
	$(call expect_failure,check-spares,$(SPARE_BAD)_clock_leaf.log,$(call check_bad_spares,clock_leaf),\
	  "FAIL spare_02_26 CLK is on net $(SPARE_CASE_LEAF)$(comma) not on a tie net of cluster 02" \
	  "FAIL clock net $(SPARE_CASE_LEAF) touches spare_02_26 CLK" "check_spares: FAIL$(comma) 2 faults")
	@grep -v '^ *- spare_03_13 ' $(FINAL)/$(DESIGN).def | sed 's/ ( spare_03_13 [A-Z0-9]* )//g' > $(SPARE_BAD)_removed.def
	$(call expect_failure,check-spares,$(SPARE_BAD)_removed.log,$(call check_bad_spares,removed),\
	  "FAIL cluster 03 lacks spare_03_13 (NAND2x1_ASAP7_75t_R)" "check_spares: FAIL$(comma) 1 fault")
	@sed 's/^\( *- spare_04_05 .*+ \)FIXED/\1PLACED/' $(FINAL)/$(DESIGN).def > $(SPARE_BAD)_placed.def
	$(call expect_failure,check-spares,$(SPARE_BAD)_placed.log,$(call check_bad_spares,placed),\
	  "FAIL spare_04_05 is PLACED$(comma) not FIXED" "check_spares: FAIL$(comma) 1 fault")
