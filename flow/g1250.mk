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

# Clock tree, then area recovery ahead of routing: cells off the critical
# paths go down one size while setup keeps AREA_RECOVERY_SLACK ps. After
# leakage recovery, the routed database is repaired where recovery left a
# slew over its limit (with SLEW_MARGIN percent in hand) and on the scan_en
# to scan_out arc (with ARC_MARGIN ps in hand).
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

# DRC draws beside the sign-off run's own, whose union must judge 90% of the
# die's 187 windows. Release 1.4's 19 seeds took 168 windows of run S16's
# layout with the default draw. Of seeds 91 to 110, drawn on that layout and
# stopped once their window clips were cut, seeds 102 and 103 add one each,
# for 170.
DRC_SEEDS = 1 39 28 70 2 35 36 9 37 10 12 24 84 11 19 4 49 82 83 102 103
DRC_PARALLEL = 5

# Own checks of the grade beside sign-off's: its abstract against the 1.125
# GHz level's, and that comparison's failure case
LEVEL_CHECKS = compare-abstracts compare-abstracts-fails
