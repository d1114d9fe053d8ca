# ----------------------------------------------------------------------------
# checks.mk : scan, unknown-output, SLVT, clock slew and directed checks
# ----------------------------------------------------------------------------

SIM_TOOL       ?= poppy
OPENROAD       ?= openroad
FLOW_DIR       ?= build/flow
CHECKS_DIR     ?= build/checks
CHECK_THREADS  ?= 4
CHECK_SEED     ?= 1

# Layout and netlist under test. The flow writes no netlist, so by default
# one is written here from the layout.
CHECK_DEF      ?= $(FLOW_DIR)/3_detail.def
CHECK_NETLIST  ?= $(CHECKS_DIR)/netlist/csb_port.v
RTL_FILES      ?= rtl/csb_pkg.sv $(filter-out rtl/csb_pkg.sv,$(sort $(wildcard rtl/*.sv)))
CHECK_RTL      ?= $(RTL_FILES)

CELL_MODEL_DIR ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODELS     = $(CHECKS_DIR)/cells/asap7_cells.v
MACRO_MODELS    = $(sort $(wildcard models/fake*.sv))
RTL_MODELS      = $(sort $(wildcard models/*.sv))
SCAN_HEADER     = $(CHECKS_DIR)/scan_chains.svh
CHECK_LOGS      = $(CHECKS_DIR)/logs

CHECK_SIM = $(SIM_TOOL) sim --seed $(CHECK_SEED) --threads $(CHECK_THREADS) \
            --build-threads $(CHECK_THREADS)
CHECK_OR  = $(OPENROAD) -no_splash -threads $(CHECK_THREADS) -exit

# The flow's own layout is brought up to date first
CHECK_LAYOUT_DEPS = $(if $(filter $(FLOW_DIR)/3_detail.def,$(CHECK_DEF)),$(FLOW_DIR)/3_detail.odb)

.PHONY: checks scan-check xcheck xcheck-rtl xcheck-netlist slvt-check clock-slew-check \
        clock-slew-figures FORCE

checks: scan-check xcheck slvt-check clock-slew-check frame-number-netlist config-type-netlist \
        ring-count-netlist lineless-frame-netlist

# ----------------------------------------------------------------------------
# Layout, netlist and cell models
# ----------------------------------------------------------------------------

# The stamp holds the layout's path and hash, so a new layout at the same
# path, or another path, rebuilds what is made from it.
$(CHECKS_DIR)/layout.stamp: $(CHECK_LAYOUT_DEPS) FORCE
	@mkdir -p $(@D)
	@sha256sum $(CHECK_DEF) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp $@ changed"; fi

define write_netlist_tcl
source flow/settings.tcl
set layout $$::env(CHECK_DEF)
if {[file extension $$layout] eq ".odb"} {
  read_db $$layout
} else {
  read_lef $$tech_lef
  foreach tag {L R SL} {
    read_lef $$platform_dir/lef/asap7sc7p5t_28_$${tag}_1x_220121a.lef
  }
  foreach master $$macro_masters {
    read_lef $$platform_dir/lef/$$master.lef
  }
  read_def $$layout
}
write_verilog $$::env(CHECK_NETLIST)
endef
export write_netlist_tcl

$(CHECKS_DIR)/netlist/csb_port.v: $(CHECKS_DIR)/layout.stamp flow/settings.tcl
	@mkdir -p $(@D) $(CHECK_LOGS)
	printf '%s\n' "$$write_netlist_tcl" > $(@D)/write_netlist.tcl
	CHECK_DEF=$(CHECK_DEF) CHECK_NETLIST=$@ $(CHECK_OR) $(@D)/write_netlist.tcl \
	  > $(CHECK_LOGS)/write_netlist.log 2>&1 || { tail -20 $(CHECK_LOGS)/write_netlist.log; exit 1; }

# A run-time copy of the kit's cell models for every Vt flavour. Each kit
# file repeats the same primitives, which a compile takes only once.
CELL_MODEL_FILES = $(addprefix $(CELL_MODEL_DIR)/asap7sc7p5t_, \
                     AO_RVT_TT_201020.v INVBUF_RVT_TT_201020.v OA_RVT_TT_201020.v \
                     SEQ_RVT_TT_220101.v SIMPLE_RVT_TT_201020.v)

$(CELL_MODELS): $(CELL_MODEL_FILES) $(CELL_MODEL_DIR)/empty.v
	@mkdir -p $(@D)
	awk '/^primitive/,/^endprimitive/' $(CELL_MODEL_DIR)/asap7sc7p5t_INVBUF_RVT_TT_201020.v > $@.new
	for tag in R L SL; do \
	  awk '/^primitive/ {skip = 1} skip {if (/^endprimitive/) skip = 0; next} {print}' \
	    $(CELL_MODEL_FILES) $(CELL_MODEL_DIR)/empty.v \
	  | sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$$tag/g" >> $@.new; \
	done
	mv $@.new $@

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------

$(SCAN_HEADER): scripts/scan_chains.tcl flow/settings.tcl $(CHECKS_DIR)/layout.stamp
	@mkdir -p $(CHECK_LOGS)
	rm -f $@
	SCAN_LAYOUT=$(CHECK_DEF) SCAN_HEADER=$@ $(CHECK_OR) scripts/scan_chains.tcl \
	  > $(CHECK_LOGS)/scan_chains.log 2>&1 || { grep -E 'scan chains|ERROR' $(CHECK_LOGS)/scan_chains.log; exit 1; }
	grep 'scan chains:' $(CHECK_LOGS)/scan_chains.log

scan-check: $(SCAN_HEADER) $(CELL_MODELS) $(CHECK_NETLIST) $(MACRO_MODELS) tb/csb_scan_tb.sv
	printf '%s\n' $(CELL_MODELS) $(MACRO_MODELS) $(CHECK_NETLIST) tb/csb_scan_tb.sv \
	  > $(CHECKS_DIR)/scan.f
	$(CHECK_SIM) -f $(CHECKS_DIR)/scan.f -I $(dir $(SCAN_HEADER)) --top csb_scan_tb -nospecify \
	  > $(CHECK_LOGS)/scan_check.log 2>&1 || { tail -40 $(CHECK_LOGS)/scan_check.log; exit 1; }
	grep -q '^BENCH PASS' $(CHECK_LOGS)/scan_check.log || { tail -40 $(CHECK_LOGS)/scan_check.log; exit 1; }
	grep -E '^scan: chain|passed|^BENCH' $(CHECK_LOGS)/scan_check.log

# ----------------------------------------------------------------------------
# Unknown control outputs after reset
# ----------------------------------------------------------------------------

xcheck: xcheck-rtl xcheck-netlist

xcheck-rtl: $(CHECK_RTL) $(RTL_MODELS) tb/csb_xcheck_tb.sv
	@mkdir -p $(CHECK_LOGS)
	printf '%s\n' $(CHECK_RTL) $(RTL_MODELS) tb/csb_xcheck_tb.sv > $(CHECKS_DIR)/xcheck_rtl.f
	$(CHECK_SIM) -f $(CHECKS_DIR)/xcheck_rtl.f --top csb_xcheck_tb \
	  > $(CHECK_LOGS)/xcheck_rtl.log 2>&1 || { tail -40 $(CHECK_LOGS)/xcheck_rtl.log; exit 1; }
	grep -q '^BENCH PASS' $(CHECK_LOGS)/xcheck_rtl.log || { tail -40 $(CHECK_LOGS)/xcheck_rtl.log; exit 1; }
	grep -E '^xcheck|^BENCH' $(CHECK_LOGS)/xcheck_rtl.log

xcheck-netlist: $(CELL_MODELS) $(CHECK_NETLIST) $(MACRO_MODELS) tb/csb_xcheck_tb.sv
	@mkdir -p $(CHECK_LOGS)
	printf '%s\n' $(CELL_MODELS) $(MACRO_MODELS) $(CHECK_NETLIST) tb/csb_xcheck_tb.sv \
	  > $(CHECKS_DIR)/xcheck_netlist.f
	$(CHECK_SIM) -f $(CHECKS_DIR)/xcheck_netlist.f --top csb_xcheck_tb -nospecify \
	  > $(CHECK_LOGS)/xcheck_netlist.log 2>&1 || { tail -40 $(CHECK_LOGS)/xcheck_netlist.log; exit 1; }
	grep -q '^BENCH PASS' $(CHECK_LOGS)/xcheck_netlist.log || { tail -40 $(CHECK_LOGS)/xcheck_netlist.log; exit 1; }
	grep -E '^xcheck|^BENCH' $(CHECK_LOGS)/xcheck_netlist.log

# ----------------------------------------------------------------------------
# SLVT share
# ----------------------------------------------------------------------------

slvt-check: scripts/slvt_share.tcl flow/settings.tcl $(CHECKS_DIR)/layout.stamp
	@mkdir -p $(CHECK_LOGS)
	SLVT_LAYOUT=$(CHECK_DEF) $(CHECK_OR) scripts/slvt_share.tcl \
	  > $(CHECK_LOGS)/slvt_share.log 2>&1; status=$$?; \
	  grep -E 'slvt share|ERROR' $(CHECK_LOGS)/slvt_share.log; exit $$status

# ----------------------------------------------------------------------------
# Clock tree slew
# ----------------------------------------------------------------------------

# The revision's core period and memory budget, in ps, have no default, so
# that no revision is timed at another's figures.
CHECK_PERIOD_PS  ?=
CHECK_BUDGET_PS  ?=
CHECK_SPEF        = $(CHECKS_DIR)/parasitics/csb_port.spef
CLOCK_SLEW_MODES  = func shift

define extract_spef_tcl
source flow/settings.tcl
set layout $$::env(CHECK_DEF)
if {[file extension $$layout] eq ".odb"} {
  read_db $$layout
} else {
  read_lef $$tech_lef
  foreach tag {L R SL} {
    read_lef $$platform_dir/lef/asap7sc7p5t_28_$${tag}_1x_220121a.lef
  }
  foreach master $$macro_masters {
    read_lef $$platform_dir/lef/$$master.lef
  }
  read_def $$layout
}
extract_parasitics -ext_model_file $$platform_dir/rcx_patterns.rules
write_spef $$::env(CHECK_SPEF)
endef
export extract_spef_tcl

$(CHECK_SPEF): $(CHECKS_DIR)/layout.stamp flow/settings.tcl
	@mkdir -p $(@D) $(CHECK_LOGS)
	printf '%s\n' "$$extract_spef_tcl" > $(@D)/extract_spef.tcl
	CHECK_DEF=$(CHECK_DEF) CHECK_SPEF=$@.new $(CHECK_OR) $(@D)/extract_spef.tcl \
	  > $(CHECK_LOGS)/extract_spef.log 2>&1 || { tail -20 $(CHECK_LOGS)/extract_spef.log; exit 1; }
	mv $@.new $@

clock-slew-figures:
	@test -n "$(CHECK_PERIOD_PS)" || { echo "clock slew: FAIL CHECK_PERIOD_PS, the core period in ps, is not set"; exit 1; }
	@test -n "$(CHECK_BUDGET_PS)" || { echo "clock slew: FAIL CHECK_BUDGET_PS, the memory-port budget in ps, is not set"; exit 1; }

# One session for each mode, with all three corners
clock-slew-check: clock-slew-figures scripts/clock_slew.tcl flow/settings.tcl flow/backend_settings.tcl \
                  $(CHECK_SPEF)
	@mkdir -p $(CHECK_LOGS)
	@failed=""; \
	for mode in $(CLOCK_SLEW_MODES); do \
	  log=$(CHECK_LOGS)/clock_slew_$$mode.log; \
	  SLEW_LAYOUT=$(CHECK_DEF) SLEW_SPEF=$(CHECK_SPEF) SLEW_MODE=$$mode \
	    CORE_PERIOD_PS=$(CHECK_PERIOD_PS) AXI_DELAY_PS=$(CHECK_BUDGET_PS) \
	    $(CHECK_OR) scripts/clock_slew.tcl > $$log 2>&1; status=$$?; \
	  grep -E '^clock slew|ERROR' $$log; \
	  if [ $$status -ne 0 ] || ! grep -q '^clock slew: pass' $$log; then failed="$$failed $$mode"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "clock slew: FAIL in$$failed, logs in $(CHECK_LOGS)"; exit 1; fi

FORCE:

# ----------------------------------------------------------------------------
# Frame numbers across a link reset
# ----------------------------------------------------------------------------

FRAME_NUMBER_BENCH  = tb/csb_ref_pkg.sv tb/csb_axi_mem.sv tb/csb_cam_driver.sv \
                      tb/csb_link_sink.sv tb/csb_link_source.sv tb/csb_frame_number_tb.sv
FRAME_NUMBER_CASES  = free full response

# The directed tests run at the revision's period
CHECK_PERIOD_NS = $(if $(CHECK_PERIOD_PS),$(shell awk 'BEGIN { printf "%.3f", $(CHECK_PERIOD_PS) / 1000 }'))

.PHONY: frame-number-rtl frame-number-netlist

# Every case runs from one file list at the revision's period, and each
# passes when its log ends with BENCH PASS. The arguments are the level, the
# design files and the simulator options.
define frame_number_runs
	@test -n "$(CHECK_PERIOD_NS)" || { echo "frame number: FAIL CHECK_PERIOD_PS, the core period in ps, is not set"; exit 1; }
	@mkdir -p $(CHECK_LOGS)
	printf '%s\n' $(2) $(FRAME_NUMBER_BENCH) > $(CHECKS_DIR)/frame_number_$(1).f
	@failed=""; \
	for case in $(FRAME_NUMBER_CASES); do \
	  log=$(CHECK_LOGS)/frame_number_$(1)_$$case.log; \
	  start=$$(date +%s); \
	  $(CHECK_SIM) -f $(CHECKS_DIR)/frame_number_$(1).f --top csb_frame_number_tb $(3) \
	    +case=$$case +period_ns=$(CHECK_PERIOD_NS) > $$log 2>&1; \
	  if [ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; then verdict=pass; else verdict=FAIL; failed="$$failed $$case"; fi; \
	  summary=$$(grep -h 'link resets' $$log | sed 's/^frame number: case [a-z]*, //'); \
	  echo "frame number $(1) $$case at $(CHECK_PERIOD_NS) ns: $$verdict in $$(( $$(date +%s) - start )) s, $${summary:-no summary}"; \
	done; \
	if [ -n "$$failed" ]; then echo "frame number $(1): FAIL in$$failed, logs in $(CHECK_LOGS)"; exit 1; fi
endef

frame-number-rtl: $(CHECK_RTL) $(RTL_MODELS) $(FRAME_NUMBER_BENCH)
	$(call frame_number_runs,rtl,$(CHECK_RTL) $(RTL_MODELS),)

frame-number-netlist: $(CELL_MODELS) $(CHECK_NETLIST) $(MACRO_MODELS) $(FRAME_NUMBER_BENCH)
	$(call frame_number_runs,netlist,$(CELL_MODELS) $(MACRO_MODELS) $(CHECK_NETLIST),-nospecify)

# ----------------------------------------------------------------------------
# Configuration-type packets
# ----------------------------------------------------------------------------

CONFIG_TYPE_BENCH  = tb/csb_ref_pkg.sv tb/csb_axi_mem.sv tb/csb_cam_driver.sv \
                     tb/csb_link_sink.sv tb/csb_link_source.sv tb/csb_config_type_tb.sv
CONFIG_TYPE_CASES  = inside outside errors cut long adjacent queue link_reset core_reset gaps

.PHONY: config-type-rtl config-type-netlist

# Every case runs from one file list at the revision's period, and each
# passes when its log ends with BENCH PASS. The arguments are the level, the
# design files and the simulator options.
define config_type_runs
	@test -n "$(CHECK_PERIOD_NS)" || { echo "config type: FAIL CHECK_PERIOD_PS, the core period in ps, is not set"; exit 1; }
	@mkdir -p $(CHECK_LOGS)
	printf '%s\n' $(2) $(CONFIG_TYPE_BENCH) > $(CHECKS_DIR)/config_type_$(1).f
	@failed=""; \
	for case in $(CONFIG_TYPE_CASES); do \
	  log=$(CHECK_LOGS)/config_type_$(1)_$$case.log; \
	  start=$$(date +%s); \
	  $(CHECK_SIM) -f $(CHECKS_DIR)/config_type_$(1).f --top csb_config_type_tb $(3) \
	    +case=$$case +period_ns=$(CHECK_PERIOD_NS) > $$log 2>&1; \
	  if [ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; then verdict=pass; else verdict=FAIL; failed="$$failed $$case"; fi; \
	  summary=$$(grep -h '^config type: case' $$log | tail -n 1 | sed 's/^config type: case [a-z0-9_]*, //'); \
	  echo "config type $(1) $$case at $(CHECK_PERIOD_NS) ns: $$verdict in $$(( $$(date +%s) - start )) s, $${summary:-no summary}"; \
	done; \
	if [ -n "$$failed" ]; then echo "config type $(1): FAIL in$$failed, logs in $(CHECK_LOGS)"; exit 1; fi
endef

config-type-rtl: $(CHECK_RTL) $(RTL_MODELS) $(CONFIG_TYPE_BENCH)
	$(call config_type_runs,rtl,$(CHECK_RTL) $(RTL_MODELS),)

config-type-netlist: $(CELL_MODELS) $(CHECK_NETLIST) $(MACRO_MODELS) $(CONFIG_TYPE_BENCH)
	$(call config_type_runs,netlist,$(CELL_MODELS) $(MACRO_MODELS) $(CHECK_NETLIST),-nospecify)

# ----------------------------------------------------------------------------
# Ring pointers after a BUF_COUNT write, and frames without lines
# ----------------------------------------------------------------------------

RING_COUNT_BENCH      = tb/csb_ref_pkg.sv tb/csb_axi_mem.sv tb/csb_cam_driver.sv \
                        tb/csb_link_sink.sv tb/csb_link_source.sv tb/csb_ring_count_tb.sv
RING_COUNT_CASES      = shrink stored drop shrink_stored hold hold_camera2 refused race
LINELESS_FRAME_BENCH  = tb/csb_ref_pkg.sv tb/csb_axi_mem.sv tb/csb_cam_driver.sv \
                        tb/csb_link_sink.sv tb/csb_link_source.sv tb/csb_lineless_frame_tb.sv
LINELESS_FRAME_CASES  = sweep short

.PHONY: ring-count-rtl ring-count-netlist lineless-frame-rtl lineless-frame-netlist

# Every case runs from one file list at the revision's period, and each
# passes when its log ends with BENCH PASS. The arguments are the test's
# name, its top, cases and bench files, the level, the design files and the
# simulator options.
define directed_runs
	@test -n "$(CHECK_PERIOD_NS)" || { echo "$(subst _, ,$(1)): FAIL CHECK_PERIOD_PS, the core period in ps, is not set"; exit 1; }
	@mkdir -p $(CHECK_LOGS)
	printf '%s\n' $(6) $(4) > $(CHECKS_DIR)/$(1)_$(5).f
	@failed=""; \
	for case in $(3); do \
	  log=$(CHECK_LOGS)/$(1)_$(5)_$$case.log; \
	  start=$$(date +%s); \
	  $(CHECK_SIM) -f $(CHECKS_DIR)/$(1)_$(5).f --top $(2) $(7) \
	    +case=$$case +period_ns=$(CHECK_PERIOD_NS) > $$log 2>&1; \
	  if [ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; then verdict=pass; else verdict=FAIL; failed="$$failed $$case"; fi; \
	  summary=$$(grep -h '^$(subst _, ,$(1)): case' $$log | tail -n 1 | sed 's/^$(subst _, ,$(1)): case [a-z0-9_]*, //'); \
	  echo "$(subst _, ,$(1)) $(5) $$case at $(CHECK_PERIOD_NS) ns: $$verdict in $$(( $$(date +%s) - start )) s, $${summary:-no summary}"; \
	done; \
	if [ -n "$$failed" ]; then echo "$(subst _, ,$(1)) $(5): FAIL in$$failed, logs in $(CHECK_LOGS)"; exit 1; fi
endef

ring-count-rtl: $(CHECK_RTL) $(RTL_MODELS) $(RING_COUNT_BENCH)
	$(call directed_runs,ring_count,csb_ring_count_tb,$(RING_COUNT_CASES),$(RING_COUNT_BENCH),rtl,$(CHECK_RTL) $(RTL_MODELS),)

ring-count-netlist: $(CELL_MODELS) $(CHECK_NETLIST) $(MACRO_MODELS) $(RING_COUNT_BENCH)
	$(call directed_runs,ring_count,csb_ring_count_tb,$(RING_COUNT_CASES),$(RING_COUNT_BENCH),netlist,$(CELL_MODELS) $(MACRO_MODELS) $(CHECK_NETLIST),-nospecify)

lineless-frame-rtl: $(CHECK_RTL) $(RTL_MODELS) $(LINELESS_FRAME_BENCH)
	$(call directed_runs,lineless_frame,csb_lineless_frame_tb,$(LINELESS_FRAME_CASES),$(LINELESS_FRAME_BENCH),rtl,$(CHECK_RTL) $(RTL_MODELS),)

lineless-frame-netlist: $(CELL_MODELS) $(CHECK_NETLIST) $(MACRO_MODELS) $(LINELESS_FRAME_BENCH)
	$(call directed_runs,lineless_frame,csb_lineless_frame_tb,$(LINELESS_FRAME_CASES),$(LINELESS_FRAME_BENCH),netlist,$(CELL_MODELS) $(MACRO_MODELS) $(CHECK_NETLIST),-nospecify)
