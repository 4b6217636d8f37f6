# Netlist simulations: scan shift, memory BIST and four-state reset

# NETLIST=path on the command line picks the netlist; the Makefile's own
# NETLIST (the synthesized one) is not used here.
CHECK_NETLIST := $(if $(filter command line,$(origin NETLIST)),$(NETLIST),build/flow/place/snowbrush_pf.v)
CHAIN_MAP ?= build/flow/orfs/results/asap7/snowbrush_pf/eco/scan_chains.tsv
NETSIM := build/netsim
NETSIM_BAD := $(NETSIM)/bad
PYTHON ?= python3

# IDCODE that the BIST and four-state runs read back: version 3 in release 1.5,
# version 2 in release 1.4, version 1 in releases 1.1 to 1.3. EXPECT_IDCODE=value
# judges another one.
CHECK_RELEASE := $(or $(RELEASE_NAME),1.3)
EXPECT_IDCODE ?= $(if $(filter 1.5,$(CHECK_RELEASE)),0x35B01001,$(if $(filter 1.4,$(CHECK_RELEASE)),0x25B01001,0x15B01001))
IDCODE_OPTIONS = --release $(CHECK_RELEASE) --idcode $(EXPECT_IDCODE)

# Release 1.4 keeps the flag REFUSED in a spare flop, which must be known after
# the reset. Release 1.5 keeps it in a register of its own, and the enable of
# each of its clock gates must be known after the reset as well.
FOURSTATE_WATCH := $(if $(filter 1.4,$(CHECK_RELEASE)),--watch spare_37_flop)
FOURSTATE_WATCH += $(if $(filter 1.5,$(CHECK_RELEASE)),--watch u_regs.refused --gate-enables)

.PHONY: check-scan check-bist check-fourstate check-netsim check-scan-bad check-bist-bad check-fourstate-bad check-idcode-bad check-netsim-bad

check-scan:
	$(PYTHON) scripts/check_scan.py --netlist $(CHECK_NETLIST) --chain-map $(CHAIN_MAP) --build $(NETSIM)

# BIST_CLOCK_NS=period runs the core clock at another period than 1 ns
BIST_CLOCK = $(if $(BIST_CLOCK_NS),--clock-ns $(BIST_CLOCK_NS))

check-bist:
	$(PYTHON) scripts/check_bist.py --netlist $(CHECK_NETLIST) --build $(NETSIM) $(BIST_CLOCK) $(IDCODE_OPTIONS)

check-fourstate:
	bash tools/fourstate.sh $(CHECK_NETLIST) $(NETSIM)/fourstate $(IDCODE_OPTIONS) $(FOURSTATE_WATCH)

check-netsim: check-scan check-bist check-fourstate

# Planted faults, each of which its check must report
# expect_failure LOG, PATTERN: the check before it must have failed and printed PATTERN
define expect_failure
status=$$?; grep -E '^(SCAN|BIST|FOURSTATE) (PASS|FAIL)' $(1); \
	[ $$status -ne 0 ] || { echo "the check passed a planted fault"; exit 1; }; \
	grep -qE '$(2)' $(1) || { echo "the planted fault was not reported: $(2)"; exit 1; }
endef

# A broken link in chain 3 and two swapped entries of chain 12 in the map
check-scan-bad:
	@mkdir -p $(NETSIM_BAD)
	$(PYTHON) scripts/netsim_mutate.py --netlist $(CHECK_NETLIST) --map $(CHAIN_MAP) --break 3:300 --out $(NETSIM_BAD)/broken_link.v
	@$(PYTHON) scripts/check_scan.py --netlist $(NETSIM_BAD)/broken_link.v --chain-map $(CHAIN_MAP) --build $(NETSIM_BAD)/scan \
		> $(NETSIM_BAD)/broken_link.log 2>&1; $(call expect_failure,$(NETSIM_BAD)/broken_link.log,FAIL chain 3: scan_out follows scan_in after no delay)
	$(PYTHON) scripts/netsim_mutate.py --map $(CHAIN_MAP) --swap 12:100:400 --out $(NETSIM_BAD)/swapped_map.tsv
	@$(PYTHON) scripts/check_scan.py --netlist $(CHECK_NETLIST) --chain-map $(NETSIM_BAD)/swapped_map.tsv --build $(NETSIM) \
		> $(NETSIM_BAD)/swapped_map.log 2>&1; $(call expect_failure,$(NETSIM_BAD)/swapped_map.log,FAIL chain 12: 2 positions hold another bit)
	@echo "check-scan-bad: the scan check failed on both planted faults, as it must"

# The fail bit of coef_pos held clear, so its stuck bit goes unreported
check-bist-bad:
	@mkdir -p $(NETSIM_BAD)
	$(PYTHON) scripts/netsim_mutate.py --netlist $(CHECK_NETLIST) --tie 'u_coef_pos.u_collar.fail_q$$_DFFE_PP_:D:0' --out $(NETSIM_BAD)/fail_muted.v
	@$(PYTHON) scripts/check_bist.py --netlist $(NETSIM_BAD)/fail_muted.v --build $(NETSIM_BAD)/bist --only coef_pos $(BIST_CLOCK) $(IDCODE_OPTIONS) \
		> $(NETSIM_BAD)/fail_muted.log 2>&1; $(call expect_failure,$(NETSIM_BAD)/fail_muted.log,FAIL stuck bit in coef_pos: fail bits 0{13})
	@echo "check-bist-bad: the BIST check failed on the unreported fault, as it must"

# The back end's clock gate never enabled, so its flops miss the reset
check-fourstate-bad:
	@mkdir -p $(NETSIM_BAD)
	$(PYTHON) scripts/netsim_mutate.py --netlist $(CHECK_NETLIST) --tie 'u_gate_back.u_icg:ENA:0' --out $(NETSIM_BAD)/gate_closed.v
	@bash tools/fourstate.sh $(NETSIM_BAD)/gate_closed.v $(NETSIM_BAD)/fourstate $(IDCODE_OPTIONS) > $(NETSIM_BAD)/gate_closed.log 2>&1; \
		$(call expect_failure,$(NETSIM_BAD)/gate_closed.log,u_backend.coef_clear_busy.* unknown)
	@echo "check-fourstate-bad: the four-state check failed on the closed gate, as it must"
ifeq ($(CHECK_RELEASE),1.5)
	$(PYTHON) scripts/netsim_mutate.py --netlist $(CHECK_NETLIST) --tie 'u_regs.u_gate_settings.u_icg:ENA:x' --out $(NETSIM_BAD)/enable_unknown.v
	@bash tools/fourstate.sh $(NETSIM_BAD)/enable_unknown.v $(NETSIM_BAD)/fourstate_enable $(IDCODE_OPTIONS) $(FOURSTATE_WATCH) \
		> $(NETSIM_BAD)/enable_unknown.log 2>&1; \
		$(call expect_failure,$(NETSIM_BAD)/enable_unknown.log,u_regs.u_gate_settings.u_icg/ENA unknown)
	@echo "check-fourstate-bad: the four-state check failed on the settings gate's unknown enable, as it must"
endif

# The other release's IDCODE expected of the netlist: release 1.3's of release
# 1.4, and 1.4's of every other release
WRONG_IDCODE := $(if $(filter 0x25B01001,$(EXPECT_IDCODE)),0x15B01001,0x25B01001)
IDCODE_MISMATCH := IDCODE read 0x[0-9a-f]{8}, 0x[0-9a-f]{8} expected
check-idcode-bad:
	@mkdir -p $(NETSIM_BAD)
	@$(PYTHON) scripts/check_bist.py --netlist $(CHECK_NETLIST) --build $(NETSIM_BAD)/idcode --only coef_pos $(BIST_CLOCK) \
		--release $(CHECK_RELEASE) --idcode $(WRONG_IDCODE) > $(NETSIM_BAD)/idcode_bist.log 2>&1; \
		$(call expect_failure,$(NETSIM_BAD)/idcode_bist.log,$(IDCODE_MISMATCH))
	@bash tools/fourstate.sh $(CHECK_NETLIST) $(NETSIM_BAD)/idcode_fourstate --release $(CHECK_RELEASE) --idcode $(WRONG_IDCODE) \
		> $(NETSIM_BAD)/idcode_fourstate.log 2>&1; $(call expect_failure,$(NETSIM_BAD)/idcode_fourstate.log,$(IDCODE_MISMATCH))
	@echo "check-idcode-bad: the BIST and four-state checks failed on IDCODE $(WRONG_IDCODE), as they must"

check-netsim-bad: check-scan-bad check-bist-bad check-fourstate-bad check-idcode-bad

# Layout checks of the clock gates, chains, spares and cells of release 1.5,
# whose macro and bank gates the older releases do not have
CLOCK_FAULTS := $(CHECKS)/clock_faults
MEMORY_LIBS := $(foreach name,$(SRAMS),$(LIB_DIR)/$(name).lib)
HOLD_CELL_LISTS ?= $(wildcard $(FINAL)/hold_cells.tsv)
VT_SWAP_LIST ?= $(R15_FINAL)/vt_swap.tsv

# The clock check takes each macro gate's branch from the release's synthesized
# netlist, which make check-clocks passes in its environment
export CHECK_SYNTH = $(RELEASE_SYNTH)

# Options of the barred-cell check: release 1.5 admits its macro gates by their
# load, its hold buffers where a hold pass listed them and its RVT cells where
# the Vt swap did
cell_check_options = --liberty $(MEMORY_LIBS) --hold-cells $(1) $(if $(wildcard $(VT_SWAP_LIST)),--swapped $(VT_SWAP_LIST))
ifeq ($(REL),1.5)
CELL_CHECK_OPTIONS = $(call cell_check_options,$(HOLD_CELL_LISTS))
endif

.PHONY: check-chain-rules check-chain-rules-bad check-clock-gates-bad check-spares-gates-bad check-cells-gates-bad hold-census-gates-bad

# expect_fault LOG, PATTERN, TARGET, FAULT: the check before it must have failed
# and printed PATTERN
define expect_fault
status=$$?; grep -E '^(\[ *[0-9.]+ s\] )?(FAIL|SCAN FAIL|HOLD CENSUS FAIL|Cells|Clock check|Spare and decap check)' $(1) | head -8; \
	[ $$status -ne 0 ] || { echo "$(3): the check passed $(4)"; exit 1; }; \
	grep -qE '$(2)' $(1) || { echo "$(3): $(4) was not reported as $(2)"; exit 1; }
endef

# Chains of the final layout: a lockup latch at every change of top-level
# branch or clock polarity and nowhere else, traced through the bank and macro
# gates, the map's lockup flags, balance within one cell and no stitch over 40 um
check-chain-rules: $(FINAL)/$(TOP).gds
	@mkdir -p $(CHECKS)
	@$(PYTHON) scripts/check_scan.py --chain-map $(FINAL_CHAIN_MAP) --def $(FINAL_DEF) --lef $(LAYOUT_LEFS) \
		> $(CHECKS)/chain_rules.log 2>&1; status=$$?; grep -E 'chain rules|FAIL|SCAN' $(CHECKS)/chain_rules.log; exit $$status

# The same check must fail on the final layout with the first lockup latch of
# the map bypassed, with the flop behind it clocked from its predecessor's
# net, and on the map with that latch's flag cleared
CHAIN_LOCKUP = $$(awk -F'\t' '$$6 == 1 && $$4 == "SI" { print $$3; exit }' $(FINAL_CHAIN_MAP))
CHAIN_BEFORE_LOCKUP = $$(awk -F'\t' '{ name[$$1 "/" $$2] = $$3 } !key && $$6 == 1 && $$4 == "SI" { key = $$1 "/" ($$2 - 1) } END { print name[key] }' $(FINAL_CHAIN_MAP))
check-chain-rules-bad: $(FINAL)/$(TOP).gds
	@mkdir -p $(CLOCK_FAULTS)
	$(PYTHON) scripts/plant_clock_faults.py $(FINAL_DEF) --out $(CLOCK_FAULTS)/lockup_bypassed.def --bypass "lockup-before:$(CHAIN_LOCKUP)"
	@$(PYTHON) scripts/check_scan.py --chain-map $(FINAL_CHAIN_MAP) --def $(CLOCK_FAULTS)/lockup_bypassed.def --lef $(LAYOUT_LEFS) \
		> $(CLOCK_FAULTS)/lockup_bypassed.log 2>&1; \
		$(call expect_fault,$(CLOCK_FAULTS)/lockup_bypassed.log,FAIL 1 changes of branch or polarity without a lockup latch,$@,a bypassed lockup latch)
	$(PYTHON) scripts/plant_clock_faults.py $(FINAL_DEF) --out $(CLOCK_FAULTS)/lockup_within.def --move "$(CHAIN_LOCKUP):CLK=$(CHAIN_BEFORE_LOCKUP):CLK"
	@$(PYTHON) scripts/check_scan.py --chain-map $(FINAL_CHAIN_MAP) --def $(CLOCK_FAULTS)/lockup_within.def --lef $(LAYOUT_LEFS) \
		> $(CLOCK_FAULTS)/lockup_within.log 2>&1; \
		$(call expect_fault,$(CLOCK_FAULTS)/lockup_within.log,FAIL [0-9]+ lockup latches within one branch,$@,a lockup latch within one branch)
	@awk -F'\t' -v OFS='\t' '!done && $$6 == 1 && $$4 == "SI" { $$6 = 0; done = 1 } { print }' $(FINAL_CHAIN_MAP) > $(CLOCK_FAULTS)/lockup_flag.tsv
	@$(PYTHON) scripts/check_scan.py --chain-map $(CLOCK_FAULTS)/lockup_flag.tsv --def $(FINAL_DEF) --lef $(LAYOUT_LEFS) \
		> $(CLOCK_FAULTS)/lockup_flag.log 2>&1; \
		$(call expect_fault,$(CLOCK_FAULTS)/lockup_flag.log,FAIL 1 links whose lockup latch differs from the map,$@,a map without one lockup flag)
	@echo "check-chain-rules-bad: the chain check failed on a bypassed latch, a latch within a branch and a cleared flag, as it must"

# The clock check must fail on the final layout with a macro gate hung on
# the always-on branch's gate output, with a flop added to a macro gate's load,
# and with a bank gate's clock input cut. The planted nets have no parasitics,
# so the layout is timed from its placement.
CLOCK_FAULT_RUN = CHECK_MODE=func CHECK_CORNER=slow CHECK_LIBS='$(LAYOUT_SLOW_LIBS)' CHECK_SPEF= CHECK_SYNTH=$(RELEASE_SYNTH) $(CHECK_ENV) \
	$(ROUTER_RUN) scripts/check_clocks.tcl
check-clock-gates-bad: $(FINAL)/$(TOP).gds $(RELEASE_SYNTH)
	@mkdir -p $(CLOCK_FAULTS)
	$(PYTHON) scripts/plant_clock_faults.py $(FINAL_DEF) --out $(CLOCK_FAULTS)/gate_other_branch.def --move macro-gate:CLK=u_gate_aon.u_icg:GCLK
	@CHECK_DEF=$(CLOCK_FAULTS)/gate_other_branch.def $(CLOCK_FAULT_RUN) > $(CLOCK_FAULTS)/gate_other_branch.log 2>&1; \
		$(call expect_fault,$(CLOCK_FAULTS)/gate_other_branch.log,^FAIL func/slow/macro_gates +.* starts from u_gate_aon.u_icg. and synthesis gave it,$@,a macro gate on another branch)
	$(PYTHON) scripts/plant_clock_faults.py $(FINAL_DEF) --out $(CLOCK_FAULTS)/gate_second_load.def --move flop-near:macro-gate:CLK=macro-gate:GCLK
	@CHECK_DEF=$(CLOCK_FAULTS)/gate_second_load.def $(CLOCK_FAULT_RUN) > $(CLOCK_FAULTS)/gate_second_load.log 2>&1; \
		$(call expect_fault,$(CLOCK_FAULTS)/gate_second_load.log,^FAIL func/slow/macro_gates +.* drives 2 loads,$@,a macro gate with a second load)
	$(PYTHON) scripts/plant_clock_faults.py $(FINAL_DEF) --out $(CLOCK_FAULTS)/bank_unclocked.def --cut bank-gate:CLK
	@CHECK_DEF=$(CLOCK_FAULTS)/bank_unclocked.def $(CLOCK_FAULT_RUN) > $(CLOCK_FAULTS)/bank_unclocked.log 2>&1; \
		$(call expect_fault,$(CLOCK_FAULTS)/bank_unclocked.log,^FAIL func/slow/traced +[0-9]+ clock pins trace to no gate,$@,a bank gate with its clock input cut)
	@echo "check-clock-gates-bad: the clock check failed on a macro gate on another branch, one with a second load and a cut bank gate, as it must"

# The spare check must fail on the final layout with one spare flop clocked
# below a bank gate and another from a macro gate's output
check-spares-gates-bad: $(FINAL)/$(TOP).gds $(FINAL)/decap.tsv $(SPARE_MAP)
	@mkdir -p $(CLOCK_FAULTS)
	$(PYTHON) scripts/plant_clock_faults.py $(FINAL_DEF) --out $(CLOCK_FAULTS)/spares_gated.def \
		--move spare_0_flop:CLK=below:bank-gate --move spare_1_flop:CLK=macro-gate:GCLK
	@$(SPARE_CHECK) $(CLOCK_FAULTS)/spares_gated.def $(SPARE_ECO) > $(CLOCK_FAULTS)/spares_gated.log 2>&1; \
		$(call expect_fault,$(CLOCK_FAULTS)/spares_gated.log,^FAIL flops: spare_0_flop: .*behind the bank gate,$@,a spare flop behind a bank gate); \
		grep -qE '^FAIL flops: spare_1_flop: .*behind the macro gate' $(CLOCK_FAULTS)/spares_gated.log \
			|| { echo "$@: the spare flop behind a macro gate was not reported"; exit 1; }
	@echo "check-spares-gates-bad: the spare check failed on spare flops behind a bank and a macro gate, as it must"

# The barred-cell check must fail on the hold passes' lists without the first
# hold buffer of the final netlist, and on that netlist with a flop added to a
# macro gate's load
FIRST_HOLD_CELL = $$(awk '$$1 ~ /^HB[1-4]xp67_ASAP7_75t_/ { sub(/^\\/, "", $$2); print $$2; exit }' $(FINAL)/$(TOP).v)
check-cells-gates-bad: $(FINAL)/$(TOP).gds
	@mkdir -p $(CLOCK_FAULTS)
	@[ -n "$(HOLD_CELL_LISTS)" ] || { echo "$@: no hold pass list in $(FINAL)"; exit 1; }
	@held=$(FIRST_HOLD_CELL); [ -n "$$held" ] || { echo "$@: the final netlist holds no HB cell"; exit 1; }; \
		awk -F'\t' -v held="$$held" 'NR == 1 || (FNR > 1 && $$1 != held)' $(HOLD_CELL_LISTS) > $(CLOCK_FAULTS)/hold_cells_short.tsv
	@$(PYTHON) scripts/check_cells.py $(FINAL)/$(TOP).v --barred '$(DONT_USE)' --config flow/config.mk \
		$(call cell_check_options,$(CLOCK_FAULTS)/hold_cells_short.tsv) > $(CLOCK_FAULTS)/cells_hold.log 2>&1; \
		$(call expect_fault,$(CLOCK_FAULTS)/cells_hold.log,^FAIL HB[1-4]xp67_ASAP7_75t_. +[0-9]+ barred by .*1 not put in by a hold pass,$@,an HB cell that no hold pass listed)
	$(PYTHON) scripts/plant_clock_faults.py $(FINAL)/$(TOP).v --out $(CLOCK_FAULTS)/gate_second_load.v --move flop-near:macro-gate:CLK=macro-gate:GCLK
	@$(PYTHON) scripts/check_cells.py $(CLOCK_FAULTS)/gate_second_load.v --barred '$(DONT_USE)' --config flow/config.mk \
		$(CELL_CHECK_OPTIONS) > $(CLOCK_FAULTS)/cells_gate.log 2>&1; \
		$(call expect_fault,$(CLOCK_FAULTS)/cells_gate.log,^FAIL ICGx8DC_ASAP7_75t_L +[0-9]+ barred by .*1 not a macro gate,$@,a macro gate with a register load)
	@if [ -f $(VT_SWAP_LIST) ]; then \
		awk -F'\t' 'NR != 2' $(VT_SWAP_LIST) > $(CLOCK_FAULTS)/vt_swap_short.tsv; \
		$(PYTHON) scripts/check_cells.py $(FINAL)/$(TOP).v --barred '$(DONT_USE)' --config flow/config.mk --liberty $(MEMORY_LIBS) \
			--hold-cells $(HOLD_CELL_LISTS) --swapped $(CLOCK_FAULTS)/vt_swap_short.tsv > $(CLOCK_FAULTS)/cells_rvt.log 2>&1; \
		$(call expect_fault,$(CLOCK_FAULTS)/cells_rvt.log,^FAIL .*_ASAP7_75t_R +[0-9]+ RVT. 1 not swapped by the Vt swap,$@,an RVT cell that the Vt swap did not list); \
	else echo "$@: no Vt swap list at $(VT_SWAP_LIST), so the unlisted RVT cell was not tried"; fi
	@echo "check-cells-gates-bad: the barred-cell check failed on an unlisted hold buffer and a macro gate with a register load, as it must"

# The hold census must fail on the final netlist with a bank gate's clock
# input cut, where the branch of its registers can't be traced
hold-census-gates-bad: $(FINAL)/$(TOP).gds
	@mkdir -p $(CLOCK_FAULTS)
	$(PYTHON) scripts/plant_clock_faults.py $(FINAL)/$(TOP).v --out $(CLOCK_FAULTS)/bank_unclocked.v --cut bank-gate:CLK
	@$(PYTHON) scripts/hold_buffers.py --netlist $(CLOCK_FAULTS)/bank_unclocked.v --map $(FINAL_CHAIN_MAP) --lef $(LAYOUT_LEFS) \
		> $(CLOCK_FAULTS)/census_bank.log 2>&1; \
		$(call expect_fault,$(CLOCK_FAULTS)/census_bank.log,^HOLD CENSUS FAIL: clock pin .* branch can.t be traced,$@,a bank gate with its clock input cut)
	@echo "hold-census-gates-bad: the census failed on a bank gate with its clock input cut, as it must"

# Clocks through the clock gates in every mode, in the sign-off timer. It
# must fail on release 1.4's shift constraints, which hold the stream inputs
# and so close the input buffer's bank gate for that timer.
GATE_CLOCKS_RUN = CHECK_NETLIST=$(FINAL)/$(TOP).v CHECK_TOP=$(TOP) CHECK_LIBS='$(LAYOUT_SLOW_LIBS)' CHECK_LEFS='$(LAYOUT_LEFS)' PLATFORM_DIR=$(PLATFORM_DIR) \
	openroad -no_init -no_splash -exit scripts/check_gate_clocks.tcl
.PHONY: check-gate-clocks check-gate-clocks-bad
check-gate-clocks: $(FINAL)/$(TOP).gds
	@mkdir -p $(CHECKS)
	@status=0; for mode in $(MODES); do \
		CHECK_MODE=$$mode CHECK_SDC=$(CHECK_CONSTRAINTS)/$$mode.sdc $(GATE_CLOCKS_RUN) > $(CHECKS)/gate_clocks_$$mode.log 2>&1 || status=1; \
		grep -E '^(PASS|FAIL|Gate clock check)' $(CHECKS)/gate_clocks_$$mode.log \
			|| { tail -3 $(CHECKS)/gate_clocks_$$mode.log; status=1; }; \
	done; exit $$status
check-gate-clocks-bad: $(FINAL)/$(TOP).gds
	@mkdir -p $(CLOCK_FAULTS)
	@CHECK_MODE=shift CHECK_SDC=constraints/shift.sdc $(GATE_CLOCKS_RUN) > $(CLOCK_FAULTS)/gate_clocks.log 2>&1; \
		$(call expect_fault,$(CLOCK_FAULTS)/gate_clocks.log,^FAIL shift/gates .*u_input.u_gate_buffer.u_icg .ENA 0,$@,the stream inputs held in shift)
	@echo "check-gate-clocks-bad: the check failed on the stream inputs held in shift, as it must"
