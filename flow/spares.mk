# Coosa-BRC spare cells

.PHONY: spare-map check-spares check-spares-fails

# Expand FINAL and HANDOFF when a rule is used, because the Makefile sets
# them after it includes this file
.SECONDEXPANSION:

comma := ,

# Spare-cell map for the hand-off
spare-map: $$(HANDOFF)/$(VIEW_NAME).spares.csv

# The gates that SCAN_OUT_GATES lists, as the flow's settings have them
SPARE_GATES = --gates "$(SCAN_OUT_GATES)"

# The chains file of the scan enable hold stage, on a level whose final
# database has the delay chains of release 1.6
SPARE_CHAINS ?=

%/$(VIEW_NAME).spares.csv: $$(FINAL)/$(DESIGN).odb scripts/spare_map.py flow/settings.mk $$(SPARE_CHAINS)
	python3 scripts/spare_map.py --def $(FINAL)/$(DESIGN).def --settings flow/settings.mk $(SPARE_GATES) \
	  $(if $(SPARE_CHAINS),--chains $(SPARE_CHAINS)) --out $@

# Spare clusters, ties, connections, placement and reach on the final database,
# with the spares that SCAN_OUT_GATES and the chains file use checked against
# their roles
check-spares: $$(FINAL)/$(DESIGN).odb
	python3 scripts/check_spares.py --def $(FINAL)/$(DESIGN).def --settings flow/settings.mk $(SPARE_GATES) \
	  $(if $(SPARE_CHAINS),--chains $(SPARE_CHAINS))

# Show that the check fails copies of the final DEF with one fault each: a
# spare input moved to a functional net, a spare output joined to one, a spare
# flop clocked from a leaf of the core_clk tree, a spare removed, and a spare
# left PLACED. The spares that these edits take are free in SCAN_OUT_GATES
# and in the chains of release 1.3's level. Then the final DEF with
# scan_out[15]'s gate left out of the map, and a copy whose gates of
# scan_out[2] and [3] take each other's chain tail, whose scan_out[0] gate
# takes scan_en inverted, and whose scan_out[5] port buffer takes the chain
# tail past its gate. The delay chain cases follow where SPARE_CHAINS names
# release 1.3's chains file.
SPARE_BAD = $(CHECK_DIR)/tests/spares
check_bad_spares = python3 scripts/check_spares.py --def $(SPARE_BAD)_$(1).def --settings flow/settings.mk \
  $(if $(SPARE_CHAINS),--chains $(SPARE_CHAINS))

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

check-spares-fails: $$(FINAL)/$(DESIGN).odb
	@mkdir -p $(CHECK_DIR)/tests
	@sed -e 's/ ( spare_00_06 A )//' -e 's/^\( *- _010002_\) /\1 ( spare_00_06 A ) /' \
	  $(FINAL)/$(DESIGN).def > $(SPARE_BAD)_input_moved.def
	$(call expect_failure,check-spares,$(SPARE_BAD)_input_moved.log,$(call check_bad_spares,input_moved),\
	  "FAIL spare_00_06 A is on net _010002_$(comma) not on a tie net of cluster 00" "check_spares: FAIL$(comma) 1 fault")
	@sed -e 's/ ( spare_01_02 Y )//' -e 's/^\( *- _020000_\) /\1 ( spare_01_02 Y ) /' \
	  $(FINAL)/$(DESIGN).def > $(SPARE_BAD)_output_joined.def
	$(call expect_failure,check-spares,$(SPARE_BAD)_output_joined.log,$(call check_bad_spares,output_joined),\
	  "FAIL spare_01_02 Y is not open: net _020000_ has 2 other pins" "check_spares: FAIL$(comma) 1 fault")
	@sed -e 's/ ( spare_02_26 CLK )//' -e 's/^\( *- clknet_leaf_100_core_clk\) /\1 ( spare_02_26 CLK ) /' \
	  $(FINAL)/$(DESIGN).def > $(SPARE_BAD)_clock_leaf.def
	$(call expect_failure,check-spares,$(SPARE_BAD)_clock_leaf.log,$(call check_bad_spares,clock_leaf),\
	  "FAIL spare_02_26 CLK is on net clknet_leaf_100_core_clk$(comma) not on a tie net of cluster 02" \
	  "FAIL clock net clknet_leaf_100_core_clk touches spare_02_26 CLK" "check_spares: FAIL$(comma) 2 faults")
	@grep -v '^ *- spare_03_13 ' $(FINAL)/$(DESIGN).def | sed 's/ ( spare_03_13 [A-Z0-9]* )//g' > $(SPARE_BAD)_removed.def
	$(call expect_failure,check-spares,$(SPARE_BAD)_removed.log,$(call check_bad_spares,removed),\
	  "FAIL cluster 03 lacks spare_03_13 (NAND2x1_ASAP7_75t_R)" "check_spares: FAIL$(comma) 1 fault")
	@sed 's/^\( *- spare_04_05 .*+ \)FIXED/\1PLACED/' $(FINAL)/$(DESIGN).def > $(SPARE_BAD)_placed.def
	$(call expect_failure,check-spares,$(SPARE_BAD)_placed.log,$(call check_bad_spares,placed),\
	  "FAIL spare_04_05 is PLACED$(comma) not FIXED" "check_spares: FAIL$(comma) 1 fault")
	$(call expect_failure,check-spares,$(SPARE_BAD)_unlisted.log,\
	  python3 scripts/check_spares.py --def $(FINAL)/$(DESIGN).def --settings flow/settings.mk \
	  --gates "$(filter-out 15:%,$(SCAN_OUT_GATES))" $(if $(SPARE_CHAINS),--chains $(SPARE_CHAINS)),\
	  "FAIL spare_13_15 A is on net _006367_$(comma) not on a tie net of cluster 13" \
	  "FAIL spare_13_01 Y feeds the scan chain at port scan_out.15." "30 spares used by 15 scan_out gates" \
	  "check_spares: FAIL$(comma) 6 faults")
	@sed -e 's/( spare_11_13 A )/( spare_11_15 X )/' -e 's/( spare_11_15 A )/( spare_11_13 A )/' \
	  -e 's/( spare_11_15 X )/( spare_11_15 A )/' -e 's/ ( spare_01_16 B )//' \
	  -e 's/^\( *- net1743\) /\1 ( spare_01_16 B ) /' -e 's/ ( scan_out_buffer_5 A )//' \
	  -e 's/^\( *- _005903_\) /\1 ( scan_out_buffer_5 A ) /' $(FINAL)/$(DESIGN).def > $(SPARE_BAD)_gates_miswired.def
	$(call expect_failure,check-spares,$(SPARE_BAD)_gates_miswired.log,$(call check_bad_spares,gates_miswired),\
	  "FAIL spare_11_15 A is on net _005120_$(comma) not on net _005121_ of chain 2's tail" \
	  "FAIL spare_11_13 A is on net _005121_$(comma) not on net _005120_ of chain 3's tail" \
	  "FAIL spare_01_16 B is on net net1743 of the scan_en tree$(comma) which is inverted" \
	  "FAIL scan_out.5. comes through scan_out_buffer_5 from u_fir0.folded.3..3..6.._DFF_P_ QN$(comma) not from spare_16_01 Y" \
	  "check_spares: FAIL$(comma) 4 faults")
	$(if $(SPARE_CHAINS),$(spare_chain_cases),@echo "check-spares-fails: SPARE_CHAINS is empty$(comma) so the delay chain cases are not run")
