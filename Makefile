FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4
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

.PHONY: ci views synth floorplan place cts route gds ci-flow check-flow check-floorplan test-check-floorplan timing congestion image clean-flow \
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

synth: views
	$(ORFS) synth

floorplan: views
	$(ORFS) floorplan

place: views
	$(ORFS) place

cts route gds:
	@echo "make $@: not part of the flow yet; the flow ends at detailed placement" >&2
	@exit 1

# through global placement, then the constraint, macro and supply checks
ci-flow: views
	$(ORFS) synth floorplan
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$(MAKE) --no-print-directory check-flow STAGE=3_3_place_gp

STAGE ?= 3_place
check-flow:
	@for mode in flow $(MODES); do \
	  MDS_DB=$(RESULTS)/$(STAGE).odb MDS_MODE=$$mode $(OPENROAD) -log $(REPORTS)/check_flow_$$mode.log flow/check_flow.tcl > /dev/null \
	    || { grep FAIL $(REPORTS)/check_flow_$$mode.log; exit 1; }; \
	  if grep -E "STA-[0-9]+\].*(not found|matched nothing|no objects)" $(REPORTS)/check_flow_$$mode.log; then \
	    echo "constraints of mode $$mode name objects that do not exist" >&2; exit 1; fi; \
	  tail -1 $(REPORTS)/check_flow_$$mode.log; \
	done
	MDS_DB=$(RESULTS)/$(STAGE).odb MDS_OBJECTS=$(OBJECTS) MDS_GLOBAL=$(if $(filter 3_3_place_gp,$(STAGE)),1,0) \
	  $(OPENROAD) scripts/check_floorplan.tcl

check-floorplan:
	MDS_DB=$(RESULTS)/$(STAGE).odb MDS_OBJECTS=$(OBJECTS) $(OPENROAD) scripts/check_floorplan.tcl

# the floorplan check must fail on a layout that breaks its rules
test-check-floorplan:
	@if MDS_DB=$(RESULTS)/$(STAGE).odb MDS_GLOBAL=$(if $(filter 3_3_place_gp,$(STAGE)),1,0) MDS_OBJECTS=$(OBJECTS) MDS_DAMAGE=tests/cases/floorplan_bad.tcl $(OPENROAD) scripts/check_floorplan.tcl \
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

timing:
	@for mode in $(MODES); do \
	  MDS_DB=$(RESULTS)/$(STAGE).odb MDS_MODE=$$mode $(OPENROAD) -log $(REPORTS)/timing_$$mode.log flow/report_timing.tcl \
	    > /dev/null || exit 1; \
	  grep '^mode' $(REPORTS)/timing_$$mode.log; \
	done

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
	  $(WORK)/reports/ihp-sg13g2/mds/$(VARIANT) $(WORK)/objects/ihp-sg13g2/mds/$(VARIANT)

# the test command of the README, run by CI
CI_CORES ?= 8
ci:
	signoff run signoff/mds.toml --only lock,design,bench,mutants -j $(CI_CORES) --out build/signoff/ci_function
	$(MAKE) --no-print-directory ci-flow NUM_CORES=$(CI_CORES)
	$(MAKE) --no-print-directory test-check-floorplan STAGE=3_3_place_gp
	signoff run signoff/mds.toml --early $(RESULTS)/3_3_place_gp.odb -j $(CI_CORES) --out build/signoff/ci_early
