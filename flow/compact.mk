# Coosa-BRC compact outline derivative settings

# The derivative is built with make GRADE=compact. Every setting that differs
# from release 1.3's flow/settings.mk stands here, and the rest is read from
# there.

# Level, folders, threads and constraints
GRADE_LEVEL = coosa_brc_compact
BUILD_DIR = build/compact
SIGNOFF_CONFIG = signoff/$(GRADE_LEVEL).toml
VIEW_NAME = $(GRADE_LEVEL)
THREADS = 8

# Synthesis at high effort for area, as for the 1.25 GHz grade: the slot
# leaves no room for area that timing does not need
SYNTH_EFFORT = high
SYNTH_GOAL = area

# The slot of 153.0 x 102.1 um. The core takes the most whole sites and rows
# that fit inside it with the 2.16 um margin: 2,753 sites and 362 rows, a
# core of 148.662 x 97.74 um and a die of 152.982 x 102.06 um. The die is
# 3:2; the core, at 1.521, is not.
SLOT_WIDTH = 153.0
SLOT_HEIGHT = 102.1
CORE_WIDTH = 148.662
CORE_ROWS = 362
DIE_SIZE = 152.98 102.06

# The engine band keeps release 1.3's depth. Measured on release 1.3's
# placed database, the engine's own units hold 3,312 um2 of cells against
# 4,394 um2 in the filter stripes, and all six memories stand in the band;
# at equal density in both, the band is 48 um deep on this core.
ENGINE_DEPTH = 48

# A 2 um halo round each memory, down from 5: the keep-out falls from 2,805
# to about 1,780 um2, seven points of density in the rows. The 20 um
# channels in front of each pin edge stay, because the launch flops and
# hold cells of the memory inputs stand there.
MACRO_HALO = 2

# Global placement aims above the rows' mean density of about 62%
PLACE_DENSITY = 0.70

# The routed utilization is an outcome of the slot, not a target: the
# floorplan check reports it and holds it to the area budget's ceiling
UTILIZATION_TARGET =
UTILIZATION_CEILING = 65

# The spare clusters on a grid of the new core
FLOW_SETTINGS += CORE_ROWS
export CORE_ROWS

# Clock tree, then area recovery ahead of routing: cells off the critical
# paths go down one size while setup keeps AREA_RECOVERY_SLACK ps
BACKEND_STAGES = cts area_recovery global_route detail_route eco leakage finish
previous_area_recovery = cts
previous_global_route = area_recovery
AREA_RECOVERY_SLACK = 20

# The critical classes that the trial named at global routing, by top-level
# instance: the only ones that keep SLVT from the repairs
SLVT_CLASSES = u_correlator u_band_sum u_firN u_coef_synth

BACKEND_SETTINGS += AREA_RECOVERY_SLACK SLVT_CLASSES
GRADE_BACKEND_INPUTS = flow/classes.tcl
export AREA_RECOVERY_SLACK SLVT_CLASSES

# The floorplan check reads these settings over release 1.3's, and the
# view check takes the outline from the plan's section for the derivative
FLOORPLAN_SETTINGS = flow/settings.mk flow/compact.mk
VIEW_CHECK_FLAGS = --plan-section "Compact outline derivative"

# DRC draws beside the sign-off run's own, whose union must judge 90% of the
# die's 176 windows. The seeds are those whose draws cut windows that the
# default draw and the seeds before them had not, chosen from planning draws
# of seeds 1 to 150 on trial C1's layout that were stopped once their window
# clips were cut: 19 seeds, which with the default draw cut 163 windows. No
# draw of the 150 took the other 13.
DRC_SEEDS = 105 52 118 62 89 125 141 43 45 144 97 102 12 129 2 34 51 82 84
DRC_PARALLEL = 5

# Own checks of the derivative beside sign-off's: the floorplan check's
# failure case with release 1.3's core rule, and its abstract's pin edges,
# order, layers and shapes against the 1.125 GHz level's, with a failure case
COMPARE_ABSTRACTS_FLAGS = --outline
LEVEL_CHECKS = check-floorplan-compact-fails compare-abstracts compare-outline-abstracts-fails
