export DESIGN_NAME = txs_shaper
export DESIGN_NICKNAME = txs_shaper
export PLATFORM = asap7

SHAPER_ABSTRACT_DIR ?= build/txs_shaper/abstract
SHAPER_VERILOG ?= $(filter-out rtl/txs_preeq% rtl/txs_tap_ram.sv,$(wildcard rtl/txs_*.sv))

export VERILOG_FILES = $(SHAPER_VERILOG)
export SDC_FILE = constraints/txs_shaper_func.sdc

# partition as a black box with its abstract views
export ADDITIONAL_LEFS = $(SHAPER_ABSTRACT_DIR)/txs_preeq.lef
export ADDITIONAL_LIBS = $(SHAPER_ABSTRACT_DIR)/txs_preeq_SS.lib
export SYNTH_BLACKBOXES = txs_preeq

# cells and mapping, as for the partition
export CORNER = WC
export ASAP7_USE_VT = RVT LVT SLVT
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 1000

# module names are kept for the placement fences
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
