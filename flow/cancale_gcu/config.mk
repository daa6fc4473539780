# ============================================================================
# config.mk
# Top level inputs for the flow's make rules
# ============================================================================
# The lane's RTL is read for its port list only: the lane is a hardened
# block, timed by its own views.
RTL_FILES  := $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/lane/*.sv)) \
              $(sort $(wildcard rtl/top/*.sv))
SDC_INPUTS := constraints/cancale_gcu.func.sdc constraints/cancale_gcu.shift.sdc

# The lane banks come inside the lane's own layout
MACROS     := RM_IHPSG13_1P_256x48_c2_bm_bist

# ----------------------------------------------------------------------------
# Lane views
# ----------------------------------------------------------------------------
# The routed lane's views by default, brought up to date first.
# LANE_VIEWS=built takes them as they stand, and LANE_VIEWS=placed gives
# estimates from the placed lane (lane_views.tcl) for an early top.
LANE_VIEWS ?= routed
ifeq ($(LANE_VIEWS),placed)
LANE_VIEW_DIR := build/gcu_lane/views_placed
else
LANE_VIEW_DIR := build/gcu_lane/views
endif
export LANE_VIEW_DIR
BLOCK_VIEWS   := $(LANE_VIEW_DIR)/gcu_lane.lef \
                 $(foreach corner,slow typ fast,$(LANE_VIEW_DIR)/gcu_lane_$(corner).lib)
# The routed lane's views also give its flip-flops' mean insertion, to
# which the top's registers are balanced
ifneq ($(LANE_VIEWS),placed)
BLOCK_VIEWS   += $(LANE_VIEW_DIR)/gcu_lane_slow_insertion.txt
endif
BLOCK_LEFS    := build/gcu_lane/views/gcu_lane.lef
BLOCK_GDS     := build/gcu_lane/final/gcu_lane.gds
LANE_PLACED   := build/gcu_lane/place/gcu_lane.odb
LANE_VIEW_ENV  = FLOW_DIR=$(FLOW_DIR) LEVEL=gcu_lane BUILD_DIR=build/gcu_lane \
                 THREADS=$(THREADS) STAGE_DIR=$(LANE_VIEW_DIR)

.PHONY: lane-views
lane-views: $(BLOCK_VIEWS)

ifeq ($(LANE_VIEWS),placed)
$(LANE_VIEW_DIR)/inputs.sha: FORCE
	@$(STAMP) $@ $(LANE_PLACED) flow/cancale_gcu/lane_views.tcl $(SCRIPTS)/load.tcl \
	  $(SCRIPTS)/kit.tcl flow/gcu_lane/config.tcl constraints/gcu_lane.sdc constraints/lane_budget.csv

# One session per corner: with several corners loaded, every view would get
# the slow corner's clock-to-output
$(BLOCK_VIEWS) &: $(LANE_VIEW_DIR)/inputs.sha
	$(LANE_VIEW_ENV) VIEW_CORNER=slow $(RUN) $(LANE_VIEW_DIR) views_slow \
	  $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit flow/cancale_gcu/lane_views.tcl
	$(LANE_VIEW_ENV) VIEW_CORNER=typ $(RUN) $(LANE_VIEW_DIR) views_typ \
	  $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit flow/cancale_gcu/lane_views.tcl
	$(LANE_VIEW_ENV) VIEW_CORNER=fast $(RUN) $(LANE_VIEW_DIR) views_fast \
	  $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit flow/cancale_gcu/lane_views.tcl
else ifeq ($(LANE_VIEWS),routed)
# The lane is built to its views and GDS first
$(BLOCK_VIEWS) $(BLOCK_GDS) &: FORCE
	$(MAKE) views final LEVEL=gcu_lane
endif
