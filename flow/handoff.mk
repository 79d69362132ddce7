# HAND-OFF VIEWS
# Every view comes from the final files alone, the routed database with its parasitics, netlist and GDS.
# For a copy of them in another folder, set HDRP_BUILD to it and pass make -o for each 6_final file, or
# make rebuilds the stages before them from the stamps. Each timing view is written in a session that
# loads its own corner alone, so that no delay of the other corner enters it. The SDC is read without its
# port drivers, which write_timing_model would otherwise count into every arc.
HANDOFF_DIR   := $(HDRP_BUILD)/handoff
HANDOFF_WORK  := $(HDRP_BUILD)/handoff_work
HANDOFF_ENV    = $(REPORT_ENV) SDC_FILE=constraints/func.sdc
HANDOFF_FINAL := $(HDRP_BUILD)/6_final.odb $(HDRP_BUILD)/6_final.spef
HANDOFF_SDC   := $(foreach mode,func shift,$(foreach corner,slow fast,$(HANDOFF_DIR)/$(DESIGN)_$(mode)_$(corner).sdc))
HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/$(DESIGN),.gds .lef .v _lvs.v .spef _slow.lib _fast.lib) $(HANDOFF_SDC)
HANDOFF_READS := $(addprefix $(HDRP_BUILD)/reports/handoff_,gds.txt lef.txt liberty_slow.txt liberty_fast.txt \
  netlist.txt netlist_lvs.txt spef.txt)
KLAYOUT_LAYERS := $(PLATFORM_DIR)/KLayout/asap7.lyp
PYTHON_EXE ?= python3

# The chip places its process monitor in the keep-out and routes to it on M1 to M3, so the abstract
# leaves those layers, their vias and the implant layers free there.
KEEPOUT_LAYERS := M1 V1 M2 V2 M3 LVTN LVTP SLVTN SLVTP

# TIMING MODELS, ABSTRACT AND LVS NETLIST
$(HANDOFF_WORK)/$(DESIGN)_slow_nominal.lib $(HANDOFF_WORK)/checks_slow.txt $(HANDOFF_DIR)/$(DESIGN)_lvs.v \
    $(HANDOFF_WORK)/$(DESIGN)_bloated.lef $(HANDOFF_WORK)/$(DESIGN)_plain.lef $(HANDOFF_WORK)/keepout.txt &: \
    $(HANDOFF_FINAL) flow/handoff.tcl flow/load.tcl constraints/func.sdc
	@mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)
	$(call logged,$(HDRP_BUILD)/logs/handoff_slow.log,$(HANDOFF_ENV) CORNERS=slow \
	  OUTPUT_LIB=$(HANDOFF_WORK)/$(DESIGN)_slow_nominal.lib OUTPUT_CHECKS=$(HANDOFF_WORK)/checks_slow.txt \
	  OUTPUT_LVS_NETLIST=$(HANDOFF_DIR)/$(DESIGN)_lvs.v OUTPUT_LEF=$(HANDOFF_WORK)/$(DESIGN)_bloated.lef \
	  OUTPUT_PLAIN_LEF=$(HANDOFF_WORK)/$(DESIGN)_plain.lef OUTPUT_KEEPOUT=$(HANDOFF_WORK)/keepout.txt \
	  openroad -exit -no_splash -threads $(FLOW_THREADS) flow/handoff.tcl)
	@grep -E "^handoff" $(HDRP_BUILD)/logs/handoff_slow.log

$(HANDOFF_WORK)/$(DESIGN)_fast_nominal.lib $(HANDOFF_WORK)/checks_fast.txt &: $(HANDOFF_FINAL) flow/handoff.tcl \
    flow/load.tcl constraints/func.sdc
	@mkdir -p $(HANDOFF_WORK)
	$(call logged,$(HDRP_BUILD)/logs/handoff_fast.log,$(HANDOFF_ENV) CORNERS=fast \
	  OUTPUT_LIB=$(HANDOFF_WORK)/$(DESIGN)_fast_nominal.lib OUTPUT_CHECKS=$(HANDOFF_WORK)/checks_fast.txt \
	  openroad -exit -no_splash -threads $(FLOW_THREADS) flow/handoff.tcl)
	@grep -E "^handoff" $(HDRP_BUILD)/logs/handoff_fast.log

$(HANDOFF_DIR)/$(DESIGN)_%.lib: $(HANDOFF_WORK)/$(DESIGN)_%_nominal.lib $(HANDOFF_WORK)/checks_%.txt \
    scripts/handoff_liberty.py
	@mkdir -p $(HANDOFF_DIR)
	$(call logged,$(HDRP_BUILD)/logs/handoff_liberty_$*.log,$(PYTHON) scripts/handoff_liberty.py $< \
	  $(HANDOFF_WORK)/checks_$*.txt --out $@)
	@grep -E "^liberty" $(HDRP_BUILD)/logs/handoff_liberty_$*.log

$(HANDOFF_DIR)/$(DESIGN).lef: $(HANDOFF_WORK)/$(DESIGN)_bloated.lef $(HANDOFF_WORK)/$(DESIGN)_plain.lef \
    $(HANDOFF_WORK)/keepout.txt scripts/handoff_lef.py
	$(call logged,$(HDRP_BUILD)/logs/handoff_lef.log,$(PYTHON) scripts/handoff_lef.py \
	  --bloated $(HANDOFF_WORK)/$(DESIGN)_bloated.lef --plain $(HANDOFF_WORK)/$(DESIGN)_plain.lef \
	  --keepout $(HANDOFF_WORK)/keepout.txt --layers $(KEEPOUT_LAYERS) --out $@)
	@grep -E "^lef" $(HDRP_BUILD)/logs/handoff_lef.log

# SDC BY MODE AND CORNER
# The budgets count from the clock at a reference register, whose arrival differs by corner, so each mode
# has one SDC a corner with that arrival written into its port delays.
$(HANDOFF_DIR)/$(DESIGN)_%.sdc: $(HANDOFF_FINAL) flow/handoff_sdc.tcl flow/load.tcl constraints/func.sdc \
    constraints/shift.sdc
	@mkdir -p $(HANDOFF_DIR)
	$(call logged,$(HDRP_BUILD)/logs/handoff_sdc_$*.log,$(REPORT_ENV) MODE=$(word 1,$(subst _, ,$*)) \
	  CORNERS=$(word 2,$(subst _, ,$*)) SDC_FILE=constraints/$(word 1,$(subst _, ,$*)).sdc OUTPUT_SDC=$@ \
	  openroad -exit -no_splash -threads $(FLOW_THREADS) flow/handoff_sdc.tcl)
	@grep -E "^handoff" $(HDRP_BUILD)/logs/handoff_sdc_$*.log

# GDS, NETLIST AND PARASITICS
# The kit has one set of extraction rules, so one SPEF serves both corners.
$(HANDOFF_DIR)/$(DESIGN).gds: $(HDRP_BUILD)/6_final.gds scripts/handoff_gds.py
	@mkdir -p $(HANDOFF_DIR)
	$(call logged,$(HDRP_BUILD)/logs/handoff_gds.log,$(PYTHON_EXE) scripts/handoff_gds.py $< \
	  --layers $(KLAYOUT_LAYERS) --write $@)
	@grep -E "^gds" $(HDRP_BUILD)/logs/handoff_gds.log

$(HANDOFF_DIR)/$(DESIGN).v: $(HDRP_BUILD)/6_final.v
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@

$(HANDOFF_DIR)/$(DESIGN).spef: $(HDRP_BUILD)/6_final.spef
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@

# READ-BACK
# Each view is read once more, in a session of its own. The SDC is read back by handoff-check.
READ_NETLIST_ENV = PLATFORM_DIR=$(PLATFORM_DIR) TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" SRAM_LEF=$(SRAM_LEF) \
  SLOW_LIBS="$(SLOW_LIBS)"

$(HDRP_BUILD)/reports/handoff_gds.txt: $(HANDOFF_DIR)/$(DESIGN).gds $(HANDOFF_DIR)/$(DESIGN).lef scripts/handoff_gds.py
	$(call logged,$(HDRP_BUILD)/logs/handoff_read_gds.log,$(PYTHON_EXE) scripts/handoff_gds.py $< \
	  --layers $(KLAYOUT_LAYERS) --lef $(HANDOFF_DIR)/$(DESIGN).lef)
	@grep -E "^gds" $(HDRP_BUILD)/logs/handoff_read_gds.log | tee $@

$(HDRP_BUILD)/reports/handoff_lef.txt: $(HANDOFF_DIR)/$(DESIGN).lef $(HANDOFF_WORK)/keepout.txt \
    flow/handoff_read_lef.tcl
	$(call logged,$(HDRP_BUILD)/logs/handoff_read_lef.log,TECH_LEF=$(TECH_LEF) LEF=$< \
	  KEEPOUT=$(HANDOFF_WORK)/keepout.txt openroad -exit -no_splash -threads $(FLOW_THREADS) flow/handoff_read_lef.tcl)
	@grep -E "^lef" $(HDRP_BUILD)/logs/handoff_read_lef.log | tee $@

$(HDRP_BUILD)/reports/handoff_liberty_%.txt: $(HANDOFF_DIR)/$(DESIGN)_%.lib flow/handoff_read_liberty.tcl
	$(call logged,$(HDRP_BUILD)/logs/handoff_read_liberty_$*.log,LIBERTY=$< \
	  sta -no_splash -threads $(FLOW_THREADS) -exit flow/handoff_read_liberty.tcl)
	@grep -E "^liberty" $(HDRP_BUILD)/logs/handoff_read_liberty_$*.log | tee $@

$(HDRP_BUILD)/reports/handoff_netlist.txt: $(HANDOFF_DIR)/$(DESIGN).v flow/handoff_read_netlist.tcl
	$(call logged,$(HDRP_BUILD)/logs/handoff_read_netlist.log,$(READ_NETLIST_ENV) NETLIST=$< \
	  openroad -exit -no_splash -threads $(FLOW_THREADS) flow/handoff_read_netlist.tcl)
	@grep -E "^netlist" $(HDRP_BUILD)/logs/handoff_read_netlist.log | tee $@

$(HDRP_BUILD)/reports/handoff_netlist_lvs.txt: $(HANDOFF_DIR)/$(DESIGN)_lvs.v flow/handoff_read_netlist.tcl
	$(call logged,$(HDRP_BUILD)/logs/handoff_read_netlist_lvs.log,$(READ_NETLIST_ENV) NETLIST=$< LVS=1 \
	  openroad -exit -no_splash -threads $(FLOW_THREADS) flow/handoff_read_netlist.tcl)
	@grep -E "^netlist" $(HDRP_BUILD)/logs/handoff_read_netlist_lvs.log | tee $@

$(HDRP_BUILD)/reports/handoff_spef.txt: $(HANDOFF_DIR)/$(DESIGN).spef $(HANDOFF_DIR)/$(DESIGN).v \
    flow/handoff_read_netlist.tcl
	$(call logged,$(HDRP_BUILD)/logs/handoff_read_spef.log,$(READ_NETLIST_ENV) NETLIST=$(HANDOFF_DIR)/$(DESIGN).v \
	  SPEF=$< openroad -exit -no_splash -threads $(FLOW_THREADS) flow/handoff_read_netlist.tcl)
	@grep -E "^spef" $(HDRP_BUILD)/logs/handoff_read_spef.log | tee $@

.PHONY: handoff handoff-check handoff-check-selftest
handoff: $(HANDOFF_VIEWS) $(HANDOFF_READS)
	@ls -l $(HANDOFF_DIR)

# HAND-OFF CHECK
# The block as the chip sees it, from its LEF and Liberty in a small top, with the hand-off SDC of each
# mode and corner. No view is a prerequisite, so the check reads what is there and builds nothing. A
# missing view, a warning or a missed budget fails it. HANDOFF_CHECK_DIR names another set of views.
HANDOFF_CHECK_DIR  ?= $(HANDOFF_DIR)
HANDOFF_CHECK_LOGS ?= $(HDRP_BUILD)/logs/handoff_check
handoff_check = env TECH_LEF=$(TECH_LEF) VIEWS=$(1) MODE=$(2) CORNER=$(3) \
  openroad -exit -no_splash -threads $(FLOW_THREADS) tests/handoff/check.tcl

handoff-check:
	@mkdir -p $(HANDOFF_CHECK_LOGS)
	@for mode in func shift; do for corner in slow fast; do \
	  log=$(HANDOFF_CHECK_LOGS)/$${mode}_$${corner}.log; \
	  $(call handoff_check,$(HANDOFF_CHECK_DIR),$$mode,$$corner) > $$log 2>&1 \
	    || { grep -E "^(FAIL|Error)" $$log || tail -n 20 $$log; echo "failed: see $$log"; exit 1; }; \
	  grep -E "^(check|PASS)" $$log; \
	done; done

# The check must fail on an abstract with a pin removed, on an SDC that names a port the block does not
# have, and on a set of views without its SDC.
HANDOFF_BROKEN := $(HDRP_BUILD)/handoff_broken

handoff-check-selftest:
	@rm -rf $(HANDOFF_BROKEN) && mkdir -p $(HANDOFF_BROKEN)/pin $(HANDOFF_BROKEN)/port $(HANDOFF_BROKEN)/sdc
	@cp $(HANDOFF_DIR)/$(DESIGN)_*.lib $(HANDOFF_DIR)/$(DESIGN)_*.sdc $(HANDOFF_BROKEN)/pin/
	@sed '/^  PIN pix_in_tdata\[0\]$$/,/^  END pix_in_tdata\[0\]$$/d' $(HANDOFF_DIR)/$(DESIGN).lef \
	  > $(HANDOFF_BROKEN)/pin/$(DESIGN).lef
	@cp $(HANDOFF_DIR)/$(DESIGN).lef $(HANDOFF_DIR)/$(DESIGN)_*.lib $(HANDOFF_DIR)/$(DESIGN)_*.sdc $(HANDOFF_BROKEN)/port/
	@echo 'set_load 4 [get_ports pix_in_tdata[40]]' >> $(HANDOFF_BROKEN)/port/$(DESIGN)_func_slow.sdc
	@cp $(HANDOFF_DIR)/$(DESIGN).lef $(HANDOFF_DIR)/$(DESIGN)_*.lib $(HANDOFF_BROKEN)/sdc/
	@for case in "pin:missing from the LEF" "port:WARNING STA" "sdc:no file"; do \
	  fault=$${case%%:*}; reason=$${case#*:}; log=$(HANDOFF_BROKEN)/$$fault.log; \
	  if $(MAKE) --no-print-directory handoff-check HANDOFF_CHECK_DIR=$(HANDOFF_BROKEN)/$$fault \
	      HANDOFF_CHECK_LOGS=$(HANDOFF_BROKEN)/logs/$$fault > $$log 2>&1; then \
	    echo "handoff-check passed the views broken by $$fault"; exit 1; fi; \
	  grep -q "^FAIL.*$$reason" $$log \
	    || { tail -n 5 $$log; echo "handoff-check failed on $$fault, but not with '$$reason'"; exit 1; }; \
	  echo "handoff-check fails on $$fault: $$(grep -m 1 '^FAIL' $$log)"; \
	done

# MODEL CHANGES AGAINST AN EARLIER RELEASE
# BASELINE_VIEWS names the hand-off folder of the release that the chip was built against, made from that
# release's commit. The comparison's own self-test breaks copies of this build's slow view.
MODELS_SELFTEST := $(HDRP_BUILD)/models_selftest

.PHONY: compare-models check-models-selftest
compare-models: $(HANDOFF_DIR)/$(DESIGN)_slow.lib $(HANDOFF_DIR)/$(DESIGN)_fast.lib
	@test -n "$(BASELINE_VIEWS)" || { echo "compare-models: set BASELINE_VIEWS to the earlier release's hand-off folder"; exit 1; }
	@for corner in slow fast; do \
	  echo "$$corner:"; \
	  python3 scripts/compare_models.py $(BASELINE_VIEWS)/$(DESIGN)_$$corner.lib $(HANDOFF_DIR)/$(DESIGN)_$$corner.lib \
	    | tee $(HDRP_BUILD)/reports/compare_models_$$corner.txt || exit 1; \
	done

check-models-selftest: $(HANDOFF_DIR)/$(DESIGN)_slow.lib
	@rm -rf $(MODELS_SELFTEST) && mkdir -p $(MODELS_SELFTEST)
	python3 tests/cases/models/break_model.py $< $(MODELS_SELFTEST)
	@python3 scripts/compare_models.py $(MODELS_SELFTEST)/good.lib $(MODELS_SELFTEST)/good.lib \
	    > $(MODELS_SELFTEST)/good.log 2>&1 && grep -q 'largest change 0.00 ps$$' $(MODELS_SELFTEST)/good.log \
	  || { tail -n 5 $(MODELS_SELFTEST)/good.log; echo "compare_models.py: the model against itself moved"; exit 1; }
	@python3 scripts/compare_models.py $(MODELS_SELFTEST)/good.lib $(MODELS_SELFTEST)/edited.lib \
	    > $(MODELS_SELFTEST)/edited.log 2>&1 \
	  && grep -qE '^rst_n +clk +setup_rising +rise_constraint .* -3\.00 +-3\.00$$' $(MODELS_SELFTEST)/edited.log \
	  && grep -q 'largest change +4.00 ps at meta_out_tdata\[5\] clk rising_edge cell_rise 92.16$$' \
	    $(MODELS_SELFTEST)/edited.log \
	  || { tail -n 5 $(MODELS_SELFTEST)/edited.log; echo "compare_models.py: the edits are not reported"; exit 1; }
	@tail -n 1 $(MODELS_SELFTEST)/edited.log
	@while read -r old new expected; do \
	  log=$(MODELS_SELFTEST)/$${new%.lib}.log; \
	  if python3 scripts/compare_models.py $(MODELS_SELFTEST)/$$old $(MODELS_SELFTEST)/$$new > $$log 2>&1; then \
	    echo "compare_models.py passed $$new"; exit 1; fi; \
	  grep -qF -- "$$expected" $$log \
	    || { tail -n 5 $$log; echo "compare_models.py failed $$new, but not with '$$expected'"; exit 1; }; \
	  echo "$$new: $$(grep -m 1 '^FAIL' $$log)"; \
	done < tests/cases/models/expected_failures.txt

# The default goal builds every stage through the hand-off views.
all: final handoff
