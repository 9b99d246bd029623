# ============================================================================
# Makefile - top-level flow on the bank's views
# ============================================================================

TOP_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
REPO_DIR     := $(abspath $(TOP_FLOW_DIR)/../..)

WORK_HOME           ?= $(REPO_DIR)/build/freight_lsq
BANK_WORK_HOME      ?= $(REPO_DIR)/build/lsq_bank
BANK_PLACE_STAGE    ?= 3_place
BANK_STAGE          ?= 6_final
BANK_IDEAL_VIEW_DIR ?= $(WORK_HOME)/lsq_bank_views_ideal
BANK_VIEW_DIR       ?= $(WORK_HOME)/lsq_bank_views
NUM_CORES           ?= 4

# The platform sets DONT_USE_CELLS after the design's config, so the list is
# given here. DFFHQx4 has no scan twin.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

ORFS_BASE = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
            DESIGN_CONFIG=$(TOP_FLOW_DIR)/config.mk \
            WORK_HOME=$(WORK_HOME) \
            NUM_CORES=$(NUM_CORES) \
            BANK_IDEAL_VIEW_DIR=$(BANK_IDEAL_VIEW_DIR) \
            DONT_USE_CELLS='$(DONT_USE_CELLS)'

# Up to placement on the placed bank's views, from the tree on the routed's
ORFS       = $(ORFS_BASE) BANK_VIEW_DIR=$(BANK_IDEAL_VIEW_DIR)
ORFS_BUILT = $(ORFS_BASE) BANK_VIEW_DIR=$(BANK_VIEW_DIR)

BANK_RESULTS = $(BANK_WORK_HOME)/results/asap7/lsq_bank/base
VIEW_FILES   = lsq_bank.lef lsq_bank_slow.lib lsq_bank_fast.lib lsq_bank_typ.lib
IDEAL_VIEWS  = $(addprefix $(BANK_IDEAL_VIEW_DIR)/,$(VIEW_FILES))
BANK_VIEWS   = $(addprefix $(BANK_VIEW_DIR)/,$(VIEW_FILES))

.PHONY: ideal_views views synth floorplan global_place place place_report cts route final cell_count clean do-% built-%

# Bank views from its placed and its routed database
ideal_views: $(IDEAL_VIEWS)

$(IDEAL_VIEWS) &: $(BANK_RESULTS)/$(BANK_PLACE_STAGE).odb $(REPO_DIR)/constraints/lsq_bank.sdc
	$(REPO_DIR)/scripts/bank_abstract.sh $< $(REPO_DIR)/constraints/lsq_bank.sdc $(BANK_IDEAL_VIEW_DIR)

views: $(BANK_VIEWS)

$(BANK_VIEWS) &: $(BANK_RESULTS)/$(BANK_STAGE).odb $(REPO_DIR)/constraints/lsq_bank.sdc
	$(REPO_DIR)/scripts/bank_abstract.sh $< $(REPO_DIR)/constraints/lsq_bank.sdc $(BANK_VIEW_DIR)

synth: ideal_views
	$(ORFS) synth

floorplan: ideal_views
	$(ORFS) floorplan

global_place: ideal_views
	$(ORFS) 3_3_place_gp

place: ideal_views
	$(ORFS) place

cts: ideal_views views
	$(ORFS_BUILT) cts

route: ideal_views views
	$(ORFS_BUILT) route

# Fill, final report, GDS
final: ideal_views views
	$(ORFS_BUILT) finish

# Placed setup at SS against 5% of the period in each functional mode
PLACE_MODES ?= func half

place_report: place
	for mode in $(PLACE_MODES); do \
	  LSQ_SDC_MODE=$$mode $(ORFS) RUN_SCRIPT=$(TOP_FLOW_DIR)/../common/place_report.tcl \
	    RUN_LOG_NAME_STEM=3_place_report_$$mode run || exit 1; \
	done

# The top's own cells at synthesis
cell_count: synth
	$(ORFS) RUN_SCRIPT=$(TOP_FLOW_DIR)/cell_count.tcl RUN_LOG_NAME_STEM=1_cell_count run

# Rerun one ORFS step without its dependencies, e.g. make do-2_4_floorplan_pdn
do-%:
	$(ORFS) do-$*

# One step after the tree, on the routed bank's views, e.g. make built-5_1_grt
built-%:
	$(ORFS_BUILT) do-$*

clean:
	rm -rf $(WORK_HOME)
