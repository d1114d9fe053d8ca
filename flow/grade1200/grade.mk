# ----------------------------------------------------------------------------
# grade.mk : layout, checks and views of the 1,200 MHz revision
# ----------------------------------------------------------------------------

# Included after the layout stages. The revision runs the same stages in a
# folder of its own, with its own period, budget and settings, by a make of
# its own. Its layout is built from the netlist of the frozen RTL with the
# frame-number patch alone, the configuration-type ECO on that routed layout
# goes into a folder of its own, and the replay ECO on that one, in another
# folder, is its final layout.
GRADE_DIR        := build/grade1200
GRADE_TYPE_DIR   := build/grade1200_config_type
GRADE_FIX_DIR    := build/grade1200_replay_fix
GRADE_CONFIG     := signoff/csb_port_1200.toml
GRADE_PERIOD_PS  := 833
GRADE_BUDGET_PS  := 515
GRADE_CHECKS_DIR := build/checks/grade1200

GRADE_MAKE        = $(MAKE) --no-print-directory FLOW_DIR=$(GRADE_DIR) FLOW_REVISION=flow/grade1200 \
                    FLOW_PERIOD_PS=$(GRADE_PERIOD_PS) AXI_DELAY_PS=$(GRADE_BUDGET_PS) \
                    SYNTH_DIR=$(FRAME_SYNTH_DIR) RTL_FILES="$(FRAME_RTL_FILES)" \
                    SYNTH_LIKE=build/synth/csb_port.choices FLOW_NETLIST=$(FRAME_NETLIST) \
                    TYPE_START=$(GRADE_DIR)/6_final.odb TYPE_DIR=$(GRADE_TYPE_DIR) \
                    REPLAY_START=$(GRADE_TYPE_DIR)/6_final.odb REPLAY_DIR=$(GRADE_FIX_DIR) \
                    DELIVERED_DIR=$(GRADE_FIX_DIR)

# ----------------------------------------------------------------------------
# RTL
# ----------------------------------------------------------------------------

.PHONY: grade-rtl grade-synth grade-equivalence
grade-rtl: $(FRAME_RTL_FILES) $(PATCHED_RTL_FILES) $(SYNTH_NETLIST)

grade-synth: grade-rtl
	$(GRADE_MAKE) synth

# The revision's layout netlist proved equal to the RTL that it is made from
grade-equivalence: grade-synth
	$(GRADE_MAKE) equivalence EQUIV_DIR=build/eqcheck/frame

.PHONY: grade-place grade-detail grade-route grade-route-final grade-final grade-check grade-early grade-picture \
        grade-checks grade-port-paths signoff-1200 views-1200 views-1200-load pictures-1200

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

grade-place: grade-rtl
	$(GRADE_MAKE) $(GRADE_DIR)/2_place.odb

grade-detail: grade-rtl
	$(GRADE_MAKE) $(GRADE_DIR)/3_detail.odb

grade-route: grade-rtl
	$(GRADE_MAKE) $(GRADE_DIR)/5_route.odb

grade-route-final: grade-rtl
	$(GRADE_MAKE) $(GRADE_DIR)/final.def $(GRADE_DIR)/final.gds

grade-final: grade-rtl
	$(GRADE_MAKE) $(GRADE_FIX_DIR)/final.def $(GRADE_FIX_DIR)/final.gds

grade-picture:
	$(GRADE_MAKE) flow-picture

# ----------------------------------------------------------------------------
# Checks in CI
# ----------------------------------------------------------------------------

grade-check: grade-detail
	$(GRADE_MAKE) flow-check

grade-early: grade-detail
	$(SIGNOFF) run $(GRADE_CONFIG) --early $(GRADE_DIR)/3_detail.def --out $(OUT)/early-1200

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# The command's checks, then the project's own on the same layout, and the
# worst path of each memory-port class at the revision's budget
signoff-1200: grade-rtl
	@$(LANE_MAKE) grade-final
	@status=0; \
	$(SIGNOFF_RUN) $(GRADE_CONFIG) --out $(OUT)/csb_port-1200 || status=1; \
	$(LANE_MAKE) grade-checks || status=1; \
	exit $$status

grade-checks: grade-final
	@status=0; \
	$(MAKE) --no-print-directory checks CHECK_DEF=$(GRADE_FIX_DIR)/final.def CHECKS_DIR=$(GRADE_CHECKS_DIR) \
	  CHECK_RTL="$(PATCHED_RTL_FILES)" CHECK_PERIOD_PS=$(GRADE_PERIOD_PS) CHECK_BUDGET_PS=$(GRADE_BUDGET_PS) \
	  || status=1; \
	$(MAKE) --no-print-directory grade-port-paths || status=1; \
	exit $$status

grade-port-paths: grade-final
	@mkdir -p $(GRADE_CHECKS_DIR)/logs
	$(GRADE_MAKE) port-paths PORT_PATHS_DIR=$(GRADE_CHECKS_DIR) PORT_PATHS_LAYOUT=$(GRADE_FIX_DIR)/final.def

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

views-1200: grade-final
	$(GRADE_MAKE) views VIEW_BUDGET=$(GRADE_BUDGET_PS)

views-1200-load:
	$(GRADE_MAKE) views-load VIEW_BUDGET=$(GRADE_BUDGET_PS) VIEW_RETURN=north

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

pictures-1200: grade-final
	@mkdir -p $(PICTURE_DIR)
	$(PICTURE_CMD) --def $(GRADE_FIX_DIR)/final.def --netlist $(GRADE_FIX_DIR)/final.v --width 600 \
	  --title "csb_port-1200, $(PICTURE_RUN)" --out $(PICTURE_DIR)/grade1200.png
