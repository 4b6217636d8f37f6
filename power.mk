# Power recovery of release 1.5: measurements of release 1.4

# Macro accesses and register bank loads of the workload run
# make access-count REL=1.4 counts them on the patched RTL, with the bank
# probes that scripts/access_count.py writes from power/banks.tsv, and
# make access-count-netlist REL=1.4 counts the macro pins alone on the final
# netlist. Both runs use the bench of the patched copy.
POWER_DIR := build/power
ACCESS_RUN := test=workload
ACCESS_SEED := 1
ACCESS_TOOLS := scripts/access_count.py tools/power_sim.sh tools/tools.mk

ifeq ($(REL),1.4)
ACCESS_TAG := r14
ACCESS_DESIGN := $(R14_DESIGN)
ACCESS_RTL := $(R14_RTL)
ACCESS_NETLIST := $(R14_FINAL)/$(TOP).v
endif

ACCESS_OUT := $(POWER_DIR)/$(ACCESS_TAG)
ACCESS_BENCH := $(addprefix $(ACCESS_DESIGN)/,tb/snowbrush_pf_tb.sv tb/cells/asap7_cells.sv \
	$(addprefix tb/macros/,$(addsuffix .v,$(SRAMS))) $(addprefix tests/cases/workload/,stim.hex expect.hex meta.hex regs.hex))
ACCESS_OPTIONS = --design $(ACCESS_DESIGN)/design.json --release $(REL) --run $(ACCESS_RUN) --seed $(ACCESS_SEED) \
	--simulator '$(POWER_SIM)'

.PHONY: access-count access-count-netlist access-count-bad access-release

access-release:
	@[ -n "$(ACCESS_TAG)" ] || { echo "FAIL access counts are set up for REL=1.4 only, not $(REL)"; exit 1; }

ifneq ($(ACCESS_TAG),)
$(ACCESS_BENCH): $(ACCESS_DESIGN)/design.json ;

# Counts on the RTL
$(eval $(call stamp,access_rtl_$(ACCESS_TAG),$(ACCESS_RTL) $(ACCESS_BENCH) power/access_probe.sv power/bank_probe.sv power/macro_pins.tsv power/banks.tsv $(ACCESS_TOOLS),$(REL) $(ACCESS_RUN) $(ACCESS_SEED)))
$(ACCESS_OUT)/access_rtl.tsv: $(STAMPS)/access_rtl_$(ACCESS_TAG)
	@mkdir -p $(ACCESS_OUT)/rtl
	@$(PYTHON) scripts/access_count.py $(ACCESS_OPTIONS) --build $(ACCESS_OUT)/rtl --out $@.new \
		> $(ACCESS_OUT)/access_rtl.log 2>&1; status=$$?; cat $(ACCESS_OUT)/access_rtl.log; \
		[ $$status -eq 0 ] && mv $@.new $@

# Counts on the final netlist, set beside those of the RTL
$(eval $(call stamp,access_netlist_$(ACCESS_TAG),$(ACCESS_NETLIST) $(ACCESS_BENCH) power/access_probe.sv power/macro_pins.tsv scripts/netsim.py $(ACCESS_TOOLS),$(REL) $(ACCESS_RUN) $(ACCESS_SEED)))
$(ACCESS_OUT)/access_netlist.tsv: $(STAMPS)/access_netlist_$(ACCESS_TAG) $(ACCESS_OUT)/access_rtl.tsv
	@mkdir -p $(ACCESS_OUT)/netlist
	@$(PYTHON) scripts/access_count.py $(ACCESS_OPTIONS) --netlist $(ACCESS_NETLIST) --build $(ACCESS_OUT)/netlist \
		--compare $(ACCESS_OUT)/access_rtl.tsv --out $@.new > $(ACCESS_OUT)/access_netlist.log 2>&1; status=$$?; \
		cat $(ACCESS_OUT)/access_netlist.log; [ $$status -eq 0 ] && mv $@.new $@
endif

# Repeat the verdict of the last run, also when nothing has changed since
access-count: access-release $(ACCESS_OUT)/access_rtl.tsv
	@grep '^ACCESS COUNT' $(ACCESS_OUT)/access_rtl.log

access-count-netlist: access-release $(ACCESS_OUT)/access_netlist.tsv
	@grep -E '^(DIFFERENCE|compared with|ACCESS COUNT)' $(ACCESS_OUT)/access_netlist.log

# Bad inputs, each of which the count must fail on with its own FAIL line:
# a bank table that names a register the RTL does not have, and the RTL
# run's output with one macro pin removed, with a bank line cut short and
# with the bench's verdict turned to BENCH FAIL, and a simulator that fails
ACCESS_BAD := $(ACCESS_OUT)/bad
ACCESS_LOG := $(ACCESS_OUT)/rtl/$(subst =,_,$(ACCESS_RUN)).log
define access_expect_failure
status=$$?; grep -E '^(FAIL|ACCESS COUNT)' $(1); \
	[ $$status -ne 0 ] || { echo "access-count-bad: the count passed a bad input ($(1))"; exit 1; }; \
	grep -qF -- "$(2)" $(1) || { echo "access-count-bad: the bad input was not reported: $(2)"; exit 1; }
endef

access-count-bad: access-release $(ACCESS_OUT)/access_rtl.tsv
	@mkdir -p $(ACCESS_BAD)
	@sed 's/^\(u_fft\.u_stage6\.line\t[^\t]*\t\)line\t/\1lines\t/' power/banks.tsv > $(ACCESS_BAD)/banks_no_register.tsv
	@$(PYTHON) scripts/access_count.py $(ACCESS_OPTIONS) --banks $(ACCESS_BAD)/banks_no_register.tsv --parse $(ACCESS_LOG) \
		--build $(ACCESS_BAD)/no_register --out $(ACCESS_BAD)/no_register.tsv > $(ACCESS_BAD)/no_register.log 2>&1; \
		$(call access_expect_failure,$(ACCESS_BAD)/no_register.log,FAIL bank table: u_fft.u_stage6.line: sb_fft_stage_flops assigns no register lines)
	@grep -v 'u_dl64\.u_macro\.u_access_rclk ' $(ACCESS_LOG) > $(ACCESS_BAD)/pin_removed.log
	@$(PYTHON) scripts/access_count.py $(ACCESS_OPTIONS) --parse $(ACCESS_BAD)/pin_removed.log \
		--build $(ACCESS_BAD)/pin_removed --out $(ACCESS_BAD)/pin_removed.tsv > $(ACCESS_BAD)/pin_removed_count.log 2>&1; \
		$(call access_expect_failure,$(ACCESS_BAD)/pin_removed_count.log,FAIL macro pin u_dl64.u_macro rclk: no count in the simulation's output)
	@sed '/u_stage6\.u_power_bank_0 /s/ [0-9]*$$//' $(ACCESS_LOG) > $(ACCESS_BAD)/line_cut.log
	@$(PYTHON) scripts/access_count.py $(ACCESS_OPTIONS) --parse $(ACCESS_BAD)/line_cut.log \
		--build $(ACCESS_BAD)/line_cut --out $(ACCESS_BAD)/line_cut.tsv > $(ACCESS_BAD)/line_cut_count.log 2>&1; \
		$(call access_expect_failure,$(ACCESS_BAD)/line_cut_count.log,FAIL probe output: line not understood: BANK snowbrush_pf_tb.dut.u_fft.u_stage6.u_power_bank_0)
	@sed 's/^BENCH PASS$$/BENCH FAIL/' $(ACCESS_LOG) > $(ACCESS_BAD)/bench_failed.log
	@$(PYTHON) scripts/access_count.py $(ACCESS_OPTIONS) --parse $(ACCESS_BAD)/bench_failed.log \
		--build $(ACCESS_BAD)/bench_failed --out $(ACCESS_BAD)/bench_failed.tsv > $(ACCESS_BAD)/bench_failed_count.log 2>&1; \
		$(call access_expect_failure,$(ACCESS_BAD)/bench_failed_count.log,FAIL simulation: the bench did not print BENCH PASS)
	@$(PYTHON) scripts/access_count.py $(ACCESS_OPTIONS) --simulator false --build $(ACCESS_BAD)/sim_failed \
		--out $(ACCESS_BAD)/sim_failed.tsv > $(ACCESS_BAD)/sim_failed_count.log 2>&1; \
		$(call access_expect_failure,$(ACCESS_BAD)/sim_failed_count.log,FAIL simulation: exit code 1)
	@echo "access-count-bad: the count failed on each of the five bad inputs, as it must"
