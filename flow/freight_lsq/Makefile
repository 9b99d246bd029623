# ============================================================================
# Makefile - top-level flow on the bank's views
# ============================================================================

TOP_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
REPO_DIR     := $(abspath $(TOP_FLOW_DIR)/../..)

WORK_HOME      ?= $(REPO_DIR)/build/freight_lsq
BANK_WORK_HOME ?= $(REPO_DIR)/build/lsq_bank
BANK_STAGE     ?= 3_place
BANK_VIEW_DIR  ?= $(WORK_HOME)/lsq_bank_views
NUM_CORES      ?= 4

# The platform sets DONT_USE_CELLS after the design's config, so the list is
# given here. DFFHQx4 has no scan twin.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(TOP_FLOW_DIR)/config.mk \
       WORK_HOME=$(WORK_HOME) \
       NUM_CORES=$(NUM_CORES) \
       BANK_VIEW_DIR=$(BANK_VIEW_DIR) \
       DONT_USE_CELLS='$(DONT_USE_CELLS)'

BANK_RESULTS = $(BANK_WORK_HOME)/results/asap7/lsq_bank/base
BANK_VIEWS   = $(BANK_VIEW_DIR)/lsq_bank.lef $(BANK_VIEW_DIR)/lsq_bank_slow.lib \
               $(BANK_VIEW_DIR)/lsq_bank_fast.lib $(BANK_VIEW_DIR)/lsq_bank_typ.lib

.PHONY: views synth floorplan global_place place place_report cts route final cell_count clean do-%

# Bank views from its placed or routed database
views: $(BANK_VIEWS)

$(BANK_VIEWS) &: $(BANK_RESULTS)/$(BANK_STAGE).odb $(REPO_DIR)/constraints/lsq_bank.sdc
	$(REPO_DIR)/scripts/bank_abstract.sh $< $(REPO_DIR)/constraints/lsq_bank.sdc $(BANK_VIEW_DIR)

synth: views
	$(ORFS) synth

floorplan: views
	$(ORFS) floorplan

global_place: views
	$(ORFS) 3_3_place_gp

place: views
	$(ORFS) place

cts: views
	$(ORFS) cts

route: views
	$(ORFS) route

# Fill, final report, GDS
final: views
	$(ORFS) finish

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

clean:
	rm -rf $(WORK_HOME)
