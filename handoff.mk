.PHONY: handoff-force handoff handoff-gds handoff-lef handoff-netlist handoff-spef handoff-sdc handoff-liberty handoff-upf handoff-pins \
        test-handoff test-handoff-lef test-handoff-sdc test-handoff-liberty test-handoff-upf test-handoff-pins

# views for chip integration, from the final database by default
HANDOFF ?= build/handoff
HANDOFF_DB ?= $(RESULTS)/6_final.odb
HANDOFF_GDS ?= $(RESULTS)/6_final.gds
HANDOFF_OBJECTS ?= $(OBJECTS)
HANDOFF_VIEWS ?= $(WORK)/views
HANDOFF_THREADS ?= 3
HANDOFF_OPENROAD := $(subst -threads $(NUM_CORES),-threads $(HANDOFF_THREADS),$(OPENROAD))
HANDOFF_STA := sta -no_init -no_splash -exit
HANDOFF_CORNERS := slow typ fast
HANDOFF_LOGS := $(HANDOFF)/logs
HANDOFF_ENV := MDS_DB=$(HANDOFF_DB) MDS_HANDOFF=$(HANDOFF) MDS_VIEWS=$(HANDOFF_VIEWS) FLOW_HOME=$(FLOW_HOME)
HANDOFF_SPEF := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/spef/mds_$(corner).spef)
HANDOFF_SDC := $(foreach mode,$(MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/sdc/mds_$(mode)_$(corner).sdc))
HANDOFF_LIBERTY := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/lib/mds_$(corner).lib)

handoff: handoff-gds handoff-lef handoff-netlist handoff-spef handoff-sdc handoff-liberty handoff-upf handoff-pins

# the views name their sources here, so that a view built from another database is rebuilt even when it is newer
HANDOFF_SOURCE := $(HANDOFF)/work/source
$(HANDOFF_SOURCE): handoff-force
	@mkdir -p $(@D)
	@echo "$(abspath $(HANDOFF_DB)) $(abspath $(HANDOFF_GDS)) $(abspath $(HANDOFF_OBJECTS))" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
handoff-force:

handoff-gds: $(HANDOFF)/mds.gds
handoff-lef: $(HANDOFF)/mds.lef
handoff-netlist: $(HANDOFF)/mds.v $(HANDOFF)/mds_pwr.v
handoff-spef: $(HANDOFF_SPEF)
handoff-liberty: $(HANDOFF_LIBERTY)
handoff-upf: $(HANDOFF)/mds.upf
handoff-pins: $(HANDOFF)/mds_pin_order.csv

# a log's summary lines, or its end when the script failed
define handoff_run
	@mkdir -p $(HANDOFF_LOGS)
	@if $(1) > $(HANDOFF_LOGS)/$(2).log 2>&1; then \
	  grep -E "^(FIGURE|PASS|NOTE|[a-z]+:|  )" $(HANDOFF_LOGS)/$(2).log || true; \
	else \
	  grep -E "^(FAIL|  )|Error" $(HANDOFF_LOGS)/$(2).log || tail -5 $(HANDOFF_LOGS)/$(2).log; \
	  echo "$(2) failed, log in $(HANDOFF_LOGS)/$(2).log" >&2; rm -f $(3); exit 1; \
	fi
endef

# the flow's GDS as it stands, with a count of the fill shapes it holds
$(HANDOFF)/mds.gds: $(HANDOFF_GDS) $(HANDOFF_SOURCE) flow/handoff/fill_count.py
	@mkdir -p $(HANDOFF)
	cp $(HANDOFF_GDS) $@
	$(call handoff_run,MDS_GDS=$@ $(PYTHON_EXE) flow/handoff/fill_count.py,gds,$@)

# abstract, then read back beside the routed block
$(HANDOFF)/mds.lef: $(HANDOFF_DB) $(HANDOFF_SOURCE) flow/handoff/abstract.tcl flow/handoff/check_abstract.tcl
	$(call handoff_run,$(HANDOFF_ENV) MDS_LEF=$@ $(HANDOFF_OPENROAD) flow/handoff/abstract.tcl,abstract,$@)
	$(call handoff_run,$(HANDOFF_ENV) MDS_LEF=$@ $(HANDOFF_OPENROAD) flow/handoff/check_abstract.tcl,check_abstract,$@)
	@if grep -E "\[(WARNING|ERROR) ODB" $(HANDOFF_LOGS)/check_abstract.log; then \
	  echo "the abstract reads with messages" >&2; rm -f $@; exit 1; fi

$(HANDOFF)/mds.v $(HANDOFF)/mds_pwr.v &: $(HANDOFF_DB) $(HANDOFF_SOURCE) flow/handoff/netlist.tcl flow/handoff/netlist_write.tcl
	$(call handoff_run,$(HANDOFF_ENV) $(HANDOFF_OPENROAD) flow/handoff/netlist.tcl,supply_ports,$(HANDOFF)/mds.v)
	$(call handoff_run,$(HANDOFF_ENV) $(HANDOFF_OPENROAD) flow/handoff/netlist_write.tcl,netlist,$(HANDOFF)/mds.v $(HANDOFF)/mds_pwr.v)
	rm -f $(HANDOFF)/work/supply_ports.odb

$(HANDOFF_SPEF) &: $(HANDOFF_DB) $(HANDOFF_SOURCE) flow/handoff/spef.tcl
	$(call handoff_run,$(HANDOFF_ENV) $(HANDOFF_OPENROAD) flow/handoff/spef.tcl,spef,$(HANDOFF_SPEF))

# one session for each mode and corner
define handoff_sdc_rule
$(HANDOFF)/sdc/mds_$(1)_$(2).sdc: $(HANDOFF_DB) $(HANDOFF)/spef/mds_$(2).spef constraints/mds_$(1).sdc constraints/mds_clocks.sdc \
    constraints/mds_ports.sdc constraints/mds_scan_ports.sdc flow/handoff/sdc.tcl flow/handoff/corner.tcl
	$$(call handoff_run,$(HANDOFF_ENV) MDS_MODE=$(1) MDS_CORNER=$(2) MDS_SPEF=$(HANDOFF)/spef/mds_$(2).spef \
	  $(HANDOFF_OPENROAD) flow/handoff/sdc.tcl,sdc_$(1)_$(2),$$@)
endef
$(foreach mode,$(MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_sdc_rule,$(mode),$(corner)))))

# every file must read on the hand-off netlist alone
define handoff_sdc_check_rule
.PHONY: handoff-sdc-check-$(1)
handoff-sdc-check-$(1): $(filter %_$(1).sdc,$(HANDOFF_SDC)) $(HANDOFF)/mds.v
	$$(call handoff_run,MDS_CORNER=$(1) MDS_VIEWS=$(HANDOFF_VIEWS) FLOW_HOME=$(FLOW_HOME) MDS_HANDOFF=$(HANDOFF) \
	  MDS_SDC_FILES="$(filter %_$(1).sdc,$(HANDOFF_SDC))" $(HANDOFF_STA) flow/handoff/check_sdc.tcl,check_sdc_$(1),)
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_sdc_check_rule,$(corner))))
handoff-sdc: $(foreach corner,$(HANDOFF_CORNERS),handoff-sdc-check-$(corner))

# one session for each corner, since with several corners loaded the fast model takes slow delays; each
# model is then timed against the block at its ports
define handoff_liberty_rule
$(HANDOFF)/lib/mds_$(1).lib: $(HANDOFF_DB) $(HANDOFF)/spef/mds_$(1).spef $(HANDOFF)/sdc/mds_func_$(1).sdc $(HANDOFF)/mds.v \
    flow/handoff/liberty.tcl flow/handoff/compare_model.tcl flow/handoff/corner.tcl
	$$(call handoff_run,$(HANDOFF_ENV) MDS_CORNER=$(1) MDS_SPEF=$(HANDOFF)/spef/mds_$(1).spef MDS_SDC=$(HANDOFF)/sdc/mds_func_$(1).sdc \
	  $(HANDOFF_OPENROAD) flow/handoff/liberty.tcl,liberty_$(1),$$@)
	$$(call handoff_run,$(HANDOFF_ENV) MDS_SIDE=design MDS_CORNER=$(1) MDS_SPEF=$(HANDOFF)/spef/mds_$(1).spef \
	  $(HANDOFF_OPENROAD) flow/handoff/compare_model.tcl,compare_block_$(1),$$@)
	$$(call handoff_run,MDS_SIDE=model MDS_CORNER=$(1) MDS_HANDOFF=$(HANDOFF) MDS_MODEL=$$@ \
	  $(HANDOFF_STA) flow/handoff/compare_model.tcl,compare_model_$(1),$$@)
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_liberty_rule,$(corner))))

# the UPF of the flat netlist, checked against its supply connections
$(HANDOFF)/mds.upf: $(HANDOFF_DB) $(HANDOFF_SOURCE) constraints/mds.upf flow/handoff/upf.tcl flow/handoff/check_upf.tcl
	$(call handoff_run,$(HANDOFF_ENV) $(HANDOFF_OPENROAD) flow/handoff/upf.tcl,upf,$@)
	$(call handoff_run,$(HANDOFF_ENV) MDS_UPF=$@ $(HANDOFF_OPENROAD) flow/handoff/check_upf.tcl,check_upf,$@)

# pin order from the plan that places the pins, and the routed block's pins against it
$(HANDOFF)/mds_pin_order.csv: $(HANDOFF_DB) $(HANDOFF_SOURCE) flow/pin_plan.tcl flow/setup.tcl $(HANDOFF_OBJECTS)/floorplan_geometry.tcl \
    flow/handoff/pin_order.tcl flow/handoff/check_pins.tcl
	$(call handoff_run,OBJECTS_DIR=$(HANDOFF_OBJECTS) MDS_HANDOFF=$(HANDOFF) $(HANDOFF_OPENROAD) flow/handoff/pin_order.tcl,pin_order,$@)
	$(call handoff_run,MDS_DB=$(HANDOFF_DB) MDS_PIN_ORDER=$@ $(HANDOFF_OPENROAD) flow/handoff/check_pins.tcl,check_pins,$@)

# each check must fail on a damaged input; the third argument is a line that the damaged case must give
test-handoff: test-handoff-lef test-handoff-sdc test-handoff-liberty test-handoff-upf test-handoff-pins

define handoff_test
	@mkdir -p $(HANDOFF)/test
	@if $(1) > $(HANDOFF)/test/$(2).log 2>&1; then \
	  echo "$(2) passed a damaged input" >&2; exit 1; \
	elif grep -q "$(3)" $(HANDOFF)/test/$(2).log; then \
	  grep -E "^(damage|FAIL|  )" $(HANDOFF)/test/$(2).log; echo "$(2) rejected the damaged input as expected"; \
	else \
	  tail -5 $(HANDOFF)/test/$(2).log; echo "$(2) did not run on the damaged input" >&2; exit 1; \
	fi
endef

# one pin moved and one dropped in a copy of the abstract
test-handoff-lef: $(HANDOFF)/mds.lef
	@mkdir -p $(HANDOFF)/test
	MDS_LEF=$(HANDOFF)/mds.lef MDS_BAD_LEF=$(HANDOFF)/test/mds_bad.lef $(HANDOFF_OPENROAD) tests/cases/handoff_lef_bad.tcl
	$(call handoff_test,$(HANDOFF_ENV) MDS_LEF=$(HANDOFF)/test/mds_bad.lef $(HANDOFF_OPENROAD) flow/handoff/check_abstract.tcl,check_abstract,^FAIL irq is a pin of the block but not of the abstract)

# the mode's own SDC, which counts from the sign-off's procedures, does not stand alone
test-handoff-sdc: $(HANDOFF)/mds.v
	$(call handoff_test,MDS_CORNER=slow MDS_VIEWS=$(HANDOFF_VIEWS) FLOW_HOME=$(FLOW_HOME) MDS_HANDOFF=$(HANDOFF) \
	  MDS_SDC_FILES=constraints/mds_func.sdc $(HANDOFF_STA) flow/handoff/check_sdc.tcl,check_sdc,^FAIL mds_func.sdc: .* outside the SDC)

# the fast model timed against the block at the slow corner
test-handoff-liberty: $(HANDOFF)/lib/mds_slow.lib $(HANDOFF)/lib/mds_fast.lib
	$(call handoff_test,MDS_SIDE=model MDS_CORNER=slow MDS_HANDOFF=$(HANDOFF) MDS_MODEL=$(HANDOFF)/lib/mds_fast.lib \
	  $(HANDOFF_STA) flow/handoff/compare_model.tcl,compare_model,^FAIL liberty mds_fast.lib)

# one flop of the switched group on the always-on supply
test-handoff-upf: $(HANDOFF)/mds.upf
	$(call handoff_test,$(HANDOFF_ENV) MDS_UPF=$(HANDOFF)/mds.upf MDS_DAMAGE=tests/cases/domains_bad.tcl \
	  $(HANDOFF_OPENROAD) flow/handoff/check_upf.tcl,check_upf,is in PD_SW but its power pin is on VDD$$)

# one read-channel pin moved along the west edge
test-handoff-pins: $(HANDOFF)/mds_pin_order.csv
	$(call handoff_test,MDS_DB=$(HANDOFF_DB) MDS_PIN_ORDER=$(HANDOFF)/mds_pin_order.csv MDS_DAMAGE=tests/cases/handoff_pin_moved.tcl \
	  $(HANDOFF_OPENROAD) flow/handoff/check_pins.tcl,check_pins,^FAIL rc_data\[3\] at)
