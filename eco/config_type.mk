# ----------------------------------------------------------------------------
# config_type.mk : configuration-type ECO on a routed database
# ----------------------------------------------------------------------------

# Included after the frame-number ECO and ahead of the pin ECO. One script
# takes its start database, output folder and period from the make that runs
# it: the base's run starts from release 1.3's base and writes the delivered
# base, and the 1,200 MHz revision's make names its own start and folder.
# The nets that the script splits are first found by their function in the
# start's netlist.
TYPE_START  ?= $(FIX_DIR)/6_final.odb
TYPE_DIR    ?= build/config_type_fix
TYPE_NETLIST = $(dir $(TYPE_START))final.v
TYPE_ENV     = $(FLOW_ENV) FLOW_RESULTS=$(TYPE_DIR) TYPE_START=$(TYPE_START)
TYPE_INPUTS  = $(BACKEND_SETTINGS) eco/type_settings.tcl eco/config_type.tcl eco/type_nets.py \
               $(TYPE_START) $(TYPE_NETLIST)

$(TYPE_DIR)/type.stamp: $(TYPE_START) FORCE
	$(call update_stamp,$(TYPE_INPUTS))

$(TYPE_DIR)/6_final.odb $(TYPE_DIR)/final.def $(TYPE_DIR)/final.v &: $(TYPE_DIR)/type.stamp
	@mkdir -p $(TYPE_DIR)/logs
	python3 eco/type_nets.py --netlist $(TYPE_NETLIST) --lib-dir $(PLATFORM_DIR)/lib/NLDM \
	  --out $(TYPE_DIR)/type_nets.tcl > $(TYPE_DIR)/logs/type_nets.log 2>&1 \
	  || { tail -5 $(TYPE_DIR)/logs/type_nets.log; exit 1; }
	$(TYPE_ENV) taskset -c $(BACKEND_CPUS) $(PNR) -exit eco/config_type.tcl > $(TYPE_DIR)/logs/type_eco.log 2>&1 \
	  || { tail -20 $(TYPE_DIR)/logs/type_eco.log; exit 1; }
	@grep -E '^type eco (before|after)|^type eco: added' $(TYPE_DIR)/logs/type_eco.log

$(TYPE_DIR)/final_gds.stamp: $(TYPE_DIR)/final.def FORCE
	$(call update_stamp,flow/gds.py $(TYPE_DIR)/final.def $(GDS_LEFS) $(GDS_CELLS))

$(TYPE_DIR)/final.gds: $(TYPE_DIR)/final_gds.stamp
	$(GDS_PYTHON) flow/gds.py --def $(TYPE_DIR)/final.def --out $@ --tech $(KLAYOUT_TECH) \
	  --lef $(GDS_LEFS) --gds $(GDS_CELLS) --allow-empty $(GDS_ALLOW_EMPTY) \
	  > $(TYPE_DIR)/logs/final_gds.log 2>&1 || { tail -20 $(TYPE_DIR)/logs/final_gds.log; exit 1; }

.PHONY: type-fix
type-fix: $(TYPE_DIR)/final.def $(TYPE_DIR)/final.gds
