DESIGN      := ercolano
CORR_LANES  ?= 2
NUM_THREADS ?= 8
DESIGN_JSON ?= design.json
BUILD_DIR   ?= build/$(DESIGN)
KIT_VIEWS   := $(BUILD_DIR)/kit
STAMPS      := $(BUILD_DIR)/stamps
LOGS        := $(BUILD_DIR)/logs

export BUILD_DIR KIT_VIEWS NUM_THREADS CORR_LANES DESIGN_JSON
export TMPDIR := /tmp

OPENROAD := openroad -no_init -exit
YOSYS    := yosys
SIGNOFF  := signoff

RTL_FILES   := $(shell test -f $(DESIGN_JSON) && tclsh flow/design_files.tcl $(DESIGN_JSON))
SRAM_VIEWS  := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/sky130_sram_*_1rw1r_*.lef \
               $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_*_1rw1r_*_TT_1p8V_25C.lib
FLOW_COMMON := flow/load.tcl constraints/func.sdc constraints/interfaces.sdc \
               /opt/signoff/sdc.tcl $(KIT_VIEWS)/*.lef $(KIT_VIEWS)/*.lib

.PHONY: all synth floorplan pdn scan place_global scan_chains resize place ci-flow check-global check-placed check-scan scan-sim \
        early cts route route-eco finish gds views clean ci signoff FORCE
.DELETE_ON_ERROR:

all: place

# CONTENT KEYS
# Each stage has a key file that holds the hash of its script, its sections
# of the settings, the constraints and its input files. The key is rewritten only when that hash
# changes, and the stage depends on its key alone, so a stage reruns when the
# content of what it reads has changed, never for a newer date. Only the
# files' contents enter the hash, not their paths, so a copy of a build
# folder keeps its keys.
define write_key
	@mkdir -p $(STAMPS)
	@{ for file in $(1); do sha256sum < $$file; done; $(2); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@) changed"; fi
endef

sections = tclsh flow/settings_sections.tcl $(1)

define run_openroad
	@mkdir -p $(LOGS)
	@echo "openroad flow/$(1).tcl"
	@$(OPENROAD) flow/$(1).tcl > $(LOGS)/$(1).log 2>&1 || { tail -30 $(LOGS)/$(1).log; exit 1; }
endef

# KIT VIEWS
$(STAMPS)/kit.key: FORCE
	$(call write_key,flow/kit_views.tcl $(SRAM_VIEWS),true)

$(KIT_VIEWS)/done: $(STAMPS)/kit.key
	@mkdir -p $(LOGS)
	tclsh flow/kit_views.tcl $(KIT_VIEWS) > $(LOGS)/kit_views.log
	@touch $@

# SYNTHESIS
$(STAMPS)/synth.key: FORCE $(KIT_VIEWS)/done
	@test -f $(DESIGN_JSON) || { echo "$(DESIGN_JSON) is missing"; exit 1; }
	$(call write_key,flow/synth.tcl flow/abc.script $(DESIGN_JSON) $(RTL_FILES) $(KIT_VIEWS)/*.lib,$(call sections,KIT SYNTHESIS); echo CORR_LANES=$(CORR_LANES))

$(BUILD_DIR)/1_synth.v: $(STAMPS)/synth.key
	@mkdir -p $(LOGS) $(BUILD_DIR)/reports
	@echo "yosys flow/synth.tcl"
	@$(YOSYS) -c flow/synth.tcl > $(LOGS)/1_synth.log 2>&1 || { tail -30 $(LOGS)/1_synth.log; exit 1; }
	cp $@ $(BUILD_DIR)/synth.v

synth: $(BUILD_DIR)/1_synth.v

# FLOORPLAN, POWER GRID AND SCAN
$(STAMPS)/2_floorplan.key: FORCE $(BUILD_DIR)/1_synth.v
	$(call write_key,flow/2_floorplan.tcl $(FLOW_COMMON) $(BUILD_DIR)/1_synth.v,$(call sections,KIT FLOORPLAN "POWER GRID"))

$(BUILD_DIR)/2_floorplan.odb: $(STAMPS)/2_floorplan.key
	$(call run_openroad,2_floorplan)

$(STAMPS)/3_pdn.key: FORCE $(BUILD_DIR)/2_floorplan.odb
	$(call write_key,flow/3_pdn.tcl $(FLOW_COMMON) $(BUILD_DIR)/2_floorplan.odb,$(call sections,KIT FLOORPLAN "POWER GRID" TAPS))

$(BUILD_DIR)/3_pdn.odb: $(STAMPS)/3_pdn.key
	$(call run_openroad,3_pdn)

$(STAMPS)/4_scan.key: FORCE $(BUILD_DIR)/3_pdn.odb
	$(call write_key,flow/4_scan.tcl $(FLOW_COMMON) $(BUILD_DIR)/3_pdn.odb,$(call sections,KIT))

$(BUILD_DIR)/4_scan.odb: $(STAMPS)/4_scan.key
	$(call run_openroad,4_scan)

floorplan: $(BUILD_DIR)/2_floorplan.odb
pdn: $(BUILD_DIR)/3_pdn.odb
scan: $(BUILD_DIR)/4_scan.odb

# PLACEMENT
$(STAMPS)/5_place_global.key: FORCE $(BUILD_DIR)/4_scan.odb
	$(call write_key,flow/5_place_global.tcl $(FLOW_COMMON) $(BUILD_DIR)/4_scan.odb,$(call sections,KIT FLOORPLAN PLACEMENT ROUTING))

$(BUILD_DIR)/5_place_global.odb: $(STAMPS)/5_place_global.key
	$(call run_openroad,5_place_global)

# SCAN CHAINS
$(STAMPS)/5_scan_chains.key: FORCE $(BUILD_DIR)/5_place_global.odb
	$(call write_key,flow/5_scan_chains.tcl $(FLOW_COMMON) $(BUILD_DIR)/5_place_global.odb,$(call sections,KIT "SCAN CHAINS"))

$(BUILD_DIR)/5_scan_chains.odb: $(STAMPS)/5_scan_chains.key
	$(call run_openroad,5_scan_chains)

$(STAMPS)/6_resize.key: FORCE $(BUILD_DIR)/5_scan_chains.odb
	$(call write_key,flow/6_resize.tcl $(FLOW_COMMON) $(BUILD_DIR)/5_scan_chains.odb,$(call sections,KIT ROUTING "TIMING REPAIR"))

$(BUILD_DIR)/6_resize.odb: $(STAMPS)/6_resize.key
	$(call run_openroad,6_resize)

$(STAMPS)/7_place_detail.key: FORCE $(BUILD_DIR)/6_resize.odb
	$(call write_key,flow/7_place_detail.tcl scripts/timing_report.tcl $(FLOW_COMMON) $(BUILD_DIR)/6_resize.odb,$(call sections,KIT PLACEMENT LEGALIZATION ROUTING "POWER GRID" "TIMING REPAIR"))

$(BUILD_DIR)/7_place_detail.odb: $(STAMPS)/7_place_detail.key
	$(call run_openroad,7_place_detail)

place_global: $(BUILD_DIR)/5_place_global.odb
scan_chains: $(BUILD_DIR)/5_scan_chains.odb
resize: $(BUILD_DIR)/6_resize.odb
place: $(BUILD_DIR)/7_place_detail.odb check-placed

# CHECKS
# The checks run every time they are asked for and leave their report under
# the build folder.
check-global: $(BUILD_DIR)/5_place_global.odb $(BUILD_DIR)/5_scan_chains.odb
	@mkdir -p $(BUILD_DIR)/reports
	CHECK_DB=$< CHECK_STAGE=global $(OPENROAD) scripts/check_floorplan.tcl > $(BUILD_DIR)/reports/check_global.txt 2>&1 \
		|| { grep -v '^ok' $(BUILD_DIR)/reports/check_global.txt | tail -30; exit 1; }
	@grep -E '^(ok|info|skip|FLOORPLAN)' $(BUILD_DIR)/reports/check_global.txt
	CHECK_LOGS="$(LOGS)/2_floorplan.log $(LOGS)/3_pdn.log $(LOGS)/4_scan.log $(LOGS)/5_place_global.log $(LOGS)/5_scan_chains.log" \
		tclsh scripts/check_logs.tcl

check-placed: $(BUILD_DIR)/7_place_detail.odb
	@mkdir -p $(BUILD_DIR)/reports
	CHECK_DB=$< CHECK_STAGE=placed $(OPENROAD) scripts/check_floorplan.tcl > $(BUILD_DIR)/reports/check_placed.txt 2>&1 \
		|| { grep -v '^ok' $(BUILD_DIR)/reports/check_placed.txt | tail -30; exit 1; }
	@grep -E '^(ok|info|skip|FLOORPLAN)' $(BUILD_DIR)/reports/check_placed.txt

check-scan: $(BUILD_DIR)/5_scan_chains.odb
	@mkdir -p $(BUILD_DIR)/reports
	CHECK_DB=$< CHECK_CHAINS=$(BUILD_DIR)/reports/5_scan_chains.txt $(OPENROAD) scripts/check_scan.tcl > $(BUILD_DIR)/reports/check_scan.txt 2>&1 \
		|| { grep -v '^ok' $(BUILD_DIR)/reports/check_scan.txt | tail -30; exit 1; }
	@grep -E '^(ok|info chain|SCAN)' $(BUILD_DIR)/reports/check_scan.txt

# The shift simulation runs once on the stitched design and once with one
# chain broken, which must fail.
scan-sim: $(BUILD_DIR)/5_scan_chains.odb
	$(OPENROAD) tests/scan/run.tcl
	@SCAN_SIM_MODE=break $(OPENROAD) tests/scan/run.tcl > $(BUILD_DIR)/scan_sim/break.txt 2>&1; status=$$?; \
		grep -E '^(chain|SCAN|iverilog)' $(BUILD_DIR)/scan_sim/break.txt; \
		if [ $$status -eq 1 ] && grep -qx 'SCAN SHIFT FAIL' $(BUILD_DIR)/scan_sim/break.txt; then \
			echo "broken chain detected"; else echo "the broken chain was not detected"; exit 1; fi

# CI stops after the chains are stitched on the global placement, so that the
# SDC is judged with every scan port connected.
early: $(BUILD_DIR)/5_scan_chains.odb
	$(SIGNOFF) run signoff/$(DESIGN).toml --early $<

ci-flow: check-global check-scan early

# CLOCK TREE, ROUTING AND FINAL VIEWS
$(STAMPS)/8_cts.key: FORCE $(BUILD_DIR)/7_place_detail.odb
	$(call write_key,flow/8_cts.tcl flow/clock_balance.tcl $(FLOW_COMMON) $(BUILD_DIR)/7_place_detail.odb,$(call sections,KIT PLACEMENT LEGALIZATION ROUTING "CLOCK TREE"))

$(BUILD_DIR)/8_cts.odb: $(STAMPS)/8_cts.key
	$(call run_openroad,8_cts)

$(STAMPS)/9_cts_repair.key: FORCE $(BUILD_DIR)/8_cts.odb
	$(call write_key,flow/9_cts_repair.tcl scripts/timing_report.tcl $(FLOW_COMMON) $(BUILD_DIR)/8_cts.odb,$(call sections,KIT PLACEMENT LEGALIZATION ROUTING "TIMING REPAIR" "REPAIR AFTER THE TREE"))

$(BUILD_DIR)/9_cts_repair.odb: $(STAMPS)/9_cts_repair.key
	$(call run_openroad,9_cts_repair)

$(STAMPS)/10_route_global.key: FORCE $(BUILD_DIR)/9_cts_repair.odb
	$(call write_key,flow/10_route_global.tcl scripts/timing_report.tcl $(FLOW_COMMON) $(BUILD_DIR)/9_cts_repair.odb,$(call sections,KIT PLACEMENT LEGALIZATION ROUTING "CLOCK TREE" "TIMING REPAIR" "REPAIR AFTER THE TREE" "DETAILED ROUTING" "GLOBAL ROUTE"))

$(BUILD_DIR)/10_route_global.odb: $(STAMPS)/10_route_global.key
	$(call run_openroad,10_route_global)

$(STAMPS)/11_route_detail.key: FORCE $(BUILD_DIR)/10_route_global.odb
	$(call write_key,flow/11_route_detail.tcl flow/route_tools.tcl $(FLOW_COMMON) $(BUILD_DIR)/10_route_global.odb,$(call sections,KIT LEGALIZATION ROUTING "DETAILED ROUTING"))

$(BUILD_DIR)/11_route_detail.odb: $(STAMPS)/11_route_detail.key
	$(call run_openroad,11_route_detail)

$(STAMPS)/11_route_antenna.key: FORCE $(BUILD_DIR)/11_route_detail.odb
	$(call write_key,flow/11_route_antenna.tcl flow/route_tools.tcl $(FLOW_COMMON) $(BUILD_DIR)/11_route_detail.odb,$(call sections,KIT LEGALIZATION ROUTING "DETAILED ROUTING" "ANTENNA ROUNDS"))

$(BUILD_DIR)/11_route_antenna.odb: $(STAMPS)/11_route_antenna.key
	$(call run_openroad,11_route_antenna)

# ROUTE ECO
# Each corner is extracted in a session of its own, and the ECO session
# then reads both extractions.
$(STAMPS)/11_route_eco.key: FORCE $(BUILD_DIR)/11_route_antenna.odb
	$(call write_key,flow/11_route_eco.tcl flow/11_route_eco_route.tcl flow/route_tools.tcl scripts/timing_report.tcl $(FLOW_COMMON) $(BUILD_DIR)/11_route_antenna.odb,$(call sections,KIT LEGALIZATION ROUTING "TIMING REPAIR" "DETAILED ROUTING" "ROUTE ECO"))

$(BUILD_DIR)/11_route_eco.odb: $(STAMPS)/11_route_eco.key
	@mkdir -p $(LOGS)
	@for corner in slow fast; do \
		echo "openroad flow/11_route_eco.tcl (extraction, $$corner)"; \
		ECO_EXTRACT=$$corner $(OPENROAD) flow/11_route_eco.tcl > $(LOGS)/11_route_eco_$$corner.log 2>&1 \
			|| { tail -30 $(LOGS)/11_route_eco_$$corner.log; exit 1; }; \
	done
	@echo "openroad flow/11_route_eco.tcl (repairs)"
	@rm -f $(BUILD_DIR)/11_route_eco_changes.tcl
	@ECO_PHASE=repair $(OPENROAD) flow/11_route_eco.tcl > $(LOGS)/11_route_eco_repair.log 2>&1 \
		|| { tail -30 $(LOGS)/11_route_eco_repair.log; exit 1; }
	$(call run_openroad,11_route_eco)

$(STAMPS)/12_finish.key: FORCE $(BUILD_DIR)/11_route_eco.odb
	$(call write_key,flow/12_finish.tcl $(FLOW_COMMON) $(BUILD_DIR)/11_route_eco.odb,$(call sections,KIT "POWER GRID"))

$(BUILD_DIR)/final.odb: $(STAMPS)/12_finish.key
	$(call run_openroad,12_finish)

$(STAMPS)/gds.key: FORCE $(BUILD_DIR)/final.odb
	$(call write_key,flow/gds.py $(KIT_VIEWS)/*.lef $(BUILD_DIR)/final.def,true)

$(BUILD_DIR)/final.gds: $(STAMPS)/gds.key
	@mkdir -p $(LOGS)
	@echo "klayout flow/gds.py"
	@klayout -zz -r flow/gds.py > $(LOGS)/gds.log 2>&1 || { tail -30 $(LOGS)/gds.log; exit 1; }

# HAND-OFF VIEWS
# Each corner's SPEF, Liberty and clock latencies are written in a session
# that holds that corner alone, the LEF and the netlist along with the
# typical one, and then each mode's SDC from the slow and fast SPEF. The
# stepping's GDS is copied in beside them. Stepping B's views use the same
# recipe (stepping-b-views).
VIEW_CORNERS := slow typical fast
VIEW_MODES   := func shift

define write_views
	@mkdir -p $(1)/views $(1)/logs
	@for view in $(addprefix VIEW_CORNER=,$(VIEW_CORNERS)) $(addprefix VIEW_MODE=,$(VIEW_MODES)); do \
		echo "openroad flow/13_views.tcl ($$view, $(1))"; \
		env BUILD_DIR=$(1) KIT_VIEWS=$(1)/kit $$view $(OPENROAD) flow/13_views.tcl > $(1)/logs/13_views_$${view#*=}.log 2>&1 \
			|| { tail -30 $(1)/logs/13_views_$${view#*=}.log; exit 1; }; \
	done
	cp $(1)/final.gds $(1)/views/$(DESIGN).gds
	@ls $(1)/views
	@touch $(1)/views/done
endef

$(STAMPS)/views.key: FORCE $(BUILD_DIR)/final.odb $(BUILD_DIR)/final.gds
	$(call write_key,flow/13_views.tcl $(FLOW_COMMON) constraints/shift.sdc $(BUILD_DIR)/final.odb $(BUILD_DIR)/final.gds,$(call sections,KIT FLOORPLAN))

$(BUILD_DIR)/views/done: $(STAMPS)/views.key
	$(call write_views,$(BUILD_DIR))

cts: $(BUILD_DIR)/9_cts_repair.odb
route: $(BUILD_DIR)/11_route_detail.odb
route-eco: $(BUILD_DIR)/11_route_eco.odb
finish: $(BUILD_DIR)/final.odb
gds: $(BUILD_DIR)/final.gds
views: $(BUILD_DIR)/views/done

# The clock check on the stored global route, at the slow and the fast corner.
.PHONY: check-clock
check-clock: $(BUILD_DIR)/10_route_global.odb
	@status=0; \
	for corner in slow fast; do \
		CHECK_DB=$< CHECK_CORNER=$$corner CHECK_SPEF=global \
			$(OPENROAD) scripts/check_clock.tcl > $(BUILD_DIR)/reports/check_clock_global_$$corner.txt 2>&1 || status=1; \
		grep -E '^(  |FAIL|CLOCK|clk|pclk)' $(BUILD_DIR)/reports/check_clock_global_$$corner.txt; \
	done; \
	exit $$status

# GLOBAL-ROUTER CELLS AT A MACRO EDGE
# One SRAM in an empty block per offset of its top edge above the router's
# cell grid, with the capacity of the cells at that edge (run g1).
OFFSETS ?= 0.0 0.3 0.62 0.8 1.06
.PHONY: gcell-edge-probe
gcell-edge-probe: $(KIT_VIEWS)/done
	@mkdir -p $(BUILD_DIR)/probe
	@for offset in $(OFFSETS); do \
		OFFSET=$$offset PROBE_DIR=$(BUILD_DIR)/probe/$$offset $(OPENROAD) scripts/gcell_edge_probe.tcl \
			> $(BUILD_DIR)/probe/gcell_edge_$$offset.log 2>&1 || { tail -5 $(BUILD_DIR)/probe/gcell_edge_$$offset.log; exit 1; }; \
		sed -n '/^offset /,$$p' $(BUILD_DIR)/probe/gcell_edge_$$offset.log; \
	done

# LOOP TIMING RECORD
# The phase loops' worst paths, the gain paths into them and the loops'
# clock branches, at ss and ff on the extracted views of a stepping.
define loop_record
	@status=0; \
	for corner in slow fast; do \
		RECORD_DB=$(1)/final.odb RECORD_CORNER=$$corner RECORD_SPEF=$(1)/views/$(DESIGN)_$$corner.spef \
			RECORD_OUT=$(1)/reports/loop_record_$$corner.txt $(OPENROAD) scripts/loop_record.tcl > $(1)/logs/loop_record_$$corner.log 2>&1 \
			|| { tail -5 $(1)/logs/loop_record_$$corner.log; status=1; }; \
	done; \
	exit $$status
endef

.PHONY: loop-record
loop-record: $(BUILD_DIR)/views/done
	$(call loop_record,$(BUILD_DIR))

clean:
	rm -rf $(BUILD_DIR)

# CONTINUOUS INTEGRATION
ci:
	NUM_THREADS=$(NUM_THREADS) bash scripts/ci.sh

# SIGN-OFF
# The whole sign-off run and the clock check at each corner on the
# extracted views, then stepping B's ECO and its sign-off. Every step runs,
# and the target fails if any of them did.
SIGNOFF_OUT ?= build/signoff/$(DESIGN)

signoff: $(BUILD_DIR)/final.gds $(BUILD_DIR)/views/done
	@status=0; \
	$(SIGNOFF) run signoff/$(DESIGN).toml -D build=$(BUILD_DIR) --out $(SIGNOFF_OUT) --record || status=1; \
	for corner in $(VIEW_CORNERS); do \
		CHECK_DB=$(BUILD_DIR)/final.odb CHECK_CORNER=$$corner CHECK_SPEF=$(BUILD_DIR)/views/$(DESIGN)_$$corner.spef \
			$(OPENROAD) scripts/check_clock.tcl > $(BUILD_DIR)/reports/check_clock_$$corner.txt 2>&1 || status=1; \
		grep -E '^(  |FAIL|CLOCK|clk|pclk)' $(BUILD_DIR)/reports/check_clock_$$corner.txt; \
	done; \
	$(MAKE) --no-print-directory check-placed check-scan scan-sim loop-record || status=1; \
	CHECK_LOGS="$(LOGS)/8_cts.log $(LOGS)/9_cts_repair.log $(LOGS)/10_route_global.log $(LOGS)/11_route_detail.log $(LOGS)/11_route_antenna.log $(LOGS)/11_route_eco_repair.log $(LOGS)/11_route_eco.log $(LOGS)/12_finish.log" \
		tclsh scripts/check_logs.tcl || status=1; \
	bash tests/xcheck/run.sh || status=1; \
	$(MAKE) --no-print-directory signoff-b || status=1; \
	exit $$status

# STEPPING B
include eco/stepping_b.mk
