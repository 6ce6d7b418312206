FLOW_HOME ?= /opt/orfs/flow
# the flow's results depend on the thread count, so it is fixed. The detailed route runs alone on the machine,
# so it takes fourteen of the fifteen cores (route-6's base route: 1 h 0 min at ten)
NUM_CORES := 6
ROUTE_CORES := 14
WORK := build/mds
MODES := func sw_off shift mbist

VARIANT := base
RTL_FILES := $(filter %_pkg.sv,$(wildcard rtl/*.sv)) $(filter-out %_pkg.sv,$(wildcard rtl/*.sv))

RESULTS := $(WORK)/results/ihp-sg13g2/mds/$(VARIANT)
REPORTS := $(WORK)/reports/ihp-sg13g2/mds/$(VARIANT)
LOGS := $(WORK)/logs/ihp-sg13g2/mds/$(VARIANT)
OBJECTS := $(WORK)/objects/ihp-sg13g2/mds/$(VARIANT)
ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk WORK_HOME=$(WORK) \
        FLOW_VARIANT=$(VARIANT) NUM_CORES=$(NUM_CORES) MDS_RTL_FILES="$(RTL_FILES)"
PYTHON_EXE ?= python3
OPENROAD := openroad -no_init -no_splash -threads $(NUM_CORES) -exit

.PHONY: ci views synth floorplan place cts grt route finish signoff ci-flow ci-place ci-global-place ci-detail-place ci-early check-flow check-flow-floorplan check-floorplan test-check-floorplan timing congestion image clean-flow \
        scan-shift test-scan-shift

# run-time copies of the SRAM's Liberty with its output capacitance limit in the file's unit
SRAM := RM_IHPSG13_1P_512x64_c2_bm_bist
views:
	@mkdir -p $(WORK)/views
	@for corner in slow_1p08V_125C fast_1p32V_m55C typ_1p20V_25C; do \
	  sed -E 's/max_capacitance( *): *"6\.4e-14"/max_capacitance\1: 0.064/' \
	    $(FLOW_HOME)/platforms/ihp-sg13g2/lib/$(SRAM)_$$corner.lib > $(WORK)/views/$(SRAM)_$$corner.lib; \
	  grep -q 'max_capacitance *: 0.064' $(WORK)/views/$(SRAM)_$$corner.lib || { echo "SRAM Liberty not patched" >&2; exit 1; }; \
	done

# a stage reruns when the content of its inputs changed (scripts/stage_key.sh), whatever the file dates, or
# its own settings $(4)
define stage
	@if [ -f $(RESULTS)/$(2) ] && MDS_VARIANT=$(VARIANT) MDS_STAGE_SETTINGS="$(4)" scripts/stage_key.sh check $(1); then \
	  echo "$(1): inputs unchanged, $(2) kept"; \
	else \
	  $(ORFS) $(3) && MDS_VARIANT=$(VARIANT) MDS_STAGE_SETTINGS="$(4)" scripts/stage_key.sh write $(1); \
	fi
endef

synth: views
	$(call stage,synth,1_synth.odb,do-yosys-canonicalize do-yosys do-1_synth)

floorplan: synth
	$(call stage,floorplan,2_floorplan.odb,do-floorplan)

place: floorplan
	$(call stage,place,3_place.odb,do-place)

cts: place
	$(call stage,cts,4_cts.odb,do-cts)

grt: cts
	$(call stage,grt,5_1_grt.odb,do-5_1_grt)

route: grt
	$(call stage,route,5_route.odb,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc NUM_CORES=$(ROUTE_CORES),threads $(ROUTE_CORES))

finish: route
	$(call stage,finish,6_final.odb,do-finish do-gds)

# repair of what routing left, on the routed database, then the flow's detailed route stage, a round of
# antenna diodes and a closing round on the variant's own routed wires, a second round of each, a third closing
# round, filler, metal fill and GDS as the variant eco. Each part is a stage of its own with its own database and key
# (scripts/stage_key.sh; the key holds the part's settings and thread count too), so that a changed part reruns
# from that part on: the whole takes about five and a half hours on this machine
ECO_RESULTS := $(WORK)/results/ihp-sg13g2/mds/eco
ECO_REPORTS := $(WORK)/reports/ihp-sg13g2/mds/eco
ECO_LOGS := $(WORK)/logs/ihp-sg13g2/mds/eco
ECO_OBJECTS := $(WORK)/objects/ihp-sg13g2/mds/eco
include flow/eco.mk
ECO_ENV := MDS_ECO_INPUT=$(RESULTS)/5_route.odb MDS_ECO_EDITED=$(ECO_RESULTS)/5_0_edits.odb MDS_ECO_OUTPUT=$(ECO_RESULTS)/5_1_grt.odb \
           MDS_ECO_SDC=$(ECO_RESULTS)/5_1_grt.sdc MDS_ECO_REPORTS=$(ECO_REPORTS) MDS_ECO_EDITS=flow/eco_edits.tcl \
           OBJECTS_DIR=$(OBJECTS) MDS_SDC=constraints/mds_flow.sdc MDS_VIEWS=$(WORK)/views FLOW_HOME=$(FLOW_HOME)
ANTENNA_ENV := $(ECO_ROUTE_SETTINGS) REPORTS_DIR=$(ECO_REPORTS) OBJECTS_DIR=$(ECO_OBJECTS)
CLOSE_ENV := $(ECO_ROUTE_SETTINGS) $(CLOSE_SETTINGS) $(ECO_ENV) REPORTS_DIR=$(ECO_REPORTS) OBJECTS_DIR=$(ECO_OBJECTS)

# an ECO stage $(1) with its database $(2) in the variant's results, its settings $(3) for the key and its
# commands $(4)
define eco_stage
	@mkdir -p $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS) $(ECO_OBJECTS)
	@if [ -f $(ECO_RESULTS)/$(2) ] && MDS_VARIANT=$(VARIANT) MDS_STAGE_SETTINGS="$(3)" scripts/stage_key.sh check $(1); then \
	  echo "$(1): inputs unchanged, $(2) kept"; \
	else \
	  echo "$(1): running" && $(4) && MDS_VARIANT=$(VARIANT) MDS_STAGE_SETTINGS="$(3)" scripts/stage_key.sh write $(1); \
	fi
endef

# a round on a copy of the previous part's database: round $(1) reads and writes $(ECO_RESULTS)/$(3), copied
# from $(2) first, at $(4) threads
antenna_round = cp $(ECO_RESULTS)/$(2) $(ECO_RESULTS)/$(3) && \
	$(ANTENNA_ENV) MDS_ECO_ROUTED=$(ECO_RESULTS)/$(3) MDS_ANTENNA_ROUND=$(1) \
	  openroad -no_init -no_splash -threads $(4) -exit \
	  -log $(ECO_LOGS)/5_2_antenna_round$(1).log flow/eco_antenna_round.tcl > /dev/null
# the closing round $(1) with the settings $(4): its extraction in a process of its own, then the round
close_round = cp $(ECO_RESULTS)/$(2) $(ECO_RESULTS)/$(3) && \
	$(CLOSE_ENV) $(4) MDS_ECO_ROUTED=$(ECO_RESULTS)/$(3) MDS_CLOSE_ROUND=$(1) MDS_CLOSE_PART=extract $(OPENROAD) \
	  -log $(ECO_LOGS)/5_2_close$(1)_extract.log flow/eco_close.tcl > /dev/null && \
	$(CLOSE_ENV) $(4) MDS_ECO_ROUTED=$(ECO_RESULTS)/$(3) MDS_CLOSE_ROUND=$(1) MDS_CLOSE_PART=round \
	  openroad -no_init -no_splash -threads $(CLOSE_ROUND_CORES) -exit \
	  -log $(ECO_LOGS)/5_2_close$(1)_round.log flow/eco_close.tcl > /dev/null

ECO_REPAIR_RUN := $(ECO_ENV) MDS_ECO_PART=extract $(OPENROAD) -log $(ECO_LOGS)/5_eco_extract.log flow/eco.tcl > /dev/null && \
	$(ECO_ENV) MDS_ECO_PART=edits $(OPENROAD) -log $(ECO_LOGS)/5_eco_edits.log flow/eco.tcl > /dev/null && \
	$(ECO_ENV) MDS_ECO_PART=repair $(OPENROAD) -log $(ECO_LOGS)/5_eco.log flow/eco.tcl > /dev/null && \
	cp $(OBJECTS)/floorplan_geometry.tcl $(ECO_OBJECTS)/ && cp $(RESULTS)/1_2_yosys.v $(RESULTS)/1_synth.sdc $(ECO_RESULTS)/
eco_repair: finish
	$(call eco_stage,eco_repair,5_1_grt.odb,threads $(NUM_CORES),$(ECO_REPAIR_RUN))

# the detailed route stage of the flow, its result kept as 5_2_drt.odb
eco_route: eco_repair
	$(call eco_stage,eco_route,5_2_drt.odb,$(ECO_ROUTE_SETTINGS) threads $(ECO_ROUTE_CORES),$(ORFS) FLOW_VARIANT=eco $(ECO_ROUTE_SETTINGS) do-5_2_route NUM_CORES=$(ECO_ROUTE_CORES) && cp $(ECO_RESULTS)/5_2_route.odb $(ECO_RESULTS)/5_2_drt.odb)

eco_antenna1: eco_route
	$(call eco_stage,eco_antenna1,5_2_antenna1.odb,$(ECO_ROUTE_SETTINGS) threads $(ANTENNA_ROUND_CORES),$(call antenna_round,1,5_2_drt.odb,5_2_antenna1.odb,$(ANTENNA_ROUND_CORES)))

eco_close1: eco_antenna1
	$(call eco_stage,eco_close1,5_2_close1.odb,$(CLOSE_SETTINGS) threads $(CLOSE_ROUND_CORES),$(call close_round,1,5_2_antenna1.odb,5_2_close1.odb,))

eco_antenna2: eco_close1
	$(call eco_stage,eco_antenna2,5_2_antenna2.odb,$(ECO_ROUTE_SETTINGS) threads $(ANTENNA2_ROUND_CORES),$(call antenna_round,2,5_2_close1.odb,5_2_antenna2.odb,$(ANTENNA2_ROUND_CORES)))

eco_close2: eco_antenna2
	$(call eco_stage,eco_close2,5_2_close2.odb,$(CLOSE_SETTINGS) $(CLOSE2_SETTINGS) threads $(CLOSE_ROUND_CORES),$(call close_round,2,5_2_antenna2.odb,5_2_close2.odb,$(CLOSE2_SETTINGS)))

# a third closing round with the second's settings, for what the second round's own repairs leave; it runs
# only when the second round's final wires leave a miss (scripts/close_needed.sh), and otherwise the second
# round's database goes on as it is
eco_close3: eco_close2
	$(call eco_stage,eco_close3,5_2_close3.odb,$(CLOSE_SETTINGS) $(CLOSE2_SETTINGS) threads $(CLOSE_ROUND_CORES) when needed below $(CLOSE_NEEDED_MARGIN),\
	  if scripts/close_needed.sh $(ECO_LOGS)/5_2_close2_round.log $(CLOSE_NEEDED_MARGIN); then \
	    $(call close_round,3,5_2_close2.odb,5_2_close3.odb,$(CLOSE2_SETTINGS)); \
	  else cp $(ECO_RESULTS)/5_2_close2.odb $(ECO_RESULTS)/5_2_close3.odb; fi)

# a fourth closing round, which also buffers the pins within MDS_CLOSE_LIMIT_MARGIN of CLOSE4_SETTINGS of their
# limits, when the third leaves a miss
eco_close4: eco_close3
	$(call eco_stage,eco_close4,5_2_close4.odb,$(CLOSE_SETTINGS) $(CLOSE2_SETTINGS) $(CLOSE4_SETTINGS) threads $(CLOSE_ROUND_CORES) when needed below $(CLOSE_NEEDED_MARGIN),\
	  if [ -f $(ECO_LOGS)/5_2_close3_round.log ] && scripts/close_needed.sh $(ECO_LOGS)/5_2_close3_round.log $(CLOSE_NEEDED_MARGIN); then \
	    $(call close_round,4,5_2_close3.odb,5_2_close4.odb,$(CLOSE2_SETTINGS) $(CLOSE4_SETTINGS)); \
	  else cp $(ECO_RESULTS)/5_2_close3.odb $(ECO_RESULTS)/5_2_close4.odb; fi)

# filler, metal fill and GDS on the last round's database
eco: eco_close4
	$(call eco_stage,eco,6_final.gds,threads $(ROUTE_CORES),cp $(ECO_RESULTS)/5_2_close4.odb $(ECO_RESULTS)/5_2_route.odb && $(ORFS) FLOW_VARIANT=eco $(ECO_ROUTE_SETTINGS) do-5_3_fillcell do-5_route do-5_route.sdc NUM_CORES=$(ROUTE_CORES) && $(ORFS) FLOW_VARIANT=eco do-finish do-gds)

.PHONY: eco eco_repair eco_route eco_antenna1 eco_close1 eco_antenna2 eco_close2 eco_close3 eco_close4

# the flow to GDS, the sign-off command in every mode, then the project's own checks on the final layout,
# each with its damaged case
OWN_CHECKS := snapshot-hold test-snapshot-hold gate-bench test-gate-bench taps-bench test-taps-bench bist-fault-bench test-bist-fault-bench \
              read-reset-bench test-read-reset-bench bank-reset-bench test-bank-reset-bench test-access-latency test-clear-read \
              scan-shift test-scan-shift four-state test-four-state layout-checks test-clock-tree \
              idle-power test-idle-power ir-maps test-ir-maps
signoff: eco
	FINAL_VARIANT=eco scripts/signoff.sh $(OWN_CHECKS)

# memory BIST on the final netlist
include verify.mk

# views for chip integration
include handoff.mk

# through detailed placement, where every added cell has its supply, then the constraint, macro and supply checks
ci-flow: ci-place
	$(MAKE) --no-print-directory check-flow STAGE=3_place

ci-place:
	$(MAKE) --no-print-directory ci-global-place
	$(MAKE) --no-print-directory ci-detail-place

ci-global-place: views
	$(ORFS) synth floorplan
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp do-3_4_place_resized

# the stock steps depend on each other only by order, so they take no jobs from a parallel make around them
ci-detail-place:
	$(ORFS) -j1 do-3_5_place_dp do-3_place do-3_place.sdc

# each mode's constraints in a session of its own, so that the modes can run side by side
STAGE ?= 3_place
CHECK_FLOW_MODES := $(addprefix check-flow-,flow $(MODES))
check-flow: $(CHECK_FLOW_MODES) check-flow-floorplan
.PHONY: $(CHECK_FLOW_MODES)

$(CHECK_FLOW_MODES): check-flow-%:
	@MDS_DB=$(RESULTS)/$(STAGE).odb MDS_MODE=$* $(OPENROAD) -log $(REPORTS)/check_flow_$*.log flow/check_flow.tcl > /dev/null \
	  || { grep FAIL $(REPORTS)/check_flow_$*.log; exit 1; }
	@if grep -E "STA-[0-9]+\].*(not found|matched nothing|no objects)" $(REPORTS)/check_flow_$*.log; then \
	  echo "constraints of mode $* name objects that do not exist" >&2; exit 1; fi
	@tail -1 $(REPORTS)/check_flow_$*.log

check-flow-floorplan:
	MDS_DB=$(RESULTS)/$(STAGE).odb MDS_OBJECTS=$(OBJECTS) MDS_GLOBAL=$(if $(filter 3_3_place_gp 3_4_place_resized,$(STAGE)),1,0) \
	  $(OPENROAD) scripts/check_floorplan.tcl > $(REPORTS)/check_floorplan_$(STAGE).log 2>&1 \
	  || { cat $(REPORTS)/check_floorplan_$(STAGE).log; exit 1; }
	@cat $(REPORTS)/check_floorplan_$(STAGE).log

check-floorplan:
	MDS_DB=$(RESULTS)/$(STAGE).odb MDS_OBJECTS=$(OBJECTS) $(OPENROAD) scripts/check_floorplan.tcl

# the floorplan check must fail on a layout that breaks its rules
test-check-floorplan:
	@if MDS_DB=$(RESULTS)/$(STAGE).odb MDS_GLOBAL=$(if $(filter 3_3_place_gp 3_4_place_resized,$(STAGE)),1,0) MDS_OBJECTS=$(OBJECTS) MDS_DAMAGE=tests/cases/floorplan_bad.tcl $(OPENROAD) scripts/check_floorplan.tcl \
	    > $(REPORTS)/check_floorplan_bad.log 2>&1; then \
	  echo "check_floorplan passed a damaged floorplan" >&2; exit 1; \
	else \
	  grep FAIL $(REPORTS)/check_floorplan_bad.log || { echo "check_floorplan stopped without a FAIL line" >&2; exit 1; }; \
	  echo "check_floorplan rejected the damaged floorplan as expected"; \
	fi

# shift through every chain of the placed netlist
scan-shift:
	MDS_DB=$(RESULTS)/$(STAGE).odb MDS_WORK=$(WORK)/scan_shift scripts/scan_shift.sh

# the shift simulation must fail on a netlist with one chain miswired
test-scan-shift:
	@mkdir -p $(REPORTS)
	@if MDS_DB=$(RESULTS)/$(STAGE).odb MDS_WORK=$(WORK)/scan_shift_bad MDS_DAMAGE=tests/cases/scan_broken.tcl \
	    scripts/scan_shift.sh > $(REPORTS)/scan_shift_bad.log 2>&1; then \
	  echo "scan shift passed a miswired chain" >&2; exit 1; \
	elif grep -q "^FAIL scan shift" $(REPORTS)/scan_shift_bad.log; then \
	  grep -E "^(damage|FAIL)|bits out" $(REPORTS)/scan_shift_bad.log; echo "scan shift rejected the miswired chain as expected"; \
	else \
	  tail -5 $(REPORTS)/scan_shift_bad.log; echo "scan shift did not run on the miswired chain" >&2; exit 1; \
	fi

.PHONY: idle-power ir-maps test-idle-power test-ir-maps

# idle power and the supply maps, from the bench's runs on the netlist
POWER := build/power
idle-power:
	MDS_DB=$(RESULTS)/$(STAGE).odb MDS_WORK=$(POWER) scripts/idle_power.sh

ir-maps:
	MDS_DB=$(RESULTS)/$(STAGE).odb MDS_WORK=$(POWER) scripts/ir_maps.sh

# the idle check must fail with the datapath clock gate held open
test-idle-power:
	@mkdir -p $(POWER)
	@if MDS_DB=$(RESULTS)/$(STAGE).odb MDS_WORK=$(POWER)/idle_bad MDS_CACHE=$(POWER)/models \
	    MDS_DAMAGE=tests/cases/power_gate_open.tcl scripts/idle_power.sh > $(POWER)/idle_bad.log 2>&1; then \
	  echo "idle power passed an open datapath clock gate" >&2; exit 1; \
	elif grep -q "^FAIL idle power: .*limit" $(POWER)/idle_bad.log; then \
	  grep -E "^(damage|FIGURE|FAIL)" $(POWER)/idle_bad.log | awk '!seen[$$0]++'; echo "idle power rejected the open clock gate as expected"; \
	else \
	  tail -5 $(POWER)/idle_bad.log; echo "idle power did not run on the open clock gate" >&2; exit 1; \
	fi

# the drop check must fail on a switched grid fed at one tap with its edge bars cut
test-ir-maps:
	@mkdir -p $(POWER)
	@if MDS_DB=$(RESULTS)/$(STAGE).odb MDS_WORK=$(POWER)/ir_bad MDS_CACHE=$(POWER)/models \
	    MDS_DAMAGE=tests/cases/power_taps_cut.tcl scripts/ir_maps.sh > $(POWER)/ir_bad.log 2>&1; then \
	  echo "ir maps passed a grid fed at one tap" >&2; exit 1; \
	elif grep -q "^FAIL ir maps: static drop" $(POWER)/ir_bad.log; then \
	  grep -E "^(damage|FIGURE|FAIL)" $(POWER)/ir_bad.log | awk '!seen[$$0]++'; echo "ir maps rejected the cut grid as expected"; \
	else \
	  tail -5 $(POWER)/ir_bad.log; echo "ir maps did not run on the cut grid" >&2; exit 1; \
	fi

.PHONY: four-state test-four-state

# four-state simulation of the final netlist, for the outputs after reset and the clamps with the rail cut
FOUR_STATE_DB ?= $(RESULTS)/6_final.odb

four-state:
	MDS_DB=$(FOUR_STATE_DB) MDS_WORK=build/four_state scripts/four_state.sh

# the four-state simulation must fail on a netlist with one clamp enable tied low
test-four-state:
	@mkdir -p build/four_state_bad
	@if MDS_DB=$(FOUR_STATE_DB) MDS_WORK=build/four_state_bad MDS_DAMAGE=tests/cases/four_state_bad.tcl \
	    scripts/four_state.sh > build/four_state_bad/run.log 2>&1; then \
	  echo "four-state simulation passed an open clamp" >&2; exit 1; \
	elif grep -q "^FAIL four-state isolation: .* is [xz]" build/four_state_bad/run.log; then \
	  grep -E "^(damage|FAIL)" build/four_state_bad/run.log; echo "four-state simulation rejected the open clamp as expected"; \
	else \
	  tail -5 build/four_state_bad/run.log; echo "four-state simulation did not run on the damaged netlist" >&2; exit 1; \
	fi

.PHONY: layout-checks tm2-spacing utilization domains-count antenna-domains clock-tree \
        test-layout-checks test-tm2-spacing test-utilization test-domains-count test-antenna-domains test-clock-tree

# layout checks that the sign-off command does not make, on the final database and GDS by default
LAYOUT_STAGE ?= 6_final
LAYOUT_DB ?= $(RESULTS)/$(LAYOUT_STAGE).odb
LAYOUT_GDS ?= $(RESULTS)/$(LAYOUT_STAGE).gds
LAYOUT_DEF ?=
LAYOUT_SPEF ?=
LAYOUT_WORK := build/layout_checks

layout-checks:
	@failed=0; \
	for check in tm2-spacing utilization domains-count antenna-domains clock-tree; do \
	  $(MAKE) --no-print-directory $$check || failed=1; \
	done; \
	exit $$failed

# TM2.bR measured on the GDS, or on a DEF given as LAYOUT_DEF before the GDS exists
tm2-spacing:
	MDS_GDS=$(LAYOUT_GDS) MDS_DEF=$(LAYOUT_DEF) MDS_WORK=$(LAYOUT_WORK)/tm2 $(PYTHON_EXE) scripts/tm2_spacing.py

utilization:
	MDS_DB=$(LAYOUT_DB) $(OPENROAD) scripts/utilization.tcl

domains-count:
	MDS_DB=$(LAYOUT_DB) $(OPENROAD) scripts/domains_count.tcl

antenna-domains:
	MDS_DB=$(LAYOUT_DB) $(OPENROAD) scripts/antenna_domains.tcl

# one corner in each session
clock-tree:
	@mkdir -p $(LAYOUT_WORK)
	@failed=0; \
	for corner in slow fast; do \
	  MDS_DB=$(LAYOUT_DB) MDS_CORNER=$$corner MDS_SPEF=$(LAYOUT_SPEF) $(OPENROAD) -log $(LAYOUT_WORK)/clock_tree_$$corner.log \
	    scripts/clock_tree.tcl > /dev/null || failed=1; \
	  grep -E "^(clock|sample_clk|fabric_clk|FIGURE|NOTE|PASS|FAIL|  )|Error" $(LAYOUT_WORK)/clock_tree_$$corner.log; \
	done; \
	exit $$failed

# each check must fail on a damaged input
test-layout-checks: test-tm2-spacing test-utilization test-domains-count test-antenna-domains test-clock-tree

# the third argument is a line that the damaged input must give
define layout_test
	@mkdir -p $(LAYOUT_WORK)
	@if $(1) > $(LAYOUT_WORK)/$(2)_bad.log 2>&1; then \
	  echo "$(2) passed a damaged input" >&2; exit 1; \
	elif grep -q "$(3)" $(LAYOUT_WORK)/$(2)_bad.log; then \
	  grep -E "^(damage|FAIL|  )" $(LAYOUT_WORK)/$(2)_bad.log; echo "$(2) rejected the damaged input as expected"; \
	else \
	  tail -5 $(LAYOUT_WORK)/$(2)_bad.log; echo "$(2) did not run on the damaged input" >&2; exit 1; \
	fi
endef

# one pair of lines breaks the rule, and the near misses beside it must pass
test-tm2-spacing:
	@mkdir -p $(LAYOUT_WORK)
	$(PYTHON_EXE) tests/cases/tm2_bad.py $(LAYOUT_WORK)/tm2_bad.gds
	$(call layout_test,MDS_GDS=$(LAYOUT_WORK)/tm2_bad.gds MDS_DEF= MDS_WORK=$(LAYOUT_WORK)/tm2_bad $(PYTHON_EXE) scripts/tm2_spacing.py,tm2_spacing,^FAIL TM2.bR: 1 places)

test-utilization:
	$(call layout_test,MDS_DB=$(LAYOUT_DB) MDS_DAMAGE=tests/cases/utilization_bad.tcl $(OPENROAD) scripts/utilization.tcl,utilization,^FAIL die aspect 1.000)

test-domains-count:
	$(call layout_test,MDS_DB=$(LAYOUT_DB) MDS_DAMAGE=tests/cases/domains_bad.tcl $(OPENROAD) scripts/domains_count.tcl,domains_count,VDD inside the fence is on VDD$$)

test-antenna-domains:
	$(call layout_test,MDS_DB=$(LAYOUT_DB) MDS_DAMAGE=tests/cases/antenna_bad.tcl $(OPENROAD) scripts/antenna_domains.tcl,antenna_domains,damage_antenna on VDD_SW guards)

test-clock-tree:
	$(call layout_test,MDS_DB=$(LAYOUT_DB) MDS_CORNER=slow MDS_SPEF=$(LAYOUT_SPEF) MDS_DAMAGE=tests/cases/clock_tree_bad.tcl $(OPENROAD) scripts/clock_tree.tcl,clock_tree,fabric_clk cell .* in sw_domain)

timing:
	@for mode in $(MODES); do \
	  MDS_DB=$(RESULTS)/$(STAGE).odb MDS_MODE=$$mode $(OPENROAD) -log $(REPORTS)/timing_$$mode.log flow/report_timing.tcl \
	    > /dev/null || exit 1; \
	  grep '^mode' $(REPORTS)/timing_$$mode.log; \
	done

# the delay cells in the histogram pin channels, traced to the hold paths that they serve
channel-cells:
	MDS_DB=$(RESULTS)/$(STAGE).odb MDS_SDC=$(RESULTS)/$(STAGE).sdc $(OPENROAD) -log $(REPORTS)/channel_cells_$(STAGE).log \
	  scripts/channel_delay_cells.tcl > /dev/null
	@grep -E "^(channel|cells|area)" $(REPORTS)/channel_cells_$(STAGE).log

# global route of the placed database, for its congestion only
congestion:
	MDS_DB=$(RESULTS)/$(STAGE).odb MDS_REPORT=$(REPORTS)/congestion.rpt $(OPENROAD) -log $(REPORTS)/congestion.log \
	  flow/congestion.tcl > /dev/null
	@grep -A9 "Final congestion report" $(REPORTS)/congestion.log

image:
	MDS_DB=$(RESULTS)/$(STAGE).odb MDS_DEF=$(RESULTS)/$(STAGE).def $(OPENROAD) flow/image.tcl > /dev/null
	MDS_DEF=$(RESULTS)/$(STAGE).def MDS_IMAGE=$(REPORTS)/$(STAGE).png $(PYTHON_EXE) flow/image.py
	MDS_DEF=$(RESULTS)/$(STAGE).def MDS_IMAGE=$(REPORTS)/$(STAGE)_small.png MDS_WIDTH=640 $(PYTHON_EXE) flow/image.py
	@echo "images in $(REPORTS)"

clean-flow:
	rm -rf $(WORK)/results/ihp-sg13g2/mds/$(VARIANT) $(WORK)/logs/ihp-sg13g2/mds/$(VARIANT) \
	  $(WORK)/reports/ihp-sg13g2/mds/$(VARIANT) $(WORK)/objects/ihp-sg13g2/mds/$(VARIANT) $(WORK)/stamps

# the test command of the README, run by CI; the function checks and the flow run side by side
CI_CORES ?= 8
# the function checks end well before the placement, so they run at a lower priority and leave its threads
# their cores (their Verilator builds took the global placement from 558 s to 728 s)
CI_FUNCTION_CORES ?= 6
ci:
	$(MAKE) --no-print-directory -j2 ci-function ci-layout

ci-function:
	nice -n 15 signoff run signoff/mds.toml --only lock,design,bench,mutants,coverage -j $(CI_FUNCTION_CORES) --out build/signoff/ci_function
	nice -n 15 $(MAKE) --no-print-directory snapshot-hold test-snapshot-hold gate-bench test-gate-bench taps-bench test-taps-bench bist-fault-bench test-bist-fault-bench \
	  read-reset-bench test-read-reset-bench bank-reset-bench test-bank-reset-bench test-access-latency test-clear-read

# the stock flow's makefile runs its steps in order only, so the flow takes no jobs from the -j2 above; the
# checks of the placed database then run side by side
CI_LAYOUT_CHECKS := $(CHECK_FLOW_MODES) check-flow-floorplan test-check-floorplan test-tm2-spacing test-utilization \
                    test-domains-count test-antenna-domains
ci-layout:
	$(MAKE) -j1 --no-print-directory ci-global-place
	$(MAKE) -j2 --no-print-directory --output-sync=target ci-detail-place ci-early
	$(MAKE) -j8 --no-print-directory --output-sync=target $(CI_LAYOUT_CHECKS) STAGE=3_place LAYOUT_STAGE=3_place

# the early run times the netlist with ideal clocks and no wires, and detailed placement changes neither, so it
# runs on the resized database beside detailed placement
ci-early:
	signoff run signoff/mds.toml --early $(RESULTS)/3_4_place_resized.odb -j $(CI_CORES) --out build/signoff/ci_early

# testbenches that reach inside the design, which the sign-off command's benches may not: the root clock gates
# through a probe in the kit's gate cell, and memory BIST with a cell disturb fault in the kit's SRAM model;
# each must fail on the RTL edit that it is there to catch
gate-bench:
	scripts/rtl_bench.sh mds_gate_tb build/gate_bench +test=gates

test-gate-bench:
	@for damage in drain_stuck bank_gate_open; do \
	  if MDS_DAMAGE=tests/cases/$$damage.sed scripts/rtl_bench.sh mds_gate_tb build/gate_bench_$$damage +test=gates \
	      > build/gate_bench_$$damage.log 2>&1; then \
	    echo "the clock-gate bench passed the RTL with $$damage" >&2; exit 1; \
	  elif grep -q "^ERROR.*\[gates\]" build/gate_bench_$$damage.log; then \
	    grep -m 2 -E "^(damage|ERROR)" build/gate_bench_$$damage.log; echo "the clock-gate bench failed on $$damage as expected"; \
	  else \
	    tail -5 build/gate_bench_$$damage.log; echo "the clock-gate bench did not run with $$damage" >&2; exit 1; \
	  fi; \
	done

# the top-level bench's tap run on a copy of the RTL with 10 taps, the most that the specification allows
taps-bench:
	MDS_TAPS=10 scripts/rtl_bench.sh mds_tb build/taps_bench +test=taps

test-taps-bench:
	@if MDS_TAPS=10 MDS_DAMAGE=tests/cases/config_range_short.sed scripts/rtl_bench.sh mds_tb build/taps_bench_bad +test=taps \
	    > build/taps_bench_bad.log 2>&1; then \
	  echo "the tap bench passed the RTL with the configuration range ending at TAP[7]" >&2; exit 1; \
	elif grep -q "^ERROR.*TAP\[8\]" build/taps_bench_bad.log; then \
	  grep -m 2 -E "^(damage|ERROR)" build/taps_bench_bad.log; echo "the tap bench failed on the short configuration range as expected"; \
	else \
	  tail -5 build/taps_bench_bad.log; echo "the tap bench did not run with the short configuration range" >&2; exit 1; \
	fi

bist-fault-bench:
	scripts/rtl_bench.sh mds_bist_fault_tb build/bist_fault +fault=none +fault=h3 +fault=l1

test-bist-fault-bench:
	@if MDS_DAMAGE=tests/cases/checkerboard_stuck.sed scripts/rtl_bench.sh mds_bist_fault_tb build/bist_fault_bad +fault=h3 \
	    > build/bist_fault_bad.log 2>&1; then \
	  echo "the BIST fault bench passed the RTL with the checkerboard phase stuck" >&2; exit 1; \
	elif grep -q "^ERROR.*BIST_FAIL with the fault" build/bist_fault_bad.log; then \
	  grep -m 2 -E "^(damage|ERROR)" build/bist_fault_bad.log; echo "the BIST fault bench failed on the stuck checkerboard phase as expected"; \
	else \
	  tail -5 build/bist_fault_bad.log; echo "the BIST fault bench did not run with the stuck checkerboard phase" >&2; exit 1; \
	fi

.PHONY: gate-bench test-gate-bench taps-bench test-taps-bench bist-fault-bench test-bist-fault-bench

# the histogram unit alone, with a STOP close 1 to 4 or 32 cycles after a strobe close, without a histogram
# read or with one started 1 to 3 cycles ahead of the strobe close. Every close's counts must reach its own
# row, and the assertion behind the false hold path from the snapshot to the macros' write data must hold.
SNAPSHOT_CASES := $(foreach gap,1 2 3 4 32,$(foreach read,0 1 2 3,$(gap),$(read)))

snapshot-hold:
	scripts/snapshot_hold.sh build/snapshot_hold $(SNAPSHOT_CASES)

test-snapshot-hold:
	@if MDS_DAMAGE=tests/cases/snapshot_every_close.sed scripts/snapshot_hold.sh build/snapshot_hold_bad $(SNAPSHOT_CASES) \
	    > build/snapshot_hold_bad.log 2>&1; then \
	  echo "the snapshot bench passed the RTL with a snapshot load at every close" >&2; exit 1; \
	elif grep -q "^SNAPSHOT HOLD FAIL: H[0-7] row" build/snapshot_hold_bad.log; then \
	  grep -m 3 -E "^(damage|SNAPSHOT HOLD FAIL|FAIL)" build/snapshot_hold_bad.log; \
	  echo "the snapshot bench failed on a snapshot load at every close as expected"; \
	else \
	  tail -5 build/snapshot_hold_bad.log; echo "the snapshot bench did not run with a snapshot load at every close" >&2; exit 1; \
	fi

# a sample reset just before each fabric edge of a sample-side read, with the fall of ready one fabric cycle
# late on the fabric side, and a sample reset, HOLD write or fabric reset 0.2 ns before a write edge of a
# histogram flush or clear, with setup monitors on the histogram macros and the bank clock gate
read-reset-bench:
	scripts/rtl_bench.sh mds_read_reset_tb build/read_reset +test=read_reset

test-read-reset-bench:
	@if MDS_DAMAGE=tests/cases/ready_checked_early.sed scripts/rtl_bench.sh mds_read_reset_tb build/read_reset_bad +test=read_reset \
	    > build/read_reset_bad.log 2>&1; then \
	  echo "the read reset bench passed the RTL with ready tested at the capture edge" >&2; exit 1; \
	elif grep -q "^ERROR.*sample reset .* before F3: OKAY with 0x00000000" build/read_reset_bad/test_read_reset.log; then \
	  grep -m 1 "^damage" build/read_reset_bad.log; grep -m 1 "^ERROR.*before F3" build/read_reset_bad/test_read_reset.log; echo "the read reset bench failed on ready tested at the capture edge as expected"; \
	else \
	  tail -5 build/read_reset_bad.log; echo "the read reset bench did not run with ready tested at the capture edge" >&2; exit 1; \
	fi

BANK_RESET_CASES := $(foreach kind,flush clear,$(foreach source,sample hold fabric,+case=$(kind)_$(source)))

bank-reset-bench:
	scripts/rtl_bench.sh mds_bank_reset_tb build/bank_reset $(BANK_RESET_CASES)

test-bank-reset-bench:
	@if MDS_DAMAGE=tests/cases/bank_reset_async.sed scripts/rtl_bench.sh mds_bank_reset_tb build/bank_reset_bad $(BANK_RESET_CASES) \
	    > build/bank_reset_bad.log 2>&1; then \
	  echo "the bank reset bench passed the RTL with the bank controls reset at once" >&2; exit 1; \
	elif [ "$$(grep -c '^FAIL mds_bank_reset_tb' build/bank_reset_bad.log)" = 6 ] && grep -q "^ERROR .* \[setup\] " build/bank_reset_bad.log; then \
	  grep -m 1 "^ERROR .* \[setup\] " build/bank_reset_bad.log; echo "the bank reset bench failed in all six cases on the bank controls reset at once as expected"; \
	else \
	  tail -5 build/bank_reset_bad.log; echo "the bank reset bench did not fail in every case with the bank controls reset at once" >&2; exit 1; \
	fi

# the wait states of sample-side accesses are checked in every run of the top-level bench; its idle run must fail
# when the acknowledge takes one more fabric cycle
test-access-latency:
	@if MDS_DAMAGE=tests/cases/acknowledge_late.sed scripts/rtl_bench.sh mds_tb build/access_latency_bad +test=idle \
	    > build/access_latency_bad.log 2>&1; then \
	  echo "the bench passed the RTL with the acknowledge one cycle late" >&2; exit 1; \
	elif grep -q "^ERROR.* wait states with no flush or clear pass running, documented" build/access_latency_bad.log; then \
	  grep -m 1 "^ERROR" build/access_latency_bad.log; echo "the bench failed on the late acknowledge as expected"; \
	else \
	  tail -5 build/access_latency_bad.log; echo "the bench did not run with the late acknowledge" >&2; exit 1; \
	fi

# histogram reads during a pass are checked in the mbist and stop runs of the top-level bench; each run must fail
# on its damaged copy with the check's own error: a waiting read ends the clear at the row that it has reached,
# is served during the histogram BIST, or drops the flush's write
CLEAR_READ_CASES := clear_ends_at_read:mbist:CLEAR_BUSY \
                    bist_read_served:mbist:BIST_BUSY \
                    flush_dropped_by_read:stop:after.the.flush
test-clear-read:
	@for entry in $(CLEAR_READ_CASES); do \
	  damage=$${entry%%:*}; rest=$${entry#*:}; run=$${rest%%:*}; pattern=$${rest#*:}; \
	  if MDS_DAMAGE=tests/cases/$$damage.sed scripts/rtl_bench.sh mds_tb build/clear_read_$$damage +test=$$run \
	      > build/clear_read_$$damage.log 2>&1; then \
	    echo "the bench passed the RTL with $$damage" >&2; exit 1; \
	  elif grep -qs "^ERROR.*histogram read.*$$pattern" build/clear_read_$$damage/test_$$run.log; then \
	    grep -m 1 "^damage" build/clear_read_$$damage.log; grep -m 1 "^ERROR.*histogram read.*$$pattern" build/clear_read_$$damage/test_$$run.log; \
	    echo "the bench failed on $$damage as expected"; \
	  else \
	    tail -5 build/clear_read_$$damage.log; echo "the bench did not run with $$damage" >&2; exit 1; \
	  fi; \
	done

.PHONY: ci-function ci-layout snapshot-hold test-snapshot-hold read-reset-bench test-read-reset-bench bank-reset-bench \
        test-bank-reset-bench test-access-latency test-clear-read
