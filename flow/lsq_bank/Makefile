# ============================================================================
# Makefile - bank partition flow and its CI gate
# ============================================================================

BANK_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
REPO_DIR      := $(abspath $(BANK_FLOW_DIR)/../..)
include $(REPO_DIR)/flow/common/source_dates.mk

WORK_HOME ?= $(REPO_DIR)/build/lsq_bank
NUM_CORES ?= 4

# The platform sets DONT_USE_CELLS after the design's config, so the list is
# given on ORFS's command line. DFFHQx4 has no scan twin.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(BANK_FLOW_DIR)/config.mk \
       WORK_HOME=$(WORK_HOME) \
       NUM_CORES=$(NUM_CORES) \
       DONT_USE_CELLS='$(DONT_USE_CELLS)'

RESULTS = $(WORK_HOME)/results/asap7/lsq_bank/base

.PHONY: synth floorplan global_place place place_report cts route final eco eco_threshold eco_slew ci ci_checks clean

# ============================================================================
# Flow
# ============================================================================

synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

global_place:
	$(ORFS) 3_3_place_gp

place:
	$(ORFS) place

# Placed setup at SS against 5% of the period
place_report: place
	LSQ_SDC_MODE=func $(ORFS) RUN_SCRIPT=$(BANK_FLOW_DIR)/../common/place_report.tcl \
	  RUN_LOG_NAME_STEM=3_place_report_func run

cts:
	$(ORFS) cts

route:
	$(ORFS) route

# Fill, final report, GDS
final:
	$(ORFS) finish

# ============================================================================
# Post-route ECO
# ============================================================================

# Repair on the routed database of the base variant, saved as the variant
# eco, which ORFS then routes, reports and streams. The thread count is
# fixed, so that a repeated run gives the same database.
ECO_VARIANT    = eco
ECO_CORES      = 8
ECO_RESULTS    = $(WORK_HOME)/results/asap7/lsq_bank/$(ECO_VARIANT)
ECO_ORFS       = $(ORFS) FLOW_VARIANT=$(ECO_VARIANT) NUM_CORES=$(ECO_CORES)
ECO_SCRIPT     = $(BANK_FLOW_DIR)/../common/eco.tcl
ECO_MODES      = func shift

# The ECO repairs on the flow's extraction, which read run O within 0.1 ps
# of sign-off (setup -2.4 ps against -2.3, hold -0.9 ps against -0.9), so
# the setup margin is small. Hold keeps 6 ps, since flat timing through
# both levels read the bank's hold 4 to 6 ps worse than the bank alone in
# run T (bank 0's cache inputs at -0.08 ps flat against +2.2 ps alone).
# Run O's sign-off found no slew or capacitance miss, so slew is not
# repaired.
ECO_SETUP_MARGIN = 2
ECO_HOLD_MARGIN  = 6
ECO_SLEW_MARGIN  = 0
ECO_REPAIR_DESIGN = 0

# The whole route after the repair moves slack: in release 1.0 the worst
# endpoint (u_load_queue.report_data[30]) went from +5.9 ps on the
# repair's estimate to -9.3 ps after it, a shift of 15.2 ps, and the top's
# routed ECO round measured 14.4 ps on run S. The repair before the route
# therefore works to 20 ps above zero, with sizing and buffering as well as
# threshold swaps; the swaps after the route keep the 2 ps above.
ECO_REPAIR_SETUP_MARGIN = 20
ECO_VT_MARGIN    = 20

# The same route took the loads of net10477 from 276 to 281 ps to 323 to
# 334 ps, over the 320 ps limit, where a threshold swap of the driver
# gained 4 ps. Before the route, each net with a pin over 265 ps is
# therefore split at its slow loads.
ECO_SLEW_LIMIT       = 320
ECO_SLEW_SPLIT_LIMIT = 265

# Run W's split of six enables, a BUFx4 beside them, had 304 ps of slew at
# its input after 101 ps of wire from the driver, and 96 ps at its output
# into 28 fF, most of it wire; the path missed setup by 19.2 ps. Each split
# buffer therefore goes halfway between the driver and its loads, and is
# sized at 3 fF of estimated load for each unit of drive, with 0.4 fF of
# wire for each um of the box around the buffer and its loads (run W's
# routed splits: 0.2 to 0.8 fF a um).
ECO_SPLIT_BUFFERS      = BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L
ECO_SPLIT_FF_PER_DRIVE = 3
ECO_SPLIT_WIRE_FF      = 0.4

# The repaired block routed whole by the flow's own steps, then threshold
# swaps for what the route leaves below the margin. Partial routing beside
# kept wiring left corner-spacing and end-of-line faults that the router
# does not check against special nets (runs/bank_closure.rst, section 12).
ECO_DELAY_HOLD_SLACK = 30

eco:
	test -f $(RESULTS)/6_final.odb
	LSQ_ECO_STEP=repair LSQ_ECO_ODB=$(RESULTS)/6_final.odb LSQ_ECO_SPEF=$(RESULTS)/6_final.spef \
	  LSQ_ECO_DELAY_CELL=HB1xp67_ASAP7_75t_L LSQ_ECO_SPLIT_BUFFER=BUFx4_ASAP7_75t_L \
	  LSQ_ECO_REPAIR_DESIGN=$(ECO_REPAIR_DESIGN) LSQ_ECO_VT_MARGIN=$(ECO_VT_MARGIN) \
	  LSQ_ECO_DELAY_HOLD_SLACK=$(ECO_DELAY_HOLD_SLACK) \
	  LSQ_ECO_SLEW_LIMIT=$(ECO_SLEW_LIMIT) LSQ_ECO_SLEW_SPLIT_LIMIT=$(ECO_SLEW_SPLIT_LIMIT) \
	  LSQ_ECO_SPLIT_MIDPOINT=1 LSQ_ECO_SPLIT_BUFFERS='$(ECO_SPLIT_BUFFERS)' \
	  LSQ_ECO_SPLIT_FF_PER_DRIVE=$(ECO_SPLIT_FF_PER_DRIVE) LSQ_ECO_SPLIT_WIRE_FF_PER_UM=$(ECO_SPLIT_WIRE_FF) \
	  $(ECO_ORFS) SLEW_MARGIN=$(ECO_SLEW_MARGIN) CAP_MARGIN=$(ECO_SLEW_MARGIN) SETUP_SLACK_MARGIN=$(ECO_REPAIR_SETUP_MARGIN) HOLD_SLACK_MARGIN=$(ECO_HOLD_MARGIN) \
	  RUN_SCRIPT=$(ECO_SCRIPT) RUN_LOG_NAME_STEM=6_0_eco run
	LSQ_ECO_STEP=unroute $(ECO_ORFS) RUN_SCRIPT=$(ECO_SCRIPT) RUN_LOG_NAME_STEM=6_0_eco_unroute run
	cp $(RESULTS)/5_1_grt.sdc $(ECO_RESULTS)/5_1_grt.sdc
	$(ECO_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc do-finish
	$(MAKE) --no-print-directory -f $(BANK_FLOW_DIR)/Makefile WORK_HOME=$(WORK_HOME) eco_threshold

# Threshold swaps on the ECO's routed database, which keep every wire:
# gates on the paths below the margin and the drivers of nets over the
# slew limit first, then a pass in which registers take part too. In
# release 1.0 the route left two pins over the slew limit (up to 323.3 ps
# in the flow's extraction) and a worst path whose gates were all SLVT
# but its registers.
eco_threshold:
	test -f $(ECO_RESULTS)/6_final.odb
	LSQ_ECO_STEP=vt LSQ_ECO_SLEW_SWAPS=1 $(ECO_ORFS) SETUP_SLACK_MARGIN=$(ECO_SETUP_MARGIN) HOLD_SLACK_MARGIN=$(ECO_HOLD_MARGIN) \
	  RUN_SCRIPT=$(ECO_SCRIPT) RUN_LOG_NAME_STEM=6_0_eco_vt run
	LSQ_ECO_STEP=vt LSQ_ECO_FLOP_SWAPS=1 LSQ_ECO_ODB=$(ECO_RESULTS)/6_1_fill.odb LSQ_ECO_SPEF=$(ECO_RESULTS)/6_final.spef \
	  $(ECO_ORFS) SETUP_SLACK_MARGIN=$(ECO_SETUP_MARGIN) HOLD_SLACK_MARGIN=$(ECO_HOLD_MARGIN) \
	  RUN_SCRIPT=$(ECO_SCRIPT) RUN_LOG_NAME_STEM=6_0_eco_vt_flops run
	$(ECO_ORFS) do-6_report do-gds
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	for mode in $(ECO_MODES); do \
	  LSQ_ECO_REPORT_MODE=$$mode $(ECO_ORFS) RUN_SCRIPT=$(ECO_SCRIPT) \
	    RUN_LOG_NAME_STEM=6_eco_report_$$mode run || exit 1; \
	done

# ============================================================================
# Late slew ECO
# ============================================================================

# A driver that is SLVT already has no twin for the slew swaps above
# (release 1.2: _40704_, AND2x2_ASAP7_75t_SL, 5 far loads at 325.3 ps in
# sign-off against 320 ps). Such a driver grows into the fill beside it
# until its slowest load is under ECO_SLEW_TARGET on the flow's extraction
# (eco_slew.tcl). The block is then routed whole again from its guides and
# given the threshold passes of eco_threshold, as in the ECO. Routing only
# the changed nets beside the kept wiring rewrote the clock spine's wires
# in run Y, with 28 markers on them and setup -5.9 ps after it. The variant
# eco_slew is the bank that the top's late ECO and sign-off read.
SLEW_VARIANT    = eco_slew
SLEW_CORES      = 8
SLEW_RESULTS    = $(WORK_HOME)/results/asap7/lsq_bank/$(SLEW_VARIANT)
SLEW_ORFS       = $(ORFS) FLOW_VARIANT=$(SLEW_VARIANT) NUM_CORES=$(SLEW_CORES)
ECO_SLEW_TARGET = 300

eco_slew:
	test -f $(ECO_RESULTS)/6_final.odb
	rm -rf $(SLEW_RESULTS)
	mkdir -p $(SLEW_RESULTS)
	LSQ_ECO_ODB=$(ECO_RESULTS)/6_final.odb LSQ_ECO_SPEF=$(ECO_RESULTS)/6_final.spef \
	  LSQ_ECO_SLEW_TARGET=$(ECO_SLEW_TARGET) LSQ_ECO_LOCAL_ROUTE=$(BANK_FLOW_DIR)/../common/eco_local_route.tcl \
	  $(SLEW_ORFS) RUN_SCRIPT=$(BANK_FLOW_DIR)/eco_slew.tcl RUN_LOG_NAME_STEM=6_0_eco_slew run
	LSQ_ECO_STEP=unroute $(SLEW_ORFS) RUN_SCRIPT=$(ECO_SCRIPT) RUN_LOG_NAME_STEM=6_0_eco_unroute run
	cp $(RESULTS)/5_1_grt.sdc $(SLEW_RESULTS)/5_1_grt.sdc
	$(SLEW_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc do-finish
	$(MAKE) --no-print-directory -f $(BANK_FLOW_DIR)/Makefile WORK_HOME=$(WORK_HOME) \
	  ECO_VARIANT=$(SLEW_VARIANT) ECO_CORES=$(SLEW_CORES) eco_threshold

# One ORFS step alone, without its dependencies, e.g. make do-3_4_place_resized
do-%:
	$(ORFS) do-$*

# ============================================================================
# CI gate
# ============================================================================

# Through global placement, then the constraint, macro and supply checks in
# every mode and the floorplan and scan check on the same database.
ci: global_place ci_checks

ci_checks:
	LSQ_CHECK_ODB=$(RESULTS)/3_3_place_gp.odb \
	LSQ_CHECK_SDC=$(REPO_DIR)/constraints/lsq_bank.sdc \
	LSQ_CHECK_MODES="flow func shift" \
	  $(ORFS) run RUN_SCRIPT=$(REPO_DIR)/scripts/flow_ci_checks.tcl RUN_LOG_NAME_STEM=ci_checks
	LSQ_CHECK_ODB=$(RESULTS)/3_3_place_gp.odb \
	  $(ORFS) run RUN_SCRIPT=$(REPO_DIR)/scripts/check_floorplan.py RUN_LOG_NAME_STEM=check_floorplan

clean:
	rm -rf $(WORK_HOME)
