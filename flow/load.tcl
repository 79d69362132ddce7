# LIBRARIES
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}

# DATABASE
read_db $::env(INPUT_DB)

# CONSTRAINTS
# Any warning while the SDC is read, such as a name that matches nothing, stops the stage.
utl::teeStringBegin
read_sdc $::env(SDC_FILE)
set sdc_messages [utl::teeStringEnd]
if {[regexp {\[WARNING [A-Z]+-[0-9]+\][^\n]*} $sdc_messages warning]} {
  utl::error FLW 1 "$::env(SDC_FILE): $warning"
}

# PARASITICS AND CELLS
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# ROUTING LAYERS
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) 0.25
