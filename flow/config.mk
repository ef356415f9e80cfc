export DESIGN_NAME = yucay_gemv
export DESIGN_NICKNAME = yucay_gemv
export PLATFORM = asap7

export VERILOG_FILES = $(RTL_FILES)
export SDC_FILE = $(PROJECT_ROOT)/flow/yucay_gemv.sdc

# macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# synthesis
# LVT comes first because the first Vt gives the flops and the clock buffers.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export SYNTH_HIERARCHICAL = 0

# corners of the own stages
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# floorplan
# The outline is sized for CELL_AREA_UM2 and the macros at CORE_UTILIZATION
# over the L. CELL_AREA_UM2 is the standard-cell area of the synthesis netlist
# at RTL freeze (21,334.56 um2 in total less 16 macros of 702.24 um2), and
# stays fixed from then on, so that a later change keeps the outline.
export CELL_AREA_UM2 = 10098.72
export CORE_UTILIZATION = 0.53
# placed growth over it that taps and repair may add
export UTILIZATION_GROWTH = 0.10
export OUTLINE_ASPECT = 1.5
export CORE_MARGIN_UM = 2.16
export NOTCH_WIDTH = 0.40
export NOTCH_HEIGHT = 0.45

# macros
export MACRO_CHANNEL_UM = 10
export MACRO_HALO_UM = 1.0
export LEFT_STRIP_UM = 30

# pins
export PIN_LENGTH_UM = 0.24
export PIN_CORNER_UM = 2.0

# taps
export TAP_DISTANCE_UM = 25

# power grid
# At 8 um every 16 um pad of the 40 um bump grid stands over two M9 straps of
# its net. The 1.6 um straps are below the M8 and M9 maximum width of 2 um.
export MESH_PITCH_UM = 8
export MESH_WIDTH_UM = 1.6
export MESH_OFFSET_UM = 4.0

# placement
export PLACE_DENSITY = 0.60
export SCAN_CHAINS = 8
export DROP_STAGE_WIDTH_UM = 15
export DROP_STAGE_DENSITY = 40
# The drain's fence is filled to at most this share of each bin, by its own
# cells and the logic that placement leaves beside them, below the placement
# density, since repair and the clock tree add buffers there later
# (runs/detailed_route.rst).
export DRAIN_FENCE_DENSITY = 0.55
export DRAIN_FENCE_BIN_UM = 5
# Spare cells for the ECO, in the drop stage's strip, where the out-of-range
# row check, its drop term and its sticky error flop will go: SPARE_GROUPS
# groups of the gates in SPARE_CELLS with inputs tied low and one SPARE_FLOP
# on a scan chain with D tied low.
export SPARE_GROUPS = 12
export SPARE_CELLS = NAND2x1 NOR2x1 INVx1 INVx1 BUFx2 AND2x2 OR2x2 XOR2x2 AOI22x1 OAI22x1 AO22x1
export SPARE_VT = R
export SPARE_FLOP = SDFHx1_ASAP7_75t_R
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# clock tree
# A cluster of 20 flops within 40 um loads a BUFx12 leaf with about 9 fF of
# clock pins, chosen to stay well inside the 60 ps clock slew limit.
export CTS_BUFFER = BUFx12_ASAP7_75t_L
# clock wire per um, in kohm and fF, from the routed layers' mix
export CTS_WIRE_RESISTANCE = 0.0330
export CTS_WIRE_CAPACITANCE = 0.172
export CTS_CLUSTER_SIZE = 20
export CTS_CLUSTER_DIAMETER = 40
# Clock gates are cloned down to the cluster size, each clone beside its
# flops, so that gated and ungated flops sit at the same depth of the tree.
export CTS_GATE_FANOUT = 20
export CTS_GATE_CELL = ICGx4_ASAP7_75t_L
# Leaves early against the latest leaf get delay cells ahead of their driver,
# and SRAM clock pins off the flops' mean are moved (runs/clock_tree.rst).
# One BUFx2 ahead of a leaf added 13.7 to 18.5 ps at the slow corner, so the
# leaves' spread of about 150 ps took 7,499 of them, in chains that crowded
# detailed routing. A lag worth a whole HB4xp67 (about 55 ps in its Liberty
# table at SS, with a small load) now takes those, and BUFx2 makes up the rest.
# Its delay ahead of a leaf measured 70.3 and 72.1 ps in the balancing
# passes of two builds, against 50 ps assumed before, which overshot.
export CTS_DELAY_CELL = HB4xp67_ASAP7_75t_L
export CTS_DELAY_PS = 70
export CTS_TRIM_CELL = BUFx2_ASAP7_75t_L
export CTS_TRIM_DELAY_PS = 18
export CTS_BALANCE_PASSES = 8
export SETUP_SLACK_MARGIN_PS = 0
# Hold is repaired on estimated wires, which extraction moves by a few ps,
# so repair aims 10 ps above zero.
export HOLD_SLACK_MARGIN_PS = 10

# global routing
export MIN_CLOCK_ROUTING_LAYER = M4
export M2_ROUTING_ADJUSTMENT = 0.5
export UPPER_ROUTING_ADJUSTMENT = 0.15

# detailed routing
export DETAILED_ROUTE_END_ITERATION = 64
# Detailed routing runs alone, on more threads than the other stages; like
# NUM_CORES, the count is a setting of the stage, since results depend on it.
export DETAILED_ROUTE_THREADS = 12

# repair on the routed database
# Hold is repaired on extracted wires here, so a few ps of margin cover the
# wires that the round itself changes.
export ECO_HOLD_MARGIN_PS = 5
# clock leaves further than this from the leaves' mean on extracted wires
# lose or gain delay cells
export CLOCK_TRIM_PS = 20
# second round on the final routing (5_4_eco): clock sinks further than this
# from their leaf buffer get a buffer of their own, and leaves further than
# ECO_FINAL_TRIM_PS from the mean are trimmed; slew and capacitance are
# repaired with this margin in percent, and setup and hold with these margins
# in ps: the whole design is routed again after it, which moved the worst
# setup path of the first round by 17 ps and hold by 8 ps; with 10 ps the
# second round's build of commit b98f15d still missed hold by 3.8 ps at FF
# at an activation bank's write data, 14 ps below its repair, so the SRAM
# clock pins get ECO_SRAM_HOLD_MARGIN_PS more during the hold repair
export CLOCK_SPLIT_UM = 30
export ECO_FINAL_TRIM_PS = 12
export ECO_SLEW_MARGIN = 15
export ECO_SETUP_MARGIN_PS = 20
export ECO_FINAL_HOLD_MARGIN_PS = 10
export ECO_SRAM_HOLD_MARGIN_PS = 10
