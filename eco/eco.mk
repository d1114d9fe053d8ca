# ----------------------------------------------------------------------------
# eco.mk : read-return ECO on the routed base
# ----------------------------------------------------------------------------

# Included after the functional ECOs. The pin ECO reads the delivered base's
# routed database and writes its own revision beside it.
ECO_DIR    ?= build/eco
ECO_BUDGET ?= 515
ECO_CONFIG := signoff/csb_port_eco.toml
ECO_ENV     = $(FLOW_ENV) FLOW_RESULTS=$(ECO_DIR) ECO_BASE=$(DELIVERED_BASE)/6_final.odb AXI_DELAY_PS=$(ECO_BUDGET)
ECO_INPUTS  = $(BACKEND_SETTINGS) eco/settings.tcl eco/eco.tcl $(DELIVERED_BASE)/6_final.odb

$(ECO_DIR)/eco.stamp: $(DELIVERED_BASE)/6_final.odb FORCE
	$(call update_stamp,$(ECO_INPUTS))

$(ECO_DIR)/6_final.odb $(ECO_DIR)/final.def $(ECO_DIR)/final.v &: $(ECO_DIR)/eco.stamp
	@mkdir -p $(ECO_DIR)/logs
	$(ECO_ENV) taskset -c $(BACKEND_CPUS) $(PNR) -exit eco/eco.tcl > $(ECO_DIR)/logs/eco.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/logs/eco.log; exit 1; }
	@grep -E '^eco' $(ECO_DIR)/logs/eco.log

$(ECO_DIR)/final.gds: $(ECO_DIR)/final.def flow/gds.py
	$(GDS_PYTHON) flow/gds.py --def $(ECO_DIR)/final.def --out $@ --tech $(KLAYOUT_TECH) \
	  --lef $(GDS_LEFS) --gds $(GDS_CELLS) --allow-empty $(GDS_ALLOW_EMPTY) \
	  > $(ECO_DIR)/logs/final_gds.log 2>&1 || { tail -20 $(ECO_DIR)/logs/final_gds.log; exit 1; }

.PHONY: eco eco-views eco-views-load
eco: $(ECO_DIR)/final.def $(ECO_DIR)/final.gds

eco-views: $(ECO_DIR)/final.def $(ECO_DIR)/final.gds
	$(MAKE) --no-print-directory views VIEW_SOURCE=$(ECO_DIR) VIEW_BUDGET=$(ECO_BUDGET)

eco-views-load:
	$(MAKE) --no-print-directory views-load VIEW_SOURCE=$(ECO_DIR) VIEW_BUDGET=$(ECO_BUDGET) VIEW_RETURN=north
