export DESIGN_NAME = txs_preeq
export DESIGN_NICKNAME = txs_preeq
export PLATFORM = asap7

export VERILOG_FILES = $(sort $(wildcard rtl/txs_preeq*.sv)) rtl/txs_tap_ram.sv rtl/txs_clock_gate.sv
export SDC_FILE = constraints/txs_preeq_func.sdc

# tap macro
export ADDITIONAL_LEFS = $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x28.lef
export ADDITIONAL_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_64x28.lib

# synthesis
export CORNER = WC
export ASAP7_USE_VT = RVT LVT SLVT
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ABC_CLOCK_PERIOD_IN_PS = 1000

# The platform overwrites DONT_USE_CELLS, so the Makefile passes the synthesis
# list on make's command line. Synthesis maps to RVT alone, and timing repair
# may pick LVT and SLVT where a path needs them. Repair may also size the scan
# flops, which the database script puts in after synthesis.
PREEQ_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7_75t_*
PREEQ_SYNTH_DONT_USE = $(PREEQ_DONT_USE) SDF* *_ASAP7_75t_L *_ASAP7_75t_SL

# corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
