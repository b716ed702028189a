# Coosa-BRC 1.25 GHz grade settings

# The grade is built with make GRADE=g1250. Every setting that differs from
# the 1.125 GHz grade's flow/settings.mk stands here, and the rest is read
# from there.

# Level, folders, threads and constraints
GRADE_LEVEL = coosa_brc_g1250
BUILD_DIR = build/g1250
SIGNOFF_CONFIG = signoff/$(GRADE_LEVEL).toml
VIEW_NAME = $(GRADE_LEVEL)
THREADS = 8
FUNC_SDC = constraints/g1250/func.sdc
SHIFT_SDC = constraints/g1250/shift.sdc
SHARED_SDC = constraints/g1250/shared.sdc

# Synthesis at high effort for area. At the 1.125 GHz grade's medium
# effort the netlist left no room at the fixed outline for the tree, hold
# cells and spares: 141 um2 more cells, 0.85 points of utilization.
SYNTH_EFFORT = high
SYNTH_GOAL = area

# The RTL of record, with each scan_out gated by scan_en in the scan stitch
LAYOUT_RTL_FILES = $(RTL_FILES)
SCAN_OUT_GATING = 1

# Release 1.2's spare clusters, placed after the scan stitch and before
# detailed placement. No spare is used.
STAGES = floorplan pdn taps scan_swap global_place scan_stitch spare_place detail_place
previous_spare_place = scan_stitch
previous_detail_place = spare_place
SCAN_OUT_GATES =

# Release 1.6's database, with the scan_en chains on release 1.4's routed,
# recovered one, is the grade's final one
FINAL_STAGE = enable_hold
FLOW_SETTINGS += $(SPARE_SETTINGS)

# Clock tree, then area recovery ahead of routing: cells off the critical
# paths go down one size while setup keeps AREA_RECOVERY_SLACK ps. After
# leakage recovery, the routed database is repaired where recovery left a
# slew over its limit (with SLEW_MARGIN percent in hand) and on the scan_en
# to scan_out arc, which no other stage times (with ARC_MARGIN ps in hand).
BACKEND_STAGES = cts area_recovery global_route detail_route eco leakage recovery_repair finish
previous_area_recovery = cts
previous_global_route = area_recovery
previous_recovery_repair = leakage
previous_finish = recovery_repair
ARC_MARGIN = 100
SLEW_MARGIN = 5
AREA_RECOVERY_SLACK = 20

# The critical classes that the placed trial named, by top-level instance:
# the only ones that keep SLVT from the repairs, up to 30% of the cells
SLVT_CLASSES = u_correlator u_firN u_band_sum u_reg_bank
BACKEND_SETTINGS += AREA_RECOVERY_SLACK SLVT_CLASSES ARC_MARGIN SLEW_MARGIN
GRADE_BACKEND_INPUTS = flow/classes.tcl
export AREA_RECOVERY_SLACK SLVT_CLASSES ARC_MARGIN SLEW_MARGIN

# Release 1.6's leakage record goes into the hand-off, and the recovery
# stage's into release 1.4's kept views
LEAKAGE_RECORD = $(B)/enable_hold_leakage/leakage.txt
RELEASED_LEAKAGE = $(B)/leakage/leakage.txt
LEAKAGE_RECOVERED = 1.4

# DRC draws beside the sign-off run's own, whose union must judge 90% of the
# die's 187 windows. The seeds are those whose draws, on run 4's layout, cut
# windows that the seeds before them had not: 19 of seeds 1 to 90, which
# together cut 171 windows.
GRADE_DRC_SEEDS = 1 39 28 70 2 35 36 9 37 10 12 24 84 11 19 4 49 82 83
GRADE_DRC_PARALLEL = 5

# Release 1.6: the scan enable hold stage starts from the grade's final
# database, with the grade's shift constraints that leave scan_en free, and
# the DRC windows that run S9's draws did not judge
ENABLE_HOLD_START = finish
ENABLE_SHIFT_SDC = constraints/enable/g1250_shift.sdc
ENABLE_HOLD_UNDRAWN = flow/drc_undrawn_g1250.txt

# DRC draws on release 1.6's layout of the grade: 18 of seeds 1 to 45 and
# run S9's seeds, which with the default draw take 170 of the 187 windows
# and every window that the chains touch, chosen as for release 1.3's level
ENABLE_HOLD_DRC_SEEDS = 22 27 83 12 15 2 34 30 36 37 38 4 84 19 24 31 49 70
