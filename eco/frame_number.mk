# ----------------------------------------------------------------------------
# frame_number.mk : patched RTL, reference netlist and frame-number ECO
# ----------------------------------------------------------------------------

# Included after the layout stages and ahead of the pin ECO, which starts
# from this ECO's database.

# ----------------------------------------------------------------------------
# Patched RTL and reference netlist
# ----------------------------------------------------------------------------

# Each patched copy is the frozen RTL with its patches applied in order, in a
# folder under the build folder. The frame-number patch alone gives release
# 1.3's function, from which the 1,200 MHz revision is laid out. Both patches
# give the function of every revision, and its netlist, synthesized like the
# release's from the choices file that the release run wrote, is the
# reference of the equivalence checks and of the new registers' names.
RELEASED_RTL      := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FRAME_PATCHES     := eco/frame_number.patch
RTL_PATCHES       := eco/frame_number.patch eco/config_type.patch eco/replay_fix.patch

FRAME_RTL_DIR     := build/frame_rtl
FRAME_RTL_FILES   := $(patsubst rtl/%,$(FRAME_RTL_DIR)/rtl/%,$(RELEASED_RTL))
FRAME_SYNTH_DIR   := build/frame_synth
FRAME_NETLIST     := $(FRAME_SYNTH_DIR)/csb_port.v

PATCHED_RTL_DIR   := build/patched_rtl
PATCHED_RTL_FILES := $(patsubst rtl/%,$(PATCHED_RTL_DIR)/rtl/%,$(RELEASED_RTL))
PATCHED_SYNTH_DIR := build/reference
REFERENCE_NETLIST := $(PATCHED_SYNTH_DIR)/csb_port.v

REFERENCE_MAKE = $(MAKE) --no-print-directory SYNTH_DIR=$(PATCHED_SYNTH_DIR) \
                 RTL_FILES="$(PATCHED_RTL_FILES)" SYNTH_LIKE=build/synth/csb_port.choices

# A copy is made again when the frozen RTL or one of its patches changes
define patched_copy
	@mkdir -p $(1)
	@new=$(1)/rtl.stamp.$$$$.new; \
	sha256sum $(RELEASED_RTL) $(2) > $$new; \
	if cmp -s $$new $(1)/rtl.stamp; then rm $$new; else mv $$new $(1)/rtl.stamp; echo "stamp $(1)/rtl.stamp changed"; fi
endef

define apply_patches
	rm -rf $(1)/rtl
	mkdir -p $(1)/rtl
	cp $(RELEASED_RTL) $(1)/rtl/
	for patch in $(2); do patch -s -d $(1) -p1 < $$patch || exit 1; done
endef

$(FRAME_RTL_DIR)/rtl.stamp: FORCE
	$(call patched_copy,$(FRAME_RTL_DIR),$(FRAME_PATCHES))

$(FRAME_RTL_FILES) &: $(FRAME_RTL_DIR)/rtl.stamp
	$(call apply_patches,$(FRAME_RTL_DIR),$(FRAME_PATCHES))

$(PATCHED_RTL_DIR)/rtl.stamp: FORCE
	$(call patched_copy,$(PATCHED_RTL_DIR),$(RTL_PATCHES))

$(PATCHED_RTL_FILES) &: $(PATCHED_RTL_DIR)/rtl.stamp
	$(call apply_patches,$(PATCHED_RTL_DIR),$(RTL_PATCHES))

# The release's netlist comes first, since its choices guide the reference
.PHONY: patched-rtl frame-rtl reference
patched-rtl: $(PATCHED_RTL_FILES)
frame-rtl: $(FRAME_RTL_FILES)

reference: $(PATCHED_RTL_FILES) $(SYNTH_NETLIST)
	$(REFERENCE_MAKE) synth

# ----------------------------------------------------------------------------
# Frame-number ECO on the routed base
# ----------------------------------------------------------------------------

# The ECO reads the release's routed base and writes release 1.3's base in a
# folder of its own, which the configuration-type ECO starts from.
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
