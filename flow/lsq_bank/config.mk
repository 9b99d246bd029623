# ============================================================================
# config.mk - ORFS settings of the bank partition
# ============================================================================

BANK_FLOW_DIR   := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
COMMON_FLOW_DIR := $(abspath $(BANK_FLOW_DIR)/../common)
REPO_DIR        := $(abspath $(BANK_FLOW_DIR)/../..)
ASAP7_DIR       := $(FLOW_HOME)/platforms/asap7

export DESIGN_NAME     = lsq_bank
export DESIGN_NICKNAME = lsq_bank
export PLATFORM        = asap7

# ============================================================================
# Sources and views
# ============================================================================

BANK_RTL ?= $(sort $(wildcard $(REPO_DIR)/rtl/bank/*.sv))

export VERILOG_FILES = $(REPO_DIR)/rtl/common/lsq_pkg.sv \
                       $(filter-out %/lsq_pkg.sv,$(sort $(wildcard $(REPO_DIR)/rtl/common/*.sv))) \
                       $(BANK_RTL)
export SDC_FILE      = $(REPO_DIR)/constraints/lsq_bank.sdc
export LSQ_SDC_FILE  = $(SDC_FILE)

REGFILE_LEF = $(ASAP7_DIR)/lef/fakeregfile_32x46.lef
REGFILE_LIB = $(ASAP7_DIR)/lib/NLDM/fakeregfile_32x46.lib

export ADDITIONAL_LEFS = $(REGFILE_LEF)
export ADDITIONAL_LIBS = $(REGFILE_LIB)
export GDS_ALLOW_EMPTY = fake.*

# ============================================================================
# Corners and threshold voltages
# ============================================================================

# LVT first, so flops, ties and clock buffers are LVT.
export ASAP7_USE_VT   = LVT RVT SLVT
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(REGFILE_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(REGFILE_LIB)

# ============================================================================
# Constraints at every stage
# ============================================================================

# The SDC written between stages loses the derates, so every timing stage
# applies the project's SDC again.
READ_CONSTRAINTS = $(COMMON_FLOW_DIR)/read_constraints.tcl

export PRE_GLOBAL_PLACE_TCL             = $(READ_CONSTRAINTS)
export PRE_RESIZE_TCL                   = $(READ_CONSTRAINTS)
export PRE_DETAIL_PLACE_TCL             = $(READ_CONSTRAINTS)
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(READ_CONSTRAINTS)
export PRE_CTS_TCL                      = $(COMMON_FLOW_DIR)/clock_tree_pre.tcl
export PRE_GLOBAL_ROUTE_TCL             = $(BANK_FLOW_DIR)/pre_grt.tcl
export PRE_DETAIL_ROUTE_TCL             = $(READ_CONSTRAINTS)
export PRE_FINAL_REPORT_TCL             = $(COMMON_FLOW_DIR)/final_report_pre.tcl

# Cells added by placement and repair get their supplies before each save.
CONNECT_SUPPLIES = $(COMMON_FLOW_DIR)/connect_supplies.tcl

export POST_GLOBAL_PLACE_TCL = $(CONNECT_SUPPLIES)
export POST_RESIZE_TCL       = $(CONNECT_SUPPLIES)
export POST_GLOBAL_ROUTE_TCL = $(COMMON_FLOW_DIR)/post_grt.tcl
export POST_DETAIL_ROUTE_TCL = $(CONNECT_SUPPLIES)

# Setup repair in the func mode before the placed database is saved
export POST_DETAIL_PLACE_TCL = $(COMMON_FLOW_DIR)/place_repair.tcl

# ============================================================================
# Synthesis
# ============================================================================

export SYNTH_HDL_FRONTEND     = slang
export SYNTH_HIERARCHICAL     = 0
export ABC_CLOCK_PERIOD_IN_PS = 1111

# The stock adder map (FAx1, HAxp5) and ABC's pass inside synth leave the
# seq compares slow at SS, so both are dropped. ABC's area script gained
# 35 ps after placement for 15% more area, so the speed script stays.
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc
export ABC_AREA       = 0

# ============================================================================
# Floorplan
# ============================================================================

# The outline is computed in the hook from the synthesized area, scan flops
# included. The aspect ratio is the bank row's of the top floorplan.
export BANK_UTILIZATION  = 54
export BANK_ASPECT_RATIO = 2.25

# Core of the outline frozen at RTL freeze (75.384 x 166.860 um die)
export BANK_CORE_WIDTH  = 73.224
export BANK_CORE_HEIGHT = 164.700

# The cache link's registers and credit logic (about 450 flops with their
# muxes, some 560 um2 at 54%) fill a band of about 10 um above the register
# files.
export BANK_LINK_BAND = 10.8

export PRE_FLOORPLAN_TCL   = $(BANK_FLOW_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(BANK_FLOW_DIR)/macro_place.tcl
export PDN_TCL             = $(BANK_FLOW_DIR)/pdn.tcl

# Keep-out around each register file, in um; the x halo covers the pin edge.
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 1.08

# Estimated wire capacitance against the extraction of the routed bank,
# applied by the constraints hooks (flow/common/set_rc.tcl)
export LSQ_WIRE_CAP_SCALE = 1.13

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# ============================================================================
# Scan
# ============================================================================

# Synchronizer first stages stay plain flops and off the chains.
export SCAN_EXCLUDE = *.stage1*

# Chains 0 and 1 run on clk and chain 2 on clk_ring.
export SCAN_CHAINS = {0 clk} {1 clk} {2 clk_ring}
export SCAN_BUFFER = BUFx2_ASAP7_75t_L

export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(COMMON_FLOW_DIR)/scan_stitch.tcl

# ============================================================================
# Placement
# ============================================================================

export PRE_IO_PLACEMENT_TCL = $(BANK_FLOW_DIR)/pins.tcl
export PLACE_DENSITY        = 0.64
export SKIP_REPORT_METRICS  = 1

# ============================================================================
# Clock tree and repair
# ============================================================================

export SKIP_CTS_REPAIR_TIMING = 1

# The bank's own spine (flow/lsq_bank/clock_spine.tcl): a root buffer at
# the south pin, two spine buffers at half height, band buffers of at most
# eight taps in six bands, taps of at most eight gates and leaves, every
# gate split by its registers into parts that drive them directly, and the
# register files' gates on a buffer of their own. The tree builder runs on
# clk_ring only, and the gates and leaves are padded toward a common
# arrival after it. Run T's stock tree spread the bank's sinks over
# 79.8 ps at SS with the register files 353.0 ps behind the pin, about
# 48 ps behind the mean register (runs/bank_closure.rst).
export LSQ_CLOCK_TRUNK_TCL = $(BANK_FLOW_DIR)/clock_spine.tcl

# Repair after global routing runs in post_grt.tcl, with a bound on hold
# passes.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_CTS_TCL           = $(COMMON_FLOW_DIR)/clock_tree_post.tcl

# Hold repair keeps a setup margin, so that it never lengthens a path that
# setup needs. Its own margin of 7 ps is the shift measured on run N's scan
# links, which global route left at -4.9 ps after repair and the extracted
# layout read at -6.8 ps (runs/bank_closure.rst).
export HOLD_SLACK_MARGIN      = 7
export LSQ_HOLD_SETUP_MARGIN  = 20
# Setup is repaired 40 ps above zero, since run L's global route read
# +0.2 ps on the scaled estimate where its extracted layout read -37.0 ps
# at the same endpoints (runs/bank_closure.rst).
export SETUP_SLACK_MARGIN     = 40

# The first pass met the 320 ps slew limit after global routing and missed
# it on 91 pins (up to 403 ps) once routed, so repair aims a fifth below it.
export SLEW_MARGIN            = 20

# Repair after the tree worked through every violating endpoint for 25
# minutes on a 17 ps miss; the worst fifth carries the slack.
export TNS_END_PERCENT        = 20
