# ============================================================================
# Makefile - Freight-LSQ build, test and sign-off targets
# ============================================================================

THIS_MAKEFILE := $(abspath $(lastword $(MAKEFILE_LIST)))
REPO_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(REPO_DIR)/flow/common/source_dates.mk

NUM_CORES ?= 4
SIGNOFF   ?= signoff
# Each level's flow runs at a fixed thread count, whatever NUM_CORES is,
# since the placer's and the router's results depend on the count: the
# bank at 8 and the top at 12, the counts of run AB, whose routed top the
# metal ECO's entries (DRC_VIA_MOVES) were taken from. NUM_CORES sets only
# the sign-off and hand-off runs.
BANK_CORES ?= 8
TOP_CORES  ?= 12
# FLOW_MAKE runs each flow step; the schedule test gives a stub instead.
FLOW_MAKE ?= $(MAKE)
BANK_FLOW  = $(FLOW_MAKE) --no-print-directory -j1 -f flow/lsq_bank/Makefile NUM_CORES=$(BANK_CORES)
TOP_FLOW   = $(FLOW_MAKE) --no-print-directory -j1 -f flow/freight_lsq/Makefile NUM_CORES=$(TOP_CORES)

BANK_RESULTS = build/lsq_bank/results/asap7/lsq_bank/base
TOP_RESULTS  = build/freight_lsq/results/asap7/freight_lsq/base

.PHONY: all picture bench power-off model bank-synth bank-place bank-gp bank-final bank-eco bank-slew top-views top-synth top-place \
        top-route top-final signoff ci clean

all: top-place

# ============================================================================
# Verification
# ============================================================================

# The testbench on the RTL, every run
bench:
	tb/run_bench.sh

# Four-state power-off simulation of the east pair
power-off:
	tb/power/run_power_off.sh

# Murphi protocol models, outside CI
model:
	protocol/run.sh

# ============================================================================
# Flow
# ============================================================================

bank-synth:
	$(BANK_FLOW) synth

bank-gp:
	$(BANK_FLOW) global_place

bank-place:
	$(BANK_FLOW) place

# Clock tree, routing, fill and GDS of the bank. Every bank step works in
# one build folder, so each waits for the step before it; the top's views
# of the placed bank are made beside this step, in the top's folder.
bank-final: bank-place
	$(BANK_FLOW) final

# Post-route ECO of the bank: repair and a whole route (variant eco), whose
# last step is a pass of threshold swaps (eco_threshold). The top's stages
# up to its routed ECO round are built on this bank's views.
bank-eco: bank-final
	$(BANK_FLOW) eco

# The bank's late slew ECO beside the kept wiring (variant eco_slew), the
# bank that the top's last ECO, the GDS and sign-off read. It runs beside
# the top's flow, since it leaves the bank's abstract as it was.
bank-slew: bank-eco
	$(BANK_FLOW) eco_slew

top-views: bank-place
	$(TOP_FLOW) ideal_views

top-synth: top-views
	$(TOP_FLOW) synth

# From the floorplan on, the top reads the routed bank's views.
TOP_ON_ECO = $(TOP_FLOW) BANK_VARIANT=eco
top-place: top-synth bank-eco
	$(TOP_ON_ECO) place_report

# The top on the views of the bank's ECO, to GDS, then its threshold swaps
# (variant eco), which keep every wire. The LEF of those views is kept for
# the last stage. The routed ECO round (variant eco_route, a whole route
# after new cells) stays in the top's flow but is not built.
BANK_ECO_LEF   = build/freight_lsq/lsq_bank_eco.lef
TOP_VIEWS_LEF  = build/freight_lsq/lsq_bank_views/lsq_bank.lef
top-route: top-place
	$(TOP_ON_ECO) BANK_STAGE=6_final eco
	cp $(TOP_VIEWS_LEF) $(BANK_ECO_LEF)

# The late ECO on the views of the bank's slew ECO, whose LEF must equal
# the one that the top was built on, with the block routed whole again
# (variant eco_patch_whole), then the metal ECO at the deck's via markers
# (variant eco_drc): the database that sign-off and the hand-off read.
# Routed beside the kept wiring (variant eco_patch, outside make), the late
# ECO left markers on the clock trunks in run AB.
top-final: top-route bank-slew
	$(TOP_FLOW) BANK_STAGE=6_final BANK_SAME_LEF=$(CURDIR)/$(BANK_ECO_LEF) eco_patch_whole
	$(TOP_FLOW) BANK_STAGE=6_final BANK_SAME_LEF=$(CURDIR)/$(BANK_ECO_LEF) eco_drc

# ============================================================================
# Sign-off
# ============================================================================

# Both levels from a clean checkout to GDS, signoff on each, then the
# project's own checks of the final layouts. The steps run side by side
# where their inputs allow: the bank's flow and signoff run beside the
# top's flow, and the hand-off with the own checks beside the top's signoff
# run. The steps of one level never run at once, since they share its
# build folder, and each keeps its level's pinned thread count, so the
# databases are those of the steps run one after another. The bank's run
# ends before the top's, whose levels check reads it.
# tests/own_checks/signoff_schedule.py checks this order on stub steps.
SIGNOFF_BANK_JOBS ?= 3
SIGNOFF_LOGS       = build/signoff_logs

# Each level's run keeps its log and exit status, so that the top is judged
# when the bank is not. The target then fails unless both levels end in
# SIGNOFF PASS and the own checks pass.
signoff:
	rm -rf $(SIGNOFF_LOGS)
	mkdir -p $(SIGNOFF_LOGS)
	status=0; \
	$(MAKE) --no-print-directory -f $(THIS_MAKEFILE) -k -j3 signoff-bank signoff-top signoff-checks || status=1; \
	scripts/signoff_verdict.sh $(SIGNOFF_LOGS)/lsq_bank $(SIGNOFF_LOGS)/freight_lsq || status=1; \
	exit $$status

.PHONY: signoff-bank signoff-top signoff-checks

signoff-bank: bank-slew
	mkdir -p $(SIGNOFF_LOGS)
	$(SIGNOFF) run signoff/lsq_bank.toml -j $(SIGNOFF_BANK_JOBS) > $(SIGNOFF_LOGS)/lsq_bank.log 2>&1; \
	  echo $$? > $(SIGNOFF_LOGS)/lsq_bank.status; tail -n 40 $(SIGNOFF_LOGS)/lsq_bank.log

signoff-top: top-final signoff-bank
	mkdir -p $(SIGNOFF_LOGS)
	$(SIGNOFF) run signoff/freight_lsq.toml -j $(NUM_CORES) > $(SIGNOFF_LOGS)/freight_lsq.log 2>&1; \
	  echo $$? > $(SIGNOFF_LOGS)/freight_lsq.status; tail -n 40 $(SIGNOFF_LOGS)/freight_lsq.log

FINAL_CHECKS ?= scripts/final_checks.sh

signoff-checks: top-final
	$(MAKE) --no-print-directory -f $(THIS_MAKEFILE) -j1 handoff
	HANDOFF_DIR=$(HANDOFF_DIR) $(FINAL_CHECKS)

# The README's layout picture, from the top's placed database (make top-place first)
picture:
	openroad -python -exit scripts/layout_picture.py dump $(TOP_RESULTS)/3_place.odb build/top_boxes.txt
	$(PYTHON_EXE) scripts/layout_picture.py draw build/top_boxes.txt runs/top_placement.png

# ============================================================================
# Hand-off
# ============================================================================

HANDOFF_DIR          ?= build/handoff
HANDOFF_TOP_VARIANT  ?= eco_drc
HANDOFF_BANK_VARIANT ?= eco_slew
HANDOFF_TOP_ODB      ?= build/freight_lsq/results/asap7/freight_lsq/$(HANDOFF_TOP_VARIANT)/6_final.odb
HANDOFF_BANK_ODB     ?= build/lsq_bank/results/asap7/lsq_bank/$(HANDOFF_BANK_VARIANT)/6_final.odb

.PHONY: handoff

# GDS, LEF, Liberty, netlist, SPEF, SDC and UPF of both levels, with a manifest,
# from the final databases as they stand (nothing is rebuilt)
HANDOFF_SCRIPT ?= scripts/handoff.sh

handoff:
	NUM_CORES=$(NUM_CORES) $(HANDOFF_SCRIPT) -o $(HANDOFF_DIR) $(HANDOFF_TOP_ODB) $(HANDOFF_BANK_ODB)

# ============================================================================
# Continuous integration
# ============================================================================

# Function checks of both levels, the bank's flow through global placement
# with its gates, and the constraint checks of both levels before routing.
ci:
	scripts/ci.sh

clean:
	rm -rf build/lsq_bank build/freight_lsq build/ci
