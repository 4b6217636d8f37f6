# Hand-off views of the final layout

# Source layout and output folder. The views are built from the files in
# VIEW_FINAL alone, so that another copy of a final layout can be named here.
VIEW_FINAL ?= $(FINAL)
VIEW_CHAIN_MAP ?= $(RESULTS)/scan_chains.tsv
VIEWS ?= $(BUILD)/views
VIEW_LAYOUT := $(VIEW_FINAL)/$(TOP)
VIEW_LIBERTY ?= $(firstword $(SLOW_LIBS))
VIEW_TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef

# Cell LEFs of the layout, with release 1.5's RVT cells
VIEW_LEFS = $(LAYOUT_LEFS)
VIEW_NAMES := $(TOP).lef $(TOP).spef $(TOP).v $(TOP)_chains.tsv $(TOP).gds
HANDOFF_NAMES := $(TOP).lef $(TOP).v $(TOP)_chains.tsv
ifneq ($(filter 1.3 1.5,$(REL)),)
VIEW_NAMES += $(TOP)_spares.tsv
HANDOFF_NAMES += $(TOP)_spares.tsv
endif
ifeq ($(REL),1.4)
VIEW_NAMES += $(TOP)_spares.tsv $(TOP)_spare_reach.tsv
HANDOFF_NAMES += $(TOP)_spares.tsv $(TOP)_spare_reach.tsv
endif

.PHONY: views-physical handoff-physical check-lef check-lef-bad check-chains-bad

# Print the size and checksum of each view for the release record
views-physical: $(addprefix $(VIEWS)/,$(VIEW_NAMES))
	@cd $(VIEWS) && for name in $(VIEW_NAMES); do \
		echo "VIEW $$name $$(stat -c %s $$name) bytes sha256 $$(sha256sum $$name | cut -c1-64)"; done

# Copy the committed views into handoff/
handoff-physical: views-physical
	@mkdir -p $(HANDOFF)
	cp $(addprefix $(VIEWS)/,$(HANDOFF_NAMES)) $(HANDOFF)/

# Abstract, from the router's database
$(VIEWS)/$(TOP).lef: $(VIEW_LAYOUT).odb $(VIEW_LAYOUT).def scripts/views_physical.tcl
	@mkdir -p $(@D)
	VIEW_ODB=$(VIEW_LAYOUT).odb VIEW_DEF=$(VIEW_LAYOUT).def VIEW_LEF=$@.new \
		$(ROUTER_RUN) scripts/views_physical.tcl > $(VIEWS)/lef.log 2>&1 || { tail -5 $(VIEWS)/lef.log; exit 1; }
	@grep -E '^(Views|FAIL)' $(VIEWS)/lef.log
	mv $@.new $@

# Parasitics: the kit has one set of extraction rules, so one file serves
# every corner
$(VIEWS)/$(TOP).spef: $(VIEW_LAYOUT).def scripts/views_spef.tcl
	@mkdir -p $(@D)
	PLATFORM_DIR=$(PLATFORM_DIR) VIEW_LEFS='$(VIEW_LEFS)' VIEW_LIBERTY=$(VIEW_LIBERTY) VIEW_DEF=$(VIEW_LAYOUT).def VIEW_SPEF=$@.new \
		openroad -no_init -no_splash -threads 1 -exit scripts/views_spef.tcl > $(VIEWS)/spef.log 2>&1 \
		|| { tail -5 $(VIEWS)/spef.log; exit 1; }
	@grep -E '^(Views|FAIL)' $(VIEWS)/spef.log
	mv $@.new $@

# Scan netlist and chain map, traced through the final netlist and checked
# against the flow's map
$(VIEWS)/$(TOP).v $(VIEWS)/$(TOP)_chains.tsv &: $(VIEW_LAYOUT).v $(VIEW_LAYOUT).def $(VIEW_CHAIN_MAP) scripts/views_scan.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/views_scan.py --netlist $(VIEW_LAYOUT).v --def $(VIEW_LAYOUT).def --chain-map $(VIEW_CHAIN_MAP) \
		--lefs $(VIEW_LEFS) --netlist-out $(VIEWS)/$(TOP).v.new --chains-out $(VIEWS)/$(TOP)_chains.tsv.new \
		> $(VIEWS)/scan.log 2>&1; status=$$?; grep -E '^(Views|FAIL)' $(VIEWS)/scan.log | grep -v '^Views: *[0-9]'; \
		[ $$status -eq 0 ] || { tail -3 $(VIEWS)/scan.log; exit 1; }
	mv $(VIEWS)/$(TOP).v.new $(VIEWS)/$(TOP).v
	mv $(VIEWS)/$(TOP)_chains.tsv.new $(VIEWS)/$(TOP)_chains.tsv

# Spare map: each spare cell's name, master, origin, orientation and cluster
# Spare map of release 1.4: each spare marked free or used by its change in
# the ECO table, and beside it the reach over the free spares
ifeq ($(REL),1.4)
$(VIEWS)/$(TOP)_spares.tsv $(VIEWS)/$(TOP)_spare_reach.tsv &: $(VIEW_LAYOUT).def $(SPARE_TABLE) scripts/spare_map.py scripts/spare_reach.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/spare_map.py $(VIEW_LAYOUT).def -o $(VIEWS)/$(TOP)_spares.tsv.new --eco $(SPARE_TABLE) --lef $(CELL_LEFS) \
		--reach $(VIEWS)/$(TOP)_spare_reach.tsv.new > $(VIEWS)/spares.log 2>&1 || { tail -3 $(VIEWS)/spares.log; exit 1; }
	mv $(VIEWS)/$(TOP)_spares.tsv.new $(VIEWS)/$(TOP)_spares.tsv
	mv $(VIEWS)/$(TOP)_spare_reach.tsv.new $(VIEWS)/$(TOP)_spare_reach.tsv
else
$(VIEWS)/$(TOP)_spares.tsv: $(VIEW_LAYOUT).def scripts/spare_map.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/spare_map.py $(VIEW_LAYOUT).def -o $@.new > $(VIEWS)/spares.log 2>&1 || { tail -3 $(VIEWS)/spares.log; exit 1; }
	mv $@.new $@
endif

# Layout, as the flow merged it
$(VIEWS)/$(TOP).gds: $(VIEW_LAYOUT).gds
	@mkdir -p $(@D)
	cp $< $@

# The abstract against the layout's ports, die, supply straps and core
check-lef: $(VIEWS)/$(TOP).lef $(VIEW_LAYOUT).def
	@$(PYTHON) scripts/check_lef.py --lef $(VIEWS)/$(TOP).lef --def $(VIEW_LAYOUT).def --lefs $(VIEW_TECH_LEF) $(VIEW_LEFS) \
		> $(VIEWS)/check_lef.log 2>&1; status=$$?; cat $(VIEWS)/check_lef.log; exit $$status

# The same check must fail on a copy of the abstract with clk moved to the
# opposite side of the block and rst_n renamed
check-lef-bad: $(VIEWS)/$(TOP).lef $(VIEW_LAYOUT).def
	@awk -v pin=clk '$$1 == "SIZE" { width = $$2; height = $$4 } $$1 == "PIN" { inside = ($$2 == pin) } \
		inside && $$1 == "RECT" { printf "        RECT  %g %g %g %g ;\n", width - $$4, height - $$5, width - $$2, height - $$3; next } \
		{ print }' $(VIEWS)/$(TOP).lef | sed -e 's/^  PIN rst_n$$/  PIN rst_n_renamed/' -e 's/^  END rst_n$$/  END rst_n_renamed/' \
		> $(VIEWS)/bad.lef
	@[ $$(diff $(VIEWS)/$(TOP).lef $(VIEWS)/bad.lef | grep -c '^>') -ge 3 ] || { echo "check-lef-bad: the faults were not planted"; exit 1; }
	@$(PYTHON) scripts/check_lef.py --lef $(VIEWS)/bad.lef --def $(VIEW_LAYOUT).def --lefs $(VIEW_TECH_LEF) $(VIEW_LEFS) \
		> $(VIEWS)/check_lef_bad.log 2>&1; status=$$?; grep -E '^(FAIL|LEF check)' $(VIEWS)/check_lef_bad.log; \
		[ $$status -ne 0 ] || { echo "check-lef-bad: the check passed a bad abstract"; exit 1; }; \
		for item in 'pin clk' 'pin rst_n' 'pin rst_n_renamed'; do \
			grep -q "^FAIL $$item:" $(VIEWS)/check_lef_bad.log || { echo "check-lef-bad: $$item was not caught"; exit 1; }; \
		done; \
		echo "check-lef-bad: the check failed on a moved and a renamed pin, as it must"

# The chain trace must fail on a copy of the flow's map with the cells at
# positions 10 and 11 of chain 0 exchanged
check-chains-bad: $(VIEW_LAYOUT).v $(VIEW_LAYOUT).def $(VIEW_CHAIN_MAP)
	@mkdir -p $(VIEWS)
	@awk -F'\t' -v OFS='\t' '$$1 == 0 && $$2 == 10 { split($$0, held, "\t"); next } \
		$$1 == 0 && $$2 == 11 { name = $$3; $$3 = held[3]; print held[1], held[2], name, held[4], held[5], held[6] } \
		{ print }' $(VIEW_CHAIN_MAP) > $(VIEWS)/bad_chains.tsv
	@! cmp -s $(VIEW_CHAIN_MAP) $(VIEWS)/bad_chains.tsv || { echo "check-chains-bad: the fault was not planted"; exit 1; }
	@$(PYTHON) scripts/views_scan.py --netlist $(VIEW_LAYOUT).v --def $(VIEW_LAYOUT).def --chain-map $(VIEWS)/bad_chains.tsv \
		--lefs $(VIEW_LEFS) --netlist-out $(VIEWS)/bad_chains.v --chains-out $(VIEWS)/bad_chains_traced.tsv \
		> $(VIEWS)/check_chains_bad.log 2>&1; status=$$?; grep -E '^FAIL' $(VIEWS)/check_chains_bad.log; \
		[ $$status -ne 0 ] && grep -q '^FAIL chain 0: position 10: ' $(VIEWS)/check_chains_bad.log \
			|| { echo "check-chains-bad: the trace passed a map with two cells exchanged"; exit 1; }; \
		[ ! -e $(VIEWS)/bad_chains.v ] || { echo "check-chains-bad: views were written from a bad map"; exit 1; }; \
		echo "check-chains-bad: the trace failed on a map with two cells exchanged, as it must"
