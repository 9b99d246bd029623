# ============================================================================
# Makefile - top-level flow on the bank's views
# ============================================================================

TOP_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
REPO_DIR     := $(abspath $(TOP_FLOW_DIR)/../..)
include $(REPO_DIR)/flow/common/source_dates.mk

WORK_HOME           ?= $(REPO_DIR)/build/freight_lsq
BANK_WORK_HOME      ?= $(REPO_DIR)/build/lsq_bank
BANK_IDEAL_VIEW_DIR ?= $(WORK_HOME)/lsq_bank_views_ideal
BANK_VIEW_DIR       ?= $(WORK_HOME)/lsq_bank_views
NUM_CORES           ?= 4

# Bank databases
# Synthesis may run on the placed bank (CI uses 3_3_place_gp). Every stage
# from the floorplan on is built on BANK_STAGE of BANK_VARIANT, the bank
# that is merged into the GDS (6_final of base, or of an ECO variant).
BANK_PLACE_VARIANT ?= base
BANK_PLACE_STAGE   ?= 3_place
BANK_VARIANT       ?= eco_slew
BANK_STAGE         ?= 6_final
BANK_PLACE_RESULTS  = $(BANK_WORK_HOME)/results/asap7/lsq_bank/$(BANK_PLACE_VARIANT)
BANK_RESULTS        = $(BANK_WORK_HOME)/results/asap7/lsq_bank/$(BANK_VARIANT)

# The platform sets DONT_USE_CELLS after the design's config, so the list is
# given here. DFFHQx4 has no scan twin.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

ORFS_BASE = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
            DESIGN_CONFIG=$(TOP_FLOW_DIR)/config.mk \
            WORK_HOME=$(WORK_HOME) \
            NUM_CORES=$(NUM_CORES) \
            BANK_IDEAL_VIEW_DIR=$(BANK_IDEAL_VIEW_DIR) \
            BANK_GDS_FILE=$(BANK_RESULTS)/$(BANK_STAGE).gds \
            DONT_USE_CELLS='$(DONT_USE_CELLS)'

# Synthesis on the placed bank's views, every later stage on BANK_STAGE's
ORFS_SYNTH = $(ORFS_BASE) BANK_VIEW_DIR=$(BANK_IDEAL_VIEW_DIR)
ORFS_BUILT = $(ORFS_BASE) BANK_VIEW_DIR=$(BANK_VIEW_DIR)

VIEW_FILES   = lsq_bank.lef lsq_bank_slow.lib lsq_bank_fast.lib lsq_bank_typ.lib lsq_bank_slow_clock.txt bank_source.txt
IDEAL_VIEWS  = $(addprefix $(BANK_IDEAL_VIEW_DIR)/,$(VIEW_FILES))
BANK_VIEWS   = $(addprefix $(BANK_VIEW_DIR)/,$(VIEW_FILES))
BANK_SOURCE  = $(BANK_VIEW_DIR)/bank_source.txt
TOP_RESULTS  = $(WORK_HOME)/results/asap7/freight_lsq/base

# ----------------------------------------------------------------------------
# Bank stage of the top's databases
# ----------------------------------------------------------------------------
# Each stage from the floorplan on leaves STAGE.bank beside its database, a
# copy of bank_source.txt of the views that it was built on. A stage whose
# database exists without a matching copy is refused, because its floorplan
# or placement was made around another bank.
#
# A late ECO of the bank that leaves its abstract as it was (its LEF the
# same, byte for byte) can be taken into a top built on the bank before it:
# BANK_SAME_LEF names the LEF that the top's stages were built on, and a
# stage is then accepted when the views' LEF equals it.
BANK_SAME_LEF ?=

define check_bank_stage
	@for stage in $(1); do \
	  if [ -f $(TOP_RESULTS)/$$stage.odb ] && ! cmp -s $(BANK_SOURCE) $(TOP_RESULTS)/$$stage.bank; then \
	    if [ -n "$(BANK_SAME_LEF)" ] && cmp -s $(BANK_SAME_LEF) $(BANK_VIEW_DIR)/lsq_bank.lef; then \
	      echo "$(TOP_RESULTS)/$$stage.odb was built on another bank whose LEF equals the views' ($(BANK_SAME_LEF))"; \
	      continue; \
	    fi; \
	    echo "$(TOP_RESULTS)/$$stage.odb was not built on the bank views of $$(cut -d' ' -f1 $(BANK_SOURCE))" >&2; \
	    echo "remove the top's stages from $$stage on (make -f flow/freight_lsq/Makefile clean_floorplan, clean_place and so on)" >&2; \
	    exit 1; \
	  fi; \
	done
endef

define mark_bank_stage
	cp $(BANK_SOURCE) $(TOP_RESULTS)/$(1).bank
endef

.PHONY: ideal_views views synth floorplan global_place place place_report cts global_route route final eco eco_route eco_route_flops eco_route_fresh eco_patch eco_patch_whole eco_drc tap_arrivals cell_count clean \
        clean_% do-% built-%

# Bank views from its placed and its routed database
ideal_views: $(IDEAL_VIEWS)

$(IDEAL_VIEWS) &: $(BANK_PLACE_RESULTS)/$(BANK_PLACE_STAGE).odb $(REPO_DIR)/constraints/lsq_bank.sdc
	$(REPO_DIR)/scripts/bank_abstract.sh $< $(REPO_DIR)/constraints/lsq_bank.sdc $(BANK_IDEAL_VIEW_DIR)

views: $(BANK_VIEWS)

# Views made from another database than BANK_STAGE's are made again.
$(BANK_VIEWS) &: $(BANK_RESULTS)/$(BANK_STAGE).odb $(REPO_DIR)/constraints/lsq_bank.sdc FORCE
	@if ! [ -f $(BANK_SOURCE) ] || [ "$$(cut -d' ' -f1 $(BANK_SOURCE))" != "$$(realpath $<)" ] || \
	    [ $< -nt $(BANK_SOURCE) ] || [ $(REPO_DIR)/constraints/lsq_bank.sdc -nt $(BANK_SOURCE) ]; then \
	  echo $(REPO_DIR)/scripts/bank_abstract.sh $< $(REPO_DIR)/constraints/lsq_bank.sdc $(BANK_VIEW_DIR); \
	  $(REPO_DIR)/scripts/bank_abstract.sh $< $(REPO_DIR)/constraints/lsq_bank.sdc $(BANK_VIEW_DIR); \
	fi

FORCE:

synth: ideal_views
	$(ORFS_SYNTH) synth

# The synthesized netlist is linked again on the bank's LEF before the
# floorplan, since 1_synth.odb of a synthesis run holds the placed bank's.
floorplan: synth views
	$(call check_bank_stage,2_1_floorplan)
	cmp -s $(BANK_SOURCE) $(TOP_RESULTS)/1_synth.bank || $(ORFS_BUILT) do-1_synth
	$(call mark_bank_stage,1_synth)
	$(ORFS_BUILT) floorplan
	$(call mark_bank_stage,2_1_floorplan)

global_place: floorplan
	$(call check_bank_stage,2_1_floorplan 3_3_place_gp)
	$(ORFS_BUILT) 3_3_place_gp
	$(call mark_bank_stage,3_3_place_gp)

place: floorplan
	$(call check_bank_stage,2_1_floorplan 3_place)
	$(ORFS_BUILT) place
	$(call mark_bank_stage,3_place)

cts: place
	$(call check_bank_stage,2_1_floorplan 3_place 4_cts)
	$(ORFS_BUILT) cts
	$(call mark_bank_stage,4_cts)

global_route: cts
	$(call check_bank_stage,2_1_floorplan 3_place 4_cts 5_1_grt)
	$(ORFS_BUILT) grt
	$(call mark_bank_stage,5_1_grt)

route: cts
	$(call check_bank_stage,2_1_floorplan 3_place 4_cts 5_1_grt 5_route)
	$(ORFS_BUILT) route
	$(call mark_bank_stage,5_1_grt)
	$(call mark_bank_stage,5_route)

# Fill, final report, GDS
final: route
	$(call check_bank_stage,2_1_floorplan 3_place 4_cts 5_route 6_final)
	$(ORFS_BUILT) finish
	$(call mark_bank_stage,6_final)

# Placed setup at SS against 5% of the period in each functional mode
PLACE_MODES ?= func half

place_report: place
	for mode in $(PLACE_MODES); do \
	  LSQ_SDC_MODE=$$mode $(ORFS_BUILT) RUN_SCRIPT=$(TOP_FLOW_DIR)/../common/place_report.tcl \
	    RUN_LOG_NAME_STEM=3_place_report_$$mode run || exit 1; \
	done

# ============================================================================
# Post-route ECO
# ============================================================================

# Threshold swaps on the routed top, saved as the variant eco: SLVT twins
# for setup misses and for the drivers of nets over the slew limit, slower
# twins for hold misses, and slower or faster twins of the clock tree's
# delay pads for the skew of the worst setup paths. A twin has the same outline and pins, so every wire
# is kept. The swaps are timed in func, since the flow's own mode times
# test_mode into the outputs with no budget, and a swap on a path of the
# shift mode is checked by sign-off only.
ECO_VARIANT      = eco
ECO_RESULTS      = $(WORK_HOME)/results/asap7/freight_lsq/$(ECO_VARIANT)
ECO_SCRIPT       = $(TOP_FLOW_DIR)/../common/eco.tcl
ECO_SETUP_MARGIN = 2
ECO_HOLD_MARGIN  = 2
ECO_ORFS         = $(ORFS_BUILT) FLOW_VARIANT=$(ECO_VARIANT)

eco: final
	$(call check_bank_stage,6_final)
	mkdir -p $(ECO_RESULTS)
	LSQ_ECO_STEP=vt LSQ_ECO_MODE=func LSQ_ECO_SLEW_SWAPS=1 LSQ_ECO_CLOCK_PADS=1 LSQ_ECO_ODB=$(TOP_RESULTS)/6_final.odb LSQ_ECO_SPEF=$(TOP_RESULTS)/6_final.spef \
	  $(ECO_ORFS) SETUP_SLACK_MARGIN=$(ECO_SETUP_MARGIN) HOLD_SLACK_MARGIN=$(ECO_HOLD_MARGIN) \
	  RUN_SCRIPT=$(ECO_SCRIPT) RUN_LOG_NAME_STEM=6_0_eco_vt run
	$(ECO_ORFS) do-6_report do-gds
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	cp $(BANK_SOURCE) $(ECO_RESULTS)/6_final.bank

# Second round on the threshold-swapped database (variant eco_route), which
# is first routed globally again with its wires off (eco_groute.tcl), so
# that the resizer's session knows every net by guides that reach its pins.
# Each net over the slew limit gets a buffer at its slow loads or a larger
# driver, setup is repaired by sizing and buffering and hold by delay cells,
# all timed in func on the extracted parasitics, with unchanged cells
# locked. The block is then routed whole again from its guides, as the
# bank's ECO does: routing only the changed nets beside the kept wires
# stopped three times with DRT-1231 on pins of untouched nets (scan enable
# and data pins that the kept wires left without an access point), each
# after 15 to 25 minutes. Threshold swaps, which keep every wire, then mend
# what the route moved. The thread count is fixed (the top's 12), so that
# a repeated run gives the same database. On run S the whole route took the worst path
# from +2.3 ps on the repair's estimate to -12.1 ps, so setup is repaired
# 15 ps above zero; the swaps after the route keep the ECO's 2 ps.
ROUTE_ECO_VARIANT = eco_route
ROUTE_ECO_CORES   = 12
ROUTE_ECO_SETUP_MARGIN = 15
# Only nets over the limit are split before the route, each with its buffer
# halfway between the driver and the slow loads. In top run T a split at
# 265 ps, as in the bank's ECO, with the buffers at the loads, split 68 nets,
# and the route left 9 of the new buffers with 321 to 558 ps at their inputs.
ROUTE_ECO_SLEW_LIMIT       = 320
ROUTE_ECO_SLEW_SPLIT_LIMIT =
ROUTE_ECO_RESULTS = $(WORK_HOME)/results/asap7/freight_lsq/$(ROUTE_ECO_VARIANT)
ROUTE_ECO_ORFS    = $(ORFS_BUILT) FLOW_VARIANT=$(ROUTE_ECO_VARIANT) NUM_CORES=$(ROUTE_ECO_CORES)

eco_route:
	test -f $(ECO_RESULTS)/6_final.odb
	mkdir -p $(ROUTE_ECO_RESULTS)
	LSQ_ECO_ODB=$(ECO_RESULTS)/6_final.odb $(ROUTE_ECO_ORFS) RUN_SCRIPT=$(TOP_FLOW_DIR)/eco_groute.tcl RUN_LOG_NAME_STEM=6_0_eco_groute run
	LSQ_ECO_STEP=repair LSQ_ECO_MODE=func LSQ_ECO_ODB=$(ROUTE_ECO_RESULTS)/6_0_eco_groute.odb LSQ_ECO_SPEF=$(ECO_RESULTS)/6_final.spef \
	  LSQ_ECO_DELAY_CELL=HB1xp67_ASAP7_75t_L LSQ_ECO_SPLIT_BUFFER=BUFx4_ASAP7_75t_L LSQ_ECO_REPAIR_DESIGN=0 \
	  LSQ_ECO_SLEW_LIMIT=$(ROUTE_ECO_SLEW_LIMIT) LSQ_ECO_SLEW_SPLIT_LIMIT=$(ROUTE_ECO_SLEW_SPLIT_LIMIT) LSQ_ECO_SPLIT_MIDPOINT=1 \
	  $(ROUTE_ECO_ORFS) SETUP_SLACK_MARGIN=$(ROUTE_ECO_SETUP_MARGIN) HOLD_SLACK_MARGIN=$(ECO_HOLD_MARGIN) \
	  RUN_SCRIPT=$(ECO_SCRIPT) RUN_LOG_NAME_STEM=6_0_eco_repair run
	LSQ_ECO_STEP=unroute $(ROUTE_ECO_ORFS) RUN_SCRIPT=$(ECO_SCRIPT) RUN_LOG_NAME_STEM=6_0_eco_unroute run
	cp $(TOP_RESULTS)/5_1_grt.sdc $(ROUTE_ECO_RESULTS)/5_1_grt.sdc
	$(ROUTE_ECO_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc do-finish
	LSQ_ECO_STEP=vt LSQ_ECO_MODE=func LSQ_ECO_SLEW_SWAPS=1 LSQ_ECO_CLOCK_PADS=1 LSQ_ECO_ODB=$(ROUTE_ECO_RESULTS)/6_final.odb LSQ_ECO_SPEF=$(ROUTE_ECO_RESULTS)/6_final.spef \
	  $(ROUTE_ECO_ORFS) SETUP_SLACK_MARGIN=$(ECO_SETUP_MARGIN) HOLD_SLACK_MARGIN=$(ECO_HOLD_MARGIN) \
	  RUN_SCRIPT=$(ECO_SCRIPT) RUN_LOG_NAME_STEM=6_0_eco_vt run
	$(ROUTE_ECO_ORFS) do-6_report do-gds
	cp $(ROUTE_ECO_RESULTS)/6_1_fill.sdc $(ROUTE_ECO_RESULTS)/6_final.sdc
	$(MAKE) --no-print-directory -f $(TOP_FLOW_DIR)/Makefile eco_route_flops
	$(MAKE) --no-print-directory -f $(TOP_FLOW_DIR)/Makefile eco_route_fresh
	cp $(BANK_SOURCE) $(ROUTE_ECO_RESULTS)/6_final.bank

# A second pass of swaps in which registers take part too: on run S the
# worst path after the route ended in a long wire with 115 ps of slew at
# the capturing register's D pin (37 ps of setup time), and the gates on it
# were all SLVT already.
eco_route_flops:
	test -f $(ROUTE_ECO_RESULTS)/6_final.odb
	LSQ_ECO_STEP=vt LSQ_ECO_MODE=func LSQ_ECO_FLOP_SWAPS=1 LSQ_ECO_CLOCK_PADS=1 LSQ_ECO_ODB=$(ROUTE_ECO_RESULTS)/6_final.odb LSQ_ECO_SPEF=$(ROUTE_ECO_RESULTS)/6_final.spef \
	  $(ROUTE_ECO_ORFS) SETUP_SLACK_MARGIN=$(ECO_SETUP_MARGIN) HOLD_SLACK_MARGIN=$(ECO_HOLD_MARGIN) \
	  RUN_SCRIPT=$(ECO_SCRIPT) RUN_LOG_NAME_STEM=6_0_eco_vt_flops run
	$(ROUTE_ECO_ORFS) do-6_report do-gds
	cp $(ROUTE_ECO_RESULTS)/6_1_fill.sdc $(ROUTE_ECO_RESULTS)/6_final.sdc

# A last pass of the same swaps with a wider setup margin. Sign-off reads
# the fabric inputs' paths a little worse than the flow's session: in top
# run T it read rsp0_ready to u_return.rsp1_data[4] at -0.3 ps where the
# swaps, and a new session of them, had read +2.1 ps, with two RVT gates
# left on the path.
ROUTE_ECO_FINAL_MARGIN = 5

eco_route_fresh:
	test -f $(ROUTE_ECO_RESULTS)/6_final.odb
	LSQ_ECO_STEP=vt LSQ_ECO_MODE=func LSQ_ECO_FLOP_SWAPS=1 LSQ_ECO_CLOCK_PADS=1 LSQ_ECO_ODB=$(ROUTE_ECO_RESULTS)/6_final.odb LSQ_ECO_SPEF=$(ROUTE_ECO_RESULTS)/6_final.spef \
	  $(ROUTE_ECO_ORFS) SETUP_SLACK_MARGIN=$(ROUTE_ECO_FINAL_MARGIN) HOLD_SLACK_MARGIN=$(ECO_HOLD_MARGIN) \
	  RUN_SCRIPT=$(ECO_SCRIPT) RUN_LOG_NAME_STEM=6_0_eco_vt_fresh run
	$(ROUTE_ECO_ORFS) do-6_report do-gds
	cp $(ROUTE_ECO_RESULTS)/6_1_fill.sdc $(ROUTE_ECO_RESULTS)/6_final.sdc

# ============================================================================
# Late ECO beside the kept wiring
# ============================================================================

# The routed top of the threshold ECO (variant eco), mended without a whole
# route (eco_patch.tcl):
# nets with loads over PATCH_SLEW_LIMIT split, setup repaired in func to
# PATCH_SETUP_MARGIN and hold to PATCH_HOLD_MARGIN, and the nets at
# PATCH_DRC_POINTS routed again; only the changed nets and those around them
# are routed. The ECO times eco's final extraction, which counts the
# vias' resistance (final_report_pre.tcl) as sign-off's does. Sign-off read
# rsp0_ready's paths 4 ps worse than such an extraction in the flow's
# session (the port budget's reference register
# 498.7 ps against 494.7 ps), so setup is repaired to 12 ps.
# PATCH_DRC_POINTS (x,y in um, space-separated) names deck markers that
# sign-off found on a layout, whose nets are routed again; the markers
# belong to one layout, so the list is given on the command line for it
# (release 1.2's one V1.S.2 marker was at 60.05,68.41).
# The threshold ECO keeps the detailed route's wiring, and with it the
# slack that its swaps reached (run Z: +0.1 ps in func at SS, 7 slew pins);
# the routed ECO round (eco_route) routed the block whole again and lost
# 69 ps, of which its swaps won back 60 (run Z: -9.0 ps). The late ECO
# therefore starts from eco, and eco_route is no longer built.
PATCH_SOURCE        = $(ECO_RESULTS)
PATCH_VARIANT       = eco_patch
PATCH_CORES         = 8
PATCH_RESULTS       = $(WORK_HOME)/results/asap7/freight_lsq/$(PATCH_VARIANT)
PATCH_ORFS          = $(ORFS_BUILT) FLOW_VARIANT=$(PATCH_VARIANT) NUM_CORES=$(PATCH_CORES)
PATCH_SLEW_LIMIT    = 300
PATCH_SETUP_MARGIN  = 12
PATCH_HOLD_MARGIN   = 2
PATCH_DRC_POINTS   ?=

# A session whose route the router stops with DRT-1231 (a pin without
# access point, on a net outside the set) has written that net into
# PATCH_EXTRA_NETS before it routes again; should the session not end
# well, the stage runs again from eco's database with those nets in
# its set from the first round, up to PATCH_TRIES sessions, as long as
# each failed one added a net. Each session's log is kept by its number.
PATCH_EXTRA_NETS    = $(PATCH_RESULTS)/eco_route_extra_nets_patch.txt
PATCH_TRIES         = 3
PATCH_LOG           = $(WORK_HOME)/logs/asap7/freight_lsq/$(PATCH_VARIANT)/6_0_eco_patch.log

eco_patch: views
	$(call check_bank_stage,6_final)
	test -f $(PATCH_SOURCE)/6_final.odb
	rm -rf $(PATCH_RESULTS)
	mkdir -p $(PATCH_RESULTS)
	try=1; while :; do \
	  before=$$(cat $(PATCH_EXTRA_NETS) 2>/dev/null | wc -l); \
	  LSQ_ECO_ODB=$(PATCH_SOURCE)/6_final.odb LSQ_ECO_SPEF=$(PATCH_SOURCE)/6_final.spef \
	    LSQ_ECO_LOCAL_ROUTE=$(TOP_FLOW_DIR)/../common/eco_local_route.tcl \
	    LSQ_PATCH_SLEW_LIMIT=$(PATCH_SLEW_LIMIT) LSQ_PATCH_SETUP_MARGIN=$(PATCH_SETUP_MARGIN) \
	    LSQ_PATCH_HOLD_MARGIN=$(PATCH_HOLD_MARGIN) LSQ_PATCH_DRC_POINTS='$(PATCH_DRC_POINTS)' \
	    $(PATCH_ORFS) RUN_SCRIPT=$(TOP_FLOW_DIR)/eco_patch.tcl RUN_LOG_NAME_STEM=6_0_eco_patch run; \
	  status=$$?; cp $(PATCH_LOG) $(PATCH_LOG).$$try; \
	  [ $$status -eq 0 ] && break; \
	  after=$$(cat $(PATCH_EXTRA_NETS) 2>/dev/null | wc -l); \
	  if [ $$try -ge $(PATCH_TRIES) ] || [ $$after -le $$before ]; then exit 1; fi; \
	  echo "eco_patch: session $$try failed after DRT-1231 stops; again with $$after nets added"; \
	  try=$$((try + 1)); \
	done
	$(PATCH_ORFS) do-6_report do-gds
	cp $(PATCH_RESULTS)/6_1_fill.sdc $(PATCH_RESULTS)/6_final.sdc
	LSQ_ECO_REPORT_MODE=func $(PATCH_ORFS) RUN_SCRIPT=$(ECO_SCRIPT) RUN_LOG_NAME_STEM=6_eco_patch_report_func run
	cp $(BANK_SOURCE) $(PATCH_RESULTS)/6_final.bank

# The same late ECO with the block routed whole again from its guides
# (variant eco_patch_whole), then the threshold passes of eco_route. It is
# the stage to run where the route beside the kept wiring leaves markers.
PATCH_WHOLE_VARIANT = eco_patch_whole
PATCH_WHOLE_RESULTS = $(WORK_HOME)/results/asap7/freight_lsq/$(PATCH_WHOLE_VARIANT)
PATCH_WHOLE_ORFS    = $(ORFS_BUILT) FLOW_VARIANT=$(PATCH_WHOLE_VARIANT) NUM_CORES=$(ROUTE_ECO_CORES)

eco_patch_whole: views
	$(call check_bank_stage,6_final)
	test -f $(PATCH_SOURCE)/6_final.odb
	rm -rf $(PATCH_WHOLE_RESULTS)
	mkdir -p $(PATCH_WHOLE_RESULTS)
	LSQ_ECO_ODB=$(PATCH_SOURCE)/6_final.odb LSQ_ECO_SPEF=$(PATCH_SOURCE)/6_final.spef \
	  LSQ_ECO_LOCAL_ROUTE=$(TOP_FLOW_DIR)/../common/eco_local_route.tcl LSQ_PATCH_WHOLE_ROUTE=1 \
	  LSQ_PATCH_SLEW_LIMIT=$(PATCH_SLEW_LIMIT) LSQ_PATCH_SETUP_MARGIN=$(PATCH_SETUP_MARGIN) \
	  LSQ_PATCH_HOLD_MARGIN=$(PATCH_HOLD_MARGIN) LSQ_PATCH_DRC_POINTS='$(PATCH_DRC_POINTS)' \
	  $(PATCH_WHOLE_ORFS) RUN_SCRIPT=$(TOP_FLOW_DIR)/eco_patch.tcl RUN_LOG_NAME_STEM=6_0_eco_patch run
	LSQ_ECO_STEP=unroute $(PATCH_WHOLE_ORFS) RUN_SCRIPT=$(ECO_SCRIPT) RUN_LOG_NAME_STEM=6_0_eco_unroute run
	cp $(TOP_RESULTS)/5_1_grt.sdc $(PATCH_WHOLE_RESULTS)/5_1_grt.sdc
	$(PATCH_WHOLE_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc do-finish
	for pass in vt vt_flops vt_fresh; do \
	  margin=$(ECO_SETUP_MARGIN); flops=; \
	  [ $$pass = vt ] || flops=1; [ $$pass = vt_fresh ] && margin=$(ROUTE_ECO_FINAL_MARGIN); \
	  LSQ_ECO_STEP=vt LSQ_ECO_MODE=func LSQ_ECO_SLEW_SWAPS=1 LSQ_ECO_FLOP_SWAPS=$$flops LSQ_ECO_CLOCK_PADS=1 \
	    LSQ_ECO_ODB=$(PATCH_WHOLE_RESULTS)/6_final.odb LSQ_ECO_SPEF=$(PATCH_WHOLE_RESULTS)/6_final.spef \
	    $(PATCH_WHOLE_ORFS) SETUP_SLACK_MARGIN=$$margin HOLD_SLACK_MARGIN=$(ECO_HOLD_MARGIN) \
	    RUN_SCRIPT=$(ECO_SCRIPT) RUN_LOG_NAME_STEM=6_0_eco_$$pass run || exit 1; \
	  $(PATCH_WHOLE_ORFS) do-6_report do-gds || exit 1; \
	  cp $(PATCH_WHOLE_RESULTS)/6_1_fill.sdc $(PATCH_WHOLE_RESULTS)/6_final.sdc; \
	done
	LSQ_ECO_REPORT_MODE=func $(PATCH_WHOLE_ORFS) RUN_SCRIPT=$(ECO_SCRIPT) RUN_LOG_NAME_STEM=6_eco_patch_report_func run
	cp $(BANK_SOURCE) $(PATCH_WHOLE_RESULTS)/6_final.bank

# Metal ECO at the kit deck's via markers on the final routed top (variant
# eco_drc, eco_drc.tcl): each entry of DRC_VIA_MOVES (NET:AX,AY:BX,BY in
# um) takes out the via stack by which NET reaches a pin at A and lands a
# VIA23 on the pin's own M2 at B, along the net's M3 track; no cell and no
# other net changes. The entries mend sign-off's markers on the layout of
# eco_patch_whole that the detailed router does not check (run AB: one
# V1.S.2 corner-spacing marker at 14.25,78.67, the access via of
# clock_branch_west_0_7 onto an ICGx8DC's CLK pin). Routing the net again
# beside the kept wiring left the router's Rect Only markers on five clock
# trunk nets far from the point, as in eco_patch. An entry that does not
# match the database stops the stage.
DRC_SOURCE     = $(PATCH_WHOLE_RESULTS)
DRC_VARIANT    = eco_drc
DRC_RESULTS    = $(WORK_HOME)/results/asap7/freight_lsq/$(DRC_VARIANT)
DRC_ORFS       = $(ORFS_BUILT) FLOW_VARIANT=$(DRC_VARIANT) NUM_CORES=$(ROUTE_ECO_CORES)
DRC_VIA_MOVES ?= clock_branch_west_0_7:14.265,78.651:14.265,78.687

eco_drc: views
	$(call check_bank_stage,6_final)
	test -f $(DRC_SOURCE)/6_final.odb
	rm -rf $(DRC_RESULTS)
	mkdir -p $(DRC_RESULTS)
	LSQ_ECO_ODB=$(DRC_SOURCE)/6_final.odb LSQ_ECO_DEF=$(DRC_SOURCE)/6_final.def LSQ_DRC_VIA_MOVES='$(DRC_VIA_MOVES)' \
	  $(DRC_ORFS) RUN_SCRIPT=$(TOP_FLOW_DIR)/eco_drc.tcl RUN_LOG_NAME_STEM=6_0_eco_drc run
	cp $(DRC_SOURCE)/6_final.sdc $(DRC_RESULTS)/6_1_fill.sdc
	$(DRC_ORFS) do-6_report do-gds
	cp $(DRC_RESULTS)/6_1_fill.sdc $(DRC_RESULTS)/6_final.sdc
	LSQ_ECO_REPORT_MODE=func $(DRC_ORFS) RUN_SCRIPT=$(ECO_SCRIPT) RUN_LOG_NAME_STEM=6_eco_drc_report_func run
	cp $(BANK_SOURCE) $(DRC_RESULTS)/6_final.bank

# Each clock tap's shift from the placement estimate to extraction on the
# routed top, held to the margin for extraction of the clock budget at SS
# and at FF (Freight-LSQ load-store ordering queue, section 8.7), one
# session a corner. Both corners run, and either failing fails the target.
TAP_SHIFT_LIMIT_SLOW ?= 25
TAP_SHIFT_LIMIT_FAST ?= 15

tap_arrivals:
	status=0; \
	for corner in slow fast; do \
	  limit=$(TAP_SHIFT_LIMIT_SLOW); [ $$corner = fast ] && limit=$(TAP_SHIFT_LIMIT_FAST); \
	  LSQ_TAP_ROUTED_ODB=$(TOP_RESULTS)/6_final.odb LSQ_TAP_ROUTED_SPEF=$(TOP_RESULTS)/6_final.spef \
	    LSQ_TAP_SHIFT_FILE=$(WORK_HOME)/clock_shift_$$corner.txt LSQ_TAP_SHIFT_LIMIT=$$limit \
	    $(ORFS_BUILT) CORNERS=$$corner RUN_SCRIPT=$(TOP_FLOW_DIR)/tap_arrivals.tcl RUN_LOG_NAME_STEM=6_tap_arrivals_$$corner run \
	    || status=1; \
	done; \
	exit $$status

# The top's own cells at synthesis
cell_count: synth
	$(ORFS_SYNTH) RUN_SCRIPT=$(TOP_FLOW_DIR)/cell_count.tcl RUN_LOG_NAME_STEM=1_cell_count run

# Rerun one ORFS step without its dependencies, e.g. make do-2_4_floorplan_pdn
do-%: views
	$(ORFS_BUILT) do-$*

# Former name of do-%, kept for the steps after the tree
built-%: views
	$(ORFS_BUILT) do-$*

# Remove the top's stages from one on, e.g. make clean_place
clean_%:
	$(ORFS_BUILT) clean_$*

clean:
	rm -rf $(WORK_HOME)
