# ----------------------------------------------------------------------------
# flow.mk : layout stages from the netlist to detailed placement
# ----------------------------------------------------------------------------

# The tool settings, included first, name the layout tool.
PNR           ?= $(LAYOUT_TOOL)
FLOW_DIR      ?= build/flow
FLOW_NETLIST  ?= build/synth/csb_port.v
FLOW_SDC      ?= constraints/func.sdc
FLOW_THREADS  ?= 8
FLOW_PERIOD_PS ?= 938
OPENROAD      ?= openroad
PLATFORM_DIR  ?= $(FLOW_HOME)/platforms/asap7

FLOW_ENV = FLOW_PLATFORM_DIR=$(PLATFORM_DIR) \
           FLOW_NETLIST=$(FLOW_NETLIST) \
           FLOW_SDC=$(FLOW_SDC) \
           FLOW_RESULTS=$(FLOW_DIR) \
           FLOW_THREADS=$(FLOW_THREADS) \
           CORE_PERIOD_PS=$(FLOW_PERIOD_PS) \
           FLOW_REVISION=$(FLOW_REVISION) \
           $(if $(AXI_DELAY_PS),AXI_DELAY_PS=$(AXI_DELAY_PS))

FLOW_SDC_FILES = $(FLOW_SDC) $(filter-out $(FLOW_SDC),$(wildcard $(dir $(FLOW_SDC))*.tcl))

# A revision with a layout of its own names its settings folder
FLOW_REVISION  ?=
REVISION_FILES  = $(if $(FLOW_REVISION),$(sort $(wildcard $(FLOW_REVISION)/*.tcl)))

FLOORPLAN_INPUTS = flow/settings.tcl $(REVISION_FILES) flow/floorplan.tcl flow/scan_swap.tcl flow/pins.tcl \
                   flow/pdn.tcl $(FLOW_NETLIST) $(FLOW_SDC_FILES)
PLACE_INPUTS     = flow/settings.tcl $(REVISION_FILES) flow/place.tcl flow/pins.tcl flow/scan_stitch.tcl \
                   $(FLOW_SDC_FILES) $(FLOW_DIR)/1_floorplan.odb
DETAIL_INPUTS    = flow/settings.tcl $(REVISION_FILES) flow/detail_place.tcl $(FLOW_SDC_FILES) \
                   $(FLOW_DIR)/2_place.odb

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stamp holds the hashes of a stage's inputs, with the tool and settings
# given on the command line, and is rewritten only when they change, so a
# stage reruns on new content and never on a new date. Each make writes its
# own temporary file, since the revisions' makes run side by side.
define update_stamp
	@mkdir -p $(dir $@)
	@new=$@.$$$$.new; \
	sha256sum $(1) > $$new; \
	echo "tool $(PNR) threads $(FLOW_THREADS) budget $(AXI_DELAY_PS) period $(FLOW_PERIOD_PS) platform $(PLATFORM_DIR)" >> $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "stamp $@ changed"; fi
endef

$(FLOW_DIR)/1_floorplan.stamp: $(FLOW_NETLIST) FORCE
	$(call update_stamp,$(FLOORPLAN_INPUTS))

$(FLOW_DIR)/2_place.stamp: $(FLOW_DIR)/1_floorplan.odb FORCE
	$(call update_stamp,$(PLACE_INPUTS))

$(FLOW_DIR)/3_detail.stamp: $(FLOW_DIR)/2_place.odb FORCE
	$(call update_stamp,$(DETAIL_INPUTS))

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

define run_stage
	@mkdir -p $(FLOW_DIR)/logs
	$(FLOW_ENV) $(PNR) -exit flow/$(1).tcl > $(FLOW_DIR)/logs/$(2).log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/logs/$(2).log; exit 1; }
endef

$(FLOW_DIR)/1_floorplan.odb: $(FLOW_DIR)/1_floorplan.stamp
	$(call run_stage,floorplan,1_floorplan)

$(FLOW_DIR)/2_place.odb: $(FLOW_DIR)/2_place.stamp
	$(call run_stage,place,2_place)

$(FLOW_DIR)/3_detail.odb: $(FLOW_DIR)/3_detail.stamp
	$(call run_stage,detail_place,3_detail)
	@cat $(FLOW_DIR)/reports/3_detail_timing.rpt | head -2

# ----------------------------------------------------------------------------
# Checks and picture
# ----------------------------------------------------------------------------

.PHONY: floorplan place detail_place flow-check flow-picture FORCE
floorplan:    $(FLOW_DIR)/1_floorplan.odb
place:        $(FLOW_DIR)/2_place.odb
detail_place: $(FLOW_DIR)/3_detail.odb

flow-check: $(FLOW_DIR)/3_detail.odb
	CHECK_DEF=$(FLOW_DIR)/3_detail.def CHECK_FLOORPLAN_DEF=$(FLOW_DIR)/1_floorplan.def \
	  $(FLOW_ENV) $(OPENROAD) -exit -no_splash scripts/check_floorplan.tcl

flow-picture: $(FLOW_DIR)/3_detail.odb
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOW_DIR)/3_detail.def \
	  PICTURE_FILE=$(FLOW_DIR)/reports/layout.png \
	  $(FLOW_ENV) $(OPENROAD) -exit -no_splash scripts/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOW_DIR)/3_detail.def \
	  PICTURE_FILE=$(FLOW_DIR)/reports/congestion.png \
	  PICTURE_HEATMAP="Estimated Congestion (RUDY)" \
	  $(FLOW_ENV) $(OPENROAD) -exit -no_splash scripts/layout_picture.tcl

FORCE:
