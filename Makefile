# Snowbrush-PF build

include tools/tools.mk

TOP := snowbrush_pf
BUILD := build/flow
STAMPS := $(BUILD)/stamps
PYTHON ?= python3
NUM_CORES ?= 4
export NUM_CORES

# Sources and constraints
RTL ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# Release 1.0, the start of the release 1.1 ECO, is built from its own RTL:
# the files that changed since are kept in rtl/release_1_0
RELEASE_1_0_CHANGED := $(wildcard rtl/release_1_0/*.sv)
BASE_RTL := $(foreach file,$(RTL),$(if $(filter rtl/release_1_0/$(notdir $(file)),$(RELEASE_1_0_CHANGED)),rtl/release_1_0/$(notdir $(file)),$(file)))
SDC := constraints/common.sdc constraints/func.sdc constraints/capture.sdc constraints/shift.sdc constraints/mbist.sdc
FLOW_SDC := constraints/func.sdc

# Kit
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
SRAMS := fakeram_256x64 fakeram7_128x64 fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46
SLOW_LIBS := $(foreach vt,LVT SLVT,\
	$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz) \
	$(foreach name,$(SRAMS),$(LIB_DIR)/$(name).lib)
CELL_LEFS := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	$(foreach name,$(SRAMS),$(PLATFORM_DIR)/lef/$(name).lef)

# The threshold swap of release 1.5 leaves RVT cells in its layout
RVT_LEF := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
RVT_SLOW_LIBS := $(foreach lib,$(SLOW_LIBS),$(if $(findstring _LVT_,$(lib)),$(subst _LVT_,_RVT_,$(lib))))

# Cells that neither synthesis nor repair may pick: the platform's own list,
# the flops without a scan twin, and the cells that are placed only by hand.
# The platform overwrites this variable, so the stock flow gets it on its
# command line.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL*

# Stock flow
FLOORPLAN_SCRIPTS := $(addprefix flow/scripts/,outline.tcl dont_use.tcl scan_swap.tcl macros.tcl pins.tcl pdn.tcl)
PLACE_SCRIPTS := $(addprefix flow/scripts/,scan_stitch.tcl export.tcl)
WORK := $(CURDIR)/$(BUILD)/orfs
RESULTS := $(WORK)/results/asap7/$(TOP)/base
# The layout stages run on a pinned thread count, so that a rebuild repeats
# the layout that was signed off.
FLOW_CORES := 8
FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(WORK) OPENROAD_EXE=$(FLOW_EXE) NUM_CORES=$(FLOW_CORES) DONT_USE_CELLS='$(DONT_USE)'
STOCK_FLOW = $(FLOW_MAKE) $(FLOW_TOOL_VARS)

# Synthesis also runs on a pinned thread count, so that it repeats exactly
SYNTH_CORES := 4

NETLIST := $(BUILD)/synth/$(TOP).v
FLOORPLAN := $(RESULTS)/2_floorplan.odb
PLACED := $(RESULTS)/3_place.odb
PLACED_DEF := $(BUILD)/place/$(TOP).def
CTS_DB := $(RESULTS)/4_cts.odb
GRT_DB := $(RESULTS)/5_1_grt.odb
ROUTED := $(RESULTS)/5_route.odb
ECO_DB := $(RESULTS)/6_1_fill.odb
BASE_FINAL := $(BUILD)/final

.PHONY: all synth floorplan place cts grt route eco base final r13 r14-design r15-design r14-synth r14-splice r14-apply r14-route r14 r15-synth r15-floorplan r15-place r15-cts r15-grt r15-route r15-eco r15 r13-floorplan r13-place r13-cts r13-grt r13-route r13-eco timing equivalence check-place check-place-bad check-floorplan check-floorplan-bad ir-early \
	check-final check-macros check-macros-bad check-cells check-cells-bad check-lockups-bad check-slvt-bad check-clocks check-clocks-bad ir-bist ir-bist-bad signoff signoff-release picture check-floorplan-table check-floorplan-table-bad check-spares check-spares-bad check-unproved check-unproved-bad check-wiring check-wiring-bad check-spares-eco-bad spare-reach eco-paths check-changed-cones check-changed-cones-bad FORCE
all: final

# Stamps by content
# A stage runs again when the content of its inputs changes, not their dates:
# each stage's inputs are hashed into a stamp file, which is rewritten only
# when the hash differs.
define stamp
$(STAMPS)/$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2) | cut -c1-64; echo '$(3)'; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

# Synthesis of a list of sources into a folder
define synthesize
	@mkdir -p $(2)/stages
	NUM_CORES=$(SYNTH_CORES) SYNTH_TOP=$(TOP) SYNTH_RTL='$(1)' SYNTH_SDC=$(FLOW_SDC) SYNTH_LIBS='$(SLOW_LIBS)' \
	SYNTH_DONT_USE='$(DONT_USE)' TECH_LEF=$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	SYNTH_CELL_LEFS='$(CELL_LEFS)' PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_OUT=$(2)/$(TOP).v.new \
	SYNTH_REPORTS=$(2)/reports SYNTH_STAGES=$(2)/stages \
	$(SYNTHESIZE) > $(2)/synth.log 2>&1 || { tail -20 $(2)/synth.log; exit 1; }
	mv $(2)/$(TOP).v.new $(2)/$(TOP).v
	$(PYTHON) scripts/unit_cells.py $(2)/$(TOP).v $(CELL_LEFS) | tee $(2)/reports/units.txt
endef

# Synthesis of release 1.0, the start of the layout
$(eval $(call stamp,synth,$(BASE_RTL) $(SDC) tools/synth.tcl,$(TOP) $(DONT_USE) $(BASE_RTL) $(SYNTH_CORES)))
synth: $(NETLIST)
$(NETLIST): $(STAMPS)/synth
	$(call synthesize,$(BASE_RTL),$(BUILD)/synth)

# Floorplan: outline, macros, pins, taps, power grid and the scan flop swap
$(eval $(call stamp,floorplan,$(NETLIST) $(SDC) flow/config.mk flow/floorplan.mk $(FLOORPLAN_SCRIPTS),$(DONT_USE)))
floorplan: $(FLOORPLAN)
$(FLOORPLAN): $(STAMPS)/floorplan
	@mkdir -p $(RESULTS)
	cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	cp $(FLOW_SDC) $(RESULTS)/1_2_yosys.sdc
	$(STOCK_FLOW) do-1_synth do-floorplan

# Placement
$(eval $(call stamp,place,$(FLOORPLAN) flow/config.mk flow/place.mk $(PLACE_SCRIPTS),$(DONT_USE)))
place: $(PLACED_DEF)
$(PLACED): $(STAMPS)/place
	$(STOCK_FLOW) do-place
$(PLACED_DEF): $(PLACED)
	@mkdir -p $(@D)
	DESIGN_DB=$(PLACED) DEF_OUT=$@ VERILOG_OUT=$(@D)/$(TOP).v $(ROUTER_RUN) flow/scripts/export.tcl \
		> $(@D)/export.log 2>&1 || { tail -20 $(@D)/export.log; exit 1; }

# Clock tree, with repair in every mode at both corners
CTS_SCRIPTS := $(addprefix flow/scripts/,cts_prepare.tcl cts_repair.tcl modes.tcl dont_use.tcl)
$(eval $(call stamp,cts,$(PLACED) $(SDC) flow/config.mk flow/cts.mk tools/tools.mk $(CTS_SCRIPTS),$(DONT_USE)))
cts: $(CTS_DB)
$(CTS_DB): $(STAMPS)/cts
	$(STOCK_FLOW) do-cts

# Global routing, with repair in every mode on its wires. Read the congestion
# report and the worst paths in its log before routing in detail.
$(eval $(call stamp,grt,$(CTS_DB) $(SDC) flow/config.mk flow/route.mk flow/scripts/grt_repair.tcl flow/scripts/modes.tcl flow/scripts/dont_use.tcl,$(DONT_USE)))
grt: $(GRT_DB)
$(GRT_DB): $(STAMPS)/grt
	$(STOCK_FLOW) do-5_1_grt
	@grep -E 'Total|overflow' $(WORK)/logs/asap7/$(TOP)/base/5_1_grt.log | tail -4

# Detailed routing, antenna repair and fill cells
$(eval $(call stamp,route,$(GRT_DB) flow/config.mk flow/route.mk,$(DONT_USE)))
route: $(ROUTED)
$(ROUTED): $(STAMPS)/route
	$(STOCK_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# ECO on the routed design: the last timing and limit repairs
ECO_SCRIPTS := tools/eco.tcl tools/tools.mk flow/scripts/modes.tcl flow/scripts/dont_use.tcl
$(eval $(call stamp,eco,$(ROUTED) $(SDC) flow/config.mk flow/finish.mk $(ECO_SCRIPTS),$(DONT_USE)))
eco: $(ECO_DB)
$(ECO_DB): $(STAMPS)/eco
	$(STOCK_FLOW) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc

# Final database, netlist, DEF, parasitics and GDS, with the timing of every
# mode at both corners in build/flow/orfs/reports/asap7/snowbrush_pf/base/6_modes.rpt
FINAL_SCRIPTS := $(addprefix flow/scripts/,final_prepare.tcl final_timing.tcl modes.tcl)
$(eval $(call stamp,final,$(ECO_DB) $(SDC) flow/config.mk flow/finish.mk $(FINAL_SCRIPTS),$(DONT_USE)))
base: $(BASE_FINAL)/$(TOP).gds
$(BASE_FINAL)/$(TOP).gds: $(STAMPS)/final
	$(STOCK_FLOW) do-6_report do-gds
	@mkdir -p $(BASE_FINAL)
	for kind in def v spef sdc gds odb; do cp $(RESULTS)/6_final.$$kind $(BASE_FINAL)/$(TOP).$$kind; done
	@grep '^TIMING' $(WORK)/reports/asap7/$(TOP)/base/6_modes.rpt
# The database, netlist, DEF, parasitics and constraints of release 1.0 are
# written with its GDS
$(foreach kind,odb def v spef sdc,$(BASE_FINAL)/$(TOP).$(kind)): $(BASE_FINAL)/$(TOP).gds ;

# Release 1.1: a functional ECO on the final layout of release 1.0
# The changed RTL is synthesised on its own. The register inputs of the
# changed units are rebuilt from it in the netlist of the 1.0 layout, and the
# chains are stitched again for the new registers. The router then takes the
# layout to that netlist, placing and routing only what changed, and the
# rest of the flow finishes the layout as before.
ECO_DIR := build/eco
ECO_UNITS := u_input
ECO_NETLIST := $(ECO_DIR)/resynth/$(TOP).v
ECO_SYNTH := $(ECO_DIR)/synth/$(TOP).v
ECO_START := $(ECO_DIR)/start
ECO_TARGET := $(ECO_DIR)/target
ECO_RESULTS := $(WORK)/results/asap7/$(TOP)/eco
include flow/eco.mk
ECO_FLOW = $(FLOW_MAKE) FLOW_VARIANT=eco PATCH_HOLD_MARGIN=$(PATCH_HOLD_MARGIN) $(ECO_TOOL_VARS)
PATCHED_DB := $(ECO_RESULTS)/6_1_fill.odb
ECO_FINAL := $(ECO_DIR)/final
ECO_CHAIN_MAP := $(ECO_RESULTS)/scan_chains.tsv

$(eval $(call stamp,eco_synth,$(RTL) $(SDC) tools/synth.tcl,$(TOP) $(DONT_USE) $(RTL) $(SYNTH_CORES)))
eco-synth: $(ECO_NETLIST)
$(ECO_NETLIST): $(STAMPS)/eco_synth
	$(call synthesize,$(RTL),$(ECO_DIR)/resynth)

# Trial synthesis of the checkout's RTL at another candidate list depth, in a
# scratch copy of the sources (make trial-synth CAND_PER_HALF=24); not in CI
TRIAL_DIR = build/trial/cand_$(CAND_PER_HALF)
.PHONY: trial-synth
trial-synth:
	@test -n "$(CAND_PER_HALF)" || { echo "trial-synth: give CAND_PER_HALF"; exit 1; }
	@rm -rf $(TRIAL_DIR) && mkdir -p $(TRIAL_DIR)/rtl
	cp $(RTL) $(TRIAL_DIR)/rtl/
	sed -i 's/CAND_PER_HALF = [0-9]*;/CAND_PER_HALF = $(CAND_PER_HALF);/' $(TRIAL_DIR)/rtl/sb_pkg.sv
	grep -q 'CAND_PER_HALF = $(CAND_PER_HALF);' $(TRIAL_DIR)/rtl/sb_pkg.sv
	$(call synthesize,$(addprefix $(TRIAL_DIR)/,$(RTL)),$(TRIAL_DIR))

# Synthesised netlist of the release, which sign-off proves the layout
# against: that of release 1.0, with the register inputs of the changed
# units rebuilt from the new synthesis as in the layout. The new synthesis
# itself differs from 1.0's in every unit, and the proof of the window's
# products against it was left undecided after 38 minutes.
$(eval $(call stamp,eco_splice,$(ECO_NETLIST) $(NETLIST) scripts/eco_target.py,$(ECO_UNITS)))
eco-splice: $(ECO_SYNTH)
$(ECO_SYNTH): $(STAMPS)/eco_splice
	@mkdir -p $(@D)
	$(PYTHON) scripts/eco_target.py --no-scan --synth $(ECO_NETLIST) --layout $(NETLIST) --liberty $(SLOW_LIBS) \
		--units $(ECO_UNITS) --out $@.new > $(@D)/splice.log 2>&1 || { tail -5 $(@D)/splice.log; exit 1; }
	@grep '^eco_target' $(@D)/splice.log
	mv $@.new $@
	$(PYTHON) scripts/unit_cells.py $@ $(CELL_LEFS) > $(@D)/units.txt

# Chain map of the start layout, traced through its netlist
$(ECO_START)/$(TOP)_chains.tsv: $(BASE_FINAL)/$(TOP).gds scripts/views_scan.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/views_scan.py --netlist $(BASE_FINAL)/$(TOP).v --def $(BASE_FINAL)/$(TOP).def \
		--chain-map $(RESULTS)/scan_chains.tsv --lefs $(CELL_LEFS) --netlist-out $(ECO_START)/$(TOP).v \
		--chains-out $@ > $(ECO_START)/scan.log 2>&1 || { tail -3 $(ECO_START)/scan.log; exit 1; }

# Target netlist, the chain changes and the new chain map
$(eval $(call stamp,eco_target,$(ECO_NETLIST) $(BASE_FINAL)/$(TOP).v $(BASE_FINAL)/$(TOP).def $(ECO_START)/$(TOP)_chains.tsv scripts/eco_target.py,$(ECO_UNITS)))
eco-target: $(ECO_TARGET)/$(TOP).v
$(ECO_TARGET)/$(TOP).v: $(STAMPS)/eco_target
	@mkdir -p $(@D)
	$(PYTHON) scripts/eco_target.py --synth $(ECO_NETLIST) --layout $(BASE_FINAL)/$(TOP).v --def $(BASE_FINAL)/$(TOP).def \
		--chains $(ECO_START)/$(TOP)_chains.tsv --liberty $(SLOW_LIBS) --units $(ECO_UNITS) --out $@.new \
		--plan $(ECO_TARGET)/chain_changes.tsv --chain-map $(ECO_TARGET)/scan_chains.tsv \
		> $(ECO_TARGET)/target.log 2>&1 || { tail -5 $(ECO_TARGET)/target.log; exit 1; }
	@grep '^eco_target' $(ECO_TARGET)/target.log
	mv $@.new $@

# The patched, placed, routed and repaired layout, from the final database of 1.0
$(eval $(call stamp,eco_route,$(BASE_FINAL)/$(TOP).def $(BASE_FINAL)/$(TOP).v $(ECO_TARGET)/$(TOP).v $(SDC) flow/config.mk flow/finish.mk flow/eco.mk tools/functional_eco.tcl tools/tools.mk flow/scripts/modes.tcl flow/scripts/dont_use.tcl,$(DONT_USE)))
eco-route: $(PATCHED_DB)
$(PATCHED_DB): $(STAMPS)/eco_route
	@mkdir -p $(ECO_RESULTS)
	cp $(RESULTS)/6_final.odb $(ECO_RESULTS)/5_route.odb
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/5_route.sdc
	cp $(ECO_TARGET)/scan_chains.tsv $(ECO_CHAIN_MAP)
	$(ECO_FLOW) ECO_TARGET=$(CURDIR)/$(ECO_TARGET)/$(TOP).v ECO_PLAN=$(CURDIR)/$(ECO_TARGET)/chain_changes.tsv \
		do-6_1_fill do-6_1_fill.sdc do-6_final.sdc
	@grep -E '^(ECO cells|TIMING eco)' $(WORK)/logs/asap7/$(TOP)/eco/6_1_fill.log

# Final database, netlist, DEF, parasitics and GDS of the release
$(eval $(call stamp,eco_final,$(PATCHED_DB) $(SDC) flow/config.mk flow/finish.mk $(FINAL_SCRIPTS),$(DONT_USE)))
final: $(ECO_FINAL)/$(TOP).gds $(ECO_SYNTH)
$(ECO_FINAL)/$(TOP).gds: $(STAMPS)/eco_final
	$(ECO_FLOW) do-6_report do-gds
	@mkdir -p $(ECO_FINAL)
	for kind in def v spef sdc gds odb; do cp $(ECO_RESULTS)/6_final.$$kind $(ECO_FINAL)/$(TOP).$$kind; done
	@grep '^TIMING' $(WORK)/reports/asap7/$(TOP)/eco/6_modes.rpt
# The database, netlist, DEF, parasitics and constraints of the release and
# its chain map are written with its GDS
$(foreach kind,odb def v spef sdc,$(ECO_FINAL)/$(TOP).$(kind)): $(ECO_FINAL)/$(TOP).gds ;
$(ECO_CHAIN_MAP): $(PATCHED_DB) ;

# Release 1.2: the 1.1 GHz grade
# The grade keeps the die, pins and macros of release 1.1 and starts from its
# final layout. Its constraints are those of the 1.0 GHz grade with the core
# clock at 909 ps (constraints/grade_1100). The ECO swaps thresholds on the
# late paths, then repairs what is left on extracted wires and routes the
# change; the rest of the flow finishes the layout as before.
GRADE_DIR := build/grade_1100
GRADE_CONSTRAINTS := constraints/grade_1100
GRADE_SDC := $(foreach mode,func capture shift mbist,$(GRADE_CONSTRAINTS)/$(mode).sdc)
GRADE_RESULTS := $(WORK)/results/asap7/$(TOP)/grade_1100
GRADE_DB := $(GRADE_RESULTS)/6_1_fill.odb
GRADE_FINAL := $(GRADE_DIR)/final
GRADE_SYNTH := $(GRADE_DIR)/synth/$(TOP).v
GRADE_CHAIN_MAP := $(GRADE_RESULTS)/scan_chains.tsv
include flow/grade.mk
GRADE_FLOW = $(FLOW_MAKE) FLOW_VARIANT=grade_1100 CONSTRAINTS_DIR=$(CURDIR)/$(GRADE_CONSTRAINTS) $(GRADE_FLOW_VARS) $(GRADE_TOOL_VARS)

# The repaired and routed layout, from the final database of release 1.1
$(eval $(call stamp,grade_eco,$(ECO_FINAL)/$(TOP).def $(ECO_FINAL)/$(TOP).v $(SDC) $(GRADE_SDC) flow/config.mk flow/finish.mk flow/grade.mk tools/grade_eco.tcl tools/tools.mk flow/scripts/modes.tcl flow/scripts/dont_use.tcl,$(DONT_USE)))
grade-eco: $(GRADE_DB)
$(GRADE_DB): $(STAMPS)/grade_eco
	@mkdir -p $(GRADE_RESULTS)
	cp $(ECO_RESULTS)/6_final.odb $(GRADE_RESULTS)/5_route.odb
	cp $(GRADE_CONSTRAINTS)/func.sdc $(GRADE_RESULTS)/5_route.sdc
	cp $(ECO_CHAIN_MAP) $(GRADE_CHAIN_MAP)
	$(GRADE_FLOW) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc
	@grep -E '^(GRADE|TIMING grade)' $(WORK)/logs/asap7/$(TOP)/grade_1100/6_1_fill.log
$(GRADE_CHAIN_MAP): $(GRADE_DB) ;

# Final database, netlist, DEF, parasitics and GDS of the grade
$(eval $(call stamp,grade_final,$(GRADE_DB) $(SDC) $(GRADE_SDC) flow/config.mk flow/finish.mk $(FINAL_SCRIPTS),$(DONT_USE)))
grade: $(GRADE_FINAL)/$(TOP).gds $(GRADE_SYNTH)
$(GRADE_FINAL)/$(TOP).gds: $(STAMPS)/grade_final
	$(GRADE_FLOW) do-6_report do-gds
	@mkdir -p $(GRADE_FINAL)
	for kind in def v spef sdc gds odb; do cp $(GRADE_RESULTS)/6_final.$$kind $(GRADE_FINAL)/$(TOP).$$kind; done
	@grep '^TIMING' $(WORK)/reports/asap7/$(TOP)/grade_1100/6_modes.rpt
$(foreach kind,odb def v spef sdc,$(GRADE_FINAL)/$(TOP).$(kind)): $(GRADE_FINAL)/$(TOP).gds ;

# The grade changes no logic, so its synthesised netlist is release 1.1's
$(GRADE_SYNTH): $(ECO_SYNTH)
	@mkdir -p $(@D)
	cp $< $@

# Release 1.3: an all-layer revision of the 1.0 GHz grade
# A fresh layout of release 1.1's RTL from its fresh synthesis, in release
# 1.1's die, pins and macro places, with spare cells and decap
R13_DIR := build/r13
R13_RESULTS := $(WORK)/results/asap7/$(TOP)/r13
R13_SYNTH := $(R13_DIR)/synth/$(TOP).v
R13_FLOORPLAN := $(R13_RESULTS)/2_floorplan.odb
R13_PLACED := $(R13_RESULTS)/3_place.odb
R13_PLACED_DEF := $(R13_DIR)/place/$(TOP).def
R13_CTS := $(R13_RESULTS)/4_cts.odb
R13_GRT := $(R13_RESULTS)/5_1_grt.odb
R13_ROUTED := $(R13_RESULTS)/5_route.odb
R13_ECO := $(R13_RESULTS)/6_1_fill.odb
R13_FINAL := $(R13_DIR)/final
R13_CHAIN_MAP := $(R13_RESULTS)/scan_chains.tsv
include flow/release_1_3.mk
R13_FLOW = $(FLOW_MAKE) FLOW_VARIANT=r13 SYNTH_NETLIST_FILES=$(CURDIR)/$(R13_SYNTH) $(R13_FLOW_VARS) $(FLOW_TOOL_VARS)
R13_FLOW_SCRIPTS := flow/config.mk $(wildcard flow/release_1_3/*)
# Each stage's stamp holds the settings of flow/release_1_3.mk that it reads
r13_settings = $(subst ',,$(subst $(CURDIR)/,,$(1))) $(DONT_USE)

# The synthesised netlist is the fresh synthesis of the release's RTL
$(R13_SYNTH): $(ECO_NETLIST)
	@mkdir -p $(@D)
	cp $< $@

# Floorplan from release 1.1's table, power grid and scan flop swap
R13_FLOORPLAN_SCRIPTS := $(addprefix flow/scripts/,table_outline.tcl table_macros.tcl table_pins.tcl dont_use.tcl scan_swap.tcl pdn.tcl)
$(eval $(call stamp,r13_floorplan,$(ECO_NETLIST) $(SDC) flow/floorplan.mk $(R13_FLOW_SCRIPTS) $(R13_FLOORPLAN_SCRIPTS),$(call r13_settings,$(R13_FLOORPLAN_VARS))))
r13-floorplan: $(R13_FLOORPLAN)
$(R13_FLOORPLAN): $(STAMPS)/r13_floorplan $(R13_SYNTH)
	@mkdir -p $(R13_RESULTS)
	cp $(R13_SYNTH) $(R13_RESULTS)/1_2_yosys.v
	cp $(FLOW_SDC) $(R13_RESULTS)/1_2_yosys.sdc
	$(R13_FLOW) do-1_synth do-floorplan

# Placement, with the spare cells and the stitch to the table's scan pins
R13_PLACE_SCRIPTS := $(addprefix flow/scripts/,place_spares.tcl spares.tcl scan_stitch.tcl)
$(eval $(call stamp,r13_place,$(R13_FLOORPLAN) flow/place.mk $(R13_FLOW_SCRIPTS) $(R13_PLACE_SCRIPTS),$(call r13_settings,$(R13_PLACE_VARS))))
r13-place: $(R13_PLACED_DEF)
$(R13_PLACED): $(STAMPS)/r13_place
	$(R13_FLOW) do-place
$(R13_PLACED_DEF): $(R13_PLACED)
	@mkdir -p $(@D)
	DESIGN_DB=$(R13_PLACED) DEF_OUT=$@ VERILOG_OUT=$(@D)/$(TOP).v $(ROUTER_RUN) flow/scripts/export.tcl \
		> $(@D)/export.log 2>&1 || { tail -20 $(@D)/export.log; exit 1; }

# Clock tree and global routing, each with repair in every mode
$(eval $(call stamp,r13_cts,$(R13_PLACED) $(SDC) flow/cts.mk tools/tools.mk $(R13_FLOW_SCRIPTS) $(CTS_SCRIPTS),$(DONT_USE)))
r13-cts: $(R13_CTS)
$(R13_CTS): $(STAMPS)/r13_cts
	$(R13_FLOW) do-cts
$(eval $(call stamp,r13_grt,$(R13_CTS) $(SDC) flow/route.mk $(R13_FLOW_SCRIPTS) flow/scripts/grt_repair.tcl flow/scripts/modes.tcl flow/scripts/dont_use.tcl,$(DONT_USE)))
r13-grt: $(R13_GRT)
$(R13_GRT): $(STAMPS)/r13_grt
	$(R13_FLOW) do-5_1_grt
	@grep -E 'Total|overflow' $(WORK)/logs/asap7/$(TOP)/r13/5_1_grt.log | tail -4

# Decap, detailed routing, antenna repair and fill cells
$(eval $(call stamp,r13_route,$(R13_GRT) flow/route.mk $(R13_FLOW_SCRIPTS) flow/scripts/decap.tcl,$(call r13_settings,$(R13_ROUTE_VARS))))
r13-route: $(R13_ROUTED)
$(R13_ROUTED): $(STAMPS)/r13_route
	$(R13_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Routed repair, then the final database, netlist, DEF, parasitics and GDS
$(eval $(call stamp,r13_eco,$(R13_ROUTED) $(SDC) flow/finish.mk $(R13_FLOW_SCRIPTS) $(ECO_SCRIPTS),$(call r13_settings,$(R13_ROUTE_VARS))))
r13-eco: $(R13_ECO)
$(R13_ECO): $(STAMPS)/r13_eco
	$(R13_FLOW) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc
$(R13_CHAIN_MAP): $(R13_PLACED) ;
$(eval $(call stamp,r13_final,$(R13_ECO) $(SDC) flow/finish.mk $(R13_FLOW_SCRIPTS) $(FINAL_SCRIPTS),$(DONT_USE)))
r13: $(R13_FINAL)/$(TOP).gds $(R13_SYNTH)
$(R13_FINAL)/$(TOP).gds: $(STAMPS)/r13_final
	$(R13_FLOW) do-6_report do-gds
	@mkdir -p $(R13_FINAL)
	for kind in def v spef sdc gds odb; do cp $(R13_RESULTS)/6_final.$$kind $(R13_FINAL)/$(TOP).$$kind; done
	cp $(R13_RESULTS)/decap.tsv $(R13_FINAL)/decap.tsv
	@grep '^TIMING' $(WORK)/reports/asap7/$(TOP)/r13/6_modes.rpt
$(foreach kind,odb def v spef sdc,$(R13_FINAL)/$(TOP).$(kind)) $(R13_FINAL)/decap.tsv: $(R13_FINAL)/$(TOP).gds ;

# Release 1.4: a metal-only revision of release 1.3
# The RTL, bench, cases and model of release 1.4 are those of the checkout
# with the patches of eco/release_1_4 applied, in a copy in the build folder.
R14_DIR := build/r14
R14_DESIGN := $(R14_DIR)/design
R14_PATCHES := $(sort $(wildcard eco/release_1_4/*.patch))
R14_SOURCES := $(shell find rtl tb tests model -type f -not -name '*.pyc' | sort) design.json
R14_RTL := $(addprefix $(R14_DESIGN)/,$(RTL))
$(eval $(call stamp,r14_design,$(R14_SOURCES) $(R14_PATCHES) scripts/patched_design.py,$(R14_PATCHES)))
r14-design: $(R14_DESIGN)/design.json
$(R14_DESIGN)/design.json: $(STAMPS)/r14_design
	rm -rf $(R14_DESIGN)
	mkdir -p $(R14_DESIGN)
	cp -r rtl tb tests model $(R14_DESIGN)/
	for patch in $(R14_PATCHES); do patch -p1 -s --no-backup-if-mismatch -d $(R14_DESIGN) < $$patch || exit 1; done
	$(PYTHON) scripts/patched_design.py design.json --prefix $(R14_DESIGN) --out $@
$(R14_RTL): $(R14_DESIGN)/design.json ;

# Synthesis of the patched RTL, which finds the changed register inputs
R14_RESYNTH := $(R14_DIR)/resynth/$(TOP).v
$(eval $(call stamp,r14_synth,$(RTL) $(R14_PATCHES) $(SDC) tools/synth.tcl,$(TOP) $(DONT_USE) $(SYNTH_CORES)))
r14-synth: $(R14_RESYNTH)
$(R14_RESYNTH): $(STAMPS)/r14_synth $(R14_DESIGN)/design.json
	$(call synthesize,$(R14_RTL),$(R14_DIR)/resynth)

# Synthesised netlist of release 1.4, which sign-off proves the layout
# against: release 1.3's, with the register inputs of the changed units
# rebuilt from the synthesis of the patched RTL. That synthesis differs from
# 1.3's in every unit, as release 1.1's did.
R14_UNITS := u_input u_regs u_tap
R14_SYNTH := $(R14_DIR)/synth/$(TOP).v
$(eval $(call stamp,r14_splice,$(R14_RESYNTH) $(R13_SYNTH) scripts/eco_target.py,$(R14_UNITS)))
r14-splice: $(R14_SYNTH)
$(R14_SYNTH): $(STAMPS)/r14_splice
	@mkdir -p $(@D)
	$(PYTHON) scripts/eco_target.py --no-scan --synth $(R14_RESYNTH) --layout $(R13_SYNTH) --liberty $(SLOW_LIBS) \
		--units $(R14_UNITS) --out $@.new > $(@D)/splice.log 2>&1 || { tail -5 $(@D)/splice.log; exit 1; }
	@grep '^eco_target' $(@D)/splice.log
	mv $@.new $@
	$(PYTHON) scripts/unit_cells.py $@ $(CELL_LEFS) > $(@D)/units.txt

# Registers whose next state differs between release 1.3's synthesised
# netlist and release 1.4's, found over random values of every source, must
# be the changed cones and no others. The same check must fail on release
# 1.3's netlist against itself, in which it finds no change.
CHANGED_CONE_NAMES := u_regs.answer_value[*][0] u_regs.answer_value[*][2] u_tap.dr_shift[28] u_tap.dr_shift[29] u_regs.refused
check-changed-cones: $(R14_SYNTH) $(R13_SYNTH)
	@mkdir -p $(R14_DIR)/checks
	@$(PYTHON) scripts/changed_cones.py $(R13_SYNTH) $(R14_SYNTH) --liberty $(SLOW_LIBS) --units $(R14_UNITS) \
		--expect $(CHANGED_CONE_NAMES) > $(R14_DIR)/checks/changed_cones.log 2>&1; status=$$?; \
		grep -E '^(CHANGED|FAIL|changed_cones: [0-9]+ of|Changed cone check)' $(R14_DIR)/checks/changed_cones.log; exit $$status
check-changed-cones-bad: $(R13_SYNTH)
	@mkdir -p $(R14_DIR)/checks
	@$(PYTHON) scripts/changed_cones.py $(R13_SYNTH) $(R13_SYNTH) --liberty $(SLOW_LIBS) --units $(R14_UNITS) \
		--expect $(CHANGED_CONE_NAMES) > $(R14_DIR)/checks/changed_cones_bad.log 2>&1; status=$$?; \
		grep -E '^(FAIL|Changed cone check)' $(R14_DIR)/checks/changed_cones_bad.log; \
		[ $$status -ne 0 ] || { echo "check-changed-cones-bad: the check passed an unchanged netlist"; exit 1; }; \
		grep -q '^FAIL changed cones: nothing found for u_regs.refused' $(R14_DIR)/checks/changed_cones_bad.log \
			|| { echo "check-changed-cones-bad: the missing flag was not reported"; exit 1; }; \
		echo "check-changed-cones-bad: the check failed on release 1.3's netlist against itself, as it must"

# The metal-only ECO on release 1.3's final database: the table's rows are
# applied, the changed nets alone are routed with every other net held, and
# their wiring is spliced into the patched DEF
R14_ECO := $(R14_DIR)/eco
R14_TABLE := eco/release_1_4/eco_table.tsv
R14_RESULTS := $(WORK)/results/asap7/$(TOP)/r14
R14_FINAL := $(R14_DIR)/final
R14_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS)
R14_THREADS := 8
R14_FLOW = $(FLOW_MAKE) FLOW_VARIANT=r14 $(FLOW_TOOL_VARS)
$(eval $(call stamp,r14_apply,$(R13_FINAL)/$(TOP).odb $(R14_TABLE) flow/scripts/eco_apply.tcl,))
r14-apply: $(R14_ECO)/patched.def
$(R14_ECO)/patched.def: $(STAMPS)/r14_apply
	@mkdir -p $(@D)
	ECO_START_DB=$(R13_FINAL)/$(TOP).odb ECO_TABLE=$(R14_TABLE) ECO_NETS=$(R14_ECO)/nets.txt \
	ECO_OUT_DB=$(R14_ECO)/patched.odb ECO_OUT_DEF=$@.new $(ROUTER_RUN) flow/scripts/eco_apply.tcl \
		> $(R14_ECO)/apply.log 2>&1 || { tail -5 $(R14_ECO)/apply.log; exit 1; }
	@grep '^ECO:' $(R14_ECO)/apply.log
	mv $@.new $@
$(R14_ECO)/nets.txt: $(R14_ECO)/patched.def ;

$(eval $(call stamp,r14_route,$(R14_ECO)/patched.def $(R14_ECO)/nets.txt flow/config.mk flow/route.mk flow/scripts/eco_route.tcl scripts/splice_nets.py,$(R14_THREADS)))
r14-route: $(R14_ECO)/spliced.def
$(R14_ECO)/spliced.def: $(STAMPS)/r14_route
	ECO_LEFS='$(R14_LEFS)' ECO_DEF=$(R14_ECO)/patched.def ECO_NETS=$(R14_ECO)/nets.txt ECO_THREADS=$(R14_THREADS) \
	MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 MIN_CLK_ROUTING_LAYER=M5 ECO_DRC_REPORT=$(R14_ECO)/route_drc.rpt \
	ECO_ROUTED_DEF=$(R14_ECO)/routed_scratch.def $(ROUTER_RUN) flow/scripts/eco_route.tcl \
		> $(R14_ECO)/route.log 2>&1 || { tail -5 $(R14_ECO)/route.log; exit 1; }
	@grep -E '^ECO route|Number of violations' $(R14_ECO)/route.log | tail -3
	$(PYTHON) scripts/splice_nets.py $(R14_ECO)/patched.def $(R14_ECO)/routed_scratch.def --nets $(R14_ECO)/nets.txt --out $@.new
	mv $@.new $@

# Final database, netlist, DEF, parasitics and GDS of release 1.4: the stock
# flow's final report and merge on a database read from the spliced DEF
$(eval $(call stamp,r14_final,$(R14_ECO)/spliced.def $(R14_TABLE) $(R13_FINAL)/$(TOP).sdc flow/config.mk flow/finish.mk flow/scripts/eco_database.tcl $(FINAL_SCRIPTS),$(DONT_USE)))
r14: $(R14_FINAL)/$(TOP).gds $(R14_SYNTH)
$(R14_FINAL)/$(TOP).gds: $(STAMPS)/r14_final
	@mkdir -p $(R14_RESULTS) $(R14_FINAL)
	ECO_LEFS='$(R14_LEFS)' ECO_DEF=$(R14_ECO)/spliced.def ECO_TABLE=$(R14_TABLE) ECO_OUT_DB=$(R14_RESULTS)/6_1_fill.odb \
		$(ROUTER_RUN) flow/scripts/eco_database.tcl > $(R14_ECO)/database.log 2>&1 || { tail -5 $(R14_ECO)/database.log; exit 1; }
	@grep '^ECO database' $(R14_ECO)/database.log
	cp $(R13_RESULTS)/6_1_fill.sdc $(R14_RESULTS)/6_1_fill.sdc
	cp $(R13_RESULTS)/6_final.sdc $(R14_RESULTS)/6_final.sdc
	$(R14_FLOW) do-6_report do-gds
	for kind in def v spef sdc gds odb; do cp $(R14_RESULTS)/6_final.$$kind $(R14_FINAL)/$(TOP).$$kind; done
	cp $(R13_FINAL)/decap.tsv $(R14_FINAL)/decap.tsv
	@grep '^TIMING' $(WORK)/reports/asap7/$(TOP)/r14/6_modes.rpt
$(foreach kind,odb def v spef sdc,$(R14_FINAL)/$(TOP).$(kind)) $(R14_FINAL)/decap.tsv: $(R14_FINAL)/$(TOP).gds ;

# Release 1.5: an all-layer revision of release 1.4 with new identifiers
# Its RTL, bench, cases and model are the checkout's with the patches of
# eco/release_1_4 and then those of eco/release_1_5 applied, in a copy of
# its own.
R15_DIR := build/r15
R15_DESIGN := $(R15_DIR)/design
R15_FINAL := $(R15_DIR)/final
R15_PATCHES := $(sort $(wildcard eco/release_1_5/*.patch))
$(eval $(call stamp,r15_design,$(R14_SOURCES) $(R14_PATCHES) $(R15_PATCHES) scripts/patched_design.py,$(R14_PATCHES) $(R15_PATCHES)))
r15-design: $(R15_DESIGN)/design.json
$(R15_DESIGN)/design.json: $(STAMPS)/r15_design
	rm -rf $(R15_DESIGN)
	mkdir -p $(R15_DESIGN)
	cp -r rtl tb tests model $(R15_DESIGN)/
	for patch in $(R14_PATCHES) $(R15_PATCHES); do patch -p1 -s --no-backup-if-mismatch -d $(R15_DESIGN) < $$patch || exit 1; done
	$(PYTHON) scripts/patched_design.py design.json --prefix $(R15_DESIGN) --out $@
R15_RTL := $(addprefix $(R15_DESIGN)/,$(RTL))
$(R15_RTL): $(R15_DESIGN)/design.json ;

# Synthesis of the patched RTL, which is the layout's netlist
R15_SYNTH := $(R15_DIR)/synth/$(TOP).v
$(eval $(call stamp,r15_synth,$(RTL) $(R14_PATCHES) $(R15_PATCHES) $(SDC) tools/synth.tcl,$(TOP) $(DONT_USE) $(SYNTH_CORES)))
r15-synth: $(R15_SYNTH)
$(R15_SYNTH): $(STAMPS)/r15_synth $(R15_DESIGN)/design.json
	$(call synthesize,$(R15_RTL),$(R15_DIR)/synth)

# A fresh layout in release 1.4's die, pins, macro places and grid, with
# release 1.3's spare clusters and decap
R15_RESULTS := $(WORK)/results/asap7/$(TOP)/r15
R15_FLOORPLAN := $(R15_RESULTS)/2_floorplan.odb
R15_PLACED := $(R15_RESULTS)/3_place.odb
R15_PLACED_DEF := $(R15_DIR)/place/$(TOP).def
R15_CTS := $(R15_RESULTS)/4_cts.odb
R15_GRT := $(R15_RESULTS)/5_1_grt.odb
R15_ROUTED := $(R15_RESULTS)/5_route.odb
R15_ECO := $(R15_RESULTS)/6_1_eco.odb
R15_SWAPPED := $(R15_RESULTS)/6_1_fill.odb
R15_SWAP_TABLE := $(R15_RESULTS)/vt_swap.tsv
R15_CHAIN_MAP := $(R15_RESULTS)/scan_chains.tsv
# Its repairs time the modes as release 1.5's constraints give them, with
# scan_en timed in shift and capture
R15_CONSTRAINTS := constraints/release_1_5
R15_SDC := $(SDC) $(foreach mode,func capture shift mbist,$(R15_CONSTRAINTS)/$(mode).sdc)
include flow/release_1_5.mk
R15_FLOW = $(FLOW_MAKE) FLOW_VARIANT=r15 SYNTH_NETLIST_FILES=$(CURDIR)/$(R15_SYNTH) CONSTRAINTS_DIR=$(CURDIR)/$(R15_CONSTRAINTS) \
	$(R15_FLOW_VARS) $(FLOW_TOOL_VARS)
R15_FLOW_SCRIPTS := flow/config.mk flow/release_1_5.mk $(wildcard flow/release_1_3/*) $(wildcard flow/release_1_5/*)
r15_settings = $(subst ',,$(subst $(CURDIR)/,,$(1))) $(DONT_USE)

$(eval $(call stamp,r15_floorplan,$(R15_SYNTH) $(R15_SDC) flow/floorplan.mk $(R15_FLOW_SCRIPTS) $(R13_FLOORPLAN_SCRIPTS),$(call r15_settings,$(R15_FLOORPLAN_VARS))))
r15-floorplan: $(R15_FLOORPLAN)
$(R15_FLOORPLAN): $(STAMPS)/r15_floorplan
	@mkdir -p $(R15_RESULTS)
	cp $(R15_SYNTH) $(R15_RESULTS)/1_2_yosys.v
	cp $(FLOW_SDC) $(R15_RESULTS)/1_2_yosys.sdc
	$(R15_FLOW) do-1_synth do-floorplan

$(eval $(call stamp,r15_place,$(R15_FLOORPLAN) flow/place.mk $(R15_FLOW_SCRIPTS) $(R13_PLACE_SCRIPTS),$(call r15_settings,$(R15_PLACE_VARS))))
r15-place: $(R15_PLACED_DEF)
$(R15_PLACED): $(STAMPS)/r15_place
	$(R15_FLOW) do-place
$(R15_PLACED_DEF): $(R15_PLACED)
	@mkdir -p $(@D)
	DESIGN_DB=$(R15_PLACED) DEF_OUT=$@ VERILOG_OUT=$(@D)/$(TOP).v $(ROUTER_RUN) flow/scripts/export.tcl \
		> $(@D)/export.log 2>&1 || { tail -20 $(@D)/export.log; exit 1; }

$(eval $(call stamp,r15_cts,$(R15_PLACED) $(R15_SDC) flow/cts.mk tools/tools.mk $(R15_FLOW_SCRIPTS) $(CTS_SCRIPTS),$(call r15_settings,$(R15_CTS_VARS))))
r15-cts: $(R15_CTS)
$(R15_CTS): $(STAMPS)/r15_cts
	$(R15_FLOW) do-cts
$(eval $(call stamp,r15_grt,$(R15_CTS) $(R15_SDC) flow/route.mk $(R15_FLOW_SCRIPTS) flow/scripts/grt_repair.tcl flow/scripts/modes.tcl flow/scripts/dont_use.tcl,$(call r15_settings,$(R15_CTS_VARS))))
r15-grt: $(R15_GRT)
$(R15_GRT): $(STAMPS)/r15_grt
	$(R15_FLOW) do-5_1_grt
	@grep -E 'Total|overflow' $(WORK)/logs/asap7/$(TOP)/r15/5_1_grt.log | tail -4

$(eval $(call stamp,r15_route,$(R15_GRT) flow/route.mk $(R15_FLOW_SCRIPTS) flow/scripts/decap.tcl,$(call r15_settings,$(R15_ROUTE_VARS))))
r15-route: $(R15_ROUTED)
$(R15_ROUTED): $(STAMPS)/r15_route
	$(R15_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(eval $(call stamp,r15_eco,$(R15_ROUTED) $(R15_SDC) flow/finish.mk $(R15_FLOW_SCRIPTS) $(ECO_SCRIPTS),$(call r15_settings,$(R15_ECO_VARS))))
r15-eco: $(R15_ECO)
$(R15_ECO): $(STAMPS)/r15_eco
	$(R15_FLOW) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc
	mv $(R15_RESULTS)/6_1_fill.odb $@

# Threshold swap after the routed repair: data-path cells move from LVT and
# SLVT to RVT where every path through them keeps the swap's setup margin.
# The RVT cells keep the footprint and pins, so no wire changes. Its LEF and
# Liberty are read by the swap and the stages after it only, so that no
# repair before it can pick an RVT cell.
$(eval $(call stamp,r15_swap,$(R15_ECO) $(R15_SDC) flow/scripts/vt_swap.tcl flow/scripts/modes.tcl,$(call r15_settings,$(R15_SWAP_VARS))))
r15-swap: $(R15_SWAPPED)
$(R15_SWAPPED): $(STAMPS)/r15_swap
	SLOW_LIB_FILES='$(SLOW_LIBS) $(RVT_SLOW_LIBS)' FAST_LIB_FILES='$(subst _SS_,_FF_,$(SLOW_LIBS) $(RVT_SLOW_LIBS))' \
	DONT_USE_CELLS='$(DONT_USE)' CONSTRAINTS_DIR=$(CURDIR)/$(R15_CONSTRAINTS) FLOW_SCRIPTS=$(CURDIR)/flow/scripts \
	PLATFORM_DIR=$(PLATFORM_DIR) RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules VT_SWAP_LEF=$(RVT_LEF) \
	VT_SWAP_IN=$(R15_ECO) VT_SWAP_OUT=$@.new VT_SWAP_TABLE=$(R15_SWAP_TABLE) $(R15_SWAP_VARS) \
	$(ROUTER_RUN) flow/scripts/vt_swap.tcl > $(WORK)/logs/asap7/$(TOP)/r15/6_1_swap.log 2>&1 \
		|| { tail -5 $(WORK)/logs/asap7/$(TOP)/r15/6_1_swap.log; exit 1; }
	@grep -E '^VT_SWAP (timing|leakage|swapped)' $(WORK)/logs/asap7/$(TOP)/r15/6_1_swap.log
	mv $@.new $@
$(R15_SWAP_TABLE): $(R15_SWAPPED) ;
# The tree stage stitches each chain again by clock leaf and writes the map
$(R15_CHAIN_MAP): $(R15_CTS) ;
$(eval $(call stamp,r15_final,$(R15_SWAPPED) $(R15_SDC) flow/finish.mk $(R15_FLOW_SCRIPTS) $(FINAL_SCRIPTS),$(call r15_settings,$(R15_FINAL_VARS))))
r15: $(R15_FINAL)/$(TOP).gds $(R15_SYNTH)
$(R15_FINAL)/$(TOP).gds: $(STAMPS)/r15_final
	$(R15_FLOW) $(R15_FINAL_VARS) do-6_report do-gds
	@mkdir -p $(R15_FINAL)
	for kind in def v spef sdc gds odb; do cp $(R15_RESULTS)/6_final.$$kind $(R15_FINAL)/$(TOP).$$kind; done
	cp $(R15_RESULTS)/decap.tsv $(R15_FINAL)/decap.tsv
	cp $(R15_RESULTS)/hold_cells_grt.tsv $(R15_FINAL)/hold_cells.tsv
	cp $(R15_SWAP_TABLE) $(R15_FINAL)/vt_swap.tsv
	@grep '^TIMING' $(WORK)/reports/asap7/$(TOP)/r15/6_modes.rpt
$(foreach kind,odb def v spef sdc,$(R15_FINAL)/$(TOP).$(kind)) $(R15_FINAL)/decap.tsv $(R15_FINAL)/hold_cells.tsv $(R15_FINAL)/vt_swap.tsv: $(R15_FINAL)/$(TOP).gds ;

# The release that the checks, the views and sign-off judge: REL=1.1 (the
# 1.0 GHz grade's release 1.1), REL=1.2 (the 1.1 GHz grade), REL=1.3 (the
# 1.0 GHz grade's revision with spare cells), REL=1.4 (its metal-only
# revision, the default) or REL=1.5 (the all-layer revision of 1.4, which has
# no layout yet, so its layout targets stop at the missing files).
# GRADE=1100 stays another name for REL=1.2. The drop under the BIST load takes 3 mW a macro
# at 1.0 GHz and, with the energy of an access fixed, 3.3 mW at 1.1 GHz.
ifeq ($(GRADE),1100)
REL ?= 1.2
endif
REL ?= 1.4
ifeq ($(REL),1.1)
RELEASE := $(ECO_DIR)
FINAL := $(ECO_FINAL)
FINAL_CHAIN_MAP := $(ECO_CHAIN_MAP)
RELEASE_SYNTH := $(ECO_SYNTH)
RELEASE_START := $(BASE_FINAL)
SIGNOFF_CONFIG := signoff/$(TOP).toml
CHECK_CONSTRAINTS := constraints
HANDOFF := handoff
IR_MACRO_W := 0.003
BIST_CLOCK_NS :=
else ifeq ($(REL),1.2)
RELEASE := $(GRADE_DIR)
FINAL := $(GRADE_FINAL)
FINAL_CHAIN_MAP := $(GRADE_CHAIN_MAP)
RELEASE_SYNTH := $(GRADE_SYNTH)
RELEASE_START := $(ECO_FINAL)
SIGNOFF_CONFIG := signoff/$(TOP)_1100.toml
CHECK_CONSTRAINTS := $(GRADE_CONSTRAINTS)
HANDOFF := handoff/grade_1100
IR_MACRO_W := 0.0033
BIST_CLOCK_NS := 0.909
else ifeq ($(REL),1.3)
RELEASE := $(R13_DIR)
FINAL := $(R13_FINAL)
FINAL_CHAIN_MAP := $(R13_CHAIN_MAP)
RELEASE_SYNTH := $(R13_SYNTH)
RELEASE_START := $(ECO_FINAL)
SIGNOFF_CONFIG := signoff/$(TOP)_1_3.toml
CHECK_CONSTRAINTS := constraints
HANDOFF := handoff/release_1_3
IR_MACRO_W := 0.003
BIST_CLOCK_NS :=
else ifeq ($(REL),1.4)
RELEASE := $(R14_DIR)
FINAL := $(R14_FINAL)
FINAL_CHAIN_MAP := $(R13_CHAIN_MAP)
RELEASE_SYNTH := $(R14_SYNTH)
RELEASE_START := $(R13_FINAL)
SIGNOFF_CONFIG := signoff/$(TOP)_1_4.toml
CHECK_CONSTRAINTS := constraints
HANDOFF := handoff/release_1_4
SPARE_TABLE := $(R14_TABLE)
IR_MACRO_W := 0.003
BIST_CLOCK_NS :=
else ifeq ($(REL),1.5)
# Release 1.5 is laid out afresh from release 1.4's floorplan, with every
# spare free again, so its chain map and synthesis are its own
RELEASE := $(R15_DIR)
FINAL := $(R15_FINAL)
FINAL_CHAIN_MAP := $(R15_CHAIN_MAP)
RELEASE_SYNTH := $(R15_SYNTH)
RELEASE_START := $(R14_FINAL)
SIGNOFF_CONFIG := signoff/$(TOP)_1_5.toml
CHECK_CONSTRAINTS := $(R15_CONSTRAINTS)
HANDOFF := handoff/release_1_5
SPARE_TABLE :=
IR_MACRO_W := 0.003
BIST_CLOCK_NS :=
else
$(error REL is 1.1, 1.2, 1.3, 1.4 or 1.5)
endif
RELEASE_NAME := $(REL)

# Cells of the release's layout, which the checks read: release 1.5 holds
# RVT cells from its threshold swap besides the flow's LVT and SLVT
ifeq ($(REL),1.5)
LAYOUT_LEFS := $(CELL_LEFS) $(RVT_LEF)
LAYOUT_SLOW_LIBS := $(SLOW_LIBS) $(RVT_SLOW_LIBS)
else
LAYOUT_LEFS := $(CELL_LEFS)
LAYOUT_SLOW_LIBS := $(SLOW_LIBS)
endif
LAYOUT_FAST_LIBS := $(subst _SS_,_FF_,$(LAYOUT_SLOW_LIBS))
LAYOUT_TYPICAL_LIBS := $(subst _SS_,_TT_,$(LAYOUT_SLOW_LIBS))

# The placed design that CI checks: release 1.5's, the handed-off RTL with
# its clock gates and spare cells
CHECK_PLACED := $(R15_PLACED)
CHECK_PLACED_DEF := $(R15_PLACED_DEF)

# Floorplan and scan check of the placed design and the flow's settings
CHECK_LEFS := $(LAYOUT_LEFS)
check-floorplan: $(CHECK_PLACED_DEF)
	CHECK_STAGE=placed CHECK_DEF=$(CHECK_PLACED_DEF) CHECK_CONFIG='flow/config.mk flow/floorplan.mk flow/place.mk' CHECK_LEFS='$(CHECK_LEFS)' PLATFORM_DIR=$(PLATFORM_DIR) \
		$(ROUTER_RUN) scripts/check_floorplan.tcl

# The same check on a floorplan with planted faults must fail on each of them
BAD_FLOORPLAN_FAULTS := utilization macro/edge macro/orientation channel keepout pins/side pins/free_edge chains/count
check-floorplan-bad:
	@mkdir -p $(BUILD)/checks
	@CHECK_STAGE=placed CHECK_DEF=tests/cases/bad_floorplan.def CHECK_CONFIG='flow/config.mk flow/floorplan.mk flow/place.mk' CHECK_LEFS='$(CHECK_LEFS)' PLATFORM_DIR=$(PLATFORM_DIR) \
		$(ROUTER_RUN) scripts/check_floorplan.tcl > $(BUILD)/checks/bad_floorplan.log 2>&1; status=$$?; \
		grep -E '^(FAIL|Floorplan)' $(BUILD)/checks/bad_floorplan.log; \
		[ $$status -ne 0 ] || { echo "check-floorplan-bad: the check passed a bad floorplan"; exit 1; }; \
		for fault in $(BAD_FLOORPLAN_FAULTS); do \
			grep -q "^FAIL $$fault " $(BUILD)/checks/bad_floorplan.log || { echo "check-floorplan-bad: $$fault was not caught"; exit 1; }; \
		done; \
		echo "check-floorplan-bad: the check failed on every planted fault, as it must"

# Floorplan of release 1.3 against its table: die, core, every signal pin and
# every macro
FLOORPLAN_TABLE_DEF ?= $(CHECK_PLACED_DEF)
check-floorplan-table: $(FLOORPLAN_TABLE_DEF) $(R13_TABLE)
	@mkdir -p $(R13_DIR)/checks
	@$(PYTHON) scripts/check_floorplan_table.py $(FLOORPLAN_TABLE_DEF) --table $(R13_TABLE) \
		> $(R13_DIR)/checks/floorplan_table.log 2>&1; status=$$?; \
		grep -E '^(PASS|FAIL|Floorplan table check)' $(R13_DIR)/checks/floorplan_table.log; exit $$status

# The same check must fail on a copy of that DEF with scan_out[3] moved by
# 0.3 um along the south edge
check-floorplan-table-bad: $(FLOORPLAN_TABLE_DEF) $(R13_TABLE)
	@mkdir -p $(R13_DIR)/checks
	@awk '/^PINS / { inside = 1 } /^END PINS/ { inside = 0 } \
		inside && $$1 == "-" && $$2 == "scan_out[3]" { pin = 1 } \
		pin && ($$2 == "FIXED" || $$2 == "PLACED") { $$4 += 300; pin = 0 } { print }' \
		$(FLOORPLAN_TABLE_DEF) > $(R13_DIR)/checks/moved_pin.def
	@[ $$(diff $(FLOORPLAN_TABLE_DEF) $(R13_DIR)/checks/moved_pin.def | grep -c '^>') -eq 1 ] \
		|| { echo "check-floorplan-table-bad: the fault was not planted"; exit 1; }
	@$(PYTHON) scripts/check_floorplan_table.py $(R13_DIR)/checks/moved_pin.def --table $(R13_TABLE) \
		> $(R13_DIR)/checks/floorplan_table_bad.log 2>&1; status=$$?; \
		grep -E '^(FAIL|Floorplan table check)' $(R13_DIR)/checks/floorplan_table_bad.log; \
		[ $$status -ne 0 ] || { echo "check-floorplan-table-bad: the check passed a moved pin"; exit 1; }; \
		grep -q '^FAIL pin scan_out\[3\]: ' $(R13_DIR)/checks/floorplan_table_bad.log \
			|| { echo "check-floorplan-table-bad: scan_out[3] was not caught"; exit 1; }; \
		echo "check-floorplan-table-bad: the check failed on a moved scan pin, as it must"

# Timing of the placed design in every mode
FAST_LIBS := $(subst _SS_,_FF_,$(SLOW_LIBS))
MODES := func capture shift mbist
timing: $(CHECK_PLACED_DEF)
	@mkdir -p $(BUILD)/timing
	@for mode in $(MODES); do \
		DESIGN_DB=$(CHECK_PLACED) MODE_SDC=$(R15_CONSTRAINTS)/$$mode.sdc SLOW_LIBS='$(SLOW_LIBS)' FAST_LIBS='$(FAST_LIBS)' \
		PLATFORM_DIR=$(PLATFORM_DIR) $(ROUTER_RUN) flow/scripts/report_timing.tcl > $(BUILD)/timing/$$mode.txt 2>&1; \
		grep '^TIMING' $(BUILD)/timing/$$mode.txt || { tail -5 $(BUILD)/timing/$$mode.txt; exit 1; }; \
	done

# Early static IR drop of the floorplanned grid under a uniform load
TYPICAL_LIBS := $(subst _SS_,_TT_,$(SLOW_LIBS))
IR_POWER_W := 0.100
ir-early: $(R15_FLOORPLAN)
	@mkdir -p $(BUILD)/ir
	DESIGN_DB=$(R15_FLOORPLAN) TYPICAL_LIBS='$(TYPICAL_LIBS)' PLATFORM_DIR=$(PLATFORM_DIR) IR_OUT=$(BUILD)/ir \
	IR_POWER_W=$(IR_POWER_W) IR_BUMP_PITCH=50 IR_BUMP_SIZE=16 IR_SUPPLY_V=0.70 IR_LIMIT_PCT=3.0 \
		$(ROUTER_RUN) scripts/ir_early.tcl > $(BUILD)/ir/ir_early.log 2>&1; status=$$?; \
		grep '^IR' $(BUILD)/ir/ir_early.log; [ $$status -eq 0 ] || { tail -5 $(BUILD)/ir/ir_early.log; exit 1; }

# Equivalence of the placed netlist with the RTL, scan held off
equivalence: $(CHECK_PLACED_DEF)
	$(EQUIVALENCE) $(R15_DIR)/place/$(TOP).v $(R15_DIR)/equivalence $(R15_DIR)/synth/stages $(TOP) '$(SLOW_LIBS)' '$(R15_RTL)'

# The same proof for release 1.5's synthesized netlist
equivalence-synth: $(R15_SYNTH)
	$(EQUIVALENCE) $(R15_SYNTH) $(R15_DIR)/equivalence_synth $(R15_DIR)/synth/stages $(TOP) '$(SLOW_LIBS)' '$(R15_RTL)'

# The same proof for release 1.0's placed netlist and RTL
equivalence-base: $(PLACED_DEF)
	$(EQUIVALENCE) $(BUILD)/place/$(TOP).v $(BUILD)/equivalence $(BUILD)/synth/stages $(TOP) '$(SLOW_LIBS)' '$(BASE_RTL)'

# Proof that the synthesis of the release's RTL equals that RTL
equivalence-eco: $(ECO_NETLIST)
	$(EQUIVALENCE) $(ECO_NETLIST) $(ECO_DIR)/equivalence $(ECO_DIR)/resynth/stages $(TOP) '$(SLOW_LIBS)' '$(RTL)'

# Stage check of the placed design in every mode: unconstrained endpoints,
# names that match nothing, illegal macros and unconnected supplies
check-place: $(CHECK_PLACED_DEF)
	@mkdir -p $(BUILD)/checks
	@status=0; for mode in $(MODES); do \
		echo "Stage check in $$mode"; \
		DESIGN_DB=$(CHECK_PLACED) FLOW_SDC=$(R15_CONSTRAINTS)/$$mode.sdc ASYNC_INPUTS='rst_n tap_trst_n' SLOW_LIBS='$(SLOW_LIBS)' PLATFORM_DIR=$(PLATFORM_DIR) \
			$(ROUTER_RUN) scripts/check_stage.tcl > $(BUILD)/checks/place_$$mode.log 2>&1 || status=1; \
		grep -E '^(PASS|FAIL|Stage)' $(BUILD)/checks/place_$$mode.log || status=1; \
		if grep -E 'STA-03(4[0-9]|5[0-9]|6[0-9])\]' $(BUILD)/checks/place_$$mode.log; then echo "FAIL constraints: a name matches nothing in $$mode"; status=1; fi; \
	done; exit $$status

# The same check must fail in shift on constraints without the scan ports'
# input delays, which leave scan_en's and scan_in's loads unconstrained
check-place-bad: $(CHECK_PLACED_DEF)
	@mkdir -p $(BUILD)/checks
	@sed -e '/-max 4000 $$scan_in_ports/d' -e '/-min 0 $$scan_in_ports/d' constraints/common.sdc > $(BUILD)/checks/common_no_scan_in.sdc
	@printf 'set timed_test_inputs 1\nset sdc_mode shift\nsource $(BUILD)/checks/common_no_scan_in.sdc\n' > $(BUILD)/checks/shift_no_scan_in.sdc
	@[ $$(diff constraints/common.sdc $(BUILD)/checks/common_no_scan_in.sdc | grep -c '^<') -eq 2 ] \
		|| { echo "check-place-bad: the fault was not planted"; exit 1; }
	@DESIGN_DB=$(CHECK_PLACED) FLOW_SDC=$(BUILD)/checks/shift_no_scan_in.sdc ASYNC_INPUTS='rst_n tap_trst_n' SLOW_LIBS='$(SLOW_LIBS)' PLATFORM_DIR=$(PLATFORM_DIR) \
		$(ROUTER_RUN) scripts/check_stage.tcl > $(BUILD)/checks/place_bad.log 2>&1; status=$$?; \
		grep -E '^(FAIL|Stage)' $(BUILD)/checks/place_bad.log | cut -c1-160; \
		[ $$status -ne 0 ] || { echo "check-place-bad: the check passed constraints without the scan ports' delays"; exit 1; }; \
		grep -qE '^FAIL constraints +[0-9]+ unconstrained endpoints: .*/SE' $(BUILD)/checks/place_bad.log \
			|| { echo "check-place-bad: the scan enable's loads were not reported"; exit 1; }; \
		echo "check-place-bad: the check failed on constraints without the scan ports' delays, as it must"

# Layout checks of the final design
# Each writes its log to the release's checks folder and fails on a miss. The targets
# ending in -bad run a check on a bad input and fail unless the check does.
CHECKS := $(RELEASE)/checks
CHECK_ENV := CHECK_LEFS='$(CHECK_LEFS)' PLATFORM_DIR=$(PLATFORM_DIR) CONSTRAINTS_DIR=$(CHECK_CONSTRAINTS)
FINAL_DEF := $(FINAL)/$(TOP).def
FINAL_SPEF := $(FINAL)/$(TOP).spef

# Outline, utilization, aspect, pins, macros, SLVT share and chains
check-final: $(FINAL)/$(TOP).gds
	@mkdir -p $(CHECKS)
	@CHECK_STAGE=final CHECK_DEF=$(FINAL_DEF) CHECK_CONFIG='flow/config.mk flow/floorplan.mk flow/place.mk' $(CHECK_ENV) \
		$(ROUTER_RUN) scripts/check_floorplan.tcl > $(CHECKS)/final.log 2>&1; status=$$?; \
		grep -E '^(FAIL|Floorplan)|slvt|utilization |aspect |chains/' $(CHECKS)/final.log; exit $$status

# The same check must fail on the final layout with one lockup latch bypassed
check-lockups-bad: $(FINAL)/$(TOP).gds
	@mkdir -p $(CHECKS)
	@$(PYTHON) scripts/bypass_lockup.py $(FINAL_DEF) $(CHECKS)/bypassed_lockup.def \
		$$(awk -F'\t' '$$6 == 1 { print "scan_lockup_" $$1 "_" $$2; exit }' $(FINAL_CHAIN_MAP))
	@CHECK_STAGE=final CHECK_DEF=$(CHECKS)/bypassed_lockup.def CHECK_CONFIG='flow/config.mk flow/floorplan.mk flow/place.mk' $(CHECK_ENV) \
		$(ROUTER_RUN) scripts/check_floorplan.tcl > $(CHECKS)/lockups_bad.log 2>&1; \
		grep -E '^FAIL chains/lockups' $(CHECKS)/lockups_bad.log || { echo "check-lockups-bad: the check passed a bypassed lockup latch"; exit 1; }; \
		echo "check-lockups-bad: the check failed on a bypassed lockup latch, as it must"

# The same check must fail on the final layout with every LVT cell made SLVT
check-slvt-bad: $(FINAL)/$(TOP).gds
	@mkdir -p $(CHECKS)
	@sed -E 's/(_ASAP7_75t)_L /\1_SL /' $(FINAL_DEF) > $(CHECKS)/all_slvt.def
	@CHECK_STAGE=final CHECK_DEF=$(CHECKS)/all_slvt.def CHECK_CONFIG='flow/config.mk flow/floorplan.mk flow/place.mk' $(CHECK_ENV) \
		$(ROUTER_RUN) scripts/check_floorplan.tcl > $(CHECKS)/slvt_bad.log 2>&1; \
		grep -E '^FAIL slvt' $(CHECKS)/slvt_bad.log || { echo "check-slvt-bad: the check passed an all-SLVT layout"; exit 1; }; \
		echo "check-slvt-bad: the check failed on an all-SLVT layout, as it must"

# Macro places: master, origin, orientation and status of each macro as in
# the final layout that the release starts from (release 1.0 for release 1.1,
# release 1.1 for the 1.1 GHz grade)
check-macros: $(FINAL)/$(TOP).gds $(RELEASE_START)/$(TOP).def
	@mkdir -p $(CHECKS)
	@$(PYTHON) scripts/check_macros.py $(FINAL_DEF) --reference $(RELEASE_START)/$(TOP).def > $(CHECKS)/macros.log 2>&1; status=$$?; \
		grep -E '^(FAIL|Macro check)' $(CHECKS)/macros.log; exit $$status

# The same check must fail on the final layout with one macro moved by
# 0.54 um and another turned
check-macros-bad: $(FINAL)/$(TOP).gds $(RELEASE_START)/$(TOP).def
	@mkdir -p $(CHECKS)
	@awk '$$1 == "-" && $$2 == "u_dl32.u_macro" && $$6 == "(" { $$7 += 540 } \
		$$1 == "-" && $$2 == "u_coef_neg.u_macro" && $$6 == "(" { $$10 = ($$10 == "N" ? "FN" : "N") } { print }' \
		$(FINAL_DEF) > $(CHECKS)/moved_macros.def
	@[ $$(diff $(FINAL_DEF) $(CHECKS)/moved_macros.def | grep -c '^>') -eq 2 ] || { echo "check-macros-bad: the faults were not planted"; exit 1; }
	@$(PYTHON) scripts/check_macros.py $(CHECKS)/moved_macros.def --reference $(RELEASE_START)/$(TOP).def > $(CHECKS)/macros_bad.log 2>&1; \
		status=$$?; grep -E '^(FAIL|Macro check)' $(CHECKS)/macros_bad.log; \
		[ $$status -ne 0 ] || { echo "check-macros-bad: the check passed moved macros"; exit 1; }; \
		for name in u_dl32.u_macro u_coef_neg.u_macro; do \
			grep -q "^FAIL $$name: " $(CHECKS)/macros_bad.log || { echo "check-macros-bad: $$name was not caught"; exit 1; }; \
		done; \
		echo "check-macros-bad: the check failed on a moved and a turned macro, as it must"

# Spare cells and decap: every cluster complete, placed, its inputs tied at
# their level and outputs open, the reach and the channel clusters, and every
# decap cell of the insertion's list still in place. The cluster count comes
# from the committed spare map, so that a cluster lost from the layout fails.
# Release 1.4 gives its ECO table, whose rows the check accepts and finds in
# place, and the dont_touch marks of the free spares and their tie nets, which
# only the final database holds.
SPARE_MAP := $(HANDOFF)/$(TOP)_spares.tsv
SPARE_CLUSTERS = $$(awk -F'\t' 'NR > 2 { print $$6 }' $(SPARE_MAP) | sort -u | wc -l)
SPARE_CHECK = $(PYTHON) scripts/check_spares.py --lef $(LAYOUT_LEFS) --decap $(FINAL)/decap.tsv --clusters $(SPARE_CLUSTERS)
ifneq ($(SPARE_TABLE),)
SPARE_DONT_TOUCH := $(CHECKS)/spares_dont_touch.txt
SPARE_ECO = --eco $(SPARE_TABLE) --dont-touch $(SPARE_DONT_TOUCH)
endif
$(CHECKS)/spares_dont_touch.txt: $(FINAL)/$(TOP).gds scripts/spare_dont_touch.tcl
	@mkdir -p $(@D)
	@SPARE_ODB=$(FINAL)/$(TOP).odb SPARE_DONT_TOUCH=$@ $(ROUTER_RUN) scripts/spare_dont_touch.tcl > $(CHECKS)/spares_dont_touch.log 2>&1 \
		|| { tail -5 $(CHECKS)/spares_dont_touch.log; exit 1; }
	@grep '^Spares:' $(CHECKS)/spares_dont_touch.log

check-spares: $(FINAL)/$(TOP).gds $(FINAL)/decap.tsv $(SPARE_MAP) $(SPARE_TABLE) $(SPARE_DONT_TOUCH)
	@mkdir -p $(CHECKS)
	@$(SPARE_CHECK) $(FINAL_DEF) $(SPARE_ECO) > $(CHECKS)/spares.log 2>&1; status=$$?; \
		grep -vE '^(CHANNEL|read )' $(CHECKS)/spares.log; exit $$status

# The same check must fail on the final layout with one cluster removed and
# one spare output tied to a net
check-spares-bad: $(FINAL)/$(TOP).gds $(FINAL)/decap.tsv $(SPARE_MAP) $(SPARE_TABLE) $(SPARE_DONT_TOUCH)
	@mkdir -p $(CHECKS)
	$(PYTHON) scripts/plant_spare_faults.py $(FINAL_DEF) --out $(CHECKS)/bad_spares.def \
		--remove-cluster 3 --tie-output spare_5_nand0:Y
	@$(SPARE_CHECK) $(CHECKS)/bad_spares.def $(SPARE_ECO) > $(CHECKS)/spares_bad.log 2>&1; status=$$?; \
		grep -E '^(FAIL|Spare and decap check)' $(CHECKS)/spares_bad.log; \
		[ $$status -ne 0 ] || { echo "check-spares-bad: the check passed a removed cluster and a tied output"; exit 1; }; \
		grep -q '^FAIL clusters: cluster 3 missing' $(CHECKS)/spares_bad.log || { echo "check-spares-bad: the removed cluster was not caught"; exit 1; }; \
		grep -q '^FAIL outputs: spare_5_nand0 Y on net' $(CHECKS)/spares_bad.log || { echo "check-spares-bad: the tied output was not caught"; exit 1; }; \
		echo "check-spares-bad: the check failed on a removed cluster and a tied output, as it must"

# With the ECO table the check must also fail on a spare input moved that the
# table does not list, on the table with one row left out, whose pin then
# stands on a net that no row names, and on a free spare that has lost its
# dont_touch mark
SPARE_DROP_ROW := spare_36_nand1:B
check-spares-eco-bad: $(FINAL)/$(TOP).gds $(FINAL)/decap.tsv $(SPARE_MAP) $(SPARE_TABLE) $(SPARE_DONT_TOUCH)
	@[ -n "$(SPARE_TABLE)" ] || { echo "check-spares-eco-bad: release $(REL) has no ECO table"; exit 1; }
	@mkdir -p $(CHECKS)
	$(PYTHON) scripts/plant_spare_faults.py $(FINAL_DEF) --out $(CHECKS)/bad_spares_rewired.def --rewire spare_5_nand0:A
	@$(SPARE_CHECK) $(CHECKS)/bad_spares_rewired.def $(SPARE_ECO) > $(CHECKS)/spares_bad_rewired.log 2>&1; status=$$?; \
		grep -E '^(FAIL|Spare and decap check)' $(CHECKS)/spares_bad_rewired.log; \
		[ $$status -ne 0 ] || { echo "check-spares-eco-bad: the check passed a rewired spare"; exit 1; }; \
		grep -q '^FAIL ties: spare_5_nand0 A on .*, not on its tie net spare_5_hi$$' $(CHECKS)/spares_bad_rewired.log \
			|| { echo "check-spares-eco-bad: the rewired spare was not caught"; exit 1; }
	$(PYTHON) scripts/plant_spare_faults.py --table $(SPARE_TABLE) --drop-row $(SPARE_DROP_ROW) --table-out $(CHECKS)/bad_eco_table.tsv
	@$(SPARE_CHECK) $(FINAL_DEF) --eco $(CHECKS)/bad_eco_table.tsv --dont-touch $(SPARE_DONT_TOUCH) > $(CHECKS)/spares_bad_table.log 2>&1; \
		status=$$?; grep -E '^(FAIL|Spare and decap check)' $(CHECKS)/spares_bad_table.log; \
		[ $$status -ne 0 ] || { echo "check-spares-eco-bad: the check passed a table without one of its rows"; exit 1; }; \
		grep -q '^FAIL [a-z]*: $(subst :, ,$(SPARE_DROP_ROW)) on .*(used, and the ECO table does not list it)$$' $(CHECKS)/spares_bad_table.log \
			|| { echo "check-spares-eco-bad: the row left out was not caught"; exit 1; }
	$(PYTHON) scripts/plant_spare_faults.py --dont-touch $(SPARE_DONT_TOUCH) --loosen spare_5_nand0 --dont-touch-out $(CHECKS)/bad_spares_dont_touch.txt
	@$(SPARE_CHECK) $(FINAL_DEF) --eco $(SPARE_TABLE) --dont-touch $(CHECKS)/bad_spares_dont_touch.txt > $(CHECKS)/spares_bad_dont_touch.log 2>&1; \
		status=$$?; grep -E '^(FAIL|Spare and decap check)' $(CHECKS)/spares_bad_dont_touch.log; \
		[ $$status -ne 0 ] || { echo "check-spares-eco-bad: the check passed a free spare without dont_touch"; exit 1; }; \
		grep -q '^FAIL dont_touch: spare_5_nand0 is free and not dont_touch' $(CHECKS)/spares_bad_dont_touch.log \
			|| { echo "check-spares-eco-bad: the free spare without dont_touch was not caught"; exit 1; }
	@echo "check-spares-eco-bad: the check failed on a rewired spare, a row left out and a free spare without dont_touch, as it must"

# Reach by kind: the worst distance from a standard cell to the nearest free
# spare of each kind and of the spare flops by clock branch, over the spares
# that the release's ECO table leaves free. REL=1.3 writes the committed run
# file runs/release_1_3_spare_reach.tsv.
SPARE_REACH ?= runs/release_$(subst .,_,$(REL))_spare_reach.tsv
spare-reach: $(FINAL)/$(TOP).gds $(SPARE_TABLE)
	@mkdir -p $(CHECKS)
	$(PYTHON) scripts/spare_map.py $(FINAL_DEF) -o $(CHECKS)/spare_reach_map.tsv $(if $(SPARE_TABLE),--eco $(SPARE_TABLE)) \
		--lef $(LAYOUT_LEFS) --reach $(SPARE_REACH) > $(CHECKS)/spare_reach.log 2>&1 || { tail -3 $(CHECKS)/spare_reach.log; exit 1; }
	@cat $(SPARE_REACH)

# Registers of release 1.4's changed cones: the read answer's bits 0 and 2,
# IDCODE capture bits 28 and 29, and the flag, by its RTL and its layout name.
# Sign-off's rtl check lets undecided points rest on random cycles; none of
# these may be among them.
CHANGED_CONES := u_regs.answer_value[*][0] u_regs.answer_value[*][2] u_tap.dr_shift[28] u_tap.dr_shift[29] u_regs.refused spare_37_flop
UNPROVED_POINTS ?= $(RELEASE)/signoff/full/rtl/points.txt
check-unproved:
	@mkdir -p $(CHECKS)
	@$(PYTHON) scripts/check_unproved.py $(UNPROVED_POINTS) --release $(RELEASE_NAME) --registers $(CHANGED_CONES) \
		> $(CHECKS)/unproved.log 2>&1; status=$$?; grep -E '^(FAIL|Unproved point check)' $(CHECKS)/unproved.log; exit $$status

# The same check must fail on that list with one changed-cone register added
check-unproved-bad:
	@mkdir -p $(CHECKS)
	@{ cat $(UNPROVED_POINTS) && echo 'undecided registers u_regs.answer_value[1][2]'; } > $(CHECKS)/unproved_bad.txt
	@$(PYTHON) scripts/check_unproved.py $(CHECKS)/unproved_bad.txt --release $(RELEASE_NAME) --registers $(CHANGED_CONES) \
		> $(CHECKS)/unproved_bad.log 2>&1; status=$$?; grep -E '^(FAIL|Unproved point check)' $(CHECKS)/unproved_bad.log; \
		[ $$status -ne 0 ] || { echo "check-unproved-bad: the check passed a changed-cone register left unproved"; exit 1; }; \
		grep -q '^FAIL unproved: undecided registers u_regs.answer_value\[1\]\[2\] is in a changed cone' $(CHECKS)/unproved_bad.log \
			|| { echo "check-unproved-bad: the register was not named"; exit 1; }; \
		echo "check-unproved-bad: the check failed on an unproved changed-cone register, as it must"

# Wiring of release 1.4 against release 1.3's final layout: every net that
# the ECO table does not touch keeps its wires and vias exactly, the clock
# nets above all. R14_RELEASED names the nets that the router had to release
# and route again, which may change too.
R14_RELEASED ?=
R14_CHECKS := $(R14_DIR)/checks
check-wiring: $(R14_FINAL)/$(TOP).def $(R13_FINAL)/$(TOP).def $(R14_TABLE) scripts/compare_wiring.py
	@mkdir -p $(R14_CHECKS)
	@$(PYTHON) scripts/compare_wiring.py $(R13_FINAL)/$(TOP).def $(R14_FINAL)/$(TOP).def --table $(R14_TABLE) \
		$(if $(strip $(R14_RELEASED)),--released $(R14_RELEASED)) > $(R14_CHECKS)/wiring.log 2>&1; status=$$?; \
		grep -E '^(FAIL|nets |clock nets compared|components |pins |Wiring comparison)' $(R14_CHECKS)/wiring.log; exit $$status

# The same comparison must pass release 1.3 against itself, and fail on a copy
# with one M3 segment of the clock net clknet_leaf_0__2508_ moved by one track
# (36 nm) and on a copy with one via of the signal net _0004_ removed
check-wiring-bad: $(R13_FINAL)/$(TOP).def $(R14_TABLE) scripts/compare_wiring.py
	@mkdir -p $(R14_CHECKS)
	@awk '/^NETS / { inside = 1 } /^END NETS/ { inside = 0 } inside && $$1 == "-" { net = $$2 } \
		inside && net == "clknet_leaf_0__2508_" && !done && $$1 == "NEW" && $$2 == "M3" && $$7 == "(" && $$8 == "*" { $$4 += 36; done = 1 } \
		{ print }' $(R13_FINAL)/$(TOP).def > $(R14_CHECKS)/moved_clock_segment.def
	@[ $$(diff $(R13_FINAL)/$(TOP).def $(R14_CHECKS)/moved_clock_segment.def | grep -c '^>') -eq 1 ] \
		|| { echo "check-wiring-bad: the clock segment was not moved"; exit 1; }
	@awk '/^NETS / { inside = 1 } /^END NETS/ { inside = 0 } inside && $$1 == "-" { net = $$2 } \
		inside && net == "_0004_" && !done && $$1 == "NEW" && NF == 7 && $$7 ~ /^VIA/ { done = 1; next } \
		{ print }' $(R13_FINAL)/$(TOP).def > $(R14_CHECKS)/removed_via.def
	@[ $$(diff $(R13_FINAL)/$(TOP).def $(R14_CHECKS)/removed_via.def | grep -c '^[<>]') -eq 1 ] \
		|| { echo "check-wiring-bad: the via was not removed"; exit 1; }
	@$(PYTHON) scripts/compare_wiring.py $(R13_FINAL)/$(TOP).def $(R13_FINAL)/$(TOP).def --table $(R14_TABLE) \
		> $(R14_CHECKS)/wiring_same.log 2>&1 || { grep -E '^(FAIL|Wiring)' $(R14_CHECKS)/wiring_same.log; \
		echo "check-wiring-bad: release 1.3 against itself failed"; exit 1; }
	@grep '^Wiring comparison' $(R14_CHECKS)/wiring_same.log
	@for case in moved_clock_segment:clknet_leaf_0__2508_ removed_via:_0004_; do \
		copy=$${case%%:*}; net=$${case##*:}; \
		$(PYTHON) scripts/compare_wiring.py $(R13_FINAL)/$(TOP).def $(R14_CHECKS)/$$copy.def --table $(R14_TABLE) \
			> $(R14_CHECKS)/wiring_$$copy.log 2>&1; status=$$?; \
		grep -E '^(FAIL|Wiring comparison)' $(R14_CHECKS)/wiring_$$copy.log; \
		[ $$status -ne 0 ] || { echo "check-wiring-bad: the comparison passed $$copy.def"; exit 1; }; \
		grep -q "^nets changed unexpectedly: 1: $$net$$" $(R14_CHECKS)/wiring_$$copy.log \
			|| { echo "check-wiring-bad: $$net was not caught alone"; exit 1; }; \
	done
	@grep -q '^FAIL clock net clknet_leaf_0__2508_: routing differs' $(R14_CHECKS)/wiring_moved_clock_segment.log \
		|| { echo "check-wiring-bad: the moved segment was not reported on a clock net"; exit 1; }
	@echo "check-wiring-bad: the comparison passed release 1.3 against itself and failed on a moved clock segment and a removed via, as it must"

# Worst setup path at the slow corner and hold path at the fast corner
# through each net of release 1.4's ECO, in every mode, for the run record
eco-paths: $(R14_FINAL)/$(TOP).gds
	@mkdir -p $(R14_CHECKS)
	@for mode in $(MODES); do for corner in slow fast; do \
		libs='$(SLOW_LIBS)'; [ $$corner = fast ] && libs='$(FAST_LIBS)'; \
		CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_LIBS="$$libs" CHECK_DEF=$(R14_FINAL)/$(TOP).def CHECK_SPEF=$(R14_FINAL)/$(TOP).spef \
		ECO_NETS=$(R14_ECO)/nets.txt CHECK_LEFS='$(CHECK_LEFS)' PLATFORM_DIR=$(PLATFORM_DIR) CONSTRAINTS_DIR=constraints \
			$(ROUTER_RUN) scripts/eco_paths.tcl > $(R14_CHECKS)/eco_paths_$${mode}_$$corner.log 2>&1 \
			|| { tail -3 $(R14_CHECKS)/eco_paths_$${mode}_$$corner.log; exit 1; }; \
		grep -q '^ECO_PATH '$$mode' '$$corner':' $(R14_CHECKS)/eco_paths_$${mode}_$$corner.log \
			|| { echo "eco-paths: no summary in $$mode at $$corner"; exit 1; }; \
	done; done
	@cat $(R14_CHECKS)/eco_paths_*.log | grep '^ECO_PATH' > $(R14_CHECKS)/eco_paths.txt
	@grep -E '^ECO_PATH [a-z]+ (slow|fast):' $(R14_CHECKS)/eco_paths.txt
	@awk '$$1 == "ECO_PATH" && $$4 ~ /^(setup|hold)$$/ && $$6 ~ /^-?[0-9.]+$$/ { key = $$4; if (!(key in worst) || $$6 < worst[key]) { worst[key] = $$6; where[key] = $$2 " " $$3 " " $$5 } } \
		END { for (key in worst) printf "eco-paths: worst %s slack through the ECO %.1f ps (%s)\n", key, worst[key], where[key] }' $(R14_CHECKS)/eco_paths.txt

# Barred cells in the final netlist: none but those the flow settings permit
check-cells: $(FINAL)/$(TOP).gds
	@mkdir -p $(CHECKS)
	@$(PYTHON) scripts/check_cells.py $(FINAL)/$(TOP).v --barred '$(DONT_USE)' --config flow/config.mk $(CELL_CHECK_OPTIONS) > $(CHECKS)/cells.log; status=$$?; \
		cat $(CHECKS)/cells.log; exit $$status

# The same check must fail on the final netlist with one inverter made a
# barred fractional-drive one
check-cells-bad: $(FINAL)/$(TOP).gds
	@mkdir -p $(CHECKS)
	@sed -E '0,/^( *)INVx1_ASAP7_75t_L /s//\1INVxp33_ASAP7_75t_L /' $(FINAL)/$(TOP).v > $(CHECKS)/barred_cell.v
	@! cmp -s $(FINAL)/$(TOP).v $(CHECKS)/barred_cell.v || { echo "check-cells-bad: no inverter to change"; exit 1; }
	@$(PYTHON) scripts/check_cells.py $(CHECKS)/barred_cell.v --barred '$(DONT_USE)' --config flow/config.mk $(CELL_CHECK_OPTIONS) > $(CHECKS)/cells_bad.log; \
		grep -q '^FAIL INVxp33_ASAP7_75t_L ' $(CHECKS)/cells_bad.log || { echo "check-cells-bad: the check passed a barred inverter"; exit 1; }; \
		echo "check-cells-bad: the check failed on a barred inverter, as it must"

# Clock skew, insertion and macro clock pins in every mode at both corners
check-clocks: $(FINAL)/$(TOP).gds
	@mkdir -p $(CHECKS)
	@status=0; for mode in $(MODES); do for corner in slow fast; do \
		libs='$(LAYOUT_SLOW_LIBS)'; [ $$corner = fast ] && libs='$(LAYOUT_FAST_LIBS)'; \
		CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_LIBS="$$libs" CHECK_DEF=$(FINAL_DEF) CHECK_SPEF=$(FINAL_SPEF) $(CHECK_ENV) \
			$(ROUTER_RUN) scripts/check_clocks.tcl > $(CHECKS)/clocks_$${mode}_$$corner.log 2>&1 || status=1; \
		grep -E '^(CLOCK|FAIL)' $(CHECKS)/clocks_$${mode}_$$corner.log; \
		grep -q '^Clock check' $(CHECKS)/clocks_$${mode}_$$corner.log || { tail -3 $(CHECKS)/clocks_$${mode}_$$corner.log; status=1; }; \
	done; done; exit $$status

# The clock check must fail on the placed design, which has no tree yet
check-clocks-bad: $(PLACED_DEF)
	@mkdir -p $(CHECKS)
	@CHECK_MODE=func CHECK_CORNER=slow CHECK_LIBS='$(SLOW_LIBS)' CHECK_DEF=$(PLACED_DEF) CHECK_SPEF= $(CHECK_ENV) \
		$(ROUTER_RUN) scripts/check_clocks.tcl > $(CHECKS)/clocks_bad.log 2>&1; status=$$?; \
		grep -E '^FAIL' $(CHECKS)/clocks_bad.log; \
		[ $$status -ne 0 ] && grep -q '^FAIL .*/skew' $(CHECKS)/clocks_bad.log \
			|| { echo "check-clocks-bad: the check passed a design without a clock tree"; exit 1; }; \
		echo "check-clocks-bad: the check failed on a design without a clock tree, as it must"

# Static IR drop under the BIST load: all 13 macros at 3 mW each, or 3.3 mW
# in the 1.1 GHz grade
IR_BIST_ENV = TYPICAL_LIBS='$(LAYOUT_TYPICAL_LIBS)' CHECK_DEF=$(FINAL_DEF) CHECK_SPEF=$(FINAL_SPEF) $(CHECK_ENV) \
	IR_MACRO_W=$(IR_MACRO_W) IR_BUMP_SIZE=16 IR_SUPPLY_V=0.70 IR_LIMIT_PCT=3.0
ir-bist: $(FINAL)/$(TOP).gds
	@mkdir -p $(CHECKS)/ir_bist
	@$(IR_BIST_ENV) IR_BUMP_PITCH=50 IR_OUT=$(CHECKS)/ir_bist $(ROUTER_RUN) scripts/ir_bist.tcl > $(CHECKS)/ir_bist.log 2>&1; status=$$?; \
		grep '^IR' $(CHECKS)/ir_bist.log; grep -q '^IR BIST' $(CHECKS)/ir_bist.log || { tail -3 $(CHECKS)/ir_bist.log; exit 1; }; exit $$status

# The IR check must fail when each rail has two bumps on a 100 um pitch
ir-bist-bad: $(FINAL)/$(TOP).gds
	@mkdir -p $(CHECKS)/ir_bist_bad
	@$(IR_BIST_ENV) IR_BUMP_PITCH=100 IR_OUT=$(CHECKS)/ir_bist_bad $(ROUTER_RUN) scripts/ir_bist.tcl > $(CHECKS)/ir_bist_bad.log 2>&1; status=$$?; \
		grep '^IR BIST' $(CHECKS)/ir_bist_bad.log; \
		[ $$status -ne 0 ] && grep -q '^IR BIST' $(CHECKS)/ir_bist_bad.log \
			|| { echo "ir-bist-bad: the check passed a grid fed from two bumps a rail"; exit 1; }; \
		echo "ir-bist-bad: the check failed on a grid fed from two bumps a rail, as it must"

# Sign-off: rebuild every stage to GDS, run the sign-off command, then the
# project's own layout checks. Every step runs; the target fails if any did.
# The netlist simulations of checks.mk run on the final netlist. Plain
# `make signoff` does this for each release in signoff/ in turn; REL on the
# command line picks one.
LAYOUT_CHECKS := check-final check-macros check-clocks ir-bist check-cells check-lef check-slvt-bad check-macros-bad check-clocks-bad ir-bist-bad check-floorplan-bad \
	check-lib check-sdc check-cells-bad check-lockups-bad check-lef-bad check-chains-bad check-lib-bad check-sdc-bad
ifneq ($(filter 1.3 1.4 1.5,$(REL)),)
LAYOUT_CHECKS += check-floorplan-table check-floorplan-table-bad check-spares check-spares-bad
endif
ifeq ($(REL),1.4)
LAYOUT_CHECKS += check-unproved check-unproved-bad check-wiring check-wiring-bad check-spares-eco-bad check-changed-cones check-changed-cones-bad
endif
NETLIST_CHECKS := check-netsim check-netsim-bad
# Release 1.5 adds the checks of its macro and bank gates and the hold census,
# which reads the fast corner's log of check-clocks, and the gating check on
# its final netlist
ifeq ($(REL),1.5)
LAYOUT_CHECKS += check-chain-rules check-chain-rules-bad check-clock-gates-bad check-spares-gates-bad check-cells-gates-bad \
	hold-census hold-census-gates-bad check-gate-clocks check-gate-clocks-bad
NETLIST_CHECKS += gating-check-netlist gating-check-netlist-bad
endif
SIGNOFF_RELEASES := $(if $(filter command line,$(origin REL) $(origin GRADE)),$(REL),1.1 1.2 1.3 1.4 1.5)
signoff:
	@status=0; for rel in $(SIGNOFF_RELEASES); do echo "==== release $$rel"; \
		$(MAKE) --no-print-directory signoff-release REL=$$rel || status=1; done; exit $$status

signoff-release: $(FINAL)/$(TOP).gds $(RELEASE_SYNTH) views
	@status=0; signoff run $(SIGNOFF_CONFIG) -j $(NUM_CORES) --out $(RELEASE)/signoff/full || status=1; \
	for check in $(LAYOUT_CHECKS); do echo "== $$check"; $(MAKE) --no-print-directory $$check FLOORPLAN_TABLE_DEF=$(FINAL_DEF) || status=1; done; \
	for check in $(NETLIST_CHECKS); do echo "== $$check"; \
		$(MAKE) --no-print-directory $$check NETLIST=$(FINAL)/$(TOP).v CHAIN_MAP=$(FINAL_CHAIN_MAP) NETSIM=$(RELEASE)/netsim \
			BIST_CLOCK_NS=$(BIST_CLOCK_NS) || status=1; done; \
	exit $$status

# Picture of the final layout, without the power grid, and a map of the
# cells that the ECO added and removed; for release 1.3 the picture with
# its spare clusters framed in red and its decap in white, for release
# 1.4 that picture and the map of its rerouted nets and used spares, and for
# release 1.5 the picture with its 10 macro gates framed in white and its 44
# bank gates in black
ifeq ($(REL),1.3)
picture: $(FINAL)/$(TOP).png $(FINAL)/$(TOP)_spares.png
else ifeq ($(REL),1.4)
picture: $(FINAL)/$(TOP).png $(FINAL)/$(TOP)_spares.png $(FINAL)/eco_map.png
else ifeq ($(REL),1.5)
picture: $(FINAL)/$(TOP).png $(FINAL)/$(TOP)_gates.png
else
picture: $(FINAL)/$(TOP).png $(FINAL)/eco_map.png
endif
$(FINAL)/$(TOP).png: $(FINAL)/$(TOP).gds scripts/layout_image.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(FINAL_DEF) IMAGE_OUT=$@ IMAGE_RESOLUTION=0.25 \
		openroad -no_init -no_splash -exit scripts/layout_image.tcl > $(FINAL)/picture.log 2>&1 \
		|| { tail -5 $(FINAL)/picture.log; exit 1; }
$(FINAL)/$(TOP)_spares.png: $(FINAL)/$(TOP).png scripts/mark_layout.py
	$(PYTHON) scripts/mark_layout.py $< $(FINAL_DEF) --lefs $(LAYOUT_LEFS) --resolution 0.25 --out $@
$(FINAL)/$(TOP)_gates.png: $(FINAL)/$(TOP).png scripts/mark_layout.py
	$(PYTHON) scripts/mark_layout.py $< $(FINAL_DEF) --lefs $(LAYOUT_LEFS) --resolution 0.25 --gates --expect-gates 10 44 --out $@
ifeq ($(REL),1.4)
$(FINAL)/eco_map.png: $(FINAL)/$(TOP).png $(R14_TABLE) scripts/eco_wiring_map.py scripts/compare_wiring.py scripts/mark_layout.py
	$(PYTHON) scripts/eco_wiring_map.py $< $(FINAL_DEF) --table $(R14_TABLE) --lefs $(CELL_LEFS) --resolution 0.25 --out $@
else
$(FINAL)/eco_map.png: $(FINAL)/$(TOP).gds scripts/eco_map.py
	$(PYTHON) scripts/eco_map.py $(RELEASE_START)/$(TOP).def $(FINAL_DEF) --lefs $(CELL_LEFS) --out $@
endif

# Netlist simulations: scan shift, memory BIST and four-state reset
include checks.mk

# Views and sign-off of the release
VIEWS := $(RELEASE)/views
VIEW_CHAIN_MAP := $(FINAL_CHAIN_MAP)
VIEW_SIGNOFF := $(RELEASE)/signoff/full/report.json

# Hand-off views of the final layout: abstract, parasitics, scan netlist,
# chain map and GDS
include views.mk
# Timing views of the final layout: stand-alone constraints and Liberty models
include timing_views.mk
# Release 1.4's power split, access counts and hold census for release 1.5
include power.mk
.PHONY: views handoff paths equivalence-eco equivalence-base equivalence-synth eco-splice
views: views-physical views-timing

# Copy the views that are committed into handoff/
handoff: handoff-physical handoff-timing

# Worst setup and hold paths of each mode and corner, from the release's
# sign-off run, for runs/
paths: $(VIEW_SIGNOFF)
	@{ echo "# Worst setup and hold paths of release $(RELEASE_NAME), by mode and corner"; \
	   echo "# Written by scripts/path_excerpt.py from the sign-off run's timing reports (DEF sha256 $$(sha256sum $(FINAL_DEF) | cut -c1-8)...)"; \
	   echo "# Slack in ps; the three longest stages of each data path follow its ends."; \
	   $(PYTHON) scripts/path_excerpt.py $(RELEASE)/signoff/full; } > $(RELEASE)/signoff/paths.txt
	@echo "paths: $(RELEASE)/signoff/paths.txt"

# Hold buffers of the final layout by class, with the fast corner's clock
# insertion from make check-clocks, which must have run
hold-census: $(FINAL)/$(TOP).gds
	@mkdir -p $(CHECKS)
	@$(PYTHON) scripts/hold_buffers.py --netlist $(FINAL)/$(TOP).v --map $(FINAL_CHAIN_MAP) --lef $(LAYOUT_LEFS) \
		--clocks $(CHECKS)/clocks_func_fast.log > $(CHECKS)/hold_census.txt 2>&1; status=$$?; \
		cat $(CHECKS)/hold_census.txt; exit $$status
