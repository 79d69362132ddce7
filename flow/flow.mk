# DESIGN AND PATHS
DESIGN        := hdrp
HDRP_BUILD    ?= build/hdrp
RTL_FILES     ?= $(sort $(wildcard rtl/*.sv))
FLOW_THREADS  := 4

PLATFORM_DIR  := $(FLOW_HOME)/platforms/asap7
LIB_DIR       := $(PLATFORM_DIR)/lib/NLDM

# LIBRARIES
# The SRAM has a single typical view, so it stands in at every corner.
asap7_libs = $(LIB_DIR)/asap7sc7p5t_AO_$(1)_$(2)_nldm_211120.lib.gz \
             $(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_$(2)_nldm_220122.lib.gz \
             $(LIB_DIR)/asap7sc7p5t_OA_$(1)_$(2)_nldm_211120.lib.gz \
             $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_$(2)_nldm_211120.lib.gz \
             $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)_$(2)_nldm_220123.lib
SRAM_LIB      := $(LIB_DIR)/fakeram_256x128.lib
SLOW_LIBS     := $(call asap7_libs,LVT,SS) $(call asap7_libs,SLVT,SS) $(SRAM_LIB)

TECH_LEF      := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS     := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
SRAM_LEF      := $(PLATFORM_DIR)/lef/fakeram_256x128.lef

# Flip-flops without a scan twin, latches and the platform's weak cells are barred.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*

# SYNTHESIS
CLOCK_PERIOD_PS := 888
SYNTH_ENV = DESIGN=$(DESIGN) \
  RTL_FILES="$(RTL_FILES)" \
  SYNTH_LIBS="$(call asap7_libs,LVT,SS) $(SRAM_LIB)" \
  SYNTH_DFF_LIB="$(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib" \
  DONT_USE_CELLS="$(DONT_USE_CELLS)" \
  CLOCK_PERIOD_PS=$(CLOCK_PERIOD_PS) \
  ABC_DRIVER_CELL=BUFx2_ASAP7_75t_L \
  ABC_LOAD_FF=3.898 \
  TIEHI_CELL_AND_PORT="TIEHIx1_ASAP7_75t_L H" \
  TIELO_CELL_AND_PORT="TIELOx1_ASAP7_75t_L L" \
  MIN_BUF_CELL_AND_PORTS="BUFx2_ASAP7_75t_L A Y" \
  SYNTH_DIR=$(HDRP_BUILD) \
  SYNTH_NETLIST=$(HDRP_BUILD)/1_synth.v \
  SYNTH_REPORT=$(HDRP_BUILD)/reports/synth_cells.txt \
  TMPDIR=/tmp$(if $(ABC_SCRIPT), ABC_SCRIPT=$(ABC_SCRIPT))

# CONTENT STAMPS
# A stage depends on a stamp that holds a hash of its inputs and settings. The stamp is rewritten only when
# the hash changes, so a fresh checkout with new file dates reruns nothing while build/ is kept. A stamp
# lists the previous stage's output as a prerequisite, so that it hashes that output once it is rebuilt.
TOOL_VERSIONS = $(shell yosys -V) $(shell openroad -version)

define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2) $(TOOL_VERSIONS)'; } | sha256sum > $@.next
	@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; echo "$@: inputs changed"; fi
endef

# A stage that fails leaves no output behind, so that the next run does not take it as built.
.DELETE_ON_ERROR:

# The command and the tool's whole output go to the stage log, and its end is shown when it fails.
define logged
	@mkdir -p $(HDRP_BUILD)/logs $(HDRP_BUILD)/reports
	@echo "running $(notdir $(basename $(1))), log in $(1)"
	@echo '$(2)' > $(1)
	@$(2) >> $(1) 2>&1 || { tail -n 40 $(1); echo "failed: see $(1)"; exit 1; }
endef

.PHONY: synth FORCE
FORCE:

synth: $(HDRP_BUILD)/1_synth.v

$(HDRP_BUILD)/stamps/synth: FORCE
	$(call stamp,$(RTL_FILES) flow/synth.tcl $(ABC_SCRIPT),$(SYNTH_ENV))

$(HDRP_BUILD)/1_synth.v: $(HDRP_BUILD)/stamps/synth
	$(call logged,$(HDRP_BUILD)/logs/1_synth.log,$(SYNTH_ENV) yosys -c flow/synth.tcl)
	@cat $(HDRP_BUILD)/reports/synth_cells.txt

# FLOORPLAN
FLOORPLAN_ENV = DESIGN=$(DESIGN) \
  PLATFORM_DIR=$(PLATFORM_DIR) \
  TECH_LEF=$(TECH_LEF) \
  CELL_LEFS="$(CELL_LEFS)" \
  SRAM_LEF=$(SRAM_LEF) \
  SYNTH_NETLIST=$(HDRP_BUILD)/1_synth.v \
  PDN_TCL=flow/pdn.tcl \
  FLOORPLAN_DB=$(HDRP_BUILD)/2_floorplan.odb

.PHONY: floorplan
floorplan: $(HDRP_BUILD)/2_floorplan.odb

$(HDRP_BUILD)/stamps/floorplan: $(HDRP_BUILD)/1_synth.v FORCE
	$(call stamp,$(HDRP_BUILD)/1_synth.v flow/floorplan.py flow/pdn.tcl,$(FLOORPLAN_ENV))

$(HDRP_BUILD)/2_floorplan.odb: $(HDRP_BUILD)/stamps/floorplan
	$(call logged,$(HDRP_BUILD)/logs/2_floorplan.log,$(FLOORPLAN_ENV) openroad -python -exit -threads $(FLOW_THREADS) flow/floorplan.py)
	@grep -E "^(area|core|keep-out|region|pins|utilization|u_)" $(HDRP_BUILD)/logs/2_floorplan.log

# SCAN FLOPS
SCAN_SWAP_ENV = INPUT_DB=$(HDRP_BUILD)/2_floorplan.odb OUTPUT_DB=$(HDRP_BUILD)/2_scan.odb

$(HDRP_BUILD)/stamps/scan_swap: $(HDRP_BUILD)/2_floorplan.odb FORCE
	$(call stamp,$(HDRP_BUILD)/2_floorplan.odb flow/scan_swap.py,$(SCAN_SWAP_ENV))

$(HDRP_BUILD)/2_scan.odb: $(HDRP_BUILD)/stamps/scan_swap
	$(call logged,$(HDRP_BUILD)/logs/2_scan.log,$(SCAN_SWAP_ENV) openroad -python -exit -threads $(FLOW_THREADS) flow/scan_swap.py)
	@grep -E "^swapped" $(HDRP_BUILD)/logs/2_scan.log

# GLOBAL PLACEMENT
PLACE_DENSITY := 0.60
SIGNAL_LAYERS := M2-M7
CLOCK_LAYERS  := M4-M7
# SLVT is held back through placement and left to timing repair after the clock tree.
STA_ENV = PLATFORM_DIR=$(PLATFORM_DIR) \
  SLOW_LIBS="$(SLOW_LIBS)" \
  SDC_FILE=constraints/func.sdc \
  DONT_USE_CELLS="$(DONT_USE_CELLS) *_ASAP7_75t_SL" \
  SIGNAL_LAYERS=$(SIGNAL_LAYERS) \
  CLOCK_LAYERS=$(CLOCK_LAYERS)$(if $(SDC_PERIOD_PS), SDC_PERIOD_PS=$(SDC_PERIOD_PS))
GLOBAL_PLACE_ENV = $(STA_ENV) \
  INPUT_DB=$(HDRP_BUILD)/2_scan.odb \
  OUTPUT_DB=$(HDRP_BUILD)/3_1_global_place.odb \
  PLACE_DENSITY=$(PLACE_DENSITY)

$(HDRP_BUILD)/stamps/global_place: $(HDRP_BUILD)/2_scan.odb FORCE
	$(call stamp,$(HDRP_BUILD)/2_scan.odb flow/load.tcl flow/global_place.tcl constraints/func.sdc,$(GLOBAL_PLACE_ENV))

$(HDRP_BUILD)/3_1_global_place.odb: $(HDRP_BUILD)/stamps/global_place
	$(call logged,$(HDRP_BUILD)/logs/3_1_global_place.log,$(GLOBAL_PLACE_ENV) openroad -exit -no_splash -threads $(FLOW_THREADS) flow/global_place.tcl)
	@grep -E "^(tns|wns)" $(HDRP_BUILD)/logs/3_1_global_place.log

# SCAN CHAINS
SCAN_STITCH_ENV = INPUT_DB=$(HDRP_BUILD)/3_1_global_place.odb OUTPUT_DB=$(HDRP_BUILD)/3_2_scan_chains.odb

$(HDRP_BUILD)/stamps/scan_stitch: $(HDRP_BUILD)/3_1_global_place.odb FORCE
	$(call stamp,$(HDRP_BUILD)/3_1_global_place.odb flow/scan_stitch.py,$(SCAN_STITCH_ENV))

$(HDRP_BUILD)/3_2_scan_chains.odb: $(HDRP_BUILD)/stamps/scan_stitch
	$(call logged,$(HDRP_BUILD)/logs/3_2_scan_chains.log,$(SCAN_STITCH_ENV) openroad -python -exit -threads $(FLOW_THREADS) flow/scan_stitch.py)
	@grep -E "^scan chains" $(HDRP_BUILD)/logs/3_2_scan_chains.log

# PLACEMENT
PLACE_ENV = $(STA_ENV) \
  INPUT_DB=$(HDRP_BUILD)/3_2_scan_chains.odb \
  OUTPUT_DB=$(HDRP_BUILD)/3_place.odb \
  REPORT_DIR=$(HDRP_BUILD)/reports

.PHONY: place
place: $(HDRP_BUILD)/3_place.odb $(HDRP_BUILD)/reports/place.png

$(HDRP_BUILD)/stamps/place: $(HDRP_BUILD)/3_2_scan_chains.odb FORCE
	$(call stamp,$(HDRP_BUILD)/3_2_scan_chains.odb flow/load.tcl flow/place.tcl constraints/func.sdc,$(PLACE_ENV))

$(HDRP_BUILD)/3_place.odb: $(HDRP_BUILD)/stamps/place
	$(call logged,$(HDRP_BUILD)/logs/3_place.log,$(PLACE_ENV) openroad -exit -no_splash -threads $(FLOW_THREADS) flow/place.tcl)
	@grep -E "^(tns|wns|worst slack|Design area)" $(HDRP_BUILD)/logs/3_place.log

# LAYOUT PICTURE
$(HDRP_BUILD)/reports/place.png: $(HDRP_BUILD)/3_place.odb flow/image.tcl
	$(call logged,$(HDRP_BUILD)/logs/3_place_image.log,QT_QPA_PLATFORM=offscreen IMAGE_DB=$< IMAGE_FILE=$@ openroad -exit -no_splash flow/image.tcl)

# CHECKS
# ci-flow runs from RTL through global placement and fails on an unconstrained endpoint, a constraint
# that matches nothing, an illegal macro or an unconnected supply pin.
.PHONY: ci-flow check-floorplan check-floorplan-selftest
ci-flow: $(HDRP_BUILD)/3_1_global_place.odb
	$(call logged,$(HDRP_BUILD)/logs/ci_flow.log,$(STA_ENV) INPUT_DB=$< openroad -exit -no_splash -threads $(FLOW_THREADS) flow/check_flow.tcl)
	@grep -E "^(PASS|FAIL|flow check)" $(HDRP_BUILD)/logs/ci_flow.log

CHECK_FLOORPLAN = openroad -python -exit scripts/check_floorplan.py --routing-layers $(SIGNAL_LAYERS)

# Fences are judged on the legal placement, since global placement leaves cells across their edges.
check-floorplan: check-floorplan-selftest $(HDRP_BUILD)/2_floorplan.odb $(HDRP_BUILD)/3_place.odb
	$(call logged,$(HDRP_BUILD)/logs/check_floorplan.log,$(CHECK_FLOORPLAN) --floorplan $(HDRP_BUILD)/2_floorplan.odb --placed $(HDRP_BUILD)/3_place.odb)
	@grep -E "^(FAIL|NOTE|floorplan check)" $(HDRP_BUILD)/logs/check_floorplan.log

# The check must fail on a copy of the design broken on purpose, once for every kind of fault.
check-floorplan-selftest: $(HDRP_BUILD)/2_floorplan.odb $(HDRP_BUILD)/3_place.odb
	@mkdir -p $(HDRP_BUILD)/broken
	$(call logged,$(HDRP_BUILD)/logs/check_floorplan_break.log,FLOORPLAN_DB=$(HDRP_BUILD)/2_floorplan.odb \
	  PLACED_DB=$(HDRP_BUILD)/3_place.odb BROKEN_FLOORPLAN_DB=$(HDRP_BUILD)/broken/floorplan.odb \
	  BROKEN_PLACED_DB=$(HDRP_BUILD)/broken/placed.odb openroad -python -exit tests/cases/floorplan/break_design.py)
	@if $(CHECK_FLOORPLAN) --floorplan $(HDRP_BUILD)/broken/floorplan.odb --placed $(HDRP_BUILD)/broken/placed.odb \
	    > $(HDRP_BUILD)/logs/check_floorplan_broken.log 2>&1; then \
	  echo "check_floorplan.py passed a broken design"; exit 1; fi
	@while read -r fault; do \
	  grep -q "^FAIL $$fault" $(HDRP_BUILD)/logs/check_floorplan_broken.log \
	    || { echo "check_floorplan.py missed: $$fault"; exit 1; }; \
	done < tests/cases/floorplan/expected_failures.txt
	@echo "check_floorplan.py fails the broken design on all $$(wc -l < tests/cases/floorplan/expected_failures.txt) planted faults"

# WORST PATHS BY CAUSE
# A reading for the run records: the 200 worst setup endpoints at SS on one stage's database, with the
# stage's own parasitic estimate, sorted by unit and interface.
PATHS_STAGE ?= 4_cts
PATHS_PARASITICS ?= placement
.PHONY: worst-paths
worst-paths: $(HDRP_BUILD)/$(PATHS_STAGE).odb
	$(call logged,$(HDRP_BUILD)/logs/worst_paths_$(PATHS_STAGE).log,$(STA_ENV) CORNERS=slow INPUT_DB=$< \
	  PARASITICS=$(PATHS_PARASITICS) PATH_COUNT=200 OUTPUT_FILE=$(HDRP_BUILD)/reports/worst_paths_$(PATHS_STAGE).rpt \
	  openroad -exit -no_splash -threads $(FLOW_THREADS) scripts/worst_paths.tcl)
	@$(PYTHON) scripts/path_causes.py $(HDRP_BUILD)/reports/worst_paths_$(PATHS_STAGE).rpt --expect 200 \
	  | tee $(HDRP_BUILD)/reports/path_causes_$(PATHS_STAGE).txt

# CORNERS
# From the clock tree on, repair and reports see the fast and typical corners too, and SLVT cells are
# allowed where timing needs them.
FAST_LIBS     := $(call asap7_libs,LVT,FF) $(call asap7_libs,SLVT,FF) $(SRAM_LIB)
TYP_LIBS      := $(call asap7_libs,LVT,TT) $(call asap7_libs,SLVT,TT) $(SRAM_LIB)
SLVT_CELLS    := *_ASAP7_75t_SL
# SLVT_STAGES names the repairs before the timing ECO that may use SLVT cells: cts (the tree stage's
# repair) and grt (global route's). A stage left out keeps SLVT on its don't-use list, and its stage
# environment gains SLVT_CELLS=none. The timing ECO's swaps always use SLVT. The default is release 1.1's,
# and leaves its stage settings as they were.
SLVT_STAGES   ?= cts grt
slvt_held = $(if $(filter $(1),$(SLVT_STAGES)),, SLVT_CELLS=none)
ROUTE_THREADS := 8
SETUP_MARGIN  := 5
CTS_HOLD_MARGIN := 16
GRT_HOLD_MARGIN := 16
HOLD_BUFFER   := BUFx2_ASAP7_75t_L
CORNER_ENV = $(STA_ENV) \
  CORNERS="slow fast typ" \
  FAST_LIBS="$(FAST_LIBS)" \
  TYP_LIBS="$(TYP_LIBS)" \
  SLVT_CELLS="$(SLVT_CELLS)" \
  SETUP_MARGIN=$(SETUP_MARGIN) \
  HOLD_BUFFER=$(HOLD_BUFFER) \
  REPORT_DIR=$(HDRP_BUILD)/reports

# CLOCK TREE
# Clock-pin slew targets at the typical corner, against the limit of 60 ps: in route-3 the worst leaf rose
# by 20.3 ps from the placement estimate after the tree to the extracted wires, and by at most 2.2 ps
# from the global-route estimate.
CLOCK_BUFFER := BUFx12_ASAP7_75t_L
LEAF_SPAN := 24
GATE_SKEW := 20
CTS_CLOCK_SLEW_TARGET := 38
GRT_CLOCK_SLEW_TARGET := 55
CTS_ENV = $(CORNER_ENV) \
  CLOCK_BUFFER=$(CLOCK_BUFFER) \
  LEAF_SPAN=$(LEAF_SPAN) \
  GATE_SKEW=$(GATE_SKEW) \
  CTS_CLOCK_SLEW_TARGET=$(CTS_CLOCK_SLEW_TARGET) \
  INPUT_DB=$(HDRP_BUILD)/3_place.odb \
  OUTPUT_DB=$(HDRP_BUILD)/4_1_cts_tree.odb
CTS_REPAIR_ENV = $(CORNER_ENV) \
  HOLD_MARGIN=$(CTS_HOLD_MARGIN) \
  CTS_CLOCK_SLEW_TARGET=$(CTS_CLOCK_SLEW_TARGET) \
  INPUT_DB=$(HDRP_BUILD)/4_1_cts_tree.odb \
  OUTPUT_DB=$(HDRP_BUILD)/4_cts.odb$(call slvt_held,cts)

.PHONY: cts cts-tree
cts-tree: $(HDRP_BUILD)/4_1_cts_tree.odb
cts: $(HDRP_BUILD)/4_cts.odb

$(HDRP_BUILD)/stamps/cts_tree: $(HDRP_BUILD)/3_place.odb FORCE
	$(call stamp,$(HDRP_BUILD)/3_place.odb flow/load.tcl flow/reports.tcl flow/repair.tcl flow/cts.tcl constraints/func.sdc,$(CTS_ENV))

$(HDRP_BUILD)/4_1_cts_tree.odb: $(HDRP_BUILD)/stamps/cts_tree
	$(call logged,$(HDRP_BUILD)/logs/4_1_cts_tree.log,$(CTS_ENV) openroad -exit -no_splash -threads $(FLOW_THREADS) flow/cts.tcl)
	@grep -E "^(cts|fences)|u_ram:" $(HDRP_BUILD)/logs/4_1_cts_tree.log | tee $(HDRP_BUILD)/reports/cts_tree_summary.txt

$(HDRP_BUILD)/stamps/cts: $(HDRP_BUILD)/4_1_cts_tree.odb FORCE
	$(call stamp,$(HDRP_BUILD)/4_1_cts_tree.odb flow/load.tcl flow/reports.tcl flow/repair.tcl flow/cts_repair.tcl constraints/func.sdc,$(CTS_REPAIR_ENV))

$(HDRP_BUILD)/4_cts.odb: $(HDRP_BUILD)/stamps/cts
	$(call logged,$(HDRP_BUILD)/logs/4_cts.log,$(CTS_REPAIR_ENV) openroad -exit -no_splash -threads $(FLOW_THREADS) flow/cts_repair.tcl)
	@grep -E "^(cts|fences|hold at)" $(HDRP_BUILD)/logs/4_cts.log | tee $(HDRP_BUILD)/reports/cts_summary.txt

# HOLD CAUSES
# Classifies the hold endpoints that the tree stage's repair must mend, and the buffers it puts on them.
.PHONY: hold-causes
hold-causes: $(HDRP_BUILD)/4_1_cts_tree.odb scripts/hold_causes.tcl
	$(call logged,$(HDRP_BUILD)/logs/hold_causes.log,$(CTS_REPAIR_ENV) openroad -exit -no_splash -threads $(FLOW_THREADS) scripts/hold_causes.tcl)
	@grep -E "^hold_causes" $(HDRP_BUILD)/logs/hold_causes.log | tee $(HDRP_BUILD)/reports/hold_causes.txt

# HOLD BUFFERS BY STAGE
.PHONY: hold-buffers
hold-buffers: $(HDRP_BUILD)/4_cts.odb $(HDRP_BUILD)/5_1_grt.odb $(HDRP_BUILD)/6_final.odb
	@for db in $^; do \
	  HOLD_DB=$$db openroad -exit -no_splash scripts/hold_buffers.tcl > $(HDRP_BUILD)/logs/hold_buffers.log 2>&1 \
	    || { tail -n 5 $(HDRP_BUILD)/logs/hold_buffers.log; exit 1; }; \
	  grep "^hold buffers" $(HDRP_BUILD)/logs/hold_buffers.log || { echo "no count for $$db"; exit 1; }; \
	done

# CLOCK AND SLEW ON EXTRACTED WIRES
# Readings for the run record, one corner a session: gate and port register skew on the final database,
# and the slew of pins near the limit at global route against extraction, which sets SLEW_MARGIN.
.PHONY: extracted-clock slew-gap
extracted-clock: $(HDRP_BUILD)/6_final.spef
	@for corner in slow fast; do \
	  $(REPORT_ENV) CORNERS=$$corner SDC_FILE=constraints/func.sdc \
	    openroad -exit -no_splash -threads $(FLOW_THREADS) scripts/extracted_clock.tcl \
	    > $(HDRP_BUILD)/logs/extracted_clock_$$corner.log 2>&1 || { tail -n 5 $(HDRP_BUILD)/logs/extracted_clock_$$corner.log; exit 1; }; \
	  grep -E "^final" $(HDRP_BUILD)/logs/extracted_clock_$$corner.log || { echo "no reading for $$corner"; exit 1; }; \
	done

# The first and last flop of each scan chain, with its clock branch and arrival on the final database at SS.
.PHONY: chain-ends
chain-ends: $(HDRP_BUILD)/6_final.spef
	$(call logged,$(HDRP_BUILD)/logs/chain_ends.log,$(REPORT_ENV) CORNERS=slow SDC_FILE=constraints/func.sdc \
	  openroad -exit -no_splash -threads $(FLOW_THREADS) scripts/chain_ends.tcl)
	@grep -E "^chain_ends" $(HDRP_BUILD)/logs/chain_ends.log > $(HDRP_BUILD)/reports/chain_ends.txt \
	  || { echo "chain-ends: no reading"; exit 1; }
	@tail -n 1 $(HDRP_BUILD)/reports/chain_ends.txt

SLEW_NEAR_ENV = $(CORNER_ENV) SDC_FILE=constraints/func.sdc
slew-gap: $(HDRP_BUILD)/5_1_grt.odb $(HDRP_BUILD)/5_route.spef
	$(call logged,$(HDRP_BUILD)/logs/slew_estimate.log,$(SLEW_NEAR_ENV) INPUT_DB=$(HDRP_BUILD)/5_1_grt.odb \
	  SLEW_FLOOR=224 OUTPUT_FILE=$(HDRP_BUILD)/reports/slew_estimate.txt \
	  openroad -exit -no_splash -threads $(FLOW_THREADS) scripts/slew_near_limit.tcl)
	$(call logged,$(HDRP_BUILD)/logs/slew_extracted.log,$(SLEW_NEAR_ENV) INPUT_DB=$(HDRP_BUILD)/5_route.odb \
	  SLEW_SPEF=$(HDRP_BUILD)/5_route.spef SLEW_FLOOR=272 OUTPUT_FILE=$(HDRP_BUILD)/reports/slew_extracted.txt \
	  openroad -exit -no_splash -threads $(FLOW_THREADS) scripts/slew_near_limit.tcl)
	@python3 scripts/slew_gap.py $(HDRP_BUILD)/reports/slew_estimate.txt $(HDRP_BUILD)/reports/slew_extracted.txt

# HIGH-FANOUT NETS
# A reading: signal nets with at least HIGH_FANOUT_FLOOR loads on the final database at SS, with their
# driver, spread, driver slew and the worst slack through them.
HIGH_FANOUT_FLOOR := 24
.PHONY: high-fanout
high-fanout: $(HDRP_BUILD)/6_final.spef
	$(call logged,$(HDRP_BUILD)/logs/high_fanout.log,$(REPORT_ENV) CORNERS=slow SDC_FILE=constraints/func.sdc \
	  FANOUT_FLOOR=$(HIGH_FANOUT_FLOOR) openroad -exit -no_splash -threads $(FLOW_THREADS) scripts/high_fanout.tcl)
	@grep -E "^high_fanout" $(HDRP_BUILD)/logs/high_fanout.log > $(HDRP_BUILD)/reports/high_fanout.txt \
	  || { echo "high-fanout: no reading"; exit 1; }
	@head -n 1 $(HDRP_BUILD)/reports/high_fanout.txt; tail -n 1 $(HDRP_BUILD)/reports/high_fanout.txt

# LAYER RC FITTED TO EXTRACTION
# A reading, not a stage setting: per-layer resistance and capacitance fitted on a routed database against
# its extracted parasitics, written as flow/layer_rc.tcl. A stage reads it only with LAYER_RC_TCL set.
.PHONY: layer-rc-fit
layer-rc-fit:
	openroad -python -exit scripts/layer_rc_fit.py --db $(HDRP_BUILD)/5_route.odb --spef $(HDRP_BUILD)/5_route.spef \
	  --platform-rc $(PLATFORM_DIR)/setRC.tcl --output flow/layer_rc.tcl

# GLOBAL ROUTE
LAYER_ADJUSTMENTS := M2 0.45 M3 0.3 M4 0.25 M5 0.25 M6 0.25 M7 0.25
SLEW_MARGIN := 25
CAP_MARGIN := 15
GRT_ENV = $(CORNER_ENV) \
  HOLD_MARGIN=$(GRT_HOLD_MARGIN) \
  LAYER_ADJUSTMENTS="$(LAYER_ADJUSTMENTS)" \
  GRT_CLOCK_SLEW_TARGET=$(GRT_CLOCK_SLEW_TARGET) \
  SLEW_MARGIN=$(SLEW_MARGIN) \
  CAP_MARGIN=$(CAP_MARGIN) \
  INPUT_DB=$(HDRP_BUILD)/4_cts.odb \
  OUTPUT_DB=$(HDRP_BUILD)/5_1_grt.odb$(call slvt_held,grt)

.PHONY: grt
grt: $(HDRP_BUILD)/5_1_grt.odb

$(HDRP_BUILD)/stamps/grt: $(HDRP_BUILD)/4_cts.odb FORCE
	$(call stamp,$(HDRP_BUILD)/4_cts.odb flow/load.tcl flow/reports.tcl flow/repair.tcl flow/global_route.tcl constraints/func.sdc,$(GRT_ENV))

$(HDRP_BUILD)/5_1_grt.odb: $(HDRP_BUILD)/stamps/grt
	$(call logged,$(HDRP_BUILD)/logs/5_1_grt.log,$(GRT_ENV) openroad -exit -no_splash -threads $(FLOW_THREADS) flow/global_route.tcl)
	@{ grep -A10 "GRT-0096" $(HDRP_BUILD)/logs/5_1_grt.log | head -11; grep -E "^(grt|fences|hold at)" $(HDRP_BUILD)/logs/5_1_grt.log; } \
	  | tee $(HDRP_BUILD)/reports/grt_summary.txt

# DETAILED ROUTE
ROUTE_ENV = $(STA_ENV) \
  INPUT_DB=$(HDRP_BUILD)/5_1_grt.odb \
  OUTPUT_DB=$(HDRP_BUILD)/5_route.odb \
  REPORT_DIR=$(HDRP_BUILD)/reports

.PHONY: route
route: $(HDRP_BUILD)/5_route.odb

$(HDRP_BUILD)/stamps/route: $(HDRP_BUILD)/5_1_grt.odb FORCE
	$(call stamp,$(HDRP_BUILD)/5_1_grt.odb flow/load.tcl flow/detail_route.tcl,$(ROUTE_ENV))

$(HDRP_BUILD)/5_route.odb: $(HDRP_BUILD)/stamps/route
	$(call logged,$(HDRP_BUILD)/logs/5_route.log,$(ROUTE_ENV) openroad -exit -no_splash -threads $(ROUTE_THREADS) flow/detail_route.tcl)
	@grep -E "^detailed route|Number of violations" $(HDRP_BUILD)/logs/5_route.log | tee $(HDRP_BUILD)/reports/route_summary.txt

# TIMING ECO
# The last fixes are made on the routed database, with the extracted parasitics at all three corners.
# SLVT swaps keep every wire. Slew, capacitance or hold repairs that are still needed add or resize
# cells, and only their nets and their neighbours' nets are routed again. Parasitics are extracted in sessions of their own,
# because extraction drops the router's patches from the database it runs on.
ECO_SETUP_MARGIN := 15
ECO_HOLD_MARGIN := 5
ECO_SLEW_MARGIN := 5
EXTRACT_RULES := $(PLATFORM_DIR)/rcx_patterns.rules
ECO_ENV = $(CORNER_ENV) \
  ECO_SPEF=$(HDRP_BUILD)/5_route.spef \
  ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
  ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
  ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) \
  INPUT_DB=$(HDRP_BUILD)/5_route.odb \
  OUTPUT_DB=$(HDRP_BUILD)/5_2_eco.odb
ECO_ROUTE_ENV = $(STA_ENV) \
  ECO_ROUTE=1 \
  INPUT_DB=$(HDRP_BUILD)/5_2_eco.odb \
  OUTPUT_DB=$(HDRP_BUILD)/5_3_eco_route.odb \
  REPORT_DIR=$(HDRP_BUILD)/reports$(if $(ECO_ROUTE_SESSIONS), ECO_ROUTE_SESSIONS=$(ECO_ROUTE_SESSIONS))

.PHONY: eco
eco: $(HDRP_BUILD)/5_3_eco_route.odb

$(HDRP_BUILD)/%.spef: $(HDRP_BUILD)/%.odb flow/extract.tcl
	$(call logged,$(HDRP_BUILD)/logs/$*_extract.log,$(STA_ENV) RCX_RULES=$(EXTRACT_RULES) \
	  INPUT_DB=$< OUTPUT_SPEF=$@ openroad -exit -no_splash -threads $(FLOW_THREADS) flow/extract.tcl)

$(HDRP_BUILD)/stamps/eco: $(HDRP_BUILD)/5_route.spef FORCE
	$(call stamp,$(HDRP_BUILD)/5_route.odb $(HDRP_BUILD)/5_route.spef flow/load.tcl flow/reports.tcl flow/repair.tcl flow/eco_guards.tcl flow/eco.tcl constraints/func.sdc,$(ECO_ENV))

$(HDRP_BUILD)/5_2_eco.odb: $(HDRP_BUILD)/stamps/eco
	$(call logged,$(HDRP_BUILD)/logs/5_2_eco.log,$(ECO_ENV) openroad -exit -no_splash -threads $(FLOW_THREADS) flow/eco.tcl)
	@grep -E "^eco" $(HDRP_BUILD)/logs/5_2_eco.log | tee $(HDRP_BUILD)/reports/eco_summary.txt

# Release 1.1 routes the whole block again after its ECO. The grade routes only the nets that its ECO
# opened, with eco/route.tcl.
ECO_ROUTE_SCRIPT ?= flow/eco_route.tcl
ECO_ROUTE_INPUTS ?= flow/detail_route.tcl flow/eco_route.tcl

$(HDRP_BUILD)/stamps/eco_route: $(HDRP_BUILD)/5_2_eco.odb FORCE
	$(call stamp,$(HDRP_BUILD)/5_2_eco.odb flow/load.tcl $(ECO_ROUTE_INPUTS),$(ECO_ROUTE_ENV))

$(HDRP_BUILD)/5_3_eco_route.odb: $(HDRP_BUILD)/stamps/eco_route
	$(call logged,$(HDRP_BUILD)/logs/5_3_eco_route.log,$(ECO_ROUTE_ENV) openroad -exit -no_splash -threads $(ROUTE_THREADS) $(ECO_ROUTE_SCRIPT))
	@grep -E "^(eco route|detailed route)" $(HDRP_BUILD)/logs/5_3_eco_route.log | tee $(HDRP_BUILD)/reports/eco_route_summary.txt

# FILL AND FINAL DATABASE
FILL_CELLS := FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
# The grade's ECO adds a hold round on the extracted wires and a second route before fill.
FINAL_INPUT ?= 5_3_eco_route
FINAL_ENV = $(STA_ENV) \
  FILL_CELLS="$(FILL_CELLS)" \
  INPUT_DB=$(HDRP_BUILD)/$(FINAL_INPUT).odb \
  OUTPUT_DB=$(HDRP_BUILD)/6_final.odb \
  OUTPUT_DEF=$(HDRP_BUILD)/6_final.def \
  OUTPUT_NETLIST=$(HDRP_BUILD)/6_final.v

$(HDRP_BUILD)/stamps/final: $(HDRP_BUILD)/$(FINAL_INPUT).odb FORCE
	$(call stamp,$(HDRP_BUILD)/$(FINAL_INPUT).odb flow/load.tcl flow/final.tcl,$(FINAL_ENV))

$(HDRP_BUILD)/6_final.odb: $(HDRP_BUILD)/stamps/final
	$(call logged,$(HDRP_BUILD)/logs/6_final.log,$(FINAL_ENV) openroad -exit -no_splash -threads $(FLOW_THREADS) flow/final.tcl)
	@grep -E "^fill|Design area" $(HDRP_BUILD)/logs/6_final.log

$(HDRP_BUILD)/6_final.def $(HDRP_BUILD)/6_final.v: $(HDRP_BUILD)/6_final.odb

# GDS
# The .lyt names its LEF files relative to the DEF's folder, or KLayout drops the vias with only a warning.
# The SRAM has no layout in the platform, so it stays an empty cell, as in the stock flow.
CELL_GDS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
KLAYOUT_TECH := $(HDRP_BUILD)/klayout.lyt

$(KLAYOUT_TECH): $(PLATFORM_DIR)/KLayout/asap7.lyt
	@mkdir -p $(@D)
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEF) --reference-dir $(HDRP_BUILD)

$(HDRP_BUILD)/6_final.gds: $(HDRP_BUILD)/6_final.def $(KLAYOUT_TECH)
	$(call logged,$(HDRP_BUILD)/logs/6_gds.log,env GDS_ALLOW_EMPTY="fakeram_256x128" klayout -zz \
	  -rd design_name=$(DESIGN) -rd in_def=$(HDRP_BUILD)/6_final.def -rd in_files="$(CELL_GDS)" \
	  -rd seal_file= -rd out_file=$@ -rd tech_file=$(KLAYOUT_TECH) -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py)
	@grep -E "ERROR|WARNING|All LEF|orphan" $(HDRP_BUILD)/logs/6_gds.log

# FINAL TIMING
# 6_final.spef comes from the extraction rule of the ECO section. One openroad session for each corner
# and mode.
REPORT_ENV = $(STA_ENV) \
  SLOW_LIBS="$(SLOW_LIBS)" \
  FAST_LIBS="$(FAST_LIBS)" \
  TYP_LIBS="$(TYP_LIBS)" \
  INPUT_DB=$(HDRP_BUILD)/6_final.odb \
  SPEF_FILE=$(HDRP_BUILD)/6_final.spef \
  REPORT_DIR=$(HDRP_BUILD)/reports
FINAL_TIMING := $(foreach mode,func shift,$(foreach corner,slow fast typ,$(HDRP_BUILD)/reports/final_$(mode)_$(corner).txt))

$(HDRP_BUILD)/reports/final_%.txt: $(HDRP_BUILD)/6_final.spef flow/final_report.tcl flow/reports.tcl constraints/func.sdc constraints/shift.sdc
	$(call logged,$(HDRP_BUILD)/logs/6_report_$*.log,$(REPORT_ENV) MODE=$(word 1,$(subst _, ,$*)) \
	  CORNERS=$(word 2,$(subst _, ,$*)) SDC_FILE=constraints/$(word 1,$(subst _, ,$*)).sdc \
	  openroad -exit -no_splash -threads $(FLOW_THREADS) flow/final_report.tcl)
	@grep -E "^final" $(HDRP_BUILD)/logs/6_report_$*.log | tee $@

$(HDRP_BUILD)/reports/final.png: $(HDRP_BUILD)/6_final.odb flow/image.tcl
	$(call logged,$(HDRP_BUILD)/logs/6_final_image.log,QT_QPA_PLATFORM=offscreen IMAGE_DB=$< IMAGE_FILE=$@ openroad -exit -no_splash flow/image.tcl)

.PHONY: final
final: $(HDRP_BUILD)/6_final.odb $(HDRP_BUILD)/6_final.gds $(FINAL_TIMING) $(HDRP_BUILD)/reports/final.png

# ECO GUARDS
# Each guard of the ECO must stop on a routed database with its fault planted, and the ECO's counter must
# see a slew violation planted at the fast corner alone. The cases load the ECO's three corners.
ECO_FAULTS := outline pins place removed wires hold slew_fast
GUARD_DB ?= $(HDRP_BUILD)/5_route.odb

.PHONY: check-eco-guards
check-eco-guards: $(foreach fault,$(ECO_FAULTS),$(HDRP_BUILD)/eco_guards/$(fault).log)
	@echo "check-eco-guards: every guard stopped on its planted fault, and the counter saw the one at the fast corner"

$(HDRP_BUILD)/eco_guards/%.log: $(GUARD_DB) flow/eco_guards.tcl tests/cases/eco/plant_fault.tcl
	@mkdir -p $(@D)
	@$(CORNER_ENV) FAULT=$* INPUT_DB=$< openroad -exit -no_splash -threads 2 tests/cases/eco/plant_fault.tcl > $@.next 2>&1 \
	  || { tail -n 20 $@.next; echo "failed: see $@.next"; exit 1; }
	@grep "^PASS" $@.next && mv $@.next $@
