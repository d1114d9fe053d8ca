# ----------------------------------------------------------------------------
# frame_number.mk : patched RTL, reference netlist and frame-number ECO
# ----------------------------------------------------------------------------

# Included after the layout stages and ahead of the pin ECO, which starts
# from this ECO's database.

# ----------------------------------------------------------------------------
# Patched RTL and reference netlist
# ----------------------------------------------------------------------------

# The frozen RTL with the frame-number patch, in a copy under the build
# folder, is the function of every revision. Its netlist, synthesized like
# the release's from the choices file that the release run wrote, is the
# reference of the equivalence check and of the new registers' names.
RELEASED_RTL      := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
RTL_PATCHES       := $(sort $(wildcard eco/*.patch))
PATCHED_RTL_DIR   := build/patched_rtl
PATCHED_RTL_FILES := $(patsubst rtl/%,$(PATCHED_RTL_DIR)/rtl/%,$(RELEASED_RTL))
PATCHED_SYNTH_DIR := build/patched_synth
REFERENCE_NETLIST := $(PATCHED_SYNTH_DIR)/csb_port.v

REFERENCE_MAKE = $(MAKE) --no-print-directory SYNTH_DIR=$(PATCHED_SYNTH_DIR) \
                 RTL_FILES="$(PATCHED_RTL_FILES)" SYNTH_LIKE=build/synth/csb_port.choices

$(PATCHED_RTL_DIR)/rtl.stamp: FORCE
	@mkdir -p $(@D)
	@new=$@.$$$$.new; \
	sha256sum $(RELEASED_RTL) $(RTL_PATCHES) > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "stamp $@ changed"; fi

$(PATCHED_RTL_FILES) &: $(PATCHED_RTL_DIR)/rtl.stamp
	rm -rf $(PATCHED_RTL_DIR)/rtl
	mkdir -p $(PATCHED_RTL_DIR)/rtl
	cp $(RELEASED_RTL) $(PATCHED_RTL_DIR)/rtl/
	for patch in $(RTL_PATCHES); do patch -s -d $(PATCHED_RTL_DIR) -p1 < $$patch || exit 1; done

# The release's netlist comes first, since its choices guide the reference
.PHONY: patched-rtl reference
patched-rtl: $(PATCHED_RTL_FILES)

reference: $(PATCHED_RTL_FILES) $(SYNTH_NETLIST)
	$(REFERENCE_MAKE) synth

# ----------------------------------------------------------------------------
# Frame-number ECO on the routed base
# ----------------------------------------------------------------------------

# The ECO reads the release's routed base and writes the delivered base in a
# folder of its own, which the pin ECO, the base's sign-off, its checks and
# its views read.
FIX_DIR    ?= build/frame_fix
FIX_ENV     = $(FLOW_ENV) FLOW_RESULTS=$(FIX_DIR) FIX_BASE=$(FLOW_DIR)/6_final.odb
FIX_INPUTS  = $(BACKEND_SETTINGS) eco/frame_settings.tcl eco/frame_number.tcl $(FLOW_DIR)/6_final.odb

$(FIX_DIR)/fix.stamp: $(FLOW_DIR)/6_final.odb FORCE
	$(call update_stamp,$(FIX_INPUTS))

$(FIX_DIR)/6_final.odb $(FIX_DIR)/final.def $(FIX_DIR)/final.v &: $(FIX_DIR)/fix.stamp
	@mkdir -p $(FIX_DIR)/logs
	$(FIX_ENV) taskset -c $(BACKEND_CPUS) $(PNR) -exit eco/frame_number.tcl > $(FIX_DIR)/logs/frame_eco.log 2>&1 \
	  || { tail -20 $(FIX_DIR)/logs/frame_eco.log; exit 1; }
	@grep -E '^frame eco (before|after)|^frame eco: added' $(FIX_DIR)/logs/frame_eco.log

$(FIX_DIR)/final_gds.stamp: $(FIX_DIR)/final.def FORCE
	$(call update_stamp,flow/gds.py $(FIX_DIR)/final.def $(GDS_LEFS) $(GDS_CELLS))

$(FIX_DIR)/final.gds: $(FIX_DIR)/final_gds.stamp
	$(GDS_PYTHON) flow/gds.py --def $(FIX_DIR)/final.def --out $@ --tech $(KLAYOUT_TECH) \
	  --lef $(GDS_LEFS) --gds $(GDS_CELLS) --allow-empty $(GDS_ALLOW_EMPTY) \
	  > $(FIX_DIR)/logs/final_gds.log 2>&1 || { tail -20 $(FIX_DIR)/logs/final_gds.log; exit 1; }

.PHONY: frame-fix
frame-fix: $(FIX_DIR)/final.def $(FIX_DIR)/final.gds
