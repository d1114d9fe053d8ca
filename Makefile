# ----------------------------------------------------------------------------
# Makefile : build, check and hand-off targets of csb_port
# ----------------------------------------------------------------------------

SHELL   := /bin/bash
CONFIG  := signoff/csb_port.toml
SIGNOFF := signoff
OUT     := build/signoff

# The replay ECO on the configuration-type ECO's database, which is itself
# built on the frame-number ECO's, is the delivered base. The 1,200 MHz
# revision's make names its own folders instead.
FIX_DIR        := build/frame_fix
DELIVERED_BASE := build/replay_fix
DELIVERED_DIR  ?= $(DELIVERED_BASE)

include tools/tools.mk
include flow/flow.mk
include flow/backend.mk
include eco/frame_number.mk
include eco/config_type.mk
include eco/replay_fix.mk
include eco/eco.mk
include flow/grade1200/grade.mk
include tools/checks.mk
-include murphi/model.mk

.PHONY: all test ci verify bench mutants config-type replay-tests early early-eco signoff signoff-base signoff-eco final-checks eco-checks clean

all: detail_place

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# The test command of the README: bench, coverage and mutants, flow to placement, the
# floorplan check, equivalence of the placed netlist and early sign-off, the
# 1,200 MHz revision's flow to placement, floorplan check and early sign-off,
# and the configuration-type and replay tests on the RTL.
test ci: verify flow-check equivalence-placed early early-eco grade-check grade-early config-type replay-tests

verify: $(PATCHED_RTL_FILES)
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants --out $(OUT)/verify

bench: $(PATCHED_RTL_FILES)
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out $(OUT)/bench

mutants: $(PATCHED_RTL_FILES)
	$(SIGNOFF) run $(CONFIG) --only mutants --out $(OUT)/mutants

config-type: $(PATCHED_RTL_FILES)
	$(MAKE) --no-print-directory config-type-rtl CHECK_RTL="$(PATCHED_RTL_FILES)" \
	  CHECKS_DIR=build/checks/config_type CHECK_PERIOD_PS=938

# The ring-count and lineless-frame tests at both speed grades' periods
replay-tests: $(PATCHED_RTL_FILES)
	$(MAKE) --no-print-directory ring-count-rtl lineless-frame-rtl CHECK_RTL="$(PATCHED_RTL_FILES)" \
	  CHECKS_DIR=build/checks/replay_938 CHECK_PERIOD_PS=938
	$(MAKE) --no-print-directory ring-count-rtl lineless-frame-rtl CHECK_RTL="$(PATCHED_RTL_FILES)" \
	  CHECKS_DIR=build/checks/replay_833 CHECK_PERIOD_PS=833

early: $(FLOW_DIR)/3_detail.odb
	$(SIGNOFF) run $(CONFIG) --early $(FLOW_DIR)/3_detail.def --out $(OUT)/early

# The ECO revision's constraints against its own budget, on the base's placed
# DEF, since the ECO's pins do not change what the constraints name
early-eco: $(FLOW_DIR)/3_detail.odb
	$(SIGNOFF) run $(ECO_CONFIG) --early $(FLOW_DIR)/3_detail.def --out $(OUT)/early-eco

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# Each revision gets the command's checks, then the project's own on the same
# layout: the scan shift through every chain, the four-state run on RTL and
# netlist, the SLVT share, the slew at every clock-tree pin, and the
# frame-number and configuration-type tests on the routed netlist. The
# delivered base is the configuration-type ECO on the frame-number ECO of the
# release's routed base, and the ECO revision is built on the delivered base.
# The 1,200 MHz revision is laid out on its own, gets the configuration-type
# ECO on its routed layout and also its memory-port path report. Each part
# runs even when another fails, and any failure fails the target.
FINAL_CHECKS_DIR := build/checks/final
ECO_CHECKS_DIR   := build/checks/eco

# Two lanes run side by side, each on cores of its own with a fixed job
# count: the base and then the ECO revision, and beside them the 1,200 MHz
# revision. The netlists that both lanes read, the release's and the
# reference, are built first.
SIGNOFF_JOBS ?= 7
BASE_CPUS    ?= 0-6
GRADE_CPUS   ?= 7-14
LANE_CPUS    ?=
LANE_PIN      = $(if $(LANE_CPUS),taskset -c $(LANE_CPUS))
SIGNOFF_RUN   = $(LANE_PIN) $(SIGNOFF) run -j $(SIGNOFF_JOBS)
LANE_MAKE     = $(LANE_PIN) $(MAKE) --no-print-directory LANE_CPUS=$(LANE_CPUS) \
                $(if $(LANE_CPUS),BACKEND_CPUS=$(LANE_CPUS))

.PHONY: signoff-lanes signoff-lane-base signoff-lane-1200

signoff: reference
	$(MAKE) --no-print-directory -j2 -k signoff-lanes

signoff-lanes: signoff-lane-base signoff-lane-1200

signoff-lane-base:
	@status=0; \
	$(MAKE) --no-print-directory signoff-base LANE_CPUS=$(BASE_CPUS) || status=1; \
	$(MAKE) --no-print-directory signoff-eco LANE_CPUS=$(BASE_CPUS) || status=1; \
	exit $$status

signoff-lane-1200:
	$(MAKE) --no-print-directory signoff-1200 LANE_CPUS=$(GRADE_CPUS)

signoff-base:
	@$(LANE_MAKE) $(DELIVERED_BASE)/final.def $(DELIVERED_BASE)/final.gds
	@status=0; \
	$(SIGNOFF_RUN) $(CONFIG) --out $(OUT)/csb_port || status=1; \
	$(LANE_MAKE) final-checks || status=1; \
	exit $$status

signoff-eco:
	@$(LANE_MAKE) $(ECO_DIR)/final.def $(ECO_DIR)/final.gds
	@status=0; \
	$(SIGNOFF_RUN) $(ECO_CONFIG) --out $(OUT)/csb_port-eco || status=1; \
	$(LANE_MAKE) eco-checks || status=1; \
	exit $$status

final-checks: $(DELIVERED_BASE)/final.def $(PATCHED_RTL_FILES)
	$(MAKE) --no-print-directory checks CHECK_DEF=$(DELIVERED_BASE)/final.def CHECKS_DIR=$(FINAL_CHECKS_DIR) \
	  CHECK_RTL="$(PATCHED_RTL_FILES)" CHECK_PERIOD_PS=938 CHECK_BUDGET_PS=420

eco-checks: $(ECO_DIR)/final.def $(PATCHED_RTL_FILES)
	$(MAKE) --no-print-directory checks CHECK_DEF=$(ECO_DIR)/final.def CHECKS_DIR=$(ECO_CHECKS_DIR) \
	  CHECK_RTL="$(PATCHED_RTL_FILES)" CHECK_PERIOD_PS=938 CHECK_BUDGET_PS=$(ECO_BUDGET)

clean:
	rm -rf build/*/

# ----------------------------------------------------------------------------
# Layout pictures
# ----------------------------------------------------------------------------

# Both revisions with cells coloured by unit and pins by interface, at the
# run records' width and small for the README. PICTURE_RUN names the run.
PICTURE_DIR ?= build/pictures
PICTURE_RUN ?= $(shell git rev-parse --short HEAD)
PICTURE_CMD  = $(GDS_PYTHON) scripts/dataflow_picture.py --lef $(GDS_LEFS)

.PHONY: pictures
pictures: $(DELIVERED_BASE)/final.def $(DELIVERED_BASE)/final.v $(ECO_DIR)/final.def $(ECO_DIR)/final.v
	@mkdir -p $(PICTURE_DIR)
	$(PICTURE_CMD) --def $(DELIVERED_BASE)/final.def --netlist $(DELIVERED_BASE)/final.v --width 600 \
	  --title "csb_port base, $(PICTURE_RUN)" --out $(PICTURE_DIR)/base.png
	$(PICTURE_CMD) --def $(ECO_DIR)/final.def --netlist $(ECO_DIR)/final.v --width 600 \
	  --title "csb_port ECO, $(PICTURE_RUN)" --out $(PICTURE_DIR)/eco.png
	$(PICTURE_CMD) --def $(DELIVERED_BASE)/final.def --netlist $(DELIVERED_BASE)/final.v --width 260 \
	  --title "base, $(PICTURE_RUN)" --out $(PICTURE_DIR)/base_small.png
