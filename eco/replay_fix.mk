# ----------------------------------------------------------------------------
# replay_fix.mk : replay ECO on a routed database
# ----------------------------------------------------------------------------

# Included after the configuration-type ECO and ahead of the pin ECO. One
# script takes its start database, output folder and period from the make
# that runs it: the base's run starts from the configuration-type ECO's
# database and writes the delivered base, and the 1,200 MHz revision's make
# names its own start and folder. The nets that the script reuses are first
# found by their function in the start's netlist.
REPLAY_START ?= $(TYPE_DIR)/6_final.odb
REPLAY_DIR   ?= build/replay_fix
REPLAY_NETLIST = $(dir $(REPLAY_START))final.v
REPLAY_ENV    = $(FLOW_ENV) FLOW_RESULTS=$(REPLAY_DIR) REPLAY_START=$(REPLAY_START)
REPLAY_INPUTS = $(BACKEND_SETTINGS) eco/replay_settings.tcl eco/replay_fix.tcl eco/replay_nets.py \
                eco/type_nets.py $(REPLAY_START) $(REPLAY_NETLIST)

$(REPLAY_DIR)/replay.stamp: $(REPLAY_START) FORCE
	$(call update_stamp,$(REPLAY_INPUTS))

$(REPLAY_DIR)/6_final.odb $(REPLAY_DIR)/final.def $(REPLAY_DIR)/final.v &: $(REPLAY_DIR)/replay.stamp
	@mkdir -p $(REPLAY_DIR)/logs
	python3 eco/replay_nets.py --netlist $(REPLAY_NETLIST) --lib-dir $(PLATFORM_DIR)/lib/NLDM \
	  --out $(REPLAY_DIR)/replay_nets.tcl > $(REPLAY_DIR)/logs/replay_nets.log 2>&1 \
	  || { tail -5 $(REPLAY_DIR)/logs/replay_nets.log; exit 1; }
	$(REPLAY_ENV) taskset -c $(BACKEND_CPUS) $(PNR) -exit eco/replay_fix.tcl > $(REPLAY_DIR)/logs/replay_eco.log 2>&1 \
	  || { tail -20 $(REPLAY_DIR)/logs/replay_eco.log; exit 1; }
	@grep -E '^replay eco (before|after)|^replay eco: added' $(REPLAY_DIR)/logs/replay_eco.log

$(REPLAY_DIR)/final_gds.stamp: $(REPLAY_DIR)/final.def FORCE
	$(call update_stamp,flow/gds.py $(REPLAY_DIR)/final.def $(GDS_LEFS) $(GDS_CELLS))

$(REPLAY_DIR)/final.gds: $(REPLAY_DIR)/final_gds.stamp
	$(GDS_PYTHON) flow/gds.py --def $(REPLAY_DIR)/final.def --out $@ --tech $(KLAYOUT_TECH) \
	  --lef $(GDS_LEFS) --gds $(GDS_CELLS) --allow-empty $(GDS_ALLOW_EMPTY) \
	  > $(REPLAY_DIR)/logs/final_gds.log 2>&1 || { tail -20 $(REPLAY_DIR)/logs/final_gds.log; exit 1; }

.PHONY: replay-fix
replay-fix: $(REPLAY_DIR)/final.def $(REPLAY_DIR)/final.gds
