.PHONY: mbist-sim test-mbist-sim

# memory BIST of all ten macros on the final netlist, in Icarus with the kit's cell and SRAM models
MBIST_DB ?= $(RESULTS)/6_final.odb
MBIST_WORK ?= build/mbist_sim

mbist-sim:
	MDS_DB=$(MBIST_DB) MDS_WORK=$(MBIST_WORK) scripts/mbist_netlist.sh

# the simulation must fail with a data output bit stuck in one histogram and one list macro
test-mbist-sim:
	@mkdir -p $(MBIST_WORK)_bad
	@if MDS_DB=$(MBIST_DB) MDS_WORK=$(MBIST_WORK)_bad MDS_DAMAGE=tests/cases/mbist_stuck_bit.tcl \
	    scripts/mbist_netlist.sh > $(MBIST_WORK)_bad/run.log 2>&1; then \
	  echo "memory BIST passed macros with stuck bits" >&2; exit 1; \
	elif grep -q "^FAIL mbist: BIST of L0 and L1 reports a mismatch" $(MBIST_WORK)_bad/run.log \
	    && grep -q "^FAIL mbist: BIST of H0 to H7 reports a mismatch" $(MBIST_WORK)_bad/run.log; then \
	  grep -E "^(damage|FIGURE|FAIL)" $(MBIST_WORK)_bad/run.log; echo "memory BIST rejected the stuck bits as expected"; \
	else \
	  tail -5 $(MBIST_WORK)_bad/run.log; echo "memory BIST did not run on the damaged netlist" >&2; exit 1; \
	fi

OWN_CHECKS += mbist-sim test-mbist-sim
