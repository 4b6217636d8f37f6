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
# the reset. Release 1.5 is laid out afresh, so spare_37_flop is not watched
# there. Its own flop for the flag is named once its layout exists.
FOURSTATE_WATCH := $(if $(filter 1.4,$(CHECK_RELEASE)),--watch spare_37_flop)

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
