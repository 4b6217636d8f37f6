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
ACCESS_KIND :=
endif

# Release 1.5's RTL has its bank registers behind clock gates, so the bank
# table of release 1.4 no longer names their loads: its macro pins are
# counted alone, and the gating check counts the banks' gates
ifeq ($(REL),1.5)
ACCESS_TAG := r15
ACCESS_DESIGN := $(R15_DESIGN)
ACCESS_RTL := $(R15_RTL)
ACCESS_NETLIST := $(R15_FINAL)/$(TOP).v
ACCESS_KIND := --macros-only --cells power/icg_cells.sv
endif

ACCESS_OUT := $(POWER_DIR)/$(ACCESS_TAG)
ACCESS_BENCH := $(addprefix $(ACCESS_DESIGN)/,tb/snowbrush_pf_tb.sv tb/cells/asap7_cells.sv \
	$(addprefix tb/macros/,$(addsuffix .v,$(SRAMS))) $(addprefix tests/cases/workload/,stim.hex expect.hex meta.hex regs.hex))
ACCESS_OPTIONS = --design $(ACCESS_DESIGN)/design.json --release $(REL) --run $(ACCESS_RUN) --seed $(ACCESS_SEED) \
	--simulator '$(POWER_SIM)' $(ACCESS_KIND)

.PHONY: access-count access-count-netlist access-count-bad access-release

access-release:
	@[ -n "$(ACCESS_TAG)" ] || { echo "FAIL access counts are set up for REL=1.4 and 1.5 only, not $(REL)"; exit 1; }

ifneq ($(ACCESS_TAG),)
$(ACCESS_BENCH): $(ACCESS_DESIGN)/design.json ;

# Counts on the RTL
$(eval $(call stamp,access_rtl_$(ACCESS_TAG),$(ACCESS_RTL) $(ACCESS_BENCH) power/access_probe.sv power/bank_probe.sv power/macro_pins.tsv power/banks.tsv $(ACCESS_TOOLS) $(filter %.sv,$(ACCESS_KIND)),$(strip $(REL) $(ACCESS_RUN) $(ACCESS_SEED) $(ACCESS_KIND))))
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
	@[ -z "$(ACCESS_KIND)" ] || { echo "FAIL access-count-bad needs the bank table, so it runs for REL=1.4 only"; exit 1; }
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

# Clock gating check of release 1.5
# The workload run on the patched RTL counts, for every gate of the gate
# table, the input edges, the passed edges and the edges with the load
# condition set, and fails on an idle edge that passes, a load edge that is
# gated, an unknown condition after reset, and a clock gate of the design
# that the table lacks or the other way round. The netlist run counts the
# same at every gate cell and sets them beside the RTL run's loads.
ifeq ($(REL),1.5)
GATING_OUT := $(POWER_DIR)/r15
GATING_INPUTS := power/gates.tsv power/banks.tsv power/macro_pins.tsv power/gate_probe.sv power/access_probe.sv \
	power/icg_cells.sv scripts/gating_check.py tools/power_sim.sh tools/tools.mk
GATING_BENCH := $(ACCESS_BENCH)
GATING_OPTIONS = --design $(R15_DESIGN)/design.json --release 1.5 --run $(ACCESS_RUN) --seed $(ACCESS_SEED) \
	--simulator '$(POWER_SIM)' --cells power/icg_cells.sv

# The netlist is the final layout's, or the synthesized one until a layout
# exists. Neither is rebuilt here: the stamp reads the file as it is.
GATING_NETLIST := $(firstword $(wildcard $(R15_FINAL)/$(TOP).v) $(R15_SYNTH))

$(eval $(call stamp,gating_rtl,$(R15_RTL) $(GATING_BENCH) $(GATING_INPUTS),$(ACCESS_RUN) $(ACCESS_SEED)))
$(GATING_OUT)/gating_rtl.tsv: $(STAMPS)/gating_rtl
	@mkdir -p $(GATING_OUT)/gating_rtl
	@$(PYTHON) scripts/gating_check.py $(GATING_OPTIONS) --build $(GATING_OUT)/gating_rtl --out $@.new \
		> $(GATING_OUT)/gating_rtl.log 2>&1; status=$$?; cat $(GATING_OUT)/gating_rtl.log; \
		[ $$status -eq 0 ] && mv $@.new $@

$(STAMPS)/gating_netlist: FORCE
	@mkdir -p $(@D)
	@[ -f $(GATING_NETLIST) ] || { echo "FAIL gating check: no netlist $(GATING_NETLIST)"; exit 1; }
	@{ sha256sum $(GATING_NETLIST) $(R15_RTL) $(GATING_BENCH) $(GATING_INPUTS) scripts/netsim.py | cut -c1-64; \
		echo '$(GATING_NETLIST) $(ACCESS_RUN) $(ACCESS_SEED)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "gating_netlist: inputs changed"; fi
$(GATING_OUT)/gating_netlist.tsv: $(STAMPS)/gating_netlist $(GATING_OUT)/gating_rtl.tsv
	@mkdir -p $(GATING_OUT)/gating_netlist
	@$(PYTHON) scripts/gating_check.py $(GATING_OPTIONS) --netlist $(GATING_NETLIST) \
		--reference $(GATING_OUT)/gating_rtl.tsv --build $(GATING_OUT)/gating_netlist --out $@.new \
		> $(GATING_OUT)/gating_netlist.log 2>&1; status=$$?; cat $(GATING_OUT)/gating_netlist.log; \
		[ $$status -eq 0 ] && mv $@.new $@

# Repeat the verdict of the last run, also when nothing has changed since
gating-check: $(GATING_OUT)/gating_rtl.tsv
	@grep '^GATING CHECK' $(GATING_OUT)/gating_rtl.log

gating-check-netlist: $(GATING_OUT)/gating_netlist.tsv
	@grep -E '^(note|GATING CHECK)' $(GATING_OUT)/gating_netlist.log

# The same check on every run of the bench, seed 1. The workload leaves
# three gates without a load edge (the answer queue, the skid word and the
# pairing queue), which the other runs load.
GATING_RUNS = $(shell $(PYTHON) -c 'import json, sys; \
	print(" ".join(entry.split()[0].lstrip("+") for entry in json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
	$(R15_DESIGN)/design.json)
gating-check-runs: $(R15_DESIGN)/design.json
	@mkdir -p $(GATING_OUT)/gating_runs
	@failed=0; for run in $(GATING_RUNS); do \
		name=$${run#test=}; \
		$(PYTHON) scripts/gating_check.py $(subst $(ACCESS_RUN),$$run,$(GATING_OPTIONS)) \
			--build $(GATING_OUT)/gating_runs/$$name --out $(GATING_OUT)/gating_runs/$$name.tsv \
			> $(GATING_OUT)/gating_runs/$$name.log 2>&1 || failed=$$((failed + 1)); \
		grep '^GATING CHECK' $(GATING_OUT)/gating_runs/$$name.log || echo "FAIL $$run: no verdict"; \
	done; [ $$failed -eq 0 ] || { echo "gating-check-runs: $$failed runs failed"; exit 1; }

# Bad inputs, each of which the check must fail on with its own FAIL line:
# copies of the patched RTL with the answer queue's gate enabled on every
# edge, the candidate lists' write-port gates closed on writes to the second
# half of the list, the settings gate without its reset term, and without
# the power patch, which has no gate of the table; and a gate table that
# lacks the pairing queue's gate
GATING_BAD := $(GATING_OUT)/gating_bad
answer_open_expect := ^FAIL gate u_regs\.u_gate_answer: [0-9]+ idle edges passed
cand_write_blocked_expect := ^FAIL gate u_cand_pos\.g_gate\.u_wclk_gate: [0-9]+ load edges gated
settings_no_reset_expect := ^FAIL gate u_regs\.u_gate_settings: [0-9]+ load edges gated
ungated_expect := ^FAIL gate u_regs\.u_gate_settings: missing from the design
table_short_expect := ^FAIL gate u_pairing\.u_queue\.u_gate_entry: a clock gate of the design missing from the gate table

# Copy the patched RTL, bench and cases, and patch the copy: folder, then
# the patch command
define gating_bad_copy
	@rm -rf $(GATING_BAD)/$(1)
	@mkdir -p $(GATING_BAD)/$(1)/design
	@cp -r $(addprefix $(R15_DESIGN)/,rtl tb tests model) $(GATING_BAD)/$(1)/design/
	@$(2) -d $(GATING_BAD)/$(1)/design
	@$(PYTHON) scripts/patched_design.py design.json --prefix $(GATING_BAD)/$(1)/design \
		--out $(GATING_BAD)/$(1)/design/design.json > /dev/null
endef

# Run the check on a copy and expect its failure: folder, expected line
define gating_bad_run
	@$(PYTHON) scripts/gating_check.py $(subst $(R15_DESIGN)/,$(GATING_BAD)/$(1)/design/,$(GATING_OPTIONS)) \
		--build $(GATING_BAD)/$(1)/run --out $(GATING_BAD)/$(1)/gating.tsv > $(GATING_BAD)/$(1)/gating.log 2>&1; \
		status=$$?; grep '^FAIL' $(GATING_BAD)/$(1)/gating.log | head -4; grep '^GATING CHECK' $(GATING_BAD)/$(1)/gating.log; \
		[ $$status -ne 0 ] || { echo "gating-check-bad: the check passed a bad input ($(1))"; exit 1; }; \
		grep -qE -- '$(2)' $(GATING_BAD)/$(1)/gating.log \
			|| { echo "gating-check-bad: the bad input was not reported: $(2)"; exit 1; }; \
		echo "gating-check-bad: $(1) failed, as it must"
endef

gating-check-bad: $(GATING_OUT)/gating_rtl.tsv
	$(call gating_bad_copy,answer_open,patch -p1 -s --no-backup-if-mismatch < power/gating_bad_answer_open.patch)
	$(call gating_bad_run,answer_open,$(answer_open_expect))
	$(call gating_bad_copy,cand_write_blocked,patch -p1 -s --no-backup-if-mismatch < power/gating_bad_cand_write_blocked.patch)
	$(call gating_bad_run,cand_write_blocked,$(cand_write_blocked_expect))
	$(call gating_bad_copy,settings_no_reset,patch -p1 -s --no-backup-if-mismatch < power/gating_bad_settings_no_reset.patch)
	$(call gating_bad_run,settings_no_reset,$(settings_no_reset_expect))
	$(call gating_bad_copy,ungated,patch -R -p1 -s --no-backup-if-mismatch < eco/release_1_5/rtl_power.patch)
	$(call gating_bad_run,ungated,$(ungated_expect))
	@grep -cE '^FAIL gate .*: missing from the design' $(GATING_BAD)/ungated/gating.log \
		| sed 's/^/gating-check-bad: rows of the gate table missing from the copy without the power patch: /'
	@mkdir -p $(GATING_BAD)/table_short
	@grep -v '	u_gate_entry	' power/gates.tsv > $(GATING_BAD)/table_short/gates.tsv
	@$(PYTHON) scripts/gating_check.py $(GATING_OPTIONS) --gates $(GATING_BAD)/table_short/gates.tsv \
		--build $(GATING_BAD)/table_short/run --out $(GATING_BAD)/table_short/gating.tsv \
		> $(GATING_BAD)/table_short/gating.log 2>&1; status=$$?; \
		grep -E '^(FAIL|GATING CHECK)' $(GATING_BAD)/table_short/gating.log; \
		[ $$status -ne 0 ] || { echo "gating-check-bad: the check passed a table without a gate of the design"; exit 1; }; \
		grep -qE -- '$(table_short_expect)' $(GATING_BAD)/table_short/gating.log \
			|| { echo "gating-check-bad: the bad input was not reported: $(table_short_expect)"; exit 1; }; \
		echo "gating-check-bad: table_short failed, as it must"
	@echo "gating-check-bad: the check failed on each of the five bad inputs, as it must"

# The netlist check must fail on the same netlist with the answer queue's
# gate cell enabled on every edge
gating-check-netlist-bad: $(GATING_OUT)/gating_rtl.tsv
	@mkdir -p $(GATING_BAD)/netlist_answer_open
	@sed '/\\u_regs\.u_gate_answer\.u_icg /,/;/ s/\.ENA([^)]*)/.ENA(1'"'"'b1)/' $(GATING_NETLIST) \
		> $(GATING_BAD)/netlist_answer_open/$(TOP).v
	@cmp -s $(GATING_NETLIST) $(GATING_BAD)/netlist_answer_open/$(TOP).v \
		&& { echo "FAIL gating-check-netlist-bad: no gate cell u_regs.u_gate_answer.u_icg in $(GATING_NETLIST)"; exit 1; } || true
	@$(PYTHON) scripts/gating_check.py $(GATING_OPTIONS) --netlist $(GATING_BAD)/netlist_answer_open/$(TOP).v \
		--reference $(GATING_OUT)/gating_rtl.tsv --build $(GATING_BAD)/netlist_answer_open/run \
		--out $(GATING_BAD)/netlist_answer_open/gating.tsv > $(GATING_BAD)/netlist_answer_open/gating.log 2>&1; \
		status=$$?; grep -E '^(FAIL|GATING CHECK)' $(GATING_BAD)/netlist_answer_open/gating.log; \
		[ $$status -ne 0 ] || { echo "gating-check-netlist-bad: the check passed a bad netlist"; exit 1; }; \
		grep -qE '^FAIL gate u_regs\.u_gate_answer: [0-9]+ passed edges after reset, 0 load edges in the RTL run' \
			$(GATING_BAD)/netlist_answer_open/gating.log \
			|| { echo "gating-check-netlist-bad: the open answer gate was not reported"; exit 1; }; \
		echo "gating-check-netlist-bad: the check failed on $(GATING_NETLIST) with the answer gate open, as it must"
else
gating-check gating-check-netlist gating-check-runs gating-check-bad gating-check-netlist-bad:
	@echo "FAIL the gating check is set up for REL=1.5 only, not $(REL)"; exit 1
endif

.PHONY: gating-check gating-check-netlist gating-check-runs gating-check-bad gating-check-netlist-bad

# Energy of the clock gates and a held flip-flop at sign-off's typical corner
ENERGY_LIBS := $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib $(LIB_DIR)/asap7sc7p5t_INVBUF_LVT_TT_nldm_220122.lib.gz
$(eval $(call stamp,cell_energy,scripts/cell_energy.tcl $(ENERGY_LIBS),))
$(POWER_DIR)/cell_energy.txt: $(STAMPS)/cell_energy
	@mkdir -p $(POWER_DIR)/energy
	ENERGY_LIBS='$(ENERGY_LIBS)' ENERGY_WORK=$(POWER_DIR)/energy sta -no_init -exit scripts/cell_energy.tcl \
		> $(POWER_DIR)/energy/cell_energy.log 2>&1 || { tail -5 $(POWER_DIR)/energy/cell_energy.log; exit 1; }
	grep -E '^(ENERGY|PIN_CAP)' $(POWER_DIR)/energy/cell_energy.log > $@.new
	mv $@.new $@

# Power split of the release's sign-off run, and the saving of each gate
# against the target. The sign-off run must have been made (make signoff-release).
POWER_REPORT := $(RELEASE)/signoff/full
POWER_RUN := release_$(subst .,_,$(REL))
POWER_SPLIT_OPTIONS = --report $(POWER_REPORT)/report.json --instances $(POWER_REPORT)/power/instances.tsv \
	--netlist $(FINAL)/$(TOP).v --energies $(POWER_DIR)/cell_energy.txt --banks power/banks.tsv --run $(POWER_RUN)
.PHONY: power-split power-split-bad cell-energy hold-census-bad
cell-energy: $(POWER_DIR)/cell_energy.txt
	@cat $<

# Release 1.5 is measured against release 1.4: each gate's saving between
# the two sign-off runs beside the prediction, with the clock edges that each
# gate passed in the gating check's workload run. Release 1.4's split must
# have been made (make power-split REL=1.4).
POWER_EXTRA :=
ifeq ($(REL),1.5)
POWER_BASELINE := $(R14_DIR)/signoff/full
POWER_BASELINE_SPLIT := $(POWER_DIR)/r14
POWER_EXTRA := $(GATING_OUT)/gating_rtl.tsv
POWER_SPLIT_OPTIONS += --gate-cells $(GATING_OUT)/gating_rtl/$(subst =,_,$(ACCESS_RUN)).log \
	--gating $(GATING_OUT)/gating_rtl.tsv --prediction $(POWER_BASELINE_SPLIT)/power_prediction.tsv \
	--baseline-report $(POWER_BASELINE)/report.json --baseline-instances $(POWER_BASELINE)/power/instances.tsv \
	--baseline-access $(POWER_BASELINE_SPLIT)/access_rtl.tsv --baseline-split $(POWER_BASELINE_SPLIT)/power_split.tsv \
	--baseline-run release_1_4
endif

power-split: access-release $(ACCESS_OUT)/access_rtl.tsv $(POWER_DIR)/cell_energy.txt $(POWER_EXTRA)
	@for file in $(POWER_REPORT)/report.json $(POWER_REPORT)/power/instances.tsv $(FINAL)/$(TOP).v \
		$(if $(POWER_EXTRA),$(POWER_BASELINE)/report.json $(POWER_BASELINE_SPLIT)/power_split.tsv); do \
		[ -f $$file ] || { echo "POWER SPLIT FAIL: no $$file"; exit 1; }; done
	@mkdir -p $(ACCESS_OUT)
	@$(PYTHON) scripts/power_split.py $(POWER_SPLIT_OPTIONS) --access $(ACCESS_OUT)/access_rtl.tsv \
		--out $(ACCESS_OUT) > $(ACCESS_OUT)/power_split.txt 2>&1; status=$$?; cat $(ACCESS_OUT)/power_split.txt; exit $$status

# Bad inputs of the split: an instance table without one macro's row, an
# access table without one macro pin, and a report whose power check has no
# total item; for release 1.5 also a gate table without the answer gate,
# a baseline instance table without a renamed register of the spectrum
# writer, and a gating log without the FFT branch gate's cell
POWER_BAD := $(ACCESS_OUT)/bad_split
define power_expect_failure
status=$$?; grep -E '^POWER SPLIT FAIL' $(1); \
	[ $$status -ne 0 ] || { echo "power-split-bad: the split passed a bad input ($(1))"; exit 1; }; \
	grep -qF -- "$(2)" $(1) || { echo "power-split-bad: the bad input was not reported: $(2)"; exit 1; }
endef
power-split-bad: access-release $(ACCESS_OUT)/access_rtl.tsv $(POWER_DIR)/cell_energy.txt $(POWER_EXTRA)
	@mkdir -p $(POWER_BAD)
	@grep -v '^u_dl64\.u_macro	' $(POWER_REPORT)/power/instances.tsv > $(POWER_BAD)/instances.tsv
	@$(PYTHON) scripts/power_split.py $(POWER_SPLIT_OPTIONS) --instances $(POWER_BAD)/instances.tsv \
		--access $(ACCESS_OUT)/access_rtl.tsv --out $(POWER_BAD) > $(POWER_BAD)/no_macro.log 2>&1; \
		$(call power_expect_failure,$(POWER_BAD)/no_macro.log,instance table sums to)
	@grep -vP '^macro\tu_cand_neg\.u_macro\twclk\t' $(ACCESS_OUT)/access_rtl.tsv > $(POWER_BAD)/access.tsv
	@$(PYTHON) scripts/power_split.py $(POWER_SPLIT_OPTIONS) --access $(POWER_BAD)/access.tsv \
		--out $(POWER_BAD) > $(POWER_BAD)/no_pin.log 2>&1; \
		$(call power_expect_failure,$(POWER_BAD)/no_pin.log,u_cand_neg.u_macro has 1 clock pins in the access table)
	@$(PYTHON) -c 'import json, sys; report = json.load(open(sys.argv[1])); \
		report["checks"]["power"]["items"] = [item for item in report["checks"]["power"]["items"] if item["name"] != "total"]; \
		json.dump(report, open(sys.argv[2], "w"))' $(POWER_REPORT)/report.json $(POWER_BAD)/report.json
	@$(PYTHON) scripts/power_split.py $(POWER_SPLIT_OPTIONS) --report $(POWER_BAD)/report.json \
		--access $(ACCESS_OUT)/access_rtl.tsv --out $(POWER_BAD) > $(POWER_BAD)/no_total.log 2>&1; \
		$(call power_expect_failure,$(POWER_BAD)/no_total.log,power check has no total item)
ifeq ($(REL),1.5)
	@grep -v '^u_regs\.u_gate_answer	' $(GATING_OUT)/gating_rtl.tsv > $(POWER_BAD)/gating.tsv
	@$(PYTHON) scripts/power_split.py $(POWER_SPLIT_OPTIONS) --gating $(POWER_BAD)/gating.tsv \
		--access $(ACCESS_OUT)/access_rtl.tsv --out $(POWER_BAD) > $(POWER_BAD)/no_gate.log 2>&1; \
		$(call power_expect_failure,$(POWER_BAD)/no_gate.log,bank or macro gates of the netlist are not in)
	@grep -v '^u_spec_writer\.spec_wr_neg_word\[40\]\$$' $(POWER_BASELINE)/power/instances.tsv > $(POWER_BAD)/baseline.tsv
	@$(PYTHON) scripts/power_split.py $(POWER_SPLIT_OPTIONS) --baseline-instances $(POWER_BAD)/baseline.tsv \
		--access $(ACCESS_OUT)/access_rtl.tsv --out $(POWER_BAD) > $(POWER_BAD)/no_register.log 2>&1; \
		$(call power_expect_failure,$(POWER_BAD)/no_register.log,has no register u_spec_writer.spec_wr_neg_word[40] in)
	@grep -v '^GATECELL [^ ]*\.u_gate_fft\.u_icg\.' $(GATING_OUT)/gating_rtl/$(subst =,_,$(ACCESS_RUN)).log > $(POWER_BAD)/cells.log
	@$(PYTHON) scripts/power_split.py $(POWER_SPLIT_OPTIONS) --gate-cells $(POWER_BAD)/cells.log \
		--access $(ACCESS_OUT)/access_rtl.tsv --out $(POWER_BAD) > $(POWER_BAD)/no_cell.log 2>&1; \
		$(call power_expect_failure,$(POWER_BAD)/no_cell.log,the clock gates of the netlist and of)
	@echo "power-split-bad: the split failed on each of the six bad inputs, as it must"
else
	@echo "power-split-bad: the split failed on each of the three bad inputs, as it must"
endif

# The hold census must fail where a clock pin's branch can't be traced (the
# final netlist with the output of the FFT branch's clock gate renamed) and
# on a branch line of the clock log that it can't read
hold-census-bad: $(FINAL)/$(TOP).gds
	@mkdir -p $(CHECKS)
	@sed '/\\u_gate_fft\.u_icg /,/;/ s/\.GCLK(\([^ )]*\)/.GCLK(\1_cut/' $(FINAL)/$(TOP).v > $(CHECKS)/cut_gate_fft.v
	@$(PYTHON) scripts/hold_buffers.py --netlist $(CHECKS)/cut_gate_fft.v --map $(FINAL_CHAIN_MAP) --lef $(LAYOUT_LEFS) \
		--clocks $(CHECKS)/clocks_func_fast.log > $(CHECKS)/hold_census_bad.log 2>&1; status=$$?; \
		grep '^HOLD CENSUS FAIL' $(CHECKS)/hold_census_bad.log; \
		[ $$status -ne 0 ] || { echo "hold-census-bad: the census passed a netlist with a cut clock branch"; exit 1; }; \
		grep -q "branch can't be traced" $(CHECKS)/hold_census_bad.log \
			|| { echo "hold-census-bad: the cut branch was not reported"; exit 1; }; \
		echo "hold-census-bad: the census failed on the cut FFT branch, as it must"
	@sed '0,/^BRANCH func fast/s/\(^BRANCH func fast .*\) mean [0-9.]* ps$$/\1/' $(CHECKS)/clocks_func_fast.log \
		> $(CHECKS)/clocks_func_fast_cut.log
	@$(PYTHON) scripts/hold_buffers.py --netlist $(FINAL)/$(TOP).v --map $(FINAL_CHAIN_MAP) --lef $(LAYOUT_LEFS) \
		--clocks $(CHECKS)/clocks_func_fast_cut.log > $(CHECKS)/hold_census_bad_clocks.log 2>&1; status=$$?; \
		grep '^HOLD CENSUS FAIL' $(CHECKS)/hold_census_bad_clocks.log; \
		[ $$status -ne 0 ] || { echo "hold-census-bad: the census passed a cut branch line"; exit 1; }; \
		grep -q "not a branch insertion line" $(CHECKS)/hold_census_bad_clocks.log \
			|| { echo "hold-census-bad: the cut branch line was not reported"; exit 1; }; \
		echo "hold-census-bad: the census failed on a cut branch line of the clock log, as it must"
