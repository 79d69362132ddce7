# DESIGN AND PATHS
DESIGN        := hdrp
HDRP_BUILD    ?= build/hdrp
RTL_FILES     ?= $(sort $(wildcard rtl/*.sv))
FLOW_THREADS  := 4
PYTHON        ?= python3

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
FAST_LIBS     := $(call asap7_libs,LVT,FF) $(call asap7_libs,SLVT,FF) $(SRAM_LIB)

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
  TMPDIR=/tmp

# CONTENT STAMPS
# A stage depends on a stamp that holds a hash of its inputs and settings. The stamp is rewritten only when
# the hash changes, so a fresh checkout with new file dates reruns nothing while build/ is kept.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.next
	@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; echo "$@: inputs changed"; fi
endef

.PHONY: synth FORCE
FORCE:

synth: $(HDRP_BUILD)/1_synth.v

$(HDRP_BUILD)/stamps/synth: FORCE
	$(call stamp,$(RTL_FILES) flow/synth.tcl,$(SYNTH_ENV))

$(HDRP_BUILD)/1_synth.v: $(HDRP_BUILD)/stamps/synth
	@mkdir -p $(HDRP_BUILD)/reports $(HDRP_BUILD)/logs
	$(SYNTH_ENV) yosys -q -l $(HDRP_BUILD)/logs/1_synth.log -c flow/synth.tcl
	@cat $(HDRP_BUILD)/reports/synth_cells.txt
