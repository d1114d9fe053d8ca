# ----------------------------------------------------------------------------
# grade.mk : layout, checks and views of the 1,200 MHz revision
# ----------------------------------------------------------------------------

# Included after the layout stages. The revision runs the same stages from
# the released netlist in a folder of its own, with its own period, budget
# and settings, by a make of its own.
GRADE_DIR        := build/grade1200
GRADE_CONFIG     := signoff/csb_port_1200.toml
GRADE_PERIOD_PS  := 833
GRADE_BUDGET_PS  := 515
GRADE_CHECKS_DIR := build/checks/grade1200
GRADE_MAKE        = $(MAKE) --no-print-directory FLOW_DIR=$(GRADE_DIR) FLOW_REVISION=flow/grade1200 \
                    FLOW_PERIOD_PS=$(GRADE_PERIOD_PS) AXI_DELAY_PS=$(GRADE_BUDGET_PS)

.PHONY: grade-place grade-detail grade-route grade-final grade-check grade-early grade-picture \
        grade-checks grade-port-paths signoff-1200 views-1200 views-1200-load

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

grade-place:
	$(GRADE_MAKE) $(GRADE_DIR)/2_place.odb

grade-detail:
	$(GRADE_MAKE) $(GRADE_DIR)/3_detail.odb

grade-route:
	$(GRADE_MAKE) $(GRADE_DIR)/5_route.odb

grade-final:
	$(GRADE_MAKE) $(GRADE_DIR)/final.def $(GRADE_DIR)/final.gds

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
signoff-1200: grade-final
	@status=0; \
	$(SIGNOFF) run $(GRADE_CONFIG) --out $(OUT)/csb_port-1200 || status=1; \
	$(MAKE) --no-print-directory grade-checks || status=1; \
	exit $$status

grade-checks: grade-final
	@status=0; \
	$(MAKE) --no-print-directory checks CHECK_DEF=$(GRADE_DIR)/final.def CHECKS_DIR=$(GRADE_CHECKS_DIR) \
	  CHECK_PERIOD_PS=$(GRADE_PERIOD_PS) CHECK_BUDGET_PS=$(GRADE_BUDGET_PS) || status=1; \
	$(MAKE) --no-print-directory grade-port-paths || status=1; \
	exit $$status

grade-port-paths: grade-final
	@mkdir -p $(GRADE_CHECKS_DIR)/logs
	$(GRADE_MAKE) port-paths PORT_PATHS_DIR=$(GRADE_CHECKS_DIR)

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

views-1200: grade-final
	$(GRADE_MAKE) views VIEW_BUDGET=$(GRADE_BUDGET_PS)

views-1200-load:
	$(GRADE_MAKE) views-load VIEW_BUDGET=$(GRADE_BUDGET_PS) VIEW_RETURN=north
