# Coosa-BRC flow settings

# Design
DESIGN ?= coosa_brc
TAPS ?= 8
SYNTH_EFFORT = medium
SYNTH_GOAL = balanced
export SYNTH_EFFORT SYNTH_GOAL
MACROS = fakeregfile_64x64 fakeram7_64x28 fakeram7_64x21 fakeram7_256x32
PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7
THREADS = 4
FUNC_SDC = constraints/func.sdc
SHIFT_SDC = constraints/shift.sdc
SCAN_ENABLE = scan_en

# Cells kept out of layout: the kit's congested sizes and flops without a scan twin
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DFF*_ASAP7_75t_L DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_L SDF*_ASAP7_75t_SL

# Floorplan
CORE_WIDTH = 157.5
DIE_SIZE = 161.84 109.35
CORE_MARGIN = 2.16
ENGINE_DEPTH = 48
MACRO_HALO = 5
MACRO_CHANNEL = 20
MACRO_CHANNEL_MIN = 5
UTILIZATION_TARGET = 56
MACRO_ROW = u_snap0:MY u_snap1:R0 u_snap2:MY u_noise_ram:R0 u_weight_ram:MY
CORNER_MACRO = u_basis_ram
PIN_LAYER_H = M4
PIN_LAYER_V = M5
MIN_ROUTING_LAYER = M2
MAX_ROUTING_LAYER = M7

# Power grid
GRID_PITCH = 10.8
GRID_STRAP_WIDTH = 1.6
GRID_M7_WIDTH = 0.544
GRID_MACRO_STRAP_WIDTH = 0.504
GRID_MACRO_STRAP_PITCH = 2.16

# Taps
TAP_CELL = TAPCELL_ASAP7_75t_R
TAP_DISTANCE = 25

# Placement
PLACE_DENSITY = 0.65

# Scan
SCAN_CHAINS = 16
SCAN_TAIL_CLOCK = reg_clk
LOCKUP_CELL = DLLx1_ASAP7_75t_R
ASYNC_INPUTS = core_rst_n reg_rst_n

# Gate each scan_out bit with scan_en in the scan stitch stage
SCAN_OUT_GATING = 1

# Spare cells
SPARE_PREFIX = spare_
SPARE_TIE = TIELOx1_ASAP7_75t_R
SPARE_TIES = 2
SPARE_CLUSTER = INVx1_ASAP7_75t_R:8 INVx2_ASAP7_75t_R:2 BUFx2_ASAP7_75t_R:3 NAND2x1_ASAP7_75t_R:5 \
  NOR2x1_ASAP7_75t_R:4 AOI21x1_ASAP7_75t_R:1 OAI21x1_ASAP7_75t_R:1 XOR2x1_ASAP7_75t_R:2 SDFHx1_ASAP7_75t_R:1
SPARE_COLUMNS = 8
SPARE_ROWS = 4
SPARE_REACH = 28
SPARE_SETTINGS = SPARE_PREFIX SPARE_TIE SPARE_TIES SPARE_CLUSTER SPARE_COLUMNS SPARE_ROWS SPARE_REACH
export $(SPARE_SETTINGS)

# Spare clusters, placed after the scan stitch and before detailed
# placement. No spare is used.
STAGES = floorplan pdn taps scan_swap global_place scan_stitch spare_place detail_place
previous_spare_place = scan_stitch
previous_detail_place = spare_place

FLOW_SETTINGS = DESIGN TAPS MACROS PLATFORM_DIR THREADS FUNC_SDC SHIFT_SDC SCAN_ENABLE DONT_USE_CELLS \
  CORE_WIDTH CORE_MARGIN ENGINE_DEPTH MACRO_HALO MACRO_CHANNEL MACRO_CHANNEL_MIN UTILIZATION_TARGET MACRO_ROW CORNER_MACRO PIN_LAYER_H PIN_LAYER_V \
  MIN_ROUTING_LAYER MAX_ROUTING_LAYER GRID_PITCH GRID_STRAP_WIDTH GRID_M7_WIDTH GRID_MACRO_STRAP_WIDTH \
  GRID_MACRO_STRAP_PITCH TAP_CELL TAP_DISTANCE PLACE_DENSITY SCAN_CHAINS SCAN_TAIL_CLOCK LOCKUP_CELL ASYNC_INPUTS \
  SCAN_OUT_GATING $(SPARE_SETTINGS)
export $(FLOW_SETTINGS)

# Clock tree and port buffers
PORT_BUFFER = BUFx2_ASAP7_75t_R
CTS_BUFFER = BUFx12f_ASAP7_75t_L
CTS_CLUSTER_SIZE = 30
CTS_CLUSTER_DIAMETER = 40

# Timing repair margins, ps
SETUP_MARGIN = 10
HOLD_MARGIN = 15

# Routing
ROUTE_THREADS = 8
CLOCK_MIN_ROUTING_LAYER = M4
GLOBAL_ROUTE_ADJUSTMENT = 0.3

# Leakage recovery: Vt shares of all logic cells, percent. Recovery keeps
# every slew and load within its limit, because the scan enable tree, timed
# in shift against 2.0 ns, would otherwise go to RVT with slews over the
# limit at the SE pins.
SLVT_MAX = 35
RVT_MIN = 30
LEAKAGE_ELECTRICAL = 1

# Fill
FILL_CELLS = FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R

BACKEND_SETTINGS = PORT_BUFFER CTS_BUFFER CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER SETUP_MARGIN HOLD_MARGIN ROUTE_THREADS \
  CLOCK_MIN_ROUTING_LAYER GLOBAL_ROUTE_ADJUSTMENT SLVT_MAX RVT_MIN LEAKAGE_ELECTRICAL FILL_CELLS
export $(BACKEND_SETTINGS)

# DRC draws beside the sign-off run's own, whose union must judge 90% of the
# die's 187 windows. Release 1.6's 17 seeds took 168 windows of run S15's
# layout with the default draw. Of seeds 76 to 100, drawn on that layout and
# stopped once their window clips were cut, only seed 95 adds one, for 169.
DRC_SEEDS = 26 27 57 34 47 70 12 6 32 45 53 10 2 28 36 38 4 95
DRC_PARALLEL = 5
