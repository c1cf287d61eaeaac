# STEPPING B
# The gain drop is a patch on a copy of rtl/, synthesized by the project's own
# flow into its own build folder, and laid into stepping A's final database by
# eco/stepping_b.tcl. Stepping A's sources and build stay as they are.
STEPPING_B_JSON    := design_b.json
STEPPING_B_DIR     := build/$(DESIGN)_b
STEPPING_B_SRC     := $(STEPPING_B_DIR)/src
STEPPING_B_STAMPS  := $(STEPPING_B_DIR)/stamps
STEPPING_B_START   ?= build/$(DESIGN)/final.odb
STEPPING_B_CHAINS  ?= build/$(DESIGN)/reports/5_scan_chains.txt
STEPPING_B_OUT     ?= build/signoff/$(DESIGN)_b

.PHONY: stepping-b-rtl stepping-b-synth stepping-b-eco stepping-b-check-scan stepping-b-scan-sim stepping-b-gds stepping-b-views signoff-b

# PATCHED SOURCES
$(STEPPING_B_STAMPS)/rtl.key: FORCE
	@mkdir -p $(STEPPING_B_STAMPS)
	$(call write_key,eco/stepping_b.patch rtl/*.v,true)

$(STEPPING_B_SRC)/patched: $(STEPPING_B_STAMPS)/rtl.key
	rm -rf $(STEPPING_B_SRC)
	mkdir -p $(STEPPING_B_SRC)
	cp -r rtl $(STEPPING_B_SRC)/
	patch -p1 --quiet --forward -d $(STEPPING_B_SRC) < eco/stepping_b.patch
	@touch $@

stepping-b-rtl: $(STEPPING_B_SRC)/patched

# SYNTHESIS
# The stage's key holds the files that design_b.json names, so it follows
# the patched copy.
stepping-b-synth: stepping-b-rtl
	$(MAKE) --no-print-directory synth DESIGN_JSON=$(STEPPING_B_JSON) BUILD_DIR=$(STEPPING_B_DIR)

# LAYOUT ECO
$(STEPPING_B_STAMPS)/eco.key: FORCE stepping-b-synth $(STEPPING_B_START)
	$(call write_key,eco/stepping_b.tcl $(FLOW_COMMON) $(STEPPING_B_START) $(STEPPING_B_CHAINS) $(STEPPING_B_DIR)/1_synth.v,$(call sections,KIT "POWER GRID" "SCAN CHAINS" PLACEMENT LEGALIZATION ROUTING "TIMING REPAIR" "DETAILED ROUTING"))

$(STEPPING_B_DIR)/final.odb: $(STEPPING_B_STAMPS)/eco.key
	@mkdir -p $(STEPPING_B_DIR)/logs
	@echo "openroad eco/stepping_b.tcl"
	@ECO_START_DB=$(STEPPING_B_START) ECO_CHAINS=$(STEPPING_B_CHAINS) \
		BUILD_DIR=$(STEPPING_B_DIR) KIT_VIEWS=$(STEPPING_B_DIR)/kit \
		$(OPENROAD) eco/stepping_b.tcl > $(STEPPING_B_DIR)/logs/eco.log 2>&1 \
		|| { tail -30 $(STEPPING_B_DIR)/logs/eco.log; exit 1; }
	@grep -E '^(eco|cells)' $(STEPPING_B_DIR)/logs/eco.log

stepping-b-eco: $(STEPPING_B_DIR)/final.odb

# The new flops sit in the core chains, so the chain list that the ECO wrote
# is checked and shifted on its database.
stepping-b-check-scan: $(STEPPING_B_DIR)/final.odb
	CHECK_DB=$< CHECK_CHAINS=$(STEPPING_B_DIR)/reports/5_scan_chains.txt $(OPENROAD) scripts/check_scan.tcl > $(STEPPING_B_DIR)/reports/check_scan.txt 2>&1 \
		|| { grep -v '^ok' $(STEPPING_B_DIR)/reports/check_scan.txt | tail -30; exit 1; }
	@grep -E '^(ok|info chain|SCAN)' $(STEPPING_B_DIR)/reports/check_scan.txt

stepping-b-scan-sim: $(STEPPING_B_DIR)/final.odb
	BUILD_DIR=$(STEPPING_B_DIR) SCAN_SIM_DB=final.odb $(OPENROAD) tests/scan/run.tcl

$(STEPPING_B_DIR)/final.gds: $(STEPPING_B_DIR)/final.odb
	@echo "klayout flow/gds.py (stepping B)"
	@BUILD_DIR=$(STEPPING_B_DIR) KIT_VIEWS=$(STEPPING_B_DIR)/kit klayout -zz -r flow/gds.py > $(STEPPING_B_DIR)/logs/gds.log 2>&1 \
		|| { tail -30 $(STEPPING_B_DIR)/logs/gds.log; exit 1; }

stepping-b-gds: $(STEPPING_B_DIR)/final.gds

# HAND-OFF VIEWS
$(STEPPING_B_STAMPS)/views.key: FORCE $(STEPPING_B_DIR)/final.odb $(STEPPING_B_DIR)/final.gds
	$(call write_key,flow/13_views.tcl $(FLOW_COMMON) constraints/shift.sdc $(STEPPING_B_DIR)/final.odb $(STEPPING_B_DIR)/final.gds,$(call sections,KIT FLOORPLAN))

$(STEPPING_B_DIR)/views/done: $(STEPPING_B_STAMPS)/views.key
	$(call write_views,$(STEPPING_B_DIR))

stepping-b-views: $(STEPPING_B_DIR)/views/done

.PHONY: stepping-b-loop-record
stepping-b-loop-record: $(STEPPING_B_DIR)/views/done
	$(call loop_record,$(STEPPING_B_DIR))

# SIGN-OFF
signoff-b: $(STEPPING_B_DIR)/final.gds
	@status=0; \
	$(SIGNOFF) run signoff/$(DESIGN)_b.toml -D start=$(STEPPING_B_START) --out $(STEPPING_B_OUT) --record || status=1; \
	$(MAKE) --no-print-directory stepping-b-check-scan stepping-b-scan-sim stepping-b-loop-record || status=1; \
	exit $$status
