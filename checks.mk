# Netlist simulations: scan shift, memory BIST and four-state reset

# NETLIST=path on the command line picks the netlist; the Makefile's own
# NETLIST (the synthesized one) is not used here.
CHECK_NETLIST := $(if $(filter command line,$(origin NETLIST)),$(NETLIST),build/flow/place/snowbrush_pf.v)
CHAIN_MAP ?= build/flow/orfs/results/asap7/snowbrush_pf/eco/scan_chains.tsv
NETSIM := build/netsim
NETSIM_BAD := $(NETSIM)/bad
PYTHON ?= python3

.PHONY: check-scan check-bist check-fourstate check-netsim check-scan-bad check-bist-bad check-fourstate-bad check-netsim-bad

check-scan:
	$(PYTHON) scripts/check_scan.py --netlist $(CHECK_NETLIST) --chain-map $(CHAIN_MAP) --build $(NETSIM)

# BIST_CLOCK_NS=period runs the core clock at another period than 1 ns
BIST_CLOCK = $(if $(BIST_CLOCK_NS),--clock-ns $(BIST_CLOCK_NS))

check-bist:
	$(PYTHON) scripts/check_bist.py --netlist $(CHECK_NETLIST) --build $(NETSIM) $(BIST_CLOCK)

check-fourstate:
	bash tools/fourstate.sh $(CHECK_NETLIST) $(NETSIM)/fourstate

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
	@$(PYTHON) scripts/check_bist.py --netlist $(NETSIM_BAD)/fail_muted.v --build $(NETSIM_BAD)/bist --only coef_pos $(BIST_CLOCK) \
		> $(NETSIM_BAD)/fail_muted.log 2>&1; $(call expect_failure,$(NETSIM_BAD)/fail_muted.log,FAIL stuck bit in coef_pos: fail bits 0{13})
	@echo "check-bist-bad: the BIST check failed on the unreported fault, as it must"

# The back end's clock gate never enabled, so its flops miss the reset
check-fourstate-bad:
	@mkdir -p $(NETSIM_BAD)
	$(PYTHON) scripts/netsim_mutate.py --netlist $(CHECK_NETLIST) --tie 'u_gate_back.u_icg:ENA:0' --out $(NETSIM_BAD)/gate_closed.v
	@bash tools/fourstate.sh $(NETSIM_BAD)/gate_closed.v $(NETSIM_BAD)/fourstate > $(NETSIM_BAD)/gate_closed.log 2>&1; \
		$(call expect_failure,$(NETSIM_BAD)/gate_closed.log,u_backend.coef_clear_busy.* unknown)
	@echo "check-fourstate-bad: the four-state check failed on the closed gate, as it must"

check-netsim-bad: check-scan-bad check-bist-bad check-fourstate-bad
