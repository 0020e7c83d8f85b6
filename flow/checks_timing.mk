# timing across the hierarchy

FLOW_HOME ?= /opt/orfs/flow

# The sign-off runs' netlists are read with their parasitics, so that every
# name in the SPEF is found as written.
TIMING_TOP_NETLIST ?= build/signoff/txs_shaper/layout/final.v
TIMING_PARTITION_NETLIST ?= build/signoff/txs_preeq/layout/final.v
TIMING_TOP_SPEF ?= build/signoff/txs_shaper/parasitics/%.spef
TIMING_PARTITION_SPEF ?= build/signoff/txs_preeq/parasitics/%.spef
TIMING_PARTITIONS ?= u_preeq_0 u_preeq_1 u_preeq_2 u_preeq_3 u_preeq_4 u_preeq_5 u_preeq_6 u_preeq_7
TIMING_CORNERS ?= SS FF
TIMING_MODES ?= func shift
TIMING_DEVELOPMENT ?= 0
TIMING_OUT ?= build/checks
TIMING_THREADS ?= 4
TIMING_STA = sta -no_splash -threads $(TIMING_THREADS) -exit

# The cell libraries are the partition flow's corners, SLOW for SS and FAST
# for FF, read from the ORFS platform with the partition's threshold
# voltages. A failed look-up leaves the list empty and the check stops.
TIMING_ORFS = MAKEFLAGS= MAKELEVEL= make --no-print-directory -s -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=flow/txs_preeq/config.mk WORK_HOME=$(TIMING_OUT)/orfs FLOW_VARIANT=base
timing_role = $(if $(filter FF,$(1)),FAST,SLOW)
timing_libs = $(shell $(TIMING_ORFS) print-$(timing_role)_LIB_FILES 2>/dev/null | sed -n 's/^$(timing_role)_LIB_FILES: //p')

# session settings for a corner
timing_flat_env = TIMING_TOP=txs_shaper TIMING_CORNER=$(1) TIMING_LIBS="$(call timing_libs,$(1))" \
	TIMING_NETLISTS="$(TIMING_PARTITION_NETLIST) $(TIMING_TOP_NETLIST)" TIMING_PARTITIONS="$(TIMING_PARTITIONS)" \
	TIMING_TOP_SPEF=$(subst %,$(1),$(TIMING_TOP_SPEF)) TIMING_PARTITION_SPEF=$(subst %,$(1),$(TIMING_PARTITION_SPEF)) \
	TIMING_DEVELOPMENT=$(TIMING_DEVELOPMENT) TIMING_WORK=$(TIMING_OUT)/work
timing_alone_env = TIMING_TOP=txs_preeq TIMING_CORNER=$(1) TIMING_LIBS="$(call timing_libs,$(1))" \
	TIMING_NETLISTS="$(TIMING_PARTITION_NETLIST)" TIMING_PARTITIONS=none \
	TIMING_TOP_SPEF=$(subst %,$(1),$(TIMING_PARTITION_SPEF)) TIMING_PARTITION_SPEF=none \
	TIMING_DEVELOPMENT=$(TIMING_DEVELOPMENT) TIMING_WORK=$(TIMING_OUT)/work

# A session passes on its exit status and its own verdict line together, so
# a crash or a Tcl error is never a pass.
timing_session = $(TIMING_STA) $(1) >$(2) 2>&1 || status=1; \
	grep -E '^(FAIL|ERROR|Error)|: (PASSED|FAILED|passed)' $(2); \
	grep -qE ': (PASSED|passed without parasitics)' $(2) || { echo "no pass in $(2)"; status=1; };

.PHONY: flat-timing port-slack clock-tree checks-timing-bad

# flat timing, each corner and mode
flat-timing:
	@mkdir -p $(TIMING_OUT)/flat_timing
	@status=0; \
	$(foreach corner,$(TIMING_CORNERS),$(foreach mode,$(TIMING_MODES),\
	$(call timing_flat_env,$(corner)) TIMING_MODE=$(mode) TIMING_SDC=constraints/txs_shaper_$(mode).sdc \
	TIMING_REPORT=$(TIMING_OUT)/flat_timing/$(mode)_$(corner).rpt \
	$(call timing_session,scripts/timing/flat.tcl,$(TIMING_OUT)/flat_timing/$(mode)_$(corner).log))) \
	exit $$status

# partition port slack, flat against the partition alone, each corner and mode
# Mode func keeps its file names, port_slack_SS and _FF, which the second
# budget reads; another mode puts its name ahead of the corner.
# A port group that a mode must time fails where it shows none.
TIMING_TOP_SDC_func ?= constraints/txs_shaper_func.sdc
TIMING_TOP_SDC_shift ?= constraints/txs_shaper_shift.sdc
TIMING_PARTITION_SDC_func ?= constraints/txs_preeq_func.sdc
TIMING_PARTITION_SDC_shift ?= constraints/txs_preeq_shift.sdc
TIMING_REQUIRED_GROUPS_func ?=
TIMING_REQUIRED_GROUPS_shift ?= scan_en

port_slack_name = $(if $(filter func,$(1)),,$(1)_)$(2)

# session settings and runs of a corner and mode
# The tables are removed first: a session that stopped on a SPEF once left
# the table step printing the figures of the run before.
port_slack_run = rm -f $(TIMING_OUT)/port_slack/flat_$(3).tsv $(TIMING_OUT)/port_slack/alone_$(3).tsv; \
	$(call timing_flat_env,$(1)) TIMING_MODE=$(2) TIMING_SDC=$(TIMING_TOP_SDC_$(2)) \
	TIMING_TABLE=$(TIMING_OUT)/port_slack/flat_$(3).tsv \
	$(call timing_session,scripts/timing/port_slack.tcl,$(TIMING_OUT)/port_slack/flat_$(3).log) \
	$(call timing_alone_env,$(1)) TIMING_MODE=$(2) TIMING_SDC=$(TIMING_PARTITION_SDC_$(2)) \
	TIMING_TABLE=$(TIMING_OUT)/port_slack/alone_$(3).tsv \
	$(call timing_session,scripts/timing/port_slack.tcl,$(TIMING_OUT)/port_slack/alone_$(3).log) \
	TIMING_CORNER=$(1) TIMING_MODE=$(2) TIMING_REQUIRED_GROUPS="$(TIMING_REQUIRED_GROUPS_$(2))" \
	TIMING_PARTITIONS="$(TIMING_PARTITIONS)" \
	TIMING_FLAT_TABLE=$(TIMING_OUT)/port_slack/flat_$(3).tsv \
	TIMING_ALONE_TABLE=$(TIMING_OUT)/port_slack/alone_$(3).tsv \
	TIMING_OUTPUT=$(TIMING_OUT)/port_slack/port_slack_$(3) \
	$(call timing_session,scripts/timing/port_slack_table.tcl,$(TIMING_OUT)/port_slack/table_$(3).log)

port-slack:
	@mkdir -p $(TIMING_OUT)/port_slack
	@status=0; \
	$(foreach corner,$(TIMING_CORNERS),$(foreach mode,$(TIMING_MODES),\
	$(call port_slack_run,$(corner),$(mode),$(call port_slack_name,$(mode),$(corner))))) \
	exit $$status

# clock insertion and skew at SS
clock-tree:
	@mkdir -p $(TIMING_OUT)/clock_tree
	@status=0; \
	$(call timing_flat_env,SS) TIMING_MODE=func TIMING_SDC=constraints/txs_shaper_func.sdc \
	TIMING_REPORT=$(TIMING_OUT)/clock_tree/SS.rpt \
	$(call timing_session,scripts/timing/clock_tree.tcl,$(TIMING_OUT)/clock_tree/SS.log) \
	exit $$status

# small cases
# The good case must pass every check; each bad one must fail, and for the
# reason that it was made for.
TIMING_CASE_OUT = $(TIMING_OUT)/cases
TIMING_CASES = $(TIMING_CASE_OUT)/input
TIMING_CASE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) TIMING_TOP_NETLIST=$(TIMING_CASES)/flat_top.v \
	TIMING_PARTITION_NETLIST=$(TIMING_CASES)/flat_preeq.v TIMING_PARTITIONS="u_preeq_0 u_preeq_1" \
	TIMING_TOP_SPEF=$(TIMING_CASES)/flat_top.spef TIMING_PARTITION_SPEF=$(TIMING_CASES)/flat_preeq.spef \
	TIMING_THREADS=1 TIMING_DEVELOPMENT=0

# The good case and the cases of mode shift take the top with a hold buffer
# on scan_en; the other bad cases keep the plain top that their parasitics
# were written for.
TIMING_CASE_SCAN_ENABLE = TIMING_TOP_NETLIST=$(TIMING_CASES)/flat_top_scan_enable.v \
	TIMING_TOP_SPEF=$(TIMING_CASES)/flat_top_scan_enable.spef

# A bad case: target, case name, make arguments, expected line.
define timing_bad_case
	@echo "bad case $(2)"
	@! $(TIMING_CASE) $(1) TIMING_OUT=$(TIMING_CASE_OUT)/$(2) $(3) >$(TIMING_CASE_OUT)/$(2).log 2>&1 \
		|| { echo "bad case $(2) passed"; exit 1; }
	@grep -E -- '$(4)' $(TIMING_CASE_OUT)/$(2).log || { echo "bad case $(2) failed for another reason"; exit 1; }
endef

checks-timing-bad:
	@rm -rf $(TIMING_CASES)
	python3 tests/cases/flat_case.py $(TIMING_CASES) --variant slow --variant late_window --variant unannotated \
		--variant clock_late --variant clock_skew
	python3 tests/cases/flat_case_scan_enable.py $(TIMING_CASES)
	$(TIMING_CASE) flat-timing port-slack clock-tree TIMING_OUT=$(TIMING_CASE_OUT)/good $(TIMING_CASE_SCAN_ENABLE) \
		>$(TIMING_CASE_OUT)/good.log 2>&1 || { cat $(TIMING_CASE_OUT)/good.log; exit 1; }
	@grep -E ': (PASSED|FAILED)' $(TIMING_CASE_OUT)/good.log
	$(call timing_bad_case,flat-timing,flat_slow_path,TIMING_CORNERS=SS TIMING_MODES=func \
		TIMING_TOP_SPEF=$(TIMING_CASES)/flat_top_slow.spef,^FAIL setup: worst slack -)
	$(call timing_bad_case,flat-timing,flat_missing_spef,TIMING_CORNERS=FF TIMING_MODES=shift \
		TIMING_PARTITION_SPEF=$(TIMING_CASES)/flat_preeq_%_missing.spef,^ERROR missing file .*flat_preeq_FF_missing.spef)
	$(call timing_bad_case,flat-timing,flat_unannotated,TIMING_CORNERS=SS TIMING_MODES=shift \
		TIMING_TOP_SPEF=$(TIMING_CASES)/flat_top_unannotated.spef,^FAIL 1 loaded drivers lack parasitics)
	$(call timing_bad_case,flat-timing,flat_no_development,TIMING_CORNERS=SS TIMING_MODES=func \
		TIMING_TOP_SPEF=none TIMING_PARTITION_SPEF=none,^ERROR no parasitics given)
	$(call timing_bad_case,flat-timing,flat_broken_netlist,TIMING_CORNERS=SS TIMING_MODES=func \
		TIMING_PARTITION_NETLIST=$(TIMING_CASES)/flat_preeq.spef,^Error: .*flat_preeq.spef)
	$(call timing_bad_case,flat-timing,flat_partition_list,TIMING_CORNERS=SS TIMING_MODES=func \
		TIMING_PARTITIONS=u_preeq_0,^ERROR instances of txs_preeq in txs_shaper are)
	$(call timing_bad_case,port-slack,port_slack_slow_path,TIMING_CORNERS=SS \
		TIMING_TOP_SPEF=$(TIMING_CASES)/flat_top_slow.spef,^FAIL u_preeq_[01]/win_data: flat setup -)
	$(call timing_bad_case,port-slack,port_slack_worse_flat,TIMING_CORNERS=SS \
		TIMING_TOP_SPEF=$(TIMING_CASES)/flat_top_late_window.spef,^FAIL u_preeq_1/win_data: setup [0-9.]+ ps worse flat than alone)
	$(call timing_bad_case,port-slack,port_slack_scan_held_flat,TIMING_CORNERS=SS TIMING_MODES=shift $(TIMING_CASE_SCAN_ENABLE) \
		TIMING_TOP_SDC_shift=tests/cases/shaper_scan_held.sdc,^FAIL u_preeq_[01]/scan_en: no constrained path in mode shift.*flat: setup none)
	$(call timing_bad_case,port-slack,port_slack_scan_held_alone,TIMING_CORNERS=FF TIMING_MODES=shift $(TIMING_CASE_SCAN_ENABLE) \
		TIMING_PARTITION_SDC_shift=tests/cases/preeq_scan_held.sdc,^FAIL u_preeq_[01]/scan_en: no constrained path in mode shift.*alone: setup none)
	$(call timing_bad_case,clock-tree,clock_tree_skew,TIMING_TOP_SPEF=$(TIMING_CASES)/clock_tree_skew.spef,^FAIL skew .* is above 100 ps)
	$(call timing_bad_case,clock-tree,clock_tree_late,TIMING_TOP_SPEF=$(TIMING_CASES)/clock_tree_late.spef,^FAIL insertion .* is above 595 ps)
	$(SECOND_BUDGET) tests/cases/second_budget_SS.csv tests/cases/second_budget_FF.csv \
		tests/cases/second_budget_latency.txt $(TIMING_CASE_OUT)/second_budget.tcl $(TIMING_CASE_OUT)/second_budget.csv
	grep -q 'win_data     {max 700.0 min 35.0}' $(TIMING_CASE_OUT)/second_budget.tcl
	@echo "bad case second_budget_unparsed"
	@! $(SECOND_BUDGET) tests/cases/second_budget_bad_SS.csv tests/cases/second_budget_FF.csv \
		tests/cases/second_budget_latency.txt $(TIMING_CASE_OUT)/second_budget_bad.tcl $(TIMING_CASE_OUT)/second_budget_bad.csv \
		>$(TIMING_CASE_OUT)/second_budget_bad.log 2>&1 || { echo "bad case second_budget_unparsed passed"; exit 1; }
	@grep -E "^ERROR .*line 3: unparsed setup_flat" $(TIMING_CASE_OUT)/second_budget_bad.log
	@echo "checks-timing-bad: the good case passed and every bad case failed for its fault"

# second partition budget
# From the port slack tables of a flat run: per port group, the worst
# instance's share of the path with 10 ps of margin, and the routed
# partition's clock latency. The first budget stays in constraints/txs_budget.tcl;
# a derived budget is copied into constraints/ only once it is adopted.
SECOND_BUDGET = python3 scripts/timing/second_budget.py constraints/txs_budget.tcl rtl/txs_preeq.sv

.PHONY: second-budget
second-budget:
	$(SECOND_BUDGET) $(TIMING_OUT)/port_slack/port_slack_SS.csv $(TIMING_OUT)/port_slack/port_slack_FF.csv \
		build/txs_preeq/views/txs_preeq_latency_SS.txt $(TIMING_OUT)/second_budget.tcl $(TIMING_OUT)/second_budget.csv
