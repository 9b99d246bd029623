# ============================================================================
# config.mk - ORFS settings of the freight_lsq top level
# ============================================================================

TOP_FLOW_DIR    := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
COMMON_FLOW_DIR := $(abspath $(TOP_FLOW_DIR)/../common)
REPO_DIR        := $(abspath $(TOP_FLOW_DIR)/../..)
ASAP7_DIR       := $(FLOW_HOME)/platforms/asap7

export DESIGN_NAME     = freight_lsq
export DESIGN_NICKNAME = freight_lsq
export PLATFORM        = asap7

# ============================================================================
# Sources and views
# ============================================================================

TOP_RTL ?= $(sort $(wildcard $(REPO_DIR)/rtl/top/*.sv))

export VERILOG_FILES ?= $(REPO_DIR)/rtl/common/lsq_pkg.sv \
                        $(filter-out %/lsq_pkg.sv,$(sort $(wildcard $(REPO_DIR)/rtl/common/*.sv))) \
                        $(TOP_RTL)
export SDC_FILE      ?= $(REPO_DIR)/constraints/freight_lsq.sdc
export LSQ_SDC_FILE   = $(SDC_FILE)

# Bank views come from scripts/bank_abstract.sh, one session per corner.
# Synthesis reads the Liberty of the placed bank (BANK_IDEAL_VIEW_DIR), so
# that a new bank database does not restart it. Every stage from the
# floorplan on reads the LEF and the corner views of the bank that the GDS
# merges (BANK_VIEW_DIR, set by the Makefile), whose clock arcs carry the
# bank's own tree.
export BANK_IDEAL_VIEW_DIR ?= $(WORK_HOME)/lsq_bank_views_ideal
export BANK_VIEW_DIR       ?= $(BANK_IDEAL_VIEW_DIR)
BANK_LEF       = $(BANK_VIEW_DIR)/lsq_bank.lef
BANK_SYNTH_LIB = $(BANK_IDEAL_VIEW_DIR)/lsq_bank_slow.lib
BANK_SLOW_LIB  = $(BANK_VIEW_DIR)/lsq_bank_slow.lib
BANK_FAST_LIB  = $(BANK_VIEW_DIR)/lsq_bank_fast.lib
RAM_LEF        = $(ASAP7_DIR)/lef/fakeram_256x64.lef
RAM_LIB        = $(ASAP7_DIR)/lib/NLDM/fakeram_256x64.lib

export ADDITIONAL_LEFS = $(BANK_LEF) $(RAM_LEF)
export ADDITIONAL_LIBS = $(BANK_SYNTH_LIB) $(RAM_LIB)
export GDS_ALLOW_EMPTY = fake.*

# The banks' layout is merged from the GDS of the bank stage that the views
# come from (the Makefile passes it).
BANK_GDS_FILE ?= $(REPO_DIR)/build/lsq_bank/results/asap7/lsq_bank/base/6_final.gds
export ADDITIONAL_GDS = $(BANK_GDS_FILE)

# ============================================================================
# Corners and threshold voltages
# ============================================================================

# LVT first, so flops, ties and clock buffers are LVT, as in the bank.
export ASAP7_USE_VT   = LVT RVT SLVT
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(BANK_SLOW_LIB) $(RAM_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(BANK_FAST_LIB) $(RAM_LIB)

# ============================================================================
# Synthesis
# ============================================================================

export SYNTH_HDL_FRONTEND     = slang
export SYNTH_HIERARCHICAL     = 0
export ABC_CLOCK_PERIOD_IN_PS = 1111
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc
export ABC_AREA               = 0

# ============================================================================
# Floorplan
# ============================================================================

# The outline is derived in the hook from the bank abstract, the channels
# and the strips.
export PRE_FLOORPLAN_TCL   = $(TOP_FLOW_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/macro_place.tcl
export PDN_TCL             = $(TOP_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL        = $(TOP_FLOW_DIR)/supply.tcl

# Synchronizer first stages keep their plain flops.
export SCAN_EXCLUDE = *.stage1*

# Rows stop 2 um short of every macro, which keeps the SRAMs' pin edges
# clear for their hold buffers.
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# ============================================================================
# Pins and placement
# ============================================================================

# The SDC written between stages loses the derates, so every timing stage
# reads the project's SDC again, with the bank clock pins early by the
# bank's insertion while the clock is ideal.
READ_CONSTRAINTS = $(TOP_FLOW_DIR)/read_constraints.tcl
export PRE_GLOBAL_PLACE_TCL              = $(READ_CONSTRAINTS)
export PRE_RESIZE_TCL                    = $(READ_CONSTRAINTS)
export PRE_DETAIL_PLACE_TCL              = $(READ_CONSTRAINTS)
export PRE_REPAIR_TIMING_POST_PLACE_TCL  = $(READ_CONSTRAINTS)
export PRE_CTS_TCL                       = $(COMMON_FLOW_DIR)/clock_tree_pre.tcl
export PRE_GLOBAL_ROUTE_TCL              = $(READ_CONSTRAINTS)
export PRE_DETAIL_ROUTE_TCL              = $(READ_CONSTRAINTS)

# Cells added by placement and repair get their supplies before each save.
CONNECT_SUPPLIES = $(COMMON_FLOW_DIR)/connect_supplies.tcl
export POST_GLOBAL_PLACE_TCL = $(CONNECT_SUPPLIES)
export POST_RESIZE_TCL       = $(CONNECT_SUPPLIES)
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/post_grt.tcl
export POST_DETAIL_ROUTE_TCL = $(CONNECT_SUPPLIES)

# West pins on M4 and M6, north and south pins on M5 and M7.
export PRE_IO_PLACEMENT_TCL          = $(TOP_FLOW_DIR)/pins.tcl
export IO_PLACER_H                   = M4 M6
export IO_PLACER_V                   = M5 M7
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(COMMON_FLOW_DIR)/scan_stitch.tcl

# Chains 0 and 1 run on clk and chain 2 on clk_ring, as in the bank.
export SCAN_CHAINS = {0 clk} {1 clk} {2 clk_ring}
export SCAN_BUFFER = BUFx2_ASAP7_75t_L

export POST_DETAIL_PLACE_TCL         = $(TOP_FLOW_DIR)/place_repair.tcl

export PLACE_DENSITY       = 0.60

# The platform's wire capacitance reads 12.6% under OpenRCX on the routed
# bank, with the same layers and rules, so the top's estimates are scaled
# as the bank's are.
export LSQ_WIRE_CAP_SCALE = 1.13

export SKIP_REPORT_METRICS = 1

# ============================================================================
# Clock tree and repair
# ============================================================================

export SKIP_CTS_REPAIR_TIMING = 1

# Repair must not swap or clone the east clamps, whose input nets it may
# not touch; the tool's pin swap disconnects them regardless.
export SKIP_PIN_SWAP     = 1
export SKIP_GATE_CLONING = 1

# Repair after global routing runs in post_grt.tcl, with a bound on hold
# passes.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_CTS_TCL           = $(COMMON_FLOW_DIR)/clock_tree_post.tcl

# The core clock runs on a trunk along the south strip. Each bank's tap is
# made early by the mean register arrival inside the bank behind its clock
# pin at SS, which the bank's views carry (scripts/bank_abstract.tcl).
export LSQ_CLOCK_TRUNK_TCL      = $(TOP_FLOW_DIR)/clock_trunk.tcl

# Setup is repaired in func, since the flow's mode times the ring chains'
# scan outputs against a bound no repair can meet.
export LSQ_SETUP_REPAIR_MODE = func

# Repair after the tree worked through all 596 violating endpoints for an
# hour at 3 threads with the worst stuck at -50.8 ps; the worst fifth
# carries the slack.
export TNS_END_PERCENT       = 20

# Flat timing of the first full pass read shift hold 6.4 ps worse at the
# banks' cache response registers than the bank views did, and the views
# of a routed bank move by a few ps from run to run, so the top repairs
# hold with a margin.
export HOLD_SLACK_MARGIN      = 15

# Data inputs' hold in the flow, ps (constraints/freight_lsq.sdc, where the
# reason is given: a reference register chosen at the tree, another at
# sign-off, and 25 ps of shift between them in run P)
export LSQ_PORT_HOLD_MARGIN   = 20

# Slew after routing: run P, repaired to the limit on global-route
# parasitics, left 30 pins up to 350 ps against 320 ps at SS after routing
# (9% over), so repair_design aims 12% under the limit.
export SLEW_MARGIN            = 12
export SETUP_SLACK_MARGIN     = 0

# ============================================================================
# Final report
# ============================================================================

# The platform gives M8 and M9 no resistance, which stops the drop analysis
# of the final report (PSM-0021).
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/final_report.tcl
export PWR_NETS_VOLTAGES    = VDD 0.63 VDD_SW 0.63
export GND_NETS_VOLTAGES    = VSS 0.0
