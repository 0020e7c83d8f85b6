# top txs_shaper

SHAPER = build/txs_shaper
SHAPER_FLOW = flow/txs_shaper
SHAPER_CONFIG = $(SHAPER_FLOW)/config.mk
SHAPER_OPENROAD = openroad -threads 4 -no_splash -exit
SHAPER_STAMP = flow/stamp.sh
SHAPER_SDC = constraints/txs_shaper_func.sdc constraints/txs_budget.tcl

# partition views
# The views come from the routed partition, with its extracted parasitics and
# its built tree. Before routing, the placed partition serves, and the
# budget's planned latency stands in for its tree. The routed views are the
# partition's hand-off views and live with it.
SHAPER_PARTITION_DB ?= build/txs_preeq/6_final.odb
SHAPER_PARTITION_ROUTED = $(findstring 6_final,$(SHAPER_PARTITION_DB))
SHAPER_PARTITION_SPEF = $(if $(SHAPER_PARTITION_ROUTED),$(basename $(SHAPER_PARTITION_DB)).spef)
SHAPER_PARTITION_SETTINGS = build/txs_preeq/settings.tcl
SHAPER_PARTITION_SDC = constraints/txs_preeq_func.sdc constraints/txs_budget.tcl constraints/txs_budget_second.tcl
SHAPER_PARTITION_LATENCY = $(if $(SHAPER_PARTITION_ROUTED),,$(shell sed -n 's/^set preeq_clock_latency *\([0-9.]*\).*/\1/p' constraints/txs_budget.tcl))
SHAPER_ABSTRACT ?= $(if $(SHAPER_PARTITION_ROUTED),build/txs_preeq/views,$(SHAPER)/abstract)

# the partition flow's cell choices
SHAPER_VT = RVT LVT SLVT
SHAPER_DONT_USE = $(PREEQ_DONT_USE)
SHAPER_SYNTH_DONT_USE = $(PREEQ_SYNTH_DONT_USE)

SHAPER_ENV = SHAPER_BUILD=$(SHAPER) SHAPER_ABSTRACT_DIR=$(SHAPER_ABSTRACT) \
	SHAPER_NETLIST=$(SHAPER)/1_synth.v SHAPER_SDC=$(firstword $(SHAPER_SDC)) \
	SHAPER_VT="$(SHAPER_VT)" SHAPER_DONT_USE="$(SHAPER_DONT_USE)"

.PHONY: shaper shaper-abstract shaper-synth shaper-floorplan shaper-place shaper-congestion shaper-image
shaper: shaper-place shaper-congestion

# abstract, one corner a session
shaper-abstract: $(SHAPER_ABSTRACT)/txs_preeq_SS.lib $(SHAPER_ABSTRACT)/txs_preeq_FF.lib

$(SHAPER_ABSTRACT)/abstract.inputs: $(SHAPER_PARTITION_DB) FORCE
	@$(SHAPER_STAMP) $@ $(SHAPER_PARTITION_DB) $(SHAPER_PARTITION_SPEF) $(SHAPER_PARTITION_SETTINGS) \
		$(SHAPER_PARTITION_SDC) flow/abstract.tcl <(echo latency $(SHAPER_PARTITION_LATENCY))

$(SHAPER_ABSTRACT)/txs_preeq_%.lib: $(SHAPER_ABSTRACT)/abstract.inputs
	@mkdir -p $(SHAPER)/log
	ABSTRACT_ODB=$(SHAPER_PARTITION_DB) ABSTRACT_SETTINGS=$(SHAPER_PARTITION_SETTINGS) \
	ABSTRACT_SDC=$(firstword $(SHAPER_PARTITION_SDC)) ABSTRACT_CELL=txs_preeq ABSTRACT_CORNER=$* \
	ABSTRACT_DIR=$(SHAPER_ABSTRACT) ABSTRACT_CLOCK_LATENCY=$(SHAPER_PARTITION_LATENCY) \
	ABSTRACT_SPEF=$(SHAPER_PARTITION_SPEF) \
	ABSTRACT_LEF=$(if $(filter SS,$*),$(SHAPER_ABSTRACT)/txs_preeq.lef) \
	$(SHAPER_OPENROAD) flow/abstract.tcl 2>&1 | tee $(SHAPER)/log/abstract_$*.log

$(SHAPER_ABSTRACT)/txs_preeq.lef: $(SHAPER_ABSTRACT)/txs_preeq_SS.lib

# synthesis
SHAPER_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(SHAPER_CONFIG) WORK_HOME=$(SHAPER)/orfs FLOW_VARIANT=base \
	SHAPER_ABSTRACT_DIR=$(SHAPER_ABSTRACT) NUM_CORES=4 DONT_USE_CELLS="$(SHAPER_SYNTH_DONT_USE)"
SHAPER_VERILOG = $(filter-out rtl/txs_preeq% rtl/txs_tap_ram.sv,$(wildcard rtl/txs_*.sv))

shaper-synth: $(SHAPER)/1_synth.v

$(SHAPER)/1_synth.inputs: $(SHAPER_ABSTRACT)/txs_preeq.lef $(SHAPER_ABSTRACT)/txs_preeq_SS.lib FORCE
	@$(SHAPER_STAMP) $@ $(SHAPER_VERILOG) $(SHAPER_CONFIG) $(SHAPER_SDC) \
		$(SHAPER_ABSTRACT)/txs_preeq.lef $(SHAPER_ABSTRACT)/txs_preeq_SS.lib <(echo dont_use $(SHAPER_SYNTH_DONT_USE))

$(SHAPER)/1_synth.v: $(SHAPER)/1_synth.inputs
	$(SHAPER_ORFS) clean_synth
	$(SHAPER_ORFS) do-yosys-canonicalize
	$(SHAPER_ORFS) do-yosys
	cp $(SHAPER)/orfs/results/asap7/txs_shaper/base/1_2_yosys.v $@

# own stages
# A stage reads the previous database and writes its own, and is redone when
# the content of its inputs changes.
define shaper_stage
$(SHAPER)/$(1).inputs: $(2) FORCE
	@$$(SHAPER_STAMP) $$@ $(2) $(3) $(SHAPER_FLOW)/views.tcl $(SHAPER_ABSTRACT)/txs_preeq_SS.lib $(SHAPER_SDC) \
		<(echo dont_use $$(SHAPER_DONT_USE))

$(SHAPER)/$(1).odb: $(SHAPER)/$(1).inputs
	@mkdir -p $(SHAPER)/log
	$(SHAPER_ENV) SHAPER_CORNER=SS $(4) $(SHAPER_OPENROAD) $(firstword $(3)) 2>&1 | tee $(SHAPER)/log/$(1).log
endef

# The partition flow's swap script serves the top too. It reads its settings
# and writes the database that it is given.
SHAPER_SWAP = SETTINGS=$(SHAPER_PARTITION_SETTINGS) INPUT_DB=$(SHAPER)/2_2_power.odb OUTPUT_DB=$(SHAPER)/2_3_scan.odb

$(eval $(call shaper_stage,2_1_floorplan,$(SHAPER)/1_synth.v $(SHAPER_ABSTRACT)/txs_preeq.lef,$(SHAPER_FLOW)/floorplan.tcl))
$(eval $(call shaper_stage,2_2_power,$(SHAPER)/2_1_floorplan.odb,$(SHAPER_FLOW)/power.tcl))
$(eval $(call shaper_stage,2_3_scan,$(SHAPER)/2_2_power.odb,flow/txs_preeq/scan_swap.tcl flow/txs_preeq/common.tcl $(SHAPER_PARTITION_SETTINGS),$(SHAPER_SWAP)))
$(eval $(call shaper_stage,3_1_global,$(SHAPER)/2_3_scan.odb,$(SHAPER_FLOW)/global_place.tcl))
$(eval $(call shaper_stage,3_2_repair,$(SHAPER)/3_1_global.odb,$(SHAPER_FLOW)/repair.tcl $(SHAPER_FLOW)/reset_tree.tcl $(SHAPER_FLOW)/buffer.tcl))
$(eval $(call shaper_stage,3_3_place,$(SHAPER)/3_2_repair.odb,$(SHAPER_FLOW)/detail.tcl))

shaper-floorplan: $(SHAPER)/2_3_scan.odb

# placement and its timing, estimates against the placed partition's views
.PRECIOUS: $(SHAPER)/reports/timing_%.inputs
shaper-place: $(SHAPER)/reports/timing_SS.txt $(SHAPER)/reports/timing_FF.txt

$(SHAPER)/reports/timing_%.inputs: $(SHAPER)/3_3_place.odb $(SHAPER_ABSTRACT)/txs_preeq_%.lib FORCE
	@$(SHAPER_STAMP) $@ $< $(SHAPER_FLOW)/timing.tcl $(SHAPER_FLOW)/views.tcl $(SHAPER_ABSTRACT)/txs_preeq_$*.lib $(SHAPER_SDC)

$(SHAPER)/reports/timing_%.txt: $(SHAPER)/reports/timing_%.inputs
	$(SHAPER_ENV) SHAPER_CORNER=$* $(SHAPER_OPENROAD) $(SHAPER_FLOW)/timing.tcl 2>&1 | tee $(SHAPER)/log/timing_$*.log

# global route for overflow
# the heat map that sorts the usage needs the GUI, which runs off screen
shaper-congestion: $(SHAPER)/3_4_route.odb

$(SHAPER)/3_4_route.inputs: $(SHAPER)/3_3_place.odb FORCE
	@$(SHAPER_STAMP) $@ $< $(SHAPER_FLOW)/congestion.tcl

$(SHAPER)/3_4_route.odb: $(SHAPER)/3_4_route.inputs
	$(SHAPER_ENV) QT_QPA_PLATFORM=offscreen openroad -threads 4 -no_splash -gui -exit $(SHAPER_FLOW)/congestion.tcl \
	2>&1 | tee $(SHAPER)/log/3_4_route.log

# picture
shaper-image: $(SHAPER)/3_3_place.odb $(SHAPER)/4_cts.odb
	@mkdir -p doc/images
	IMAGE_DB=$(SHAPER)/3_3_place.odb IMAGE=doc/images/txs_shaper_placed.png QT_QPA_PLATFORM=offscreen \
	openroad -threads 4 -no_splash -gui -exit $(SHAPER_FLOW)/image.tcl
	IMAGE_DB=$(SHAPER)/4_cts.odb IMAGE=doc/images/txs_shaper_tree.png QT_QPA_PLATFORM=offscreen \
	openroad -threads 4 -no_splash -gui -exit $(SHAPER_FLOW)/tree_image.tcl

.PHONY: shaper-image-routed
shaper-image-routed: $(SHAPER)/6_final.odb
	@mkdir -p doc/images
	IMAGE_DB=$< IMAGE=doc/images/txs_shaper_routed.png IMAGE_ROUTED=1 QT_QPA_PLATFORM=offscreen \
	openroad -threads 2 -no_splash -gui -exit $(SHAPER_FLOW)/image.tcl

# clock tree, routing and GDS
# The stock flow's stages take over from the placed database, as for the
# partition.
SHAPER_ORFS_RESULTS = $(SHAPER)/orfs/results/asap7/txs_shaper/base
SHAPER_ROUTE_CONFIG = $(SHAPER_FLOW)/route.mk
SHAPER_ROUTE_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(SHAPER_ROUTE_CONFIG) WORK_HOME=$(SHAPER)/orfs FLOW_VARIANT=base \
	SHAPER_ABSTRACT_DIR=$(SHAPER_ABSTRACT) NUM_CORES=$(THREADS) DONT_USE_CELLS="$(SHAPER_DONT_USE)"
SHAPER_ROUTE_INPUTS = $(SHAPER_ROUTE_CONFIG) $(SHAPER_CONFIG) constraints/txs_shaper_flow.sdc $(SHAPER_SDC) \
	$(SHAPER_ABSTRACT)/txs_preeq_SS.lib $(SHAPER_ABSTRACT)/txs_preeq_FF.lib $(SHAPER_ABSTRACT)/txs_preeq.lef

.PHONY: shaper-cts shaper-grt shaper-route shaper-fill shaper-final shaper-gds
shaper-cts: $(SHAPER)/4_cts.odb
shaper-grt: $(SHAPER)/5_1_grt.odb
shaper-route: $(SHAPER)/5_route.odb
shaper-fill: $(SHAPER)/6_0_fill.odb
shaper-final: $(SHAPER)/6_final.odb
shaper-gds: $(SHAPER)/6_final.gds

$(SHAPER)/4_cts.inputs: $(SHAPER)/3_3_place.odb $(SHAPER_ABSTRACT)/txs_preeq_FF.lib FORCE
	@$(SHAPER_STAMP) $@ $< $(SHAPER_ROUTE_INPUTS) $(SHAPER_FLOW)/cts_setup.tcl $(SHAPER_FLOW)/clock_tree.tcl $(SHAPER_FLOW)/buffer.tcl $(SHAPER_FLOW)/cts_repair.tcl $(SHAPER_FLOW)/clock_split.tcl $(SHAPER_FLOW)/global_route.tcl \
		$(SHAPER_ABSTRACT)/txs_preeq_latency_SS.txt $(SHAPER_ABSTRACT)/txs_preeq_latency_FF.txt

$(SHAPER)/4_cts.odb: $(SHAPER)/4_cts.inputs
	@mkdir -p $(SHAPER_ORFS_RESULTS)
	cp $(SHAPER)/3_3_place.odb $(SHAPER_ORFS_RESULTS)/3_place.odb
	cp constraints/txs_shaper_flow.sdc $(SHAPER_ORFS_RESULTS)/3_place.sdc
	$(SHAPER_ROUTE_ORFS) do-4_1_cts do-4_cts
	cp $(SHAPER_ORFS_RESULTS)/4_cts.odb $@

# Global routing may end with overflow, which the run's log and congestion
# report show before detailed routing starts from it.
$(SHAPER)/5_1_grt.inputs: $(SHAPER)/4_cts.odb FORCE
	@$(SHAPER_STAMP) $@ $< $(SHAPER_ROUTE_INPUTS) $(SHAPER_FLOW)/global_route.tcl $(SHAPER_FLOW)/clock_guides.tcl

$(SHAPER)/5_1_grt.odb: $(SHAPER)/5_1_grt.inputs
	$(SHAPER_ROUTE_ORFS) do-5_1_grt
	cp $(SHAPER_ORFS_RESULTS)/5_1_grt.odb $@

# The detailed router takes the whole machine, and stops after six passes.
# In run shaper_route_7 passes 0 to 6 left 19,400, 4,869, 4,177, 1,702,
# 1,494, 1,419 and 1,365 violations, the later ones about 3 minutes each and
# mostly M6 shorts at the partitions' side edges, which more passes did not
# clear.
SHAPER_ROUTE_THREADS = 12
SHAPER_ROUTE_PASSES = 6

$(SHAPER)/5_route.inputs: $(SHAPER)/5_1_grt.odb FORCE
	@$(SHAPER_STAMP) $@ $< $(SHAPER_ROUTE_INPUTS) <(echo passes $(SHAPER_ROUTE_PASSES))

$(SHAPER)/5_route.odb: $(SHAPER)/5_route.inputs
	$(SHAPER_ROUTE_ORFS) NUM_CORES=$(SHAPER_ROUTE_THREADS) DETAILED_ROUTE_END_ITERATION=$(SHAPER_ROUTE_PASSES) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(SHAPER_ORFS_RESULTS)/5_route.odb $@

# first final report
# Fill and the stock final report on the routed database; its extracted
# parasitics are the repair round's.
SHAPER_ORFS_REPORTS = $(SHAPER)/orfs/reports/asap7/txs_shaper/base
$(SHAPER)/6_0_fill.inputs: $(SHAPER)/5_route.odb FORCE
	@$(SHAPER_STAMP) $@ $< $(SHAPER_ROUTE_INPUTS) $(SHAPER_FLOW)/layer_rc.tcl

$(SHAPER)/6_0_fill.odb: $(SHAPER)/6_0_fill.inputs
	cp $(SHAPER)/5_route.odb $(SHAPER_ORFS_RESULTS)/5_route.odb
	$(SHAPER_ROUTE_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	@mkdir -p $(SHAPER)/log
	cp $(SHAPER)/orfs/logs/asap7/txs_shaper/base/6_report.log $(SHAPER)/log/6_0_report.log
	cp $(SHAPER_ORFS_RESULTS)/6_final.spef $(SHAPER)/6_0_fill.spef
	cp $(SHAPER_ORFS_RESULTS)/6_1_fill.sdc $(SHAPER)/6_0_fill.sdc
	cp $(SHAPER_ORFS_RESULTS)/6_1_fill.odb $@

# repair rounds on the routed database
# Slew, capacitance, setup and hold are repaired against the first final
# report's parasitics, new and resized cells legalized around locked
# neighbours, their nets and the clock's port net routed again, and the
# final report run again. On a copy of run shaper_route_8 the router's
# passes after it left 10,545, 418, 270, 125, 112, 110 and 108 violations.
# In the release run of commit ab7bd84 the first round estimated setup at
# +30.1 ps and sign-off read -159.9 ps on 124 endpoints (u_link/link_valid
# to u_fifo's entries, through nets that the round had buffered, sized and
# routed again) and slew over the limit on 491 pins, since the round sees
# its own new nets only as straight lines. Each later round reads the final
# report of the round before, in which those nets are routed and extracted.
# In run shaper_route_15 the second round took setup from -48.2 to -17.3 ps
# (2 endpoints) and left slew over the limit on 163 pins, and the third
# placed the clock split's buffers; the fourth buffers the long nets that
# are still over the slew limit. Every round but the last also balances the
# clock tree on the extracted parasitics of the round before
# (clock_balance.tcl).
#
# Each round and each closing pass is a stage of its own, with its database,
# SDC, parasitics and reports, so that a stopped run goes on from the last
# one finished. A stage puts the one before into the stock results folder as
# the filled database with its SDC and final SPEF, runs its script there and
# then the final report, which extracts again.
SHAPER_ECO_ROUNDS = 1 2 3 4
SHAPER_ECO_ROUTE = NUM_CORES=$(SHAPER_ROUTE_THREADS) DETAILED_ROUTE_END_ITERATION=$(SHAPER_ROUTE_PASSES)
SHAPER_ECO_LAST = $(lastword $(SHAPER_ECO_ROUNDS))
SHAPER_ECO_SCRIPTS = $(addprefix $(SHAPER_FLOW)/,layer_rc.tcl eco.tcl eco_lib.tcl detour_buffers.tcl budget_hold.tcl \
	buffer.tcl clock_split.tcl clock_balance.tcl) constraints/txs_budget_second.tcl

# $(1) stage, $(2) stage before, $(3) script, $(4) its environment,
# $(5) its report, $(6) scripts it reads, $(7) stock flow settings
define shaper_routed_stage
$(SHAPER)/$(1).inputs: $(SHAPER)/$(2).odb FORCE
	@$$(SHAPER_STAMP) $$@ $(SHAPER)/$(2).odb $(SHAPER)/$(2).sdc $(SHAPER)/$(2).spef $$(SHAPER_ROUTE_INPUTS) $(6) \
		<(echo $(4) $(7))

$(SHAPER)/$(1).odb: $(SHAPER)/$(1).inputs
	@mkdir -p $(SHAPER)/reports $(SHAPER)/log
	cp $(SHAPER)/$(2).odb $$(SHAPER_ORFS_RESULTS)/6_1_fill.odb
	cp $(SHAPER)/$(2).sdc $$(SHAPER_ORFS_RESULTS)/6_1_fill.sdc
	cp $(SHAPER)/$(2).spef $$(SHAPER_ORFS_RESULTS)/6_final.spef
	rm -f $$(SHAPER_ORFS_REPORTS)/$(5) $(SHAPER)/reports/$(1).rpt
	$(4) $$(SHAPER_ROUTE_ORFS) $(7) run RUN_SCRIPT=$(3) RUN_LOG_NAME_STEM=$(1)
	cp $$(SHAPER_ORFS_REPORTS)/$(5) $(SHAPER)/reports/$(1).rpt
	$$(SHAPER_ROUTE_ORFS) do-6_report
	cp $(SHAPER)/orfs/logs/asap7/txs_shaper/base/6_report.log $(SHAPER)/log/$(1)_report.log
	cp $$(SHAPER_ORFS_RESULTS)/6_1_fill.sdc $(SHAPER)/$(1).sdc
	cp $$(SHAPER_ORFS_RESULTS)/6_final.spef $(SHAPER)/$(1).spef
	cp $$(SHAPER_ORFS_RESULTS)/6_final.v $(SHAPER)/$(1).v
	cp $$(SHAPER_ORFS_RESULTS)/6_final.def $(SHAPER)/$(1).def
	cp $$(SHAPER_ORFS_RESULTS)/6_final.odb $(SHAPER)/$(1).tmp.odb
	mv $(SHAPER)/$(1).tmp.odb $$@
endef

$(foreach round,$(SHAPER_ECO_ROUNDS),$(eval $(call shaper_routed_stage,6_round_$(round),$(if $(filter 1,$(round)),6_0_fill,6_round_$(shell expr $(round) - 1)),$(SHAPER_FLOW)/eco.tcl,TXS_ECO_ROUND=$(round) TXS_ECO_LAST=$(SHAPER_ECO_LAST),6_eco.rpt,$(SHAPER_ECO_SCRIPTS),$(SHAPER_ECO_ROUTE))))

.PHONY: shaper-rounds
shaper-rounds: $(SHAPER)/6_round_$(SHAPER_ECO_LAST).odb

# closing round and clock trim
# The closing round (eco_close.tcl) buffers the nets that the rounds left
# over or near the slew limit along their routed paths, and narrows the link
# registers' lead; the clock trim (clock_trim.tcl) then sets the partition
# pins' tails and column heads by threshold voltage alone, on the closing
# round's extracted parasitics, which such a swap keeps.
# In run shaper_route_19 one pass left slew over the limit on 5 pins, on a
# net that it had buffered (close_33/A, 0.365 ns) and on nets that its
# routing had moved (0.321 to 0.326 ns), so a second pass follows.
SHAPER_CLOSE_PASSES = 1 2
SHAPER_CLOSE_SCRIPTS = $(addprefix $(SHAPER_FLOW)/,layer_rc.tcl eco_close.tcl eco_lib.tcl detour_buffers.tcl buffer.tcl \
	clock_balance.tcl)

$(foreach pass,$(SHAPER_CLOSE_PASSES),$(eval $(call shaper_routed_stage,6_close_$(pass),$(if $(filter 1,$(pass)),6_round_$(SHAPER_ECO_LAST),6_close_$(shell expr $(pass) - 1)),$(SHAPER_FLOW)/eco_close.tcl,TXS_CLOSE_PASS=$(pass),6_close.rpt,$(SHAPER_CLOSE_SCRIPTS),$(SHAPER_ECO_ROUTE))))

SHAPER_CLOSED = 6_close_$(lastword $(SHAPER_CLOSE_PASSES))
$(eval $(call shaper_routed_stage,6_trim,$(SHAPER_CLOSED),$(SHAPER_FLOW)/clock_trim.tcl,,6_trim.rpt,\
	$(addprefix $(SHAPER_FLOW)/,layer_rc.tcl clock_trim.tcl clock_balance.tcl)))

$(SHAPER)/6_final.odb: $(SHAPER)/6_trim.odb
	for suffix in v def sdc spef; do cp $(SHAPER)/6_trim.$$suffix $(SHAPER)/6_final.$$suffix; done
	cp $< $@

$(SHAPER)/6_final.gds: $(SHAPER)/6_final.odb build/txs_preeq/6_final.gds
	cp $< $(SHAPER_ORFS_RESULTS)/6_final.odb
	cp $(SHAPER)/6_final.def $(SHAPER_ORFS_RESULTS)/6_final.def
	$(SHAPER_ROUTE_ORFS) do-gds
	cp $(SHAPER_ORFS_RESULTS)/6_final.gds $@

# routing use by part of the floorplan, from the global router's guides
.PHONY: shaper-guide-usage
shaper-guide-usage:
	@mkdir -p $(SHAPER)/reports
	python3 $(SHAPER_FLOW)/guide_usage.py $(SHAPER)/log/2_1_floorplan.log $(SHAPER_ORFS_RESULTS)/route.guide \
		| tee $(SHAPER)/reports/guide_usage.txt

# bump sources for sign-off
# The generated lines must equal those in the sign-off configuration.
.PHONY: shaper-bumps
shaper-bumps: $(SHAPER)/2_2_power.odb
	BUMPS_DB=$< BUMPS_OUT=$(SHAPER)/bumps.toml $(SHAPER_OPENROAD) $(SHAPER_FLOW)/bumps.tcl
	sed -n '/^sources\./,/^\]/p' signoff/txs_shaper.toml | diff - $(SHAPER)/bumps.toml
	@echo "shaper-bumps: the sign-off configuration holds the grid's bump sources"

# hand-off views of the top, one corner a session, with the partitions'
# views of the same corner
.PHONY: shaper-views
SHAPER_VIEWS = $(SHAPER)/views
shaper-views: $(SHAPER_VIEWS)/txs_shaper_SS.lib $(SHAPER_VIEWS)/txs_shaper_TT.lib $(SHAPER_VIEWS)/txs_shaper_FF.lib

$(SHAPER_VIEWS)/txs_shaper_%.lib: $(SHAPER)/6_final.odb $(SHAPER_ABSTRACT)/txs_preeq_%.lib flow/abstract.tcl
	ABSTRACT_ODB=$(SHAPER)/6_final.odb ABSTRACT_SETTINGS=$(SHAPER_PARTITION_SETTINGS) \
	ABSTRACT_EXTRA_LIBS=$(SHAPER_ABSTRACT)/txs_preeq_$*.lib ABSTRACT_SDC=$(firstword $(SHAPER_SDC)) \
	ABSTRACT_CELL=txs_shaper ABSTRACT_CORNER=$* ABSTRACT_DIR=$(SHAPER_VIEWS) ABSTRACT_SPEF=$(SHAPER)/6_final.spef \
	ABSTRACT_LEF=$(if $(filter SS,$*),$(SHAPER_VIEWS)/txs_shaper.lef) \
	$(SHAPER_OPENROAD) flow/abstract.tcl 2>&1 | tee $(SHAPER)/log/views_$*.log
