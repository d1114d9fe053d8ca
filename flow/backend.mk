# ----------------------------------------------------------------------------
# backend.mk : clock tree, routing, finish and GDS stages
# ----------------------------------------------------------------------------

# Included after flow/flow.mk, whose directories, environment and stamps
# these stages share.
BACKEND_CPUS ?= 0-$(shell expr $(FLOW_THREADS) - 1)
GDS_PYTHON   ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
KLAYOUT_TECH ?= $(PLATFORM_DIR)/KLayout/asap7.lyt

BACKEND_SETTINGS = flow/settings.tcl flow/backend_settings.tcl $(REVISION_FILES) $(FLOW_SDC_FILES)

CTS_INPUTS    = $(BACKEND_SETTINGS) flow/cts.tcl $(FLOW_DIR)/3_detail.odb
ROUTE_INPUTS  = $(BACKEND_SETTINGS) flow/route.tcl $(FLOW_DIR)/4_cts.odb
FINISH_INPUTS = $(BACKEND_SETTINGS) flow/finish.tcl $(FLOW_DIR)/5_route.odb
GDS_INPUTS    = flow/gds.py $(FLOW_DIR)/final.def

# Views that the GDS merge reads
GDS_LEFS  = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
            $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
            $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
            $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
            $(PLATFORM_DIR)/lef/fakeram7_128x64.lef \
            $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
GDS_CELLS = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
            $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds

# The kit ships no layout for its fake memories, which stay empty in the
# GDS and are checked as black boxes.
GDS_ALLOW_EMPTY = 'fakeram*' 'fakeregfile*'

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

$(FLOW_DIR)/4_cts.stamp: $(FLOW_DIR)/3_detail.odb FORCE
	$(call update_stamp,$(CTS_INPUTS))

$(FLOW_DIR)/5_route.stamp: $(FLOW_DIR)/4_cts.odb FORCE
	$(call update_stamp,$(ROUTE_INPUTS))

$(FLOW_DIR)/6_final.stamp: $(FLOW_DIR)/5_route.odb FORCE
	$(call update_stamp,$(FINISH_INPUTS))

$(FLOW_DIR)/final_gds.stamp: $(FLOW_DIR)/final.def FORCE
	$(call update_stamp,$(GDS_INPUTS) $(GDS_LEFS) $(GDS_CELLS))

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

# As run_stage, with the tool pinned to as many cores as it has threads
define run_pinned_stage
	@mkdir -p $(FLOW_DIR)/logs
	$(FLOW_ENV) taskset -c $(BACKEND_CPUS) $(PNR) -exit flow/$(1).tcl > $(FLOW_DIR)/logs/$(2).log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/logs/$(2).log; exit 1; }
endef

$(FLOW_DIR)/4_cts.odb: $(FLOW_DIR)/4_cts.stamp
	$(call run_pinned_stage,cts,4_cts)
	@grep -E '^cts (slow|fast)' $(FLOW_DIR)/logs/4_cts.log

$(FLOW_DIR)/5_route.odb: $(FLOW_DIR)/5_route.stamp
	$(call run_pinned_stage,route,5_route)
	@grep -E 'GRT-9010|GRT-9011|DRT-0199' $(FLOW_DIR)/logs/5_route.log | tail -3

$(FLOW_DIR)/6_final.odb $(FLOW_DIR)/final.def $(FLOW_DIR)/final.v &: $(FLOW_DIR)/6_final.stamp
	$(call run_pinned_stage,finish,6_final)
	@grep -E '^final (slow|fast)' $(FLOW_DIR)/logs/6_final.log

$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final_gds.stamp
	$(GDS_PYTHON) flow/gds.py --def $(FLOW_DIR)/final.def --out $@ --tech $(KLAYOUT_TECH) \
	  --lef $(GDS_LEFS) --gds $(GDS_CELLS) --allow-empty $(GDS_ALLOW_EMPTY) \
	  > $(FLOW_DIR)/logs/final_gds.log 2>&1 || { tail -20 $(FLOW_DIR)/logs/final_gds.log; exit 1; }

.PHONY: cts route finish gds
cts:    $(FLOW_DIR)/4_cts.odb
route:  $(FLOW_DIR)/5_route.odb
finish: $(FLOW_DIR)/6_final.odb
gds:    $(FLOW_DIR)/final.gds

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# The functional constraints, abstract and parasitics in one session, the
# shift constraints in another, then a timing model for each corner in a
# session of its own. The base revision hands off its own memory-port budget,
# from the delivered database.
DELIVERED_DIR ?= $(FLOW_DIR)
VIEW_SOURCE   ?= $(DELIVERED_DIR)
VIEW_DIR    ?= $(VIEW_SOURCE)/views
VIEW_BUDGET ?= 420
VIEW_ENV     = $(FLOW_ENV) FLOW_RESULTS=$(VIEW_SOURCE) VIEW_DIR=$(VIEW_DIR) AXI_DELAY_PS=$(VIEW_BUDGET)
VIEW_INPUTS  = $(VIEW_SOURCE)/6_final.odb flow/views.tcl $(FLOW_SDC_FILES) constraints/shift.sdc

$(VIEW_DIR)/csb_port_func.sdc $(VIEW_DIR)/csb_port.spef $(VIEW_DIR)/csb_port.lef &: $(VIEW_INPUTS)
	@mkdir -p $(VIEW_DIR) $(VIEW_SOURCE)/logs
	$(VIEW_ENV) VIEW_MODE=func $(PNR) -exit flow/views.tcl > $(VIEW_SOURCE)/logs/views_func.log 2>&1 \
	  || { tail -20 $(VIEW_SOURCE)/logs/views_func.log; exit 1; }

$(VIEW_DIR)/csb_port_shift.sdc: $(VIEW_INPUTS)
	@mkdir -p $(VIEW_DIR) $(VIEW_SOURCE)/logs
	$(VIEW_ENV) VIEW_MODE=shift $(PNR) -exit flow/views.tcl > $(VIEW_SOURCE)/logs/views_shift.log 2>&1 \
	  || { tail -20 $(VIEW_SOURCE)/logs/views_shift.log; exit 1; }

$(VIEW_DIR)/csb_port_%.lib: $(VIEW_DIR)/csb_port.spef
	$(VIEW_ENV) VIEW_CORNER=$* $(PNR) -exit flow/views.tcl > $(VIEW_SOURCE)/logs/views_$*.log 2>&1 \
	  || { tail -20 $(VIEW_SOURCE)/logs/views_$*.log; exit 1; }

.PHONY: views
views: $(VIEW_DIR)/csb_port.lef $(VIEW_DIR)/csb_port.spef \
       $(VIEW_DIR)/csb_port_func.sdc $(VIEW_DIR)/csb_port_shift.sdc \
       $(VIEW_DIR)/csb_port_slow.lib $(VIEW_DIR)/csb_port_fast.lib \
       $(VIEW_SOURCE)/final.v $(VIEW_SOURCE)/final.gds
	cp $(VIEW_SOURCE)/final.v $(VIEW_DIR)/csb_port.v
	cp $(VIEW_SOURCE)/final.gds $(VIEW_DIR)/csb_port.gds
	ls -l $(VIEW_DIR)

# ----------------------------------------------------------------------------
# Views loaded as at the chip
# ----------------------------------------------------------------------------

# The views read into a wrapper top, one session a corner and mode, and the
# GDS opened with the kit's cells. These check what make views wrote and
# rebuild nothing.
VIEW_LOAD_DIR ?= $(VIEW_SOURCE)/views_load
VIEW_RETURN   ?= south
VIEW_LOADS     = $(foreach corner,slow fast,$(foreach mode,func shift,$(VIEW_LOAD_DIR)/$(corner)_$(mode).log))

$(VIEW_LOAD_DIR)/%.log: FORCE
	@mkdir -p $(VIEW_LOAD_DIR)
	VIEW_DIR=$(VIEW_DIR) VIEW_CORNER=$(firstword $(subst _, ,$*)) VIEW_MODE=$(lastword $(subst _, ,$*)) \
	  VIEW_EXPECT_RETURN=$(VIEW_RETURN) VIEW_BUDGET=$(if $(filter %_shift,$*),3000,$(VIEW_BUDGET)) \
	  VIEW_WORK=$(VIEW_LOAD_DIR)/$* $(OPENROAD) -no_splash -exit scripts/load_views.tcl > $@ 2>&1 \
	  || { grep FAIL $@; tail -1 $@; exit 1; }
	@tail -1 $@

$(VIEW_LOAD_DIR)/gds.log: FORCE
	@mkdir -p $(VIEW_LOAD_DIR)
	$(GDS_PYTHON) scripts/load_gds.py --views $(VIEW_DIR) --tech $(KLAYOUT_TECH) > $@ 2>&1 \
	  || { grep FAIL $@; tail -1 $@; exit 1; }
	@tail -1 $@

.PHONY: views-load
views-load: $(VIEW_LOADS) $(VIEW_LOAD_DIR)/gds.log

# ----------------------------------------------------------------------------
# Memory-port paths
# ----------------------------------------------------------------------------

# The worst setup path of each memory-port class on the routed layout, on
# wires extracted here, failing where one has negative slack
PORT_PATHS_DIR    ?= $(FLOW_DIR)/reports
PORT_PATHS_LAYOUT ?= $(FLOW_DIR)/final.def

.PHONY: port-paths
port-paths: $(PORT_PATHS_LAYOUT) scripts/path_classes.tcl
	@mkdir -p $(PORT_PATHS_DIR)/logs
	CLASS_LAYOUT=$(PORT_PATHS_LAYOUT) CLASS_PARASITICS=extract CLASS_SET=memory CLASS_FAIL_BELOW=0 \
	  CLASS_REPORT=$(PORT_PATHS_DIR)/port_paths.rpt $(FLOW_ENV) $(OPENROAD) -no_splash -exit \
	  scripts/path_classes.tcl > $(PORT_PATHS_DIR)/logs/port_paths.log 2>&1 \
	  || { tail -12 $(PORT_PATHS_DIR)/logs/port_paths.log; exit 1; }
	cat $(PORT_PATHS_DIR)/port_paths.rpt
