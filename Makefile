FLOW_HOME ?= /opt/orfs/flow
THREADS = 8
OPENROAD = openroad -threads $(THREADS) -no_splash -exit
STAMP = flow/stamp.sh
SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -c

.PHONY: FORCE
FORCE:

# partition txs_preeq

PREEQ = build/txs_preeq
PREEQ_FLOW = flow/txs_preeq
PREEQ_CONFIG = $(PREEQ_FLOW)/config.mk
include $(PREEQ_CONFIG)

PREEQ_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PREEQ_CONFIG) WORK_HOME=$(PREEQ) FLOW_VARIANT=base \
	NUM_CORES=$(THREADS) DONT_USE_CELLS="$(PREEQ_SYNTH_DONT_USE)"
PREEQ_ORFS_RESULTS = $(PREEQ)/results/asap7/txs_preeq/base
PREEQ_SDC = constraints/txs_preeq_func.sdc constraints/txs_budget.tcl constraints/txs_budget_second.tcl
PREEQ_COMMON = $(PREEQ_FLOW)/common.tcl $(PREEQ_FLOW)/layout.tcl $(PREEQ)/settings.tcl $(PREEQ_SDC)

# An own stage reads the previous database and writes its own. It is redone
# when the content of its inputs changes.
define preeq_stage
$(PREEQ)/$(1).inputs: $(PREEQ)/$(2).odb FORCE
	@$$(STAMP) $$@ $(PREEQ)/$(2).odb $(PREEQ_FLOW)/$(3).tcl $(PREEQ_COMMON)

$(PREEQ)/$(1).odb: $(PREEQ)/$(1).inputs
	@mkdir -p $(PREEQ)/log $(PREEQ)/report
	SETTINGS=$(PREEQ)/settings.tcl SDC=$(firstword $(PREEQ_SDC)) INPUT_DB=$(PREEQ)/$(2).odb \
	OUTPUT_DB=$(PREEQ)/$(1).tmp.odb \
	$(OPENROAD) $(PREEQ_FLOW)/$(3).tcl 2>&1 | tee $(PREEQ)/log/$(1).log
	mv $(PREEQ)/$(1).tmp.odb $$@
endef

.PHONY: preeq preeq-synth
preeq: preeq-place

# synthesis
preeq-synth: $(PREEQ)/1_synth.odb

$(PREEQ)/1_synth.inputs: FORCE
	@$(STAMP) $@ $(VERILOG_FILES) $(PREEQ_CONFIG) $(PREEQ_SDC) $(ADDITIONAL_LEFS) $(ADDITIONAL_LIBS)

$(PREEQ)/1_synth.odb: $(PREEQ)/1_synth.inputs
	$(PREEQ_ORFS) clean_synth
	$(PREEQ_ORFS) synth
	$(PREEQ_ORFS) vars
	cp $(PREEQ_ORFS_RESULTS)/1_2_yosys.v $(PREEQ)/1_synth.v
	cp $(PREEQ)/objects/asap7/txs_preeq/base/vars.tcl $(PREEQ)/settings.tcl
	cp $(PREEQ_ORFS_RESULTS)/1_synth.odb $@

# floorplan
.PHONY: preeq-floorplan
preeq-floorplan: $(PREEQ)/2_4_scan.odb

$(eval $(call preeq_stage,2_1_floorplan,1_synth,floorplan))
$(eval $(call preeq_stage,2_2_taps,2_1_floorplan,tapcell))
$(eval $(call preeq_stage,2_3_grid,2_2_taps,power_grid))
$(eval $(call preeq_stage,2_4_scan,2_3_grid,scan_swap))

# placement
.PHONY: preeq-global preeq-place
preeq-global: $(PREEQ)/3_2_scan_chains.odb
preeq-place: $(PREEQ)/report/3_timing.rpt

$(eval $(call preeq_stage,3_1_global_place,2_4_scan,global_place))
$(eval $(call preeq_stage,3_2_scan_chains,3_1_global_place,scan_chains))
$(eval $(call preeq_stage,3_3_repair,3_2_scan_chains,repair))
$(eval $(call preeq_stage,3_4_detail_place,3_3_repair,detail_place))

$(PREEQ)/report/3_timing.inputs: $(PREEQ)/3_4_detail_place.odb FORCE
	@$(STAMP) $@ $< $(PREEQ_FLOW)/timing_report.tcl $(PREEQ_COMMON)

$(PREEQ)/report/3_timing.rpt: $(PREEQ)/report/3_timing.inputs
	SETTINGS=$(PREEQ)/settings.tcl SDC=$(firstword $(PREEQ_SDC)) INPUT_DB=$(PREEQ)/3_4_detail_place.odb REPORT=$@.tmp \
	$(OPENROAD) $(PREEQ_FLOW)/timing_report.tcl 2>&1 | tee $(PREEQ)/log/3_timing.log
	mv $@.tmp $@

# clock tree, routing and GDS
# The stock flow's stages take over from the own stages' placed database.
# Each stage copies its input into the stock results folder and its output
# back, so that make sees one database per stage.
PREEQ_ROUTE_CONFIG = $(PREEQ_FLOW)/route.mk
PREEQ_ROUTE_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PREEQ_ROUTE_CONFIG) WORK_HOME=$(PREEQ) FLOW_VARIANT=base \
	NUM_CORES=$(THREADS) DONT_USE_CELLS="$(PREEQ_DONT_USE)"
PREEQ_ROUTE_INPUTS = $(PREEQ_ROUTE_CONFIG) $(PREEQ_CONFIG) constraints/txs_preeq_flow.sdc $(PREEQ_SDC)

.PHONY: preeq-cts preeq-route preeq-final preeq-gds preeq-views
preeq-cts: $(PREEQ)/4_cts.odb
preeq-route: $(PREEQ)/5_route.odb
preeq-final: $(PREEQ)/6_final.odb
preeq-gds: $(PREEQ)/6_final.gds

$(PREEQ)/4_cts.inputs: $(PREEQ)/3_4_detail_place.odb FORCE
	@$(STAMP) $@ $< $(PREEQ_ROUTE_INPUTS) $(PREEQ_FLOW)/cts_setup.tcl $(PREEQ_FLOW)/cts_repair.tcl

$(PREEQ)/4_cts.odb: $(PREEQ)/4_cts.inputs
	@mkdir -p $(PREEQ_ORFS_RESULTS)
	cp $(PREEQ)/3_4_detail_place.odb $(PREEQ_ORFS_RESULTS)/3_place.odb
	cp constraints/txs_preeq_flow.sdc $(PREEQ_ORFS_RESULTS)/3_place.sdc
	$(PREEQ_ROUTE_ORFS) do-4_1_cts do-4_cts
	cp $(PREEQ_ORFS_RESULTS)/4_cts.odb $@

$(PREEQ)/5_route.inputs: $(PREEQ)/4_cts.odb FORCE
	@$(STAMP) $@ $< $(PREEQ_ROUTE_INPUTS) $(PREEQ_FLOW)/edge_band.tcl

$(PREEQ)/5_route.odb: $(PREEQ)/5_route.inputs
	$(PREEQ_ROUTE_ORFS) do-5_1_grt do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(PREEQ_ORFS_RESULTS)/5_route.odb $@

$(PREEQ)/6_final.inputs: $(PREEQ)/5_route.odb FORCE
	@$(STAMP) $@ $< $(PREEQ_ROUTE_INPUTS)

$(PREEQ)/6_final.odb: $(PREEQ)/6_final.inputs
	$(PREEQ_ROUTE_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	cp $(PREEQ_ORFS_RESULTS)/6_final.v $(PREEQ)/6_final.v
	cp $(PREEQ_ORFS_RESULTS)/6_final.sdc $(PREEQ)/6_final.sdc
	cp $(PREEQ_ORFS_RESULTS)/6_final.spef $(PREEQ)/6_final.spef
	cp $(PREEQ_ORFS_RESULTS)/6_final.odb $@

# hand-off views, one corner a session (the rule is the top's)
.PHONY: preeq-views
preeq-views: $(PREEQ)/views/txs_preeq_SS.lib $(PREEQ)/views/txs_preeq_TT.lib $(PREEQ)/views/txs_preeq_FF.lib \
	$(PREEQ)/views/txs_preeq.lef

$(PREEQ)/6_final.gds: $(PREEQ)/6_final.odb
	$(PREEQ_ROUTE_ORFS) do-gds
	cp $(PREEQ_ORFS_RESULTS)/6_final.gds $@

# floorplan and scan targets
# CI checks the database after global placement and chain stitching, which
# no later stage changes in these respects.
.PHONY: preeq-check preeq-check-bad
PREEQ_CHECK_DB ?= $(PREEQ)/3_4_detail_place.odb
PREEQ_CHECK = CHECK_START_DB=$(PREEQ)/2_4_scan.odb CHECK_SETTINGS=$(PREEQ_FLOW)/layout.tcl \
	$(OPENROAD) scripts/check_floorplan.tcl

preeq-check: $(PREEQ_CHECK_DB)
	CHECK_DB=$< $(PREEQ_CHECK)

# The bad case must fail on exactly the three faults it puts in.
preeq-check-bad: $(PREEQ_CHECK_DB)
	@mkdir -p $(PREEQ)/test
	CHECK_GOOD_DB=$< CHECK_BAD_DB=$(PREEQ)/test/bad.odb $(OPENROAD) tests/cases/check_floorplan_bad.tcl
	! CHECK_DB=$(PREEQ)/test/bad.odb $(PREEQ_CHECK) >$(PREEQ)/test/check_floorplan_bad.log 2>&1
	grep -A1 '^FAIL' $(PREEQ)/test/check_floorplan_bad.log
	grep -q '^FAIL macro halos' $(PREEQ)/test/check_floorplan_bad.log
	grep -q '^FAIL macro orientation' $(PREEQ)/test/check_floorplan_bad.log
	grep -q '^FAIL pins on the east edge' $(PREEQ)/test/check_floorplan_bad.log
	grep -q 'check_floorplan: 3 passed, 3 failed' $(PREEQ)/test/check_floorplan_bad.log
	@echo "check_floorplan: the bad case failed on its three faults"

# picture
.PHONY: preeq-image
preeq-image: $(PREEQ)/3_4_detail_place.odb
	QT_QPA_PLATFORM=offscreen SETTINGS=$(PREEQ)/settings.tcl INPUT_DB=$< IMAGE=doc/images/txs_preeq_placed.png \
	$(OPENROAD) $(PREEQ_FLOW)/image.tcl

# top txs_shaper

include flow/txs_shaper.mk

# own checks of the plan's targets

include flow/checks_layout.mk
include flow/checks_timing.mk
include flow/checks_sim.mk

# sign-off checks of the function
# Each run gets its own folder, since a run empties it first.
SIGNOFF_FUNCTION = lock,design,bench,coverage,mutants

.PHONY: bench bench-preeq function-txs_shaper function-txs_preeq
bench:
	signoff run signoff/txs_shaper.toml --only lock,design,bench --out build/signoff/bench_txs_shaper

bench-preeq:
	signoff run signoff/txs_preeq.toml --only lock,design,bench --out build/signoff/bench_txs_preeq

function-txs_shaper function-txs_preeq:
	signoff run signoff/$(@:function-%=%).toml --only $(SIGNOFF_FUNCTION) -j 3 --out build/signoff/$@

# early sign-off of constraints and taps
# The top's netlist needs only the partition's abstract in CI, so its view
# comes from the partition after global placement there, in a folder of its
# own.
.PHONY: early-txs_preeq early-txs_shaper
early-txs_preeq: $(PREEQ)/3_2_scan_chains.odb
	signoff run signoff/txs_preeq.toml --early $< -j 2 --out build/signoff/early_txs_preeq

SHAPER_EARLY = build/txs_shaper_early
SHAPER_EARLY_PARTITION_DB ?= $(PREEQ)/3_2_scan_chains.odb

early-txs_shaper:
	$(MAKE) shaper-synth SHAPER=$(SHAPER_EARLY) SHAPER_PARTITION_DB=$(SHAPER_EARLY_PARTITION_DB)
	signoff run signoff/txs_shaper.toml --early $(SHAPER_EARLY)/1_synth.v -j 2 --out build/signoff/early_txs_shaper

# hand-off views
# GDS, abstract LEF, Liberty by corner, netlist, SPEF and SDC of each level
HANDOFF = build/handoff
.PHONY: handoff handoff-txs_preeq handoff-txs_shaper
handoff: handoff-txs_preeq handoff-txs_shaper

handoff-txs_preeq: preeq-gds preeq-views
	mkdir -p $(HANDOFF)/txs_preeq
	cp $(addprefix $(PREEQ)/6_final.,gds v spef sdc) $(HANDOFF)/txs_preeq/
	cp $(addprefix $(PREEQ)/views/txs_preeq,.lef _SS.lib _TT.lib _FF.lib _latency_SS.txt _latency_TT.txt \
		_latency_FF.txt) $(HANDOFF)/txs_preeq/
	cp constraints/txs_preeq_func.sdc constraints/txs_preeq_shift.sdc constraints/txs_budget.tcl \
		constraints/txs_budget_second.tcl $(HANDOFF)/txs_preeq/
	ls -l $(HANDOFF)/txs_preeq

handoff-txs_shaper: shaper-gds shaper-views
	mkdir -p $(HANDOFF)/txs_shaper
	cp $(addprefix $(SHAPER)/6_final.,gds v spef sdc) $(HANDOFF)/txs_shaper/
	cp $(addprefix $(SHAPER)/views/txs_shaper,.lef _SS.lib _TT.lib _FF.lib) $(HANDOFF)/txs_shaper/
	cp constraints/txs_shaper_func.sdc constraints/txs_shaper_shift.sdc constraints/txs_budget.tcl $(HANDOFF)/txs_shaper/
	ls -l $(HANDOFF)/txs_shaper

# full sign-off
# Both levels from a clean checkout to GDS, the sign-off command on each and
# the project's own checks; build/signoff/summary.rst gathers the results.
.PHONY: signoff
signoff:
	scripts/signoff/run_all.sh

# release bars, on the build of a full sign-off run, each level in a folder
# of its own
.PHONY: release release-txs_preeq release-txs_shaper
release: release-txs_preeq release-txs_shaper

release-txs_preeq:
	signoff run signoff/txs_preeq.toml --release -j 3 --out build/signoff/release_txs_preeq

release-txs_shaper:
	signoff run signoff/txs_shaper.toml --release -j 11 --out build/signoff/release_txs_shaper

# continuous integration
.PHONY: ci ci-layout
ci:
	$(MAKE) -j 3 --output-sync=target function-txs_shaper function-txs_preeq ci-layout

ci-layout:
	$(MAKE) preeq-global
	$(MAKE) preeq-check preeq-check-bad PREEQ_CHECK_DB=$(PREEQ)/3_2_scan_chains.odb
	$(MAKE) early-txs_preeq
	$(MAKE) early-txs_shaper
