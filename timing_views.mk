# Timing views of the final layout

# Source layout, output folder and sign-off report. The views are built from
# the files in VIEW_FINAL alone, and the constraints check reads sign-off's
# figures of that same layout.
VIEW_FINAL ?= $(FINAL)
VIEWS ?= $(BUILD)/views
VIEW_SIGNOFF ?= $(BUILD)/signoff/full/report.json
TIMING_LAYOUT := $(VIEW_FINAL)/$(TOP)
TIMING_WORK := $(VIEWS)/timing
TIMING_MODES := func capture shift mbist
TIMING_CORNERS := slow fast

# Modes with a model of their own. The port timing of mbist equals func's,
# so the func model serves it, and check-lib holds mbist's flat timing to it.
TIMING_MODEL_MODES := func capture shift
timing_model_of = $(if $(filter $(1),$(TIMING_MODEL_MODES)),$(1),func)
timing_served = $(foreach mode,$(TIMING_MODES),$(if $(filter $(1),$(call timing_model_of,$(mode))),$(mode)))

# Liberty of each corner, with release 1.5's RVT cells
TIMING_SLOW_LIBS = $(LAYOUT_SLOW_LIBS)
TIMING_FAST_LIBS = $(LAYOUT_FAST_LIBS)
timing_libs = $(if $(filter slow,$(1)),$(TIMING_SLOW_LIBS),$(TIMING_FAST_LIBS))

# Bounds of the checks, in ps. A model's port slack may differ from the flat
# layout's by the lumped input net under the port's driver (2.9 ps on the
# third route); the constraints' worst slack from sign-off's by its own
# extraction (0.5 ps).
TIMING_LIB_BOUND := 5
TIMING_SDC_BOUND := 3

TIMING_SDC_FILES := $(foreach mode,$(TIMING_MODES),$(VIEWS)/$(TOP)_$(mode).sdc)
TIMING_LIB_FILES := $(foreach mode,$(TIMING_MODEL_MODES),$(foreach corner,$(TIMING_CORNERS),$(VIEWS)/$(TOP)_$(mode)_$(corner).lib))
TIMING_INSERTION := $(foreach mode,$(TIMING_MODES),$(foreach corner,$(TIMING_CORNERS),$(TIMING_WORK)/insertion_$(mode)_$(corner).tsv))
TIMING_READ := scripts/timing_read.tcl
TIMING_CONSTRAINTS := $(sort constraints/common.sdc $(foreach dir,constraints $(CHECK_CONSTRAINTS),$(foreach mode,$(TIMING_MODES),$(dir)/$(mode).sdc)))

# One router session at a time, whatever make's -j
TIMING_RUN = flock $(TIMING_WORK)/.session $(ROUTER_RUN)

.PHONY: views-timing handoff-timing check-lib check-lib-bad check-sdc check-sdc-bad

# Print the size and checksum of each view for the release record
views-timing: $(TIMING_SDC_FILES) $(TIMING_LIB_FILES)
	@cd $(VIEWS) && for file in $(notdir $^); do \
		echo "VIEW $$file $$(stat -c %s $$file) bytes sha256 $$(sha256sum $$file | cut -c1-64)"; done

# Copy the committed views into handoff/
handoff-timing: views-timing
	@mkdir -p $(HANDOFF)
	cp $(TIMING_SDC_FILES) $(TIMING_LIB_FILES) $(HANDOFF)/

# Clock insertion delay at the registers, in each mode at each corner
define timing_insertion_rule
$(TIMING_WORK)/insertion_$(1)_$(2).tsv: $(TIMING_LAYOUT).odb $(TIMING_LAYOUT).spef $(TIMING_CONSTRAINTS) scripts/timing_measure.tcl $(TIMING_READ)
	@mkdir -p $$(@D)
	@VIEW_MODE=$(1) VIEW_CORNER=$(2) VIEW_LIBS='$$(call timing_libs,$(2))' VIEW_DESIGN=$(TIMING_LAYOUT).odb VIEW_TOP=$(TOP) \
		VIEW_SDC=$(CHECK_CONSTRAINTS)/$(1).sdc VIEW_SPEF=$(TIMING_LAYOUT).spef VIEW_OUT=$$@.new \
		$$(TIMING_RUN) scripts/timing_measure.tcl > $(TIMING_WORK)/insertion_$(1)_$(2).log 2>&1 \
		|| { tail -5 $(TIMING_WORK)/insertion_$(1)_$(2).log; exit 1; }
	@grep '^INSERTION' $(TIMING_WORK)/insertion_$(1)_$(2).log
	@mv $$@.new $$@
endef
$(foreach mode,$(TIMING_MODES),$(foreach corner,$(TIMING_CORNERS),$(eval $(call timing_insertion_rule,$(mode),$(corner)))))

# Stand-alone constraints of each mode, the model's copy without drivers and
# the wrapper's copy without inner objects
define timing_sdc_rule
$(VIEWS)/$(TOP)_$(1).sdc $(TIMING_WORK)/model_$(1).sdc &: $(TIMING_WORK)/insertion_$(1)_slow.tsv $(TIMING_WORK)/insertion_$(1)_fast.tsv \
		$(TIMING_CONSTRAINTS) scripts/timing_sdc.tcl
	CONSTRAINTS_DIR=$(CHECK_CONSTRAINTS) tclsh scripts/timing_sdc.tcl $(1) $(VIEWS)/$(TOP)_$(1).sdc $(TIMING_WORK)/model_$(1).sdc $$(filter %.tsv,$$^)
$(TIMING_WORK)/wrapper_$(1).sdc: $(VIEWS)/$(TOP)_$(1).sdc scripts/timing_check.py
	@$(PYTHON) scripts/timing_check.py wrapper --top $(TOP) --sdc $$< --constraints $$@
endef
$(foreach mode,$(TIMING_MODES),$(eval $(call timing_sdc_rule,$(mode))))

# Liberty model of each mode that has one, a session for each corner, with
# notes on its arcs
define timing_model_rule
$(TIMING_WORK)/raw_$(1)_$(2).lib: $(TIMING_WORK)/model_$(1).sdc $(TIMING_LAYOUT).odb $(TIMING_LAYOUT).spef scripts/timing_model.tcl $(TIMING_READ)
	@VIEW_MODE=$(1) VIEW_CORNER=$(2) VIEW_LIBS='$$(call timing_libs,$(2))' VIEW_DESIGN=$(TIMING_LAYOUT).odb VIEW_TOP=$(TOP) \
		VIEW_SDC=$(TIMING_WORK)/model_$(1).sdc VIEW_SPEF=$(TIMING_LAYOUT).spef VIEW_LIBRARY=$(TOP)_$(1)_$(2) VIEW_OUT=$$@.new \
		$$(TIMING_RUN) scripts/timing_model.tcl > $(TIMING_WORK)/model_$(1)_$(2).log 2>&1 \
		|| { tail -5 $(TIMING_WORK)/model_$(1)_$(2).log; exit 1; }
	@mv $$@.new $$@
$(VIEWS)/$(TOP)_$(1)_$(2).lib: $(TIMING_WORK)/raw_$(1)_$(2).lib $(TIMING_WORK)/model_$(1).sdc scripts/timing_liberty.py scripts/timing_check.py
	$(PYTHON) scripts/timing_liberty.py annotate $$< $$@ --mode $(1) --corner $(2) \
		--serves $(strip $(call timing_served,$(1))) --sdc $(TIMING_WORK)/model_$(1).sdc
endef
$(foreach mode,$(TIMING_MODEL_MODES),$(foreach corner,$(TIMING_CORNERS),$(eval $(call timing_model_rule,$(mode),$(corner)))))

# Port timing of the flat netlist with its parasitics under each hand-off
# constraint file, and of the serving model in a wrapper netlist
$(TIMING_WORK)/wrapper.v: $(TIMING_LAYOUT).v scripts/timing_check.py
	@mkdir -p $(@D)
	@$(PYTHON) scripts/timing_check.py wrapper --netlist $< --top $(TOP) --verilog $@

define timing_ports_rule
$(TIMING_WORK)/flat_$(1)_$(2).ports.tsv: $(VIEWS)/$(TOP)_$(1).sdc $(TIMING_LAYOUT).v $(TIMING_LAYOUT).spef scripts/timing_ports.tcl $(TIMING_READ)
	@VIEW_MODE=$(1) VIEW_CORNER=$(2) VIEW_LIBS='$$(call timing_libs,$(2))' VIEW_DESIGN=$(TIMING_LAYOUT).v VIEW_TOP=$(TOP) \
		VIEW_SDC=$(VIEWS)/$(TOP)_$(1).sdc VIEW_SPEF=$(TIMING_LAYOUT).spef VIEW_OUT=$(TIMING_WORK)/flat_$(1)_$(2) \
		$$(TIMING_RUN) scripts/timing_ports.tcl > $(TIMING_WORK)/flat_$(1)_$(2).log 2>&1 \
		|| { rm -f $$@; tail -5 $(TIMING_WORK)/flat_$(1)_$(2).log; exit 1; }
$(TIMING_WORK)/model_$(1)_$(2).ports.tsv: $(TIMING_WORK)/wrapper_$(1).sdc $(VIEWS)/$(TOP)_$(call timing_model_of,$(1))_$(2).lib \
		$(TIMING_WORK)/wrapper.v scripts/timing_ports.tcl $(TIMING_READ)
	@VIEW_MODE=$(1) VIEW_CORNER=$(2) VIEW_LIBS='$$(call timing_libs,$(2)) $(VIEWS)/$(TOP)_$(call timing_model_of,$(1))_$(2).lib' \
		VIEW_DESIGN=$(TIMING_WORK)/wrapper.v VIEW_TOP=$(TOP)_wrapper VIEW_SDC=$(TIMING_WORK)/wrapper_$(1).sdc VIEW_SPEF= \
		VIEW_OUT=$(TIMING_WORK)/model_$(1)_$(2) $$(TIMING_RUN) scripts/timing_ports.tcl > $(TIMING_WORK)/model_$(1)_$(2)_ports.log 2>&1 \
		|| { rm -f $$@; tail -5 $(TIMING_WORK)/model_$(1)_$(2)_ports.log; exit 1; }
endef
$(foreach mode,$(TIMING_MODES),$(foreach corner,$(TIMING_CORNERS),$(eval $(call timing_ports_rule,$(mode),$(corner)))))

# Models against the flat layout: every port's setup and hold slack
TIMING_PAIRS = $(foreach mode,$(TIMING_MODES),$(foreach corner,$(TIMING_CORNERS),--pair $(mode) $(corner) $(call timing_model_of,$(mode)) \
	$(TIMING_WORK)/flat_$(mode)_$(corner).ports.tsv $(TIMING_WORK)/model_$(mode)_$(corner).ports.tsv $(VIEWS)/$(TOP)_$(mode).sdc))
check-lib: $(foreach mode,$(TIMING_MODES),$(foreach corner,$(TIMING_CORNERS),$(TIMING_WORK)/flat_$(mode)_$(corner).ports.tsv $(TIMING_WORK)/model_$(mode)_$(corner).ports.tsv))
	@$(PYTHON) scripts/timing_check.py lib --bound $(TIMING_LIB_BOUND) --insertion $(TIMING_INSERTION) $(TIMING_PAIRS) \
		> $(TIMING_WORK)/check_lib.log 2>&1; status=$$?; cat $(TIMING_WORK)/check_lib.log; exit $$status

# The same check must fail on a copy of the func model at the slow corner
# with the setup tables of s_axis_tvalid 20 ps later and the hold arc of
# m_axis_tready left out
check-lib-bad: $(VIEWS)/$(TOP)_func_slow.lib $(TIMING_WORK)/flat_func_slow.ports.tsv $(TIMING_WORK)/wrapper.v $(TIMING_WORK)/wrapper_func.sdc \
		$(TIMING_WORK)/insertion_func_slow.tsv
	@$(PYTHON) scripts/timing_check.py plant-lib $(VIEWS)/$(TOP)_func_slow.lib $(TIMING_WORK)/bad_func_slow.lib
	@VIEW_MODE=func VIEW_CORNER=slow VIEW_LIBS='$(TIMING_SLOW_LIBS) $(TIMING_WORK)/bad_func_slow.lib' VIEW_DESIGN=$(TIMING_WORK)/wrapper.v \
		VIEW_TOP=$(TOP)_wrapper VIEW_SDC=$(TIMING_WORK)/wrapper_func.sdc VIEW_SPEF= VIEW_OUT=$(TIMING_WORK)/bad_func_slow \
		$(TIMING_RUN) scripts/timing_ports.tcl > $(TIMING_WORK)/bad_func_slow_ports.log 2>&1 \
		|| { tail -5 $(TIMING_WORK)/bad_func_slow_ports.log; exit 1; }
	@$(PYTHON) scripts/timing_check.py lib --bound $(TIMING_LIB_BOUND) --insertion $(TIMING_WORK)/insertion_func_slow.tsv \
		--pair func slow bad_func $(TIMING_WORK)/flat_func_slow.ports.tsv $(TIMING_WORK)/bad_func_slow.ports.tsv $(VIEWS)/$(TOP)_func.sdc \
		> $(TIMING_WORK)/check_lib_bad.log 2>&1; status=$$?; grep -E '^(FAIL|LIB)' $(TIMING_WORK)/check_lib_bad.log; \
		[ $$status -ne 0 ] || { echo "check-lib-bad: the check passed a bad model"; exit 1; }; \
		grep -qE '^FAIL s_axis_tvalid +setup ' $(TIMING_WORK)/check_lib_bad.log || { echo "check-lib-bad: the late setup table was not caught"; exit 1; }; \
		grep -qE '^FAIL m_axis_tready +hold ' $(TIMING_WORK)/check_lib_bad.log || { echo "check-lib-bad: the missing hold arc was not caught"; exit 1; }; \
		echo "check-lib-bad: the check failed on a late setup table and a missing hold arc, as it must"

# Constraints on the flat layout: no name that matches nothing, and the
# worst setup and hold slack of each mode and corner against sign-off's
TIMING_RUNS = $(foreach mode,$(TIMING_MODES),$(foreach corner,$(TIMING_CORNERS),--run $(mode) $(corner) \
	$(TIMING_WORK)/flat_$(mode)_$(corner).log $(TIMING_WORK)/flat_$(mode)_$(corner)))
check-sdc: $(foreach mode,$(TIMING_MODES),$(foreach corner,$(TIMING_CORNERS),$(TIMING_WORK)/flat_$(mode)_$(corner).ports.tsv)) $(VIEW_SIGNOFF)
	@$(PYTHON) scripts/timing_check.py sdc --bound $(TIMING_SDC_BOUND) --signoff $(VIEW_SIGNOFF) --layout $(TIMING_LAYOUT).def \
		$(TIMING_RUNS) > $(TIMING_WORK)/check_sdc.log 2>&1; status=$$?; cat $(TIMING_WORK)/check_sdc.log; exit $$status

# The same check must fail on a copy of the func constraints with
# m_axis_tready misspelled and the stream inputs' hold budget counted from
# the clock port without the insertion delay
check-sdc-bad: $(VIEWS)/$(TOP)_func.sdc $(TIMING_LAYOUT).v $(TIMING_LAYOUT).spef $(VIEW_SIGNOFF)
	@sed -e 's/\[get_ports m_axis_tready\]/[get_ports m_axis_ready]/' \
		-e 's/^\(set_input_delay -clock clk -min \)[0-9.]*\( \[get_ports {s_axis_tdata\)/\10\2/' \
		$(VIEWS)/$(TOP)_func.sdc > $(TIMING_WORK)/bad_func.sdc
	@[ $$(diff $(VIEWS)/$(TOP)_func.sdc $(TIMING_WORK)/bad_func.sdc | grep -c '^>') -eq 3 ] || { echo "check-sdc-bad: the faults were not planted"; exit 1; }
	@for corner in $(TIMING_CORNERS); do \
		libs='$(TIMING_SLOW_LIBS)'; [ $$corner = fast ] && libs='$(TIMING_FAST_LIBS)'; \
		VIEW_MODE=func VIEW_CORNER=$$corner VIEW_LIBS="$$libs" VIEW_DESIGN=$(TIMING_LAYOUT).v VIEW_TOP=$(TOP) \
			VIEW_SDC=$(TIMING_WORK)/bad_func.sdc VIEW_SPEF=$(TIMING_LAYOUT).spef VIEW_OUT=$(TIMING_WORK)/bad_func_$$corner \
			$(TIMING_RUN) scripts/timing_ports.tcl > $(TIMING_WORK)/bad_func_$$corner.log 2>&1 \
			|| { tail -5 $(TIMING_WORK)/bad_func_$$corner.log; exit 1; }; \
	done
	@$(PYTHON) scripts/timing_check.py sdc --bound $(TIMING_SDC_BOUND) --signoff $(VIEW_SIGNOFF) --layout $(TIMING_LAYOUT).def \
		$(foreach corner,$(TIMING_CORNERS),--run func $(corner) $(TIMING_WORK)/bad_func_$(corner).log $(TIMING_WORK)/bad_func_$(corner)) \
		> $(TIMING_WORK)/check_sdc_bad.log 2>&1; status=$$?; grep -E '^(FAIL|SDC)' $(TIMING_WORK)/check_sdc_bad.log; \
		[ $$status -ne 0 ] || { echo "check-sdc-bad: the check passed bad constraints"; exit 1; }; \
		grep -qE '^FAIL func slow: .*m_axis_ready' $(TIMING_WORK)/check_sdc_bad.log || { echo "check-sdc-bad: the misspelled port was not caught"; exit 1; }; \
		grep -qE '^FAIL func +fast +hold ' $(TIMING_WORK)/check_sdc_bad.log || { echo "check-sdc-bad: the early inputs were not caught"; exit 1; }; \
		echo "check-sdc-bad: the check failed on a misspelled port and early inputs, as it must"
