# ----------------------------------------------------------------------------
# tools.mk : tool names and recipes for synthesis and equivalence
# ----------------------------------------------------------------------------

SYNTH_TOOL   = gatesyn
LAYOUT_TOOL  = laypnr
SIM_TOOL     = poppy
EQUIV_TOOL   = eqcheck
TOOL_THREADS = 4

# RTL sources, package first
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
ifeq ($(strip $(RTL_FILES)),)
RTL_FILES := rtl/csb_pkg.sv $(filter-out rtl/csb_pkg.sv,$(sort $(wildcard rtl/*.sv)))
endif

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

SYNTH_DIR     = build/synth
SYNTH_NETLIST = $(SYNTH_DIR)/csb_port.v
CONSTRAINTS   = constraints/func.sdc constraints/revision.tcl constraints/ports.tcl \
                constraints/crossings.tcl

# Every revision's netlist is built at the release period of 938 ps. A
# revision with a patched copy of the RTL is built like the release's
# netlist, from the choices file that the release run wrote.
SYNTH_PERIOD_PS = 938
SYNTH_LIKE     ?=

# Synthesis is redone when the content of its inputs changes, not their dates
SYNTH_INPUTS  = tools/synth.tcl $(CONSTRAINTS) $(RTL_FILES) $(SYNTH_LIKE)

$(SYNTH_DIR)/csb_port.stamp: FORCE
	@mkdir -p $(SYNTH_DIR)
	@new=$@.$$$$.new; \
	sha256sum $(SYNTH_INPUTS) > $$new; \
	echo "tool $(SYNTH_TOOL) threads $(TOOL_THREADS) period $(SYNTH_PERIOD_PS)" >> $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "stamp $@ changed"; fi

$(SYNTH_NETLIST): $(SYNTH_DIR)/csb_port.stamp
	mkdir -p $(SYNTH_DIR)
	SYNTH_THREADS=$(TOOL_THREADS) CORE_PERIOD_PS=$(SYNTH_PERIOD_PS) SYNTH_LIKE=$(SYNTH_LIKE) \
	  $(SYNTH_TOOL) tools/synth.tcl $(SYNTH_DIR) $(RTL_FILES) \
	  > $(SYNTH_DIR)/csb_port.log 2>&1 || { tail -30 $(SYNTH_DIR)/csb_port.log; exit 1; }
	grep -E 'FLOW-04[0-2]|PROOF-001' $(SYNTH_DIR)/csb_port.log
	cat $(SYNTH_DIR)/csb_port.summary.txt

.PHONY: synth
synth: $(SYNTH_NETLIST)

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

# The stages of the last synthesis guide the proof, also of a netlist that
# layout made from it; without them the scan netlist stayed undecided.
EQUIV_NETLIST ?= $(SYNTH_NETLIST)
EQUIV_DIR     ?= build/eqcheck/synth
EQUIV_STAGES   = $(if $(wildcard $(SYNTH_DIR)/stages),$(SYNTH_DIR)/stages,-)

.PHONY: eqcheck
eqcheck: $(EQUIV_NETLIST)
	EQCHECK_THREADS=$(TOOL_THREADS) tools/eqcheck/run.sh $(EQUIV_NETLIST) $(EQUIV_DIR) \
	  $(EQUIV_STAGES) $(RTL_FILES)

# Placed netlist, scan included, written from the layout database
PLACED_DB      ?= build/flow/3_detail.odb
PLACED_DIR      = build/eqcheck/placed
PLACED_NETLIST  = build/eqcheck/csb_port.placed.v

$(PLACED_NETLIST): $(PLACED_DB) tools/eqcheck/write_netlist.tcl
	mkdir -p $(dir $@)
	EQUIV_DB=$(PLACED_DB) EQUIV_NETLIST=$@ $(LAYOUT_TOOL) -no_splash -exit \
	  tools/eqcheck/write_netlist.tcl > $@.log 2>&1 \
	  || { tail -20 $@.log; exit 1; }

.PHONY: eqcheck-placed
eqcheck-placed: $(PLACED_NETLIST)
	EQCHECK_THREADS=$(TOOL_THREADS) tools/eqcheck/run.sh $(PLACED_NETLIST) $(PLACED_DIR) \
	  $(EQUIV_STAGES) $(RTL_FILES)

# Tool-neutral names for the top-level Makefile
.PHONY: equivalence equivalence-placed
equivalence: eqcheck
equivalence-placed: eqcheck-placed

# Netlist of the ECO revision, written from its routed database
ECO_EQUIV_DB      ?= build/eco/6_final.odb
ECO_EQUIV_DIR      = build/eqcheck/eco
ECO_EQUIV_NETLIST  = build/eqcheck/csb_port.eco.v

$(ECO_EQUIV_NETLIST): $(ECO_EQUIV_DB) tools/eqcheck/write_netlist.tcl
	mkdir -p $(dir $@)
	EQUIV_DB=$(ECO_EQUIV_DB) EQUIV_NETLIST=$@ $(LAYOUT_TOOL) -no_splash -exit \
	  tools/eqcheck/write_netlist.tcl > $@.log 2>&1 \
	  || { tail -20 $@.log; exit 1; }

.PHONY: eqcheck-eco equivalence-eco
eqcheck-eco: $(ECO_EQUIV_NETLIST)
	EQCHECK_THREADS=$(TOOL_THREADS) tools/eqcheck/run.sh $(ECO_EQUIV_NETLIST) $(ECO_EQUIV_DIR) \
	  $(EQUIV_STAGES) $(RTL_FILES)
equivalence-eco: eqcheck-eco
