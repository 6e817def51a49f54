DESIGN := mbc
REACH ?= 3
NUM_CORES ?= 4
RTL_LIST ?= rtl/files.f
BUILD ?= build/$(DESIGN)

# The flow settings and each mode's constraints. The 1.2 GHz grade gives its own; the defaults
# are the block's.
FLOW_CONFIG ?= flow/config.mk
FUNC_SDC ?= constraints/mbc_func.sdc
SHIFT_SDC ?= constraints/mbc_shift.sdc
# The ECO round repairs against the flow's constraints, which may aim tighter.
ECO_SDC_FILE ?= constraints/mbc_eco.sdc
MODE_SDC_func = $(FUNC_SDC)
MODE_SDC_shift = $(SHIFT_SDC)

# The platform's list, and DFFHQx4, which has no scan twin. It is given on the flow's command
# line because the platform's settings overwrite the design's.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

include tools/flow.mk

RESULTS := $(BUILD)/results/asap7/$(DESIGN)/base
NETLIST := $(BUILD)/synth/$(DESIGN).v
OUTLINE := $(BUILD)/outline.mk
OUTLINE_SOURCE ?= flow/outline.mk

ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) DESIGN_DIR=$(CURDIR)/flow WORK_HOME=$(CURDIR)/$(BUILD) \
  NUM_CORES=$(NUM_CORES) REACH=$(REACH) DONT_USE_CELLS="$(DONT_USE)" $(ORFS_TOOLS)

# The netlist comes from our own synthesis step, so the stock flow must take it as it is.
ORFS_KEEP := -o $(abspath $(RESULTS)/1_2_yosys.v) -o $(abspath $(RESULTS)/1_2_yosys.sdc)

.PHONY: synth floorplan place cts route final eco image signoff-mbc check_floorplan check_clock_tree \
  check_vt scan_shift clean

# SYNTHESIS
synth: $(RESULTS)/1_synth.odb

RTL := $(wildcard $(dir $(RTL_LIST))*.sv $(dir $(RTL_LIST))*.svh)

# A stamp named after REACH, so that a new value remakes the netlist.
REACH_STAMP := $(BUILD)/synth/reach-$(REACH)

$(REACH_STAMP):
	mkdir -p $(@D)
	rm -f $(BUILD)/synth/reach-*
	touch $@

$(NETLIST): $(RTL_LIST) $(RTL) $(REACH_STAMP) $(FUNC_SDC) $(SYNTH_SCRIPT) tools/flow.mk
	mkdir -p $(@D)
	$(call synthesize,$(RTL_LIST),$(FUNC_SDC),$(@D)) > $(@D)/synth.log 2>&1 \
	  || (tail -20 $(@D)/synth.log; exit 1)

$(RESULTS)/1_2_yosys.v: $(NETLIST)
	mkdir -p $(@D)
	cp $< $@
	cp $(FUNC_SDC) $(RESULTS)/1_2_yosys.sdc

# Under -o the flow takes a new netlist for an old one, so its database goes first.
$(RESULTS)/1_synth.odb: $(RESULTS)/1_2_yosys.v
	rm -f $@
	$(ORFS) $(ORFS_KEEP) synth

# FLOORPLAN
# The outline is frozen in flow/outline.mk, or in the derivative's own file. A changed outline invalidates every floorplan
# stage; the same one keeps them.
$(OUTLINE): $(OUTLINE_SOURCE)
	mkdir -p $(@D)
	cmp -s $< $@ || (cp $< $@ && rm -f $(RESULTS)/2_*)
	touch $@

# The outline that the synthesized area gives now, for a comparison with the frozen one.
.PHONY: outline
outline: $(RESULTS)/1_synth.odb
	RESULTS_DIR=$(RESULTS) OUTLINE_FILE=$(BUILD)/outline-computed.mk $(ROUTER) flow/outline.tcl
	diff $(OUTLINE_SOURCE) $(BUILD)/outline-computed.mk | grep '^[<>] export' || true

floorplan: $(OUTLINE) $(RESULTS)/1_synth.odb
	$(ORFS) $(ORFS_KEEP) floorplan

# PLACEMENT
place: floorplan
	@$(call restart_if_changed,$(RESULTS)/3_1_place_gp_skip_io.odb,flow/scan_stitch.tcl flow/scan_procs.tcl)
	@$(call restart_if_changed,$(RESULTS)/3_5_place_dp.odb,flow/spares.tcl flow/spare_sites.py \
	  flow/spare_kinds.tcl)
	$(ORFS) $(ORFS_KEEP) place

# A stage whose hooks changed is made again, and every stage after it.
restart_if_changed = test ! -e $(1) || test -z "$$(find $(2) -newer $(1))" || rm -f $(1)

# CLOCK TREE
cts: place
	@$(call restart_if_changed,$(RESULTS)/4_1_cts.odb,flow/cts_pre.tcl flow/cts_post.tcl \
	  flow/scan_reorder.tcl flow/scan_procs.tcl flow/hold_repair.tcl)
	$(ORFS) $(ORFS_KEEP) cts

# ROUTING
route: cts
	@$(call restart_if_changed,$(RESULTS)/5_1_grt.odb,flow/hold_repair.tcl)
	@$(call restart_if_changed,$(RESULTS)/5_2_route.odb,flow/route_pre.tcl)
	$(ORFS) $(ORFS_KEEP) route

# FINAL
# Sign-off reads the DEF and GDS from their own folder.
FINAL := $(BUILD)/final

final: route
	$(ORFS) $(ORFS_KEEP) finish
	mkdir -p $(FINAL)
	cp $(RESULTS)/6_final.def $(FINAL)/$(DESIGN).def
	cp $(RESULTS)/6_final.gds $(FINAL)/$(DESIGN).gds

# ECO
# A repair round on the routed block with its extracted parasitics, written as a flow variant
# of its own, whose GDS the stock flow then streams. Its layout is the one that goes to
# sign-off, the views and the checks.
ECO_RESULTS := $(BUILD)/results/asap7/$(DESIGN)/eco
ROUTED := $(ECO_RESULTS)/6_final.odb

# Each further round repairs what the last one's routing left, on a new extraction of it. The
# ECO leaves test_mode free, as it does scan_en, so that its repair also buffers the test_mode
# net, which the flow's case analysis holds constant. Release 1.8's base layout left that net
# at 338.7 ps on six clock gates' SE pins at SS.
ECO_ROUNDS ?= 1
define eco_round
	EXTRACT_LEFS="$(LEFS) $(addprefix $(PLATFORM_DIR)/lef/,$(VIEW_EXTRACT_LEFS))" \
	  EXTRACT_DEF=$(ECO_RESULTS)/6_final.def EXTRACT_SPEF=$(ECO_RESULTS)/eco.spef \
	  RCX_RULES=$(call flow_setting,RCX_RULES) \
	  openroad -exit -no_init -no_splash -threads $(NUM_CORES) flow/views/extract.tcl \
	  > $(BUILD)/logs/asap7/$(DESIGN)/eco/extract_$(1).log 2>&1
	ECO_DESIGN=$(ECO_RESULTS)/6_final.odb ECO_RESULT=$(ECO_RESULTS)/6_final.tmp ECO_REPORT_DIR=$(ECO_RESULTS) \
	  ECO_SDC=$(ECO_SDC_FILE) SCAN_ENABLE_FREE=1 TEST_MODE_FREE=1 PLATFORM_DIR=$(PLATFORM_DIR) \
	  SPARE_LIST=$(RESULTS)/spares.txt ECO_SPEF=$(ECO_RESULTS)/eco.spef \
	  HOLD_REPAIR_ARGS="$(HOLD_REPAIR_ARGS)" \
	  RCX_RULES=$(call flow_setting,RCX_RULES) \
	  SLOW_LIB_FILES="$(call flow_setting,SLOW_LIB_FILES)" \
	  FAST_LIB_FILES="$(call flow_setting,FAST_LIB_FILES)" \
	  FILL_CELLS="$(call flow_setting,FILL_CELLS)" $(ROUTER) flow/eco.tcl \
	  > $(BUILD)/logs/asap7/$(DESIGN)/eco/eco_$(1).log 2>&1 || (tail -20 $(BUILD)/logs/asap7/$(DESIGN)/eco/eco_$(1).log; exit 1)
	for suffix in odb def v; do mv $(ECO_RESULTS)/6_final.tmp.$$suffix $(ECO_RESULTS)/6_final.$$suffix; done

endef

# A last step may swap the logic cells of the paths that still miss VT_SWAP_AIM (ps) at SS to
# their SLVT twins, which keep the footprint, so that the routing stays as it is.
VT_SWAP_AIM ?=
define vt_swap
	EXTRACT_LEFS="$(LEFS) $(addprefix $(PLATFORM_DIR)/lef/,$(VIEW_EXTRACT_LEFS))" \
	  EXTRACT_DEF=$(ECO_RESULTS)/6_final.def EXTRACT_SPEF=$(ECO_RESULTS)/eco.spef \
	  RCX_RULES=$(call flow_setting,RCX_RULES) \
	  openroad -exit -no_init -no_splash -threads $(NUM_CORES) flow/views/extract.tcl \
	  > $(BUILD)/logs/asap7/$(DESIGN)/eco/extract_swap.log 2>&1
	SWAP_DESIGN=$(ECO_RESULTS)/6_final.odb SWAP_RESULT=$(ECO_RESULTS)/6_final.tmp \
	  SWAP_SDC=$(ECO_SDC_FILE) SCAN_ENABLE_FREE=1 SWAP_SPEF=$(ECO_RESULTS)/eco.spef \
	  SWAP_SETUP_AIM=$(VT_SWAP_AIM) SWAP_HOLD_FLOOR=8 \
	  SLOW_LIB_FILES="$(call flow_setting,SLOW_LIB_FILES)" \
	  FAST_LIB_FILES="$(call flow_setting,FAST_LIB_FILES)" $(ROUTER) flow/vt_swap.tcl \
	  > $(BUILD)/logs/asap7/$(DESIGN)/eco/vt_swap.log 2>&1 || (tail -20 $(BUILD)/logs/asap7/$(DESIGN)/eco/vt_swap.log; exit 1)
	for suffix in odb def v; do mv $(ECO_RESULTS)/6_final.tmp.$$suffix $(ECO_RESULTS)/6_final.$$suffix; done

endef

# Then an SRAM whose clock arrives more than SRAM_AHEAD_MAX (ps) ahead of the register mean at SS
# may get a slower twin of its clock buffer, with the same footprint, so that the tree's skew
# over every sink stays within its limit.
SRAM_AHEAD_MAX ?=
define sram_clock_swap
	EXTRACT_LEFS="$(LEFS) $(addprefix $(PLATFORM_DIR)/lef/,$(VIEW_EXTRACT_LEFS))" \
	  EXTRACT_DEF=$(ECO_RESULTS)/6_final.def EXTRACT_SPEF=$(ECO_RESULTS)/eco.spef \
	  RCX_RULES=$(call flow_setting,RCX_RULES) \
	  openroad -exit -no_init -no_splash -threads $(NUM_CORES) flow/views/extract.tcl \
	  > $(BUILD)/logs/asap7/$(DESIGN)/eco/extract_sram_clock.log 2>&1
	SWAP_DESIGN=$(ECO_RESULTS)/6_final.odb SWAP_RESULT=$(ECO_RESULTS)/6_final.tmp \
	  SWAP_SDC=$(ECO_SDC_FILE) SWAP_SPEF=$(ECO_RESULTS)/eco.spef SRAM_AHEAD_MAX=$(SRAM_AHEAD_MAX) \
	  SLOW_LIB_FILES="$(call flow_setting,SLOW_LIB_FILES)" $(ROUTER) flow/sram_clock_swap.tcl \
	  > $(BUILD)/logs/asap7/$(DESIGN)/eco/sram_clock_swap.log 2>&1 \
	  || (tail -20 $(BUILD)/logs/asap7/$(DESIGN)/eco/sram_clock_swap.log; exit 1)
	for suffix in odb def v; do mv $(ECO_RESULTS)/6_final.tmp.$$suffix $(ECO_RESULTS)/6_final.$$suffix; done

endef

# Last, the nets of the ports in HELD_PORTS (PORT=VALUE), which the constraints hold constant, may
# be repaired for slew and load alone, since the timer gives a held net no transition and so no
# other step buffers it.
HELD_PORTS ?=
define held_net_repair
	EXTRACT_LEFS="$(LEFS) $(addprefix $(PLATFORM_DIR)/lef/,$(VIEW_EXTRACT_LEFS))" \
	  EXTRACT_DEF=$(ECO_RESULTS)/6_final.def EXTRACT_SPEF=$(ECO_RESULTS)/eco.spef \
	  RCX_RULES=$(call flow_setting,RCX_RULES) \
	  openroad -exit -no_init -no_splash -threads $(NUM_CORES) flow/views/extract.tcl \
	  > $(BUILD)/logs/asap7/$(DESIGN)/eco/extract_held.log 2>&1
	HELD_DESIGN=$(ECO_RESULTS)/6_final.odb HELD_RESULT=$(ECO_RESULTS)/6_final.tmp HELD_REPORT_DIR=$(ECO_RESULTS) \
	  HELD_SDC=$(ECO_SDC_FILE) HELD_SPEF=$(ECO_RESULTS)/eco.spef HELD_PORTS="$(HELD_PORTS)" \
	  SCAN_ENABLE_FREE=1 PLATFORM_DIR=$(PLATFORM_DIR) \
	  SLOW_LIB_FILES="$(call flow_setting,SLOW_LIB_FILES)" \
	  FAST_LIB_FILES="$(call flow_setting,FAST_LIB_FILES)" \
	  FILL_CELLS="$(call flow_setting,FILL_CELLS)" $(ROUTER) flow/held_net_repair.tcl \
	  > $(BUILD)/logs/asap7/$(DESIGN)/eco/held_net_repair.log 2>&1 \
	  || (tail -20 $(BUILD)/logs/asap7/$(DESIGN)/eco/held_net_repair.log; exit 1)
	for suffix in odb def v; do mv $(ECO_RESULTS)/6_final.tmp.$$suffix $(ECO_RESULTS)/6_final.$$suffix; done

endef

$(ROUTED): $(RESULTS)/6_final.odb flow/eco.tcl flow/hold_repair.tcl flow/views/extract.tcl tools/flow.mk $(ECO_SDC_FILE) \
  $(if $(VT_SWAP_AIM),flow/vt_swap.tcl) $(if $(SRAM_AHEAD_MAX),flow/sram_clock_swap.tcl) \
  $(if $(HELD_PORTS),flow/held_net_repair.tcl)
	mkdir -p $(ECO_RESULTS) $(BUILD)/logs/asap7/$(DESIGN)/eco
	EXTRACT_LEFS="$(LEFS) $(addprefix $(PLATFORM_DIR)/lef/,$(VIEW_EXTRACT_LEFS))" \
	  EXTRACT_DEF=$(RESULTS)/6_final.def EXTRACT_SPEF=$(ECO_RESULTS)/eco.spef \
	  RCX_RULES=$(call flow_setting,RCX_RULES) \
	  openroad -exit -no_init -no_splash -threads $(NUM_CORES) flow/views/extract.tcl \
	  > $(BUILD)/logs/asap7/$(DESIGN)/eco/extract.log 2>&1
	ECO_DESIGN=$(RESULTS)/6_final.odb ECO_RESULT=$(ECO_RESULTS)/6_final.tmp ECO_REPORT_DIR=$(ECO_RESULTS) \
	  ECO_SDC=$(ECO_SDC_FILE) SCAN_ENABLE_FREE=1 TEST_MODE_FREE=1 PLATFORM_DIR=$(PLATFORM_DIR) \
	  SPARE_LIST=$(RESULTS)/spares.txt ECO_SPEF=$(ECO_RESULTS)/eco.spef \
	  HOLD_REPAIR_ARGS="$(HOLD_REPAIR_ARGS)" \
	  RCX_RULES=$(call flow_setting,RCX_RULES) \
	  SLOW_LIB_FILES="$(call flow_setting,SLOW_LIB_FILES)" \
	  FAST_LIB_FILES="$(call flow_setting,FAST_LIB_FILES)" \
	  FILL_CELLS="$(call flow_setting,FILL_CELLS)" $(ROUTER) flow/eco.tcl \
	  > $(BUILD)/logs/asap7/$(DESIGN)/eco/eco.log 2>&1 || (tail -20 $(BUILD)/logs/asap7/$(DESIGN)/eco/eco.log; exit 1)
	for suffix in odb def v; do mv $(ECO_RESULTS)/6_final.tmp.$$suffix $(ECO_RESULTS)/6_final.$$suffix; done
	$(foreach round,$(wordlist 2,$(ECO_ROUNDS),1 2 3 4),$(call eco_round,$(round)))
	$(if $(VT_SWAP_AIM),$(vt_swap))
	$(if $(SRAM_AHEAD_MAX),$(sram_clock_swap))
	$(if $(HELD_PORTS),$(held_net_repair))
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/6_final.sdc
	rm -f $(ECO_RESULTS)/6_1_merged.gds $(ECO_RESULTS)/6_final.gds
	$(ORFS) FLOW_VARIANT=eco do-gds

eco: final $(ROUTED)
	cp $(ECO_RESULTS)/6_final.def $(FINAL)/$(DESIGN).def
	cp $(ECO_RESULTS)/6_final.gds $(FINAL)/$(DESIGN).gds

# LAYOUT PICTURE
IMAGE ?= $(BUILD)/final/$(DESIGN).png

image:
	QT_QPA_PLATFORM=offscreen IMAGE_LEFS="$(LEFS) $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef" \
	  IMAGE_DEF=$(FINAL)/$(DESIGN).def IMAGE_FILE=$(IMAGE) IMAGE_WIDTH=400 \
	  openroad -exit -no_init -no_splash flow/layout_image.tcl

# SIGN-OFF
SIGNOFF_OUT := build/signoff/$(DESIGN)

signoff-mbc:
	signoff run signoff/$(DESIGN).toml --out $(SIGNOFF_OUT)

# CHECKS
LEFS := $(addprefix $(PLATFORM_DIR)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
  asap7sc7p5t_28_R_1x_220121a.lef fakeram7_256x256.lef)
CHECK_DESIGN ?= $(RESULTS)/3_place.odb

# A setting as the flow reads it.
flow_setting = $(shell $(ORFS) print-$(1) | sed -n 's/^$(1): //p')

# The derivative brings a check of its own for its SRAM arrangement. Both hold the scan chains
# to the netlist's flops, with the spares among the exceptions.
FLOORPLAN_CHECK ?= flow/check_floorplan.tcl

check_floorplan:
	CHECK_DESIGN=$(CHECK_DESIGN) CHECK_LEFS="$(LEFS)" REACH=$(REACH) SPARE_LIST=$(CHECK_SPARES_LIST) \
	  MAX_ROUTING_LAYER=$(call flow_setting,MAX_ROUTING_LAYER) \
	  MACRO_ROWS_HALO_X=$(call flow_setting,MACRO_ROWS_HALO_X) \
	  MACRO_ROWS_HALO_Y=$(call flow_setting,MACRO_ROWS_HALO_Y) \
	  SRAM_ARRANGEMENT=$(call flow_setting,SRAM_ARRANGEMENT) \
	  $(ROUTER) $(FLOORPLAN_CHECK)

# The floorplan check on a copy of the layout with one flop taken off its chain, which it must
# fail naming that flop.
SCAN_BAD := $(BUILD)/scan_bad

.PHONY: check_floorplan_bad scan_stitch_bad

check_floorplan_bad:
	mkdir -p $(SCAN_BAD)
	BREAK_DESIGN=$(CHECK_DESIGN) BREAK_FAULT=unchained BREAK_RESULT=$(SCAN_BAD)/unchained \
	  $(ROUTER) tests/scan/break.tcl > $(SCAN_BAD)/unchained.log 2>&1 \
	  || { tail -n 3 $(SCAN_BAD)/unchained.log; exit 1; }
	if $(MAKE) --no-print-directory check_floorplan CHECK_DESIGN=$(SCAN_BAD)/unchained.odb \
	  > $(SCAN_BAD)/unchained.check.log 2>&1; then \
	  echo "check_floorplan_bad: the check passed a layout with a flop off its chain"; exit 1; \
	fi
	flop=$$(sed -n 's/^break: unchained //p' $(SCAN_BAD)/unchained.log); \
	grep -F "MISS: $$flop " $(SCAN_BAD)/unchained.check.log \
	  || { echo "check_floorplan_bad: the check failed without naming $$flop"; exit 1; }
	grep '^scan chains: [0-9]* flops' $(SCAN_BAD)/unchained.check.log
	@echo "check_floorplan_bad: the check failed the layout with a flop off its chain"
	BREAK_DESIGN=$(CHECK_DESIGN) BREAK_FAULT=gated_ready BREAK_RESULT=$(SCAN_BAD)/gated_ready \
	  $(ROUTER) tests/scan/break.tcl > $(SCAN_BAD)/gated_ready.log 2>&1 \
	  || { tail -n 3 $(SCAN_BAD)/gated_ready.log; exit 1; }
	if $(MAKE) --no-print-directory check_floorplan CHECK_DESIGN=$(SCAN_BAD)/gated_ready.odb \
	  > $(SCAN_BAD)/gated_ready.check.log 2>&1; then \
	  echo "check_floorplan_bad: the check passed a layout with a gate after the ready register"; exit 1; \
	fi
	grep -F "MISS: hw_in_ready is driven through break_ready_gate" $(SCAN_BAD)/gated_ready.check.log \
	  || { echo "check_floorplan_bad: the check failed without naming hw_in_ready"; exit 1; }
	@echo "check_floorplan_bad: the check failed the layout with a gate after the ready register"

# The stitch, run again on the database of the first global placement with one scan flop cut
# from its clock, must stop on that flop.
STITCH_BAD_DESIGN ?= $(RESULTS)/3_1_place_gp_skip_io.odb

scan_stitch_bad:
	mkdir -p $(SCAN_BAD)
	if BREAK_DESIGN=$(STITCH_BAD_DESIGN) BREAK_FAULT=unclocked SCAN_CHAINS_FILE=$(SCAN_BAD)/unclocked_chains.txt \
	  $(ROUTER) tests/scan/break.tcl > $(SCAN_BAD)/unclocked.log 2>&1; then \
	  echo "scan_stitch_bad: the stitch passed a scan flop that no clock reaches"; exit 1; \
	fi
	flop=$$(sed -n 's/^break: unclocked //p' $(SCAN_BAD)/unclocked.log); \
	grep -F "scan stitch: no clock port reaches $$flop" $(SCAN_BAD)/unclocked.log \
	  || { echo "scan_stitch_bad: the stitch failed without naming $$flop"; tail -n 3 $(SCAN_BAD)/unclocked.log; exit 1; }
	grep '^Error' $(SCAN_BAD)/unclocked.log
	@echo "scan_stitch_bad: the stitch stopped on the scan flop without a clock"

# Clock insertion and skew at every corner, over every sink of the tree with the SRAM clock
# pins, and the spread of port registers, on the routed block.
CLOCK_INSERTION_MAX ?= 350
CLOCK_SKEW_MAX ?= 80
PORT_SPREAD_MAX ?= 50

# The parasitics are the open extractor's, from the DEF written beside the database, as for
# the views and sign-off. The router's own extraction read the latest SRAM clock pin 22 ps
# early at SS, about half of it in the cut resistances that it leaves out.
CHECK_CLOCK_DESIGN ?= $(ROUTED)
CLOCK_OUT ?= $(BUILD)/clock_tree
CLOCK_SPEF = $(CLOCK_OUT)/$(DESIGN).spef

# One session a corner, so that no corner's latency leaks into another. Each corner runs even
# after a failure.
CLOCK_CORNERS ?= slow typical fast
clock_libs_slow = $(call flow_setting,SLOW_LIB_FILES)
clock_libs_typical = $(call flow_setting,TC_NLDM_LIB_FILES) $(call flow_setting,ADDITIONAL_LIBS)
clock_libs_fast = $(call flow_setting,FAST_LIB_FILES)

check_clock_tree:
	mkdir -p $(CLOCK_OUT)
	EXTRACT_LEFS="$(LEFS) $(addprefix $(PLATFORM_DIR)/lef/,$(VIEW_EXTRACT_LEFS))" \
	  EXTRACT_DEF=$(basename $(CHECK_CLOCK_DESIGN)).def EXTRACT_SPEF=$(CLOCK_SPEF) \
	  RCX_RULES=$(call flow_setting,RCX_RULES) \
	  openroad -exit -no_init -no_splash -threads $(NUM_CORES) flow/views/extract.tcl \
	  > $(CLOCK_OUT)/extract.log 2>&1 || { tail -n 5 $(CLOCK_OUT)/extract.log; exit 1; }
	export CHECK_DESIGN=$(CHECK_CLOCK_DESIGN) CHECK_SDC=$(FUNC_SDC) CHECK_SPEF=$(CLOCK_SPEF) \
	  CLOCK_INSERTION_MAX=$(CLOCK_INSERTION_MAX) CLOCK_SKEW_MAX=$(CLOCK_SKEW_MAX) \
	  PORT_SPREAD_MAX=$(PORT_SPREAD_MAX) && failed=0 && \
	$(foreach corner,$(CLOCK_CORNERS), \
	  log=$(CLOCK_OUT)/$(corner).log; \
	  CHECK_CORNER=$(corner) LIB_FILES="$(clock_libs_$(corner))" \
	  $(ROUTER) flow/check_clock_tree.tcl > $$log 2>&1; \
	  status=$$?; grep -E '^(corner |$(corner) |FAIL|check_clock_tree:)' $$log; \
	  if test $$status -ne 0 || ! grep -q '^check_clock_tree: pass at the $(corner) corner$$' $$log; then \
	    failed=1; grep -q '^check_clock_tree: FAIL at' $$log || \
	      echo "check_clock_tree: FAIL at the $(corner) corner, the session stopped (exit $$status, $$log)"; \
	  fi;) \
	test $$failed -eq 0

# The check on a copy of the routed block with one SRAM's clock pin cut from the tree, which it
# must fail at every corner naming that SRAM.
CLOCK_BAD := $(BUILD)/clock_bad

.PHONY: check_clock_tree_bad

check_clock_tree_bad:
	mkdir -p $(CLOCK_BAD)
	BREAK_DESIGN=$(CHECK_CLOCK_DESIGN) BREAK_RESULT=$(CLOCK_BAD)/sram \
	  $(ROUTER) tests/clock/break.tcl > $(CLOCK_BAD)/sram.log 2>&1 || { tail -n 3 $(CLOCK_BAD)/sram.log; exit 1; }
	if $(MAKE) --no-print-directory check_clock_tree CHECK_CLOCK_DESIGN=$(CLOCK_BAD)/sram.odb \
	  CLOCK_OUT=$(CLOCK_BAD)/check > $(CLOCK_BAD)/sram.check.log 2>&1; then \
	  echo "check_clock_tree_bad: the check passed a layout with an SRAM off the tree"; exit 1; \
	fi
	sram=$$(sed -n 's/^break: unclocked //p' $(CLOCK_BAD)/sram.log); \
	for corner in $(CLOCK_CORNERS); do \
	  grep -F "FAIL: no clock reaches the clock pin of SRAM $$sram" $(CLOCK_BAD)/check/$$corner.log \
	    || { echo "check_clock_tree_bad: the check at $$corner did not name $$sram"; exit 1; }; \
	done
	@echo "check_clock_tree_bad: the check failed the layout with an SRAM off the tree at every corner"

# PORT SLACK
# Worst setup and hold slack of the block's ports by interface, on the views' netlist and SPEF.
# One session a mode and corner, each run even after a failure.
PORTS_OUT ?= $(BUILD)/ports
PORTS_MODES ?= func shift
PORTS_CORNERS ?= SS TT FF
PORTS_SDC_func ?= $(FUNC_SDC)
PORTS_SDC_shift ?= $(SHIFT_SDC)

.PHONY: check_ports

check_ports:
	mkdir -p $(PORTS_OUT)
	export CHECK_NETLIST=$(VIEWS)/$(DESIGN).v CHECK_TOP=$(DESIGN) && failed=0 && \
	$(foreach mode,$(PORTS_MODES),$(foreach corner,$(PORTS_CORNERS), \
	  log=$(PORTS_OUT)/$(mode)_$(corner).log; \
	  CHECK_MODE=$(mode) CHECK_SDC=$(PORTS_SDC_$(mode)) CHECK_CORNER=$(corner) \
	  LIB_FILES="$(view_libs_$(corner))" CHECK_SPEF=$(VIEWS)/$(DESIGN)_$(corner).spef \
	  $(ROUTER) flow/check_ports.tcl > $$log 2>&1; \
	  status=$$?; grep '^check_ports:' $$log; \
	  if test $$status -ne 0 || ! grep -q '^check_ports: PASS at $(corner) $(mode)$$' $$log; then \
	    failed=1; grep -q '^check_ports: FAIL at' $$log || \
	      echo "check_ports: FAIL at $(corner) $(mode), the session stopped (exit $$status, $$log)"; \
	  fi;)) \
	test $$failed -eq 0

# SPARE CELLS
# The spares of the routed block against the flow's list: placed, tied, open, out of the chains
# and the tree, and within reach of every register.
SPARE_REACH_MAX ?= 30
SPARE_SPAN_MAX ?= 10
CHECK_SPARES_DESIGN ?= $(ROUTED)
CHECK_SPARES_LIST ?= $(RESULTS)/spares.txt

.PHONY: check_spares check_spares_bad

check_spares:
	CHECK_DESIGN=$(CHECK_SPARES_DESIGN) SPARE_LIST=$(CHECK_SPARES_LIST) \
	  SCAN_CHAINS=$(RESULTS)/scan_chains_cts.txt SPARE_REACH_MAX=$(SPARE_REACH_MAX) \
	  SPARE_SPAN_MAX=$(SPARE_SPAN_MAX) \
	  $(ROUTER) flow/check_spares.tcl

# The check on two broken copies of the routed block, each of which it must fail: a spare wired
# into logic, and a cluster removed from the layout and from the list.
SPARES_BAD := $(BUILD)/spares_bad

check_spares_bad:
	mkdir -p $(SPARES_BAD)
	for fault in wired removed; do \
	  BREAK_DESIGN=$(ROUTED) BREAK_LIST=$(RESULTS)/spares.txt BREAK_FAULT=$$fault \
	    BREAK_RESULT=$(SPARES_BAD)/$$fault $(ROUTER) tests/spares/break.tcl > $(SPARES_BAD)/$$fault.log 2>&1 \
	    || { tail -n 3 $(SPARES_BAD)/$$fault.log; exit 1; }; \
	  if $(MAKE) --no-print-directory check_spares CHECK_SPARES_DESIGN=$(SPARES_BAD)/$$fault.odb \
	    CHECK_SPARES_LIST=$(SPARES_BAD)/$$fault.txt > $(SPARES_BAD)/$$fault.check.log 2>&1; then \
	    echo "check_spares_bad: the check passed the $$fault layout"; exit 1; \
	  fi; \
	  grep -E '^(MISS|check_spares: FAIL)' $(SPARES_BAD)/$$fault.check.log | head -n 4; \
	done
	@echo "check_spares_bad: the check failed both broken layouts"

# Share of SLVT cells
SLVT_SHARE_MAX ?= 28

CHECK_VT_DEF ?= $(FINAL)/$(DESIGN).def

check_vt:
	CHECK_DESIGN=$(CHECK_VT_DEF) SLVT_SHARE_MAX=$(SLVT_SHARE_MAX) python3 flow/check_vt.py

# Scan shift through every chain of the routed block, in the simulator, with the SRAM's
# model from the bench. Fails on any bit lost.
SCAN_OUT ?= $(BUILD)/scan

scan_shift:
	SCAN_SHIFT_DIR=$(CURDIR)/$(SCAN_OUT) NUM_CORES=$(NUM_CORES) ROUTER_EXE=$(ROUTER_EXE) \
	  $(if $(filter-out mbc,$(DESIGN)),SCAN_BLOCK=$(DESIGN)) \
	  tools/scan_shift.sh $(ROUTED) $(RESULTS)/scan_chains_cts.txt tb/models/fakeram7_256x256.sv

clean:
	rm -rf $(BUILD)

# VIEWS
# The hand-off views of the routed block, each timing model and SPEF in a session of its own
# corner. The database is copied first, so that every session reads the same layout.
VIEWS := $(BUILD)/views
VIEW_SOURCE ?= $(ROUTED)
VIEW_DEF ?= $(FINAL)/$(DESIGN).def
VIEW_CORNERS := SS TT FF
VIEW_CHECK_LIMIT ?= 5

# The views are written at a fixed thread count, so that a rebuild repeats them exactly.
VIEW_THREADS := 8
VIEW_ROUTER := $(ROUTER_EXE) -exit -no_init -threads $(VIEW_THREADS)

# Committed copies of the views for chip integration, held to a rebuild by sign-off
COMMITTED_VIEWS := $(DESIGN).lef $(DESIGN)_SS.lib $(DESIGN)_TT.lib $(DESIGN)_FF.lib $(DESIGN)_pins.txt

# The SPEF is extracted by the open extractor from the DEF, as sign-off extracts it, so that flat
# timing of the block sees the parasitics it was signed off with. The router's own extraction
# gives about 7 % more capacitance than sign-off's.
VIEW_EXTRACT_LEFS := asap7sc7p5t_28_SL_1x_220121a.lef asap7sc7p5t_28_SRAM_1x_220121a.lef

view_libs_SS = $(call flow_setting,SLOW_LIB_FILES)
view_libs_TT = $(call flow_setting,TC_NLDM_LIB_FILES) $(call flow_setting,ADDITIONAL_LIBS)
view_libs_FF = $(call flow_setting,FAST_LIB_FILES)

.PHONY: views check_views

# The models are written without driving cells, derates and uncertainty. A driving cell would
# count into every arc, and the top applies its own derates and uncertainty to the model.
# scan_en stays free, so that the shift paths keep their arcs.
$(VIEWS)/mbc_model.sdc: $(FUNC_SDC)
	mkdir -p $(@D)
	grep -v -E '^set_(driving_cell|timing_derate|clock_uncertainty) ' $< > $@

views: eco
	$(MAKE) --no-print-directory views-write

VIEW_GDS ?= $(FINAL)/$(DESIGN).gds

.PHONY: views-write

views-write: $(VIEWS)/mbc_model.sdc
	mkdir -p $(VIEWS)/check
	cp $(VIEW_SOURCE) $(VIEWS)/mbc.odb
	echo $(abspath $(VIEW_SOURCE)) > $(VIEWS)/source.txt
	EXTRACT_LEFS="$(LEFS) $(addprefix $(PLATFORM_DIR)/lef/,$(VIEW_EXTRACT_LEFS))" EXTRACT_DEF=$(VIEW_DEF) \
	  EXTRACT_SPEF=$(VIEWS)/mbc.spef RCX_RULES=$(call flow_setting,RCX_RULES) \
	  openroad -exit -no_init -no_splash -threads $(VIEW_THREADS) flow/views/extract.tcl \
	  > $(VIEWS)/check/extract.log 2>&1
	export VIEW_DESIGN=$(VIEWS)/mbc.odb VIEW_DIR=$(VIEWS) VIEW_NAME=$(DESIGN) \
	  VIEW_HARNESS=$(VIEWS)/check/mbc_view_check.v \
	  VIEW_SPEF=$(VIEWS)/mbc.spef && \
	$(foreach corner,$(VIEW_CORNERS),VIEW_CORNER=$(corner) VIEW_LIBS="$(view_libs_$(corner))" \
	  VIEW_SDC=$(VIEWS)/mbc_model.sdc SCAN_ENABLE_FREE=1 \
	  $(VIEW_ROUTER) flow/views/write_views.tcl > $(VIEWS)/check/$(corner).log 2>&1 &&) \
	$(foreach mode,func shift,VIEW_LIBS="$(view_libs_SS)" VIEW_SDC=$(MODE_SDC_$(mode)) \
	  VIEW_RESULT=$(VIEWS)/mbc_$(mode).sdc $(VIEW_ROUTER) flow/views/write_mode_sdc.tcl \
	  > $(VIEWS)/check/$(mode).log 2>&1 &&) true
	test ! -e $(VIEW_GDS) || cp $(VIEW_GDS) $(VIEWS)/$(DESIGN).gds

# The views of a signed-off build, copied into views/ to be committed
.PHONY: views-commit
views-commit:
	$(foreach view,$(COMMITTED_VIEWS),cp $(VIEWS)/$(view) views/$(view) &&) true

# Each port's arcs in each Liberty view against the routed block with that corner's SPEF, the
# clock pins' clock tree arcs and the resets' arcs among them. Each corner runs even after a
# failure.
VIEW_CHECK ?= $(VIEWS)
VIEW_TABLES ?= $(VIEWS)/check

check_views:
	mkdir -p $(VIEW_TABLES)
	failed=0; \
	$(foreach corner,$(VIEW_CORNERS),export CHECK_CORNER=$(corner) LIB_FILES="$(view_libs_$(corner))" \
	  CHECK_TABLE=$(VIEW_TABLES)/ports_$(corner).txt CHECK_LIMIT=$(VIEW_CHECK_LIMIT); \
	  log=$(VIEW_TABLES)/check_$(corner).log; \
	  { CHECK_SIDE=layout CHECK_DESIGN=$(VIEWS)/mbc.odb CHECK_SPEF=$(VIEWS)/$(DESIGN)_$(corner).spef \
	    $(ROUTER) flow/views/check_views.tcl && \
	    CHECK_SIDE=model CHECK_VIEW=$(VIEW_CHECK)/$(DESIGN)_$(corner).lib \
	    CHECK_HARNESS=$(VIEWS)/check/mbc_view_check.v $(ROUTER) flow/views/check_views.tcl; } > $$log 2>&1; \
	  status=$$?; grep '^check_views:' $$log; \
	  if test $$status -ne 0 || ! grep -q '^check_views: PASS at $(corner)$$' $$log; then \
	    failed=1; grep -q '^check_views: FAIL' $$log || \
	      echo "check_views: FAIL at $(corner), the session stopped (exit $$status, $$log)"; \
	  fi;) \
	test $$failed -eq 0

# The check on a copy of the SS view whose clk max_clock_tree_path arc is 6 ps late, which it
# must fail on that arc.
VIEWS_BAD := $(VIEWS)/check_bad

.PHONY: check_views_bad

check_views_bad:
	mkdir -p $(VIEWS_BAD)
	python3 tests/views/shift_arc.py $(VIEWS)/$(DESIGN)_SS.lib $(VIEWS_BAD)/$(DESIGN)_SS.lib \
	  clk max_clock_tree_path 6
	if $(MAKE) --no-print-directory check_views VIEW_CHECK=$(VIEWS_BAD) VIEW_TABLES=$(VIEWS_BAD) \
	  VIEW_CORNERS=SS > $(VIEWS_BAD)/check.log 2>&1; then \
	  echo "check_views_bad: the check passed a view with a shifted clock tree arc"; exit 1; \
	fi
	grep '^check_views: clk max_clock_tree_path_rise: view' $(VIEWS_BAD)/check.log \
	  || { echo "check_views_bad: the check failed without naming the shifted arc"; exit 1; }
	@echo "check_views_bad: the check failed the view with a shifted clock tree arc"

# CONTINUOUS INTEGRATION
# The flow part of CI builds in a folder of its own, so that it never meets a developer's build.
CI_DIR := build/ci
CI_BUILD := $(CI_DIR)/$(DESIGN)
CI_STEPS := model function pair-function eco1-function 1g2-function live live-bad gates gates-bad place \
  place-bad equiv early pair-early floorplan floorplan-bad xcheck r4-function r4-cases r4-live
ci_make = $(MAKE) --no-print-directory BUILD=$(CI_BUILD) NUM_CORES=$(NUM_CORES)

# The function run takes the bench, its coverage and the mutants. CI_MUTANTS=0 leaves the
# mutants out of a quick local run.
CI_MUTANTS ?= 1
comma := ,
FUNCTION_CHECKS := lock,design,bench,coverage$(if $(filter 1,$(CI_MUTANTS)),$(comma)mutants)

.PHONY: ci test equiv xcheck early early_mbc early_pair place-ci check_place \
  synth_pair $(addprefix ci-,$(CI_STEPS))

# A step's reason is the last line of its log, leaving out make's own report of the failure.
ci:
	@mkdir -p $(CI_DIR)/logs
	@rm -f $(CI_DIR)/logs/times.txt
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  log=$(CI_DIR)/logs/$$step.log; \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory ci-$$step > $$log 2>&1; then \
	    echo "PASS $$step"; passed=$$((passed + 1)); \
	  else \
	    reason=$$(grep -v -E '^make(\[[0-9]+\])?: \*\*\* \[.*\] Error [0-9]+$$' $$log | grep . \
	      | tail -n 1 | sed 's/; not run: .*//' | cut -c1-200); \
	    echo "FAIL $$step ($$reason; see $$log)"; failed=$$((failed + 1)); \
	  fi; \
	  echo "$$step $$(($$(date +%s) - start)) s" >> $(CI_DIR)/logs/times.txt; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

test: ci-model ci-function ci-pair-function

ci-model:
	python3 -m pytest -q model

ci-function:
	signoff run signoff/$(DESIGN).toml --only $(FUNCTION_CHECKS) --out $(CI_DIR)/$(DESIGN)-function

ci-pair-function:
	signoff run signoff/mbc_pair.toml --only lock,design,bench --out $(CI_DIR)/pair-function

# The model tests and the bench of ECO 1 on the patched copy of the sources
ci-eco1-function: eco1-source
	python3 -m pytest -q -p no:cacheprovider $(ECO1_SOURCE)/model
	signoff run signoff/mbc_eco1.toml --only lock,design,bench --out $(CI_DIR)/eco1-function

# The bench of the 1.2 GHz grade on its patched copy of the sources
ci-1g2-function: 1g2-source
	signoff run signoff/mbc_1g2.toml --only lock,design,bench --out $(CI_DIR)/1g2-function

# The derivative's bench on its patched copy of the sources, its cases against their generator,
# and its cases at the source rule's bounds
ci-r4-function: r4-source
	signoff run signoff/mbc_r4.toml --only lock,design,bench --out $(CI_DIR)/r4-function
	signoff run signoff/mbc_pair_r4.toml --only design,bench --out $(CI_DIR)/r4-pair-function

ci-r4-cases: r4-cases r4-cases_bad

ci-r4-live: r4-live r4-live_bad

# The cases at the source rule's bounds and the clock gate check, on the RTL of every configuration
ci-live: live

ci-live-bad: live_bad

ci-gates: check_gates

ci-gates-bad: check_gates_bad

ci-place: place-ci

ci-place-bad:
	$(ci_make) scan_stitch_bad

ci-equiv:
	$(ci_make) equiv

ci-early:
	$(ci_make) early_mbc

ci-pair-early: early_pair

ci-floorplan:
	$(ci_make) check_floorplan

ci-floorplan-bad:
	$(ci_make) check_floorplan_bad

ci-xcheck: xcheck

# PLACEMENT CHECKS
# The flow runs through detailed placement, which adds a few seconds to global placement and
# gives the floorplan check and sign-off legal cells. Then the constraints, macros and supplies
# of that database are checked.
PLACED := $(RESULTS)/3_place.odb
PLACED_DEF := $(BUILD)/placed/$(DESIGN).def

place-ci:
	$(ci_make) place
	$(ci_make) check_place

# Each mode's constraints are read as the flow reads them, with scan_en left free.
MODE_SDCS := $(FUNC_SDC) $(SHIFT_SDC)

check_place:
	export CHECK_DESIGN=$(PLACED) SCAN_ENABLE_FREE=1 LIB_FILES="$(call flow_setting,SLOW_LIB_FILES)" && \
	for sdc in $(MODE_SDCS); do \
	  CHECK_SDC=$$sdc $(ROUTER) flow/check_place.tcl || exit 1; \
	done

# EQUIVALENCE
equiv:
	EQUIV_LIBS="$(call flow_setting,SLOW_LIB_FILES)" REACH=$(REACH) NUM_CORES=$(NUM_CORES) \
	  SYNTH_EXE=$(SYNTH_EXE) ROUTER_EXE=$(ROUTER_EXE) \
	  tools/equiv.sh $(PLACED) $(BUILD)/synth/stages $(RTL_LIST) $(BUILD)/equiv

# EARLY SIGN-OFF
early: early_mbc early_pair

$(PLACED_DEF): $(PLACED)
	mkdir -p $(@D)
	DESIGN_FILE=$< DEF_FILE=$@ $(ROUTER) flow/write_def.tcl

early_mbc: $(PLACED_DEF)
	signoff run signoff/$(DESIGN).toml --early $< --out $(CI_DIR)/$(DESIGN)-early

early_pair: synth_pair
	signoff run signoff/mbc_pair.toml --early $(PAIR_NETLIST) --out $(CI_DIR)/pair-early

# Two copies side by side, each kept as the block.
PAIR_NETLIST := build/mbc_pair/synth/mbc_pair.v
PAIR_SDC ?= constraints/mbc_pair_func.sdc

synth_pair: $(PAIR_NETLIST)

# The timer reads no parameters on an instance. The copies take the values that the block is
# hardened with, so the parameters are dropped from the netlist.
$(PAIR_NETLIST): DESIGN = $(PAIR_NAME)
$(PAIR_NETLIST): $(RTL_LIST) $(RTL) $(PAIR_SDC) $(SYNTH_SCRIPT) tools/flow.mk
	mkdir -p $(@D)
	SYNTH_BLACKBOXES=$(PAIR_BLOCK) $(call synthesize,$(RTL_LIST),$(PAIR_SDC),$(@D)) > $(@D)/synth.log 2>&1 \
	  || (tail -20 $(@D)/synth.log; exit 1)
	sed -i 's/^\( *mbc\) #(.*) \(u_[a-z]*\) (/\1 \2 (/' $@

# FOUR-STATE RESET CHECK
xcheck:
	tools/xcheck.sh $(RTL_LIST)

# CLOCK GATE RULE
# Every bench run outside sign-off carries the gate check, which is bound into every clock gate.
# On a copy whose descriptor gates have their enable tied high, the bench's own checks pass and
# the gate check must fail the run.
GATES_BAD := build/gates_bad

.PHONY: check_gates_bad

check_gates_bad:
	rm -rf $(GATES_BAD)
	mkdir -p $(GATES_BAD)
	cp -r rtl tb $(GATES_BAD)/
	patch -s -p1 -d $(GATES_BAD) < tests/gates/enable_high.patch
	if $(BENCH_RUN) $(GATES_BAD) mbc_tb $(GATES_BAD)/ring.log +test=ring +period_ns=1 \
	  +cases=$(CURDIR)/tests/cases; then \
	  echo "check_gates_bad: the run passed with a gate's enable tied high"; exit 1; \
	fi
	grep -m 2 'gate rule: ' $(GATES_BAD)/ring.log \
	  || { echo "check_gates_bad: the run failed without the gate check's message"; exit 1; }
	@echo "check_gates_bad: the gate check failed the copy with an enable tied high"

# PAIR
# Two copies of the routed block, abutted west to east, from the block's views.
PAIR_BUILD ?= build/mbc_pair
PAIR_NAME ?= mbc_pair
PAIR_BLOCK ?= mbc
PAIR_CONFIG ?= flow/pair/config.mk
PAIR_FLAT_SDC ?= constraints/mbc_pair_flat.sdc
PAIR_RESULTS := $(PAIR_BUILD)/results/asap7/$(PAIR_NAME)/base
PAIR_FINAL := $(PAIR_BUILD)/final
PAIR_ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/$(PAIR_CONFIG) DESIGN_DIR=$(CURDIR)/flow/pair WORK_HOME=$(CURDIR)/$(PAIR_BUILD) \
  NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE)" $(ORFS_TOOLS)
PAIR_KEEP := -o $(abspath $(PAIR_RESULTS)/1_2_yosys.v) -o $(abspath $(PAIR_RESULTS)/1_2_yosys.sdc)

.PHONY: pair-synth pair-place pair-route pair-final signoff-pair pair-image pair-margin-image check_seam

pair-synth: $(PAIR_RESULTS)/1_synth.odb

$(PAIR_RESULTS)/1_2_yosys.v: $(PAIR_NETLIST)
	mkdir -p $(@D)
	cp $< $@
	cp $(PAIR_SDC) $(PAIR_RESULTS)/1_2_yosys.sdc

$(PAIR_RESULTS)/1_synth.odb: $(PAIR_RESULTS)/1_2_yosys.v
	rm -f $@
	$(PAIR_ORFS) $(PAIR_KEEP) synth

# The copies sit one margin in from every die edge. 8.64 um is a step of every layer's track
# pitch and of the row height, so that the copies' pins and tracks lie on the pair's. The
# margin holds the port buffers and the straps that join the copies' grids.
PAIR_MARGIN := 8.64

$(PAIR_BUILD)/outline.mk: $(VIEWS)/$(PAIR_BLOCK).lef
	mkdir -p $(@D)
	awk -v margin=$(PAIR_MARGIN) '/^ *SIZE / { \
	  width = 2 * $$2 + 2 * margin; height = $$4 + 2 * margin; \
	  printf "export PAIR_MARGIN = %.3f\n", margin; \
	  printf "export DIE_AREA = 0 0 %.3f %.3f\n", width, height; \
	  printf "export CORE_AREA = 1.080 1.080 %.3f %.3f\n", width - 1.08, height - 1.08; \
	  exit }' $< > $@
	rm -f $(PAIR_RESULTS)/2_*

pair-place: pair-synth $(PAIR_BUILD)/outline.mk
	$(PAIR_ORFS) $(PAIR_KEEP) place

pair-route: pair-place
	$(PAIR_ORFS) $(PAIR_KEEP) route

pair-final: pair-route
	$(PAIR_ORFS) $(PAIR_KEEP) finish
	mkdir -p $(PAIR_FINAL)
	cp $(PAIR_RESULTS)/6_final.def $(PAIR_FINAL)/$(PAIR_NAME).def
	cp $(PAIR_RESULTS)/6_final.gds $(PAIR_FINAL)/$(PAIR_NAME).gds

signoff-pair:
	signoff run signoff/mbc_pair.toml --out build/signoff/mbc_pair

pair-image:
	QT_QPA_PLATFORM=offscreen \
	  IMAGE_LEFS="$(LEFS) $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(VIEWS)/$(PAIR_BLOCK).lef" \
	  IMAGE_DEF=$(PAIR_FINAL)/$(PAIR_NAME).def IMAGE_FILE=$(PAIR_FINAL)/$(PAIR_NAME).png IMAGE_WIDTH=400 \
	  openroad -exit -no_init -no_splash flow/layout_image.tcl

# The north margin at the seam, with the supply straps: where the clock port buffer meets the
# margin's rails
PAIR_MARGIN_AREA ?= 208 314 236 324

pair-margin-image:
	QT_QPA_PLATFORM=offscreen \
	  IMAGE_LEFS="$(LEFS) $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(VIEWS)/$(PAIR_BLOCK).lef" \
	  IMAGE_DEF=$(PAIR_FINAL)/$(PAIR_NAME).def IMAGE_FILE=$(PAIR_FINAL)/$(PAIR_NAME)_margin.png \
	  IMAGE_AREA="$(PAIR_MARGIN_AREA)" IMAGE_WIDTH=800 openroad -exit -no_init -no_splash flow/pair/margin_image.tcl

# Flat timing across the seam, at the pair's ports and inside the copies: both copies' routed
# netlists with the block's SPEF at each corner, under the pair's routed netlist and
# parasitics. One session a mode and corner, each run even after a failure. Flat, the port
# budgets count from the copies' registers.
SEAM_OUT ?= $(PAIR_BUILD)/seam
SEAM_MODES ?= func shift
SEAM_CORNERS ?= SS TT FF
SEAM_SDC_func ?= constraints/mbc_pair_func.sdc
SEAM_SDC_shift ?= constraints/mbc_pair_shift.sdc

check_seam:
	mkdir -p $(SEAM_OUT)
	EXTRACT_DESIGN=$(PAIR_RESULTS)/6_final.odb EXTRACT_SPEF=$(SEAM_OUT)/mbc_pair.spef \
	  RCX_RULES=$(call flow_setting,RCX_RULES) $(ROUTER) flow/pair/extract.tcl > $(SEAM_OUT)/extract.log
	export CHECK_BLOCK_NETLIST=$(VIEWS)/$(PAIR_BLOCK).v CHECK_PAIR_NETLIST=$(PAIR_RESULTS)/6_final.v \
	  CHECK_PAIR_TOP=$(PAIR_NAME) \
	  CHECK_PAIR_SPEF=$(SEAM_OUT)/mbc_pair.spef CHECK_FLAT_SDC=$(PAIR_FLAT_SDC) && failed=0 && \
	$(foreach mode,$(SEAM_MODES),$(foreach corner,$(SEAM_CORNERS), \
	  log=$(SEAM_OUT)/$(mode)_$(corner).log; \
	  CHECK_MODE=$(mode) CHECK_SDC=$(SEAM_SDC_$(mode)) CHECK_CORNER=$(corner) \
	  LIB_FILES="$(view_libs_$(corner))" CHECK_BLOCK_SPEF=$(VIEWS)/$(PAIR_BLOCK)_$(corner).spef \
	  $(ROUTER) flow/pair/check_seam.tcl > $$log; \
	  status=$$?; grep '^check_seam:' $$log; \
	  if test $$status -ne 0 || ! grep -q '^check_seam: PASS at $(corner) $(mode)$$' $$log; then \
	    failed=1; grep -q '^check_seam: FAIL at' $$log || \
	      echo "check_seam: FAIL at $(corner) $(mode), the session stopped (exit $$status, $$log)"; \
	  fi;)) \
	test $$failed -eq 0

# SIGN-OFF OF EVERY LEVEL
# From a clean checkout: the block to GDS and its views, the pair to GDS, then each level's
# sign-off and the project's own checks. The builds stop at the first failure; every check
# then runs, and the summary lists each one's result with its log.
SIGNOFF_BUILDS := final eco views image pair-final
SIGNOFF_CHECKS := signoff-mbc signoff-pair check_floorplan check_floorplan_bad check_clock_tree \
  check_clock_tree_bad check_ports check_vt check_views check_views_bad check_seam scan_shift check_spares
SIGNOFF_LOGS := build/signoff/logs

.PHONY: signoff

# After the base, ECO 1 is applied and its layout, views and pair are built and checked the same
# way.
ECO1_BUILDS := eco1-source eco1-synth eco1-layout eco1-views eco1-image eco1-pair
ECO1_CHECKS := signoff-eco1 signoff-pair-eco1 eco1-check_floorplan eco1-check_clock_tree \
  eco1-check_ports eco1-check_vt eco1-check_views eco1-check_seam eco1-scan_shift eco1-check_spares \
  eco1-check_spares_bad eco1-compare_layers eco1-pair_frozen eco1-pair_frozen_bad

# Then the 1.2 GHz grade, whose [frozen] check starts from ECO 1's layout.
GRADE_BUILDS := 1g2-source 1g2-eco 1g2-views 1g2-image 1g2-pair
GRADE_CHECKS := signoff-1g2 signoff-pair-1g2 1g2-check_floorplan 1g2-check_clock_tree 1g2-check_ports \
  1g2-check_vt 1g2-check_views 1g2-check_seam 1g2-scan_shift 1g2-check_spares

# Last the derivative and its pair, with R4_BUILDS and R4_CHECKS from derivative/r4/r4.mk.

signoff:
	@mkdir -p $(SIGNOFF_LOGS)
	@failed=0; \
	for phase in "$(SIGNOFF_BUILDS)|$(SIGNOFF_CHECKS)" "$(ECO1_BUILDS)|$(ECO1_CHECKS)" \
	  "$(GRADE_BUILDS)|$(GRADE_CHECKS)" "$(R4_BUILDS)|$(R4_CHECKS)"; do \
	  for step in $${phase%%|*}; do \
	    echo "build $$step"; \
	    $(MAKE) --no-print-directory $$step > $(SIGNOFF_LOGS)/$$step.log 2>&1 \
	      || { echo "FAIL $$step (see $(SIGNOFF_LOGS)/$$step.log)"; exit 1; }; \
	  done; \
	  for step in $${phase#*|}; do \
	    log=$(SIGNOFF_LOGS)/$$step.log; \
	    if $(MAKE) --no-print-directory $$step > $$log 2>&1; then \
	      echo "PASS $$step"; \
	    else \
	      echo "FAIL $$step (see $$log)"; failed=$$((failed + 1)); \
	    fi; \
	    grep -h -E '^SIGNOFF ' $$log || true; \
	  done; \
	done; \
	echo "$$failed checks failed"; \
	test $$failed -eq 0

# RUN RECORD
# Worst paths and hold cells by class, for the run records of the block and the pair.
RECORD := build/record
RECORD_DESIGN ?= $(ROUTED)
PAIR_SIGNOFF_OUT ?= build/signoff/mbc_pair

.PHONY: report_record

# The pair's flow repairs no timing, so its own level may hold no hold cell. Its copies
# carry the block's.
report_record:
	mkdir -p $(RECORD)
	python3 flow/worst_paths.py $(SIGNOFF_OUT) > $(RECORD)/mbc_worst_paths.rst
	python3 flow/worst_paths.py $(PAIR_SIGNOFF_OUT) > $(RECORD)/mbc_pair_worst_paths.rst
	HOLD_DESIGN=$(RECORD_DESIGN) $(ROUTER) flow/hold_cells.tcl > $(RECORD)/mbc_hold_cells.log 2>&1 \
	  || (tail -n 1 $(RECORD)/mbc_hold_cells.log; exit 1)
	HOLD_DESIGN=$(PAIR_RESULTS)/6_final.odb HOLD_CELLS_MIN=0 $(ROUTER) flow/hold_cells.tcl \
	  > $(RECORD)/mbc_pair_hold_cells.log 2>&1 || (tail -n 1 $(RECORD)/mbc_pair_hold_cells.log; exit 1)
	LIB_FILES="$(view_libs_TT)" SHARE_DESIGN=$(RECORD_DESIGN) SHARE_SDC=$(FUNC_SDC) \
	  $(ROUTER) flow/spare_share.tcl > $(RECORD)/mbc_spare_share.log 2>&1 \
	  || (tail -n 1 $(RECORD)/mbc_spare_share.log; exit 1)
	sed -n 's/^spare_share: //p' $(RECORD)/mbc_spare_share.log > $(RECORD)/mbc_spare_share.txt
	sed -n 's/^hold_cells: //p' $(RECORD)/mbc_hold_cells.log > $(RECORD)/mbc_hold_cells.txt
	sed -n 's/^hold_cells: //p' $(RECORD)/mbc_pair_hold_cells.log > $(RECORD)/mbc_pair_hold_cells.txt
	$(foreach mode,func shift,LIB_FILES="$(view_libs_FF)" HOLD_DESIGN=$(RECORD_DESIGN) \
	  HOLD_SDC=$(PORTS_SDC_$(mode)) HOLD_SPEF=$(SIGNOFF_OUT)/parasitics/FF.spef \
	  HOLD_MARGIN=$(call flow_setting,HOLD_SLACK_MARGIN) $(ROUTER) flow/hold_causes.tcl \
	  > $(RECORD)/mbc_hold_causes_$(mode).log 2>&1 || { tail -n 1 $(RECORD)/mbc_hold_causes_$(mode).log; exit 1; }; \
	  sed -n 's/^hold_causes: //p' $(RECORD)/mbc_hold_causes_$(mode).log > $(RECORD)/mbc_hold_causes_$(mode).txt;)

# ECO 1
# conf_hi = 255 turns the pass-through off, made in metal alone on the base's routed block.
# The frozen design stays as released. The RTL, model, cases and bench of the change are a
# patch that is applied to a copy of the sources.
ECO1 := build/eco1
ECO1_SOURCE := $(ECO1)/source
ECO1_PATCH := eco/eco1/eco1.patch
ECO1_SOURCE_DIRS := rtl tb model tests

.PHONY: eco1-source

eco1-source: $(ECO1_SOURCE)/applied

$(ECO1_SOURCE)/applied: $(ECO1_PATCH) $(shell find $(ECO1_SOURCE_DIRS) -type f -not -name '*.pyc')
	rm -rf $(ECO1_SOURCE)
	mkdir -p $(ECO1_SOURCE)
	cp -r $(ECO1_SOURCE_DIRS) $(ECO1_SOURCE)/
	find $(ECO1_SOURCE) -name __pycache__ -prune -exec rm -rf {} +
	patch -p1 -d $(ECO1_SOURCE) --no-backup-if-mismatch < $(ECO1_PATCH) > $(ECO1)/patch.log \
	  || (cat $(ECO1)/patch.log; exit 1)
	sed 's|^rtl/|$(ECO1_SOURCE)/rtl/|' $(ECO1_SOURCE)/rtl/files.f > $(ECO1_SOURCE)/files.f
	touch $@

# The change is made on the base's routed block and written as a flow variant of its own, whose
# GDS the stock flow then streams.
ECO1_RESULTS := $(BUILD)/results/asap7/$(DESIGN)/eco1
ECO1_ROUTED := $(ECO1_RESULTS)/6_final.odb
ECO1_LOGS := $(BUILD)/logs/asap7/$(DESIGN)/eco1
ECO1_FINAL := $(ECO1)/final

.PHONY: eco1-layout

$(ECO1_ROUTED): $(ROUTED) eco/spare_eco.tcl eco/eco1/change.txt $(ECO_ROUTE_HOOK) tools/flow.mk
	mkdir -p $(ECO1_RESULTS) $(ECO1_LOGS)
	ECO_DESIGN=$(ROUTED) ECO_CHANGE=eco/eco1/change.txt ECO_NAME=eco1 SPARE_LIST=$(ECO_RESULTS)/spares.txt \
	  ECO_ROUTE_HOOK=$(ECO_ROUTE_HOOK) \
	  ECO_RESULT=$(ECO1_RESULTS)/6_final.tmp ECO_REPORT_DIR=$(ECO1_RESULTS) ECO_SDC=$(FUNC_SDC) \
	  SCAN_ENABLE_FREE=1 PLATFORM_DIR=$(PLATFORM_DIR) RCX_RULES=$(call flow_setting,RCX_RULES) \
	  MIN_ROUTING_LAYER=$(call flow_setting,MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(call flow_setting,MAX_ROUTING_LAYER) \
	  SLOW_LIB_FILES="$(call flow_setting,SLOW_LIB_FILES)" \
	  FAST_LIB_FILES="$(call flow_setting,FAST_LIB_FILES)" $(ROUTER) eco/spare_eco.tcl \
	  > $(ECO1_LOGS)/spare_eco.log 2>&1 || (tail -20 $(ECO1_LOGS)/spare_eco.log; exit 1)
	for suffix in odb def v; do mv $(ECO1_RESULTS)/6_final.tmp.$$suffix $(ECO1_RESULTS)/6_final.$$suffix; done
	cp $(ECO_RESULTS)/6_final.sdc $(ECO1_RESULTS)/6_final.sdc
	rm -f $(ECO1_RESULTS)/6_1_merged.gds $(ECO1_RESULTS)/6_final.gds
	$(ORFS) FLOW_VARIANT=eco1 do-gds

eco1-layout: $(ECO1_ROUTED)
	mkdir -p $(ECO1_FINAL)
	cp $(ECO1_RESULTS)/6_final.def $(ECO1_FINAL)/$(DESIGN).def
	cp $(ECO1_RESULTS)/6_final.gds $(ECO1_FINAL)/$(DESIGN).gds

# The patched RTL's netlist, which sign-off proves the patched layout against
ECO1_NETLIST := $(ECO1)/synth/$(DESIGN).v

.PHONY: eco1-synth

eco1-synth: $(ECO1_NETLIST)

$(ECO1_NETLIST): $(ECO1_SOURCE)/applied $(FUNC_SDC) $(SYNTH_SCRIPT) tools/flow.mk
	mkdir -p $(@D)
	$(call synthesize,$(ECO1_SOURCE)/files.f,$(FUNC_SDC),$(@D)) > $(@D)/synth.log 2>&1 \
	  || (tail -20 $(@D)/synth.log; exit 1)

# SPARES AFTER ECO 1
# The spares in use must be exactly those of the description, and every other one as the base
# left it. The check must fail on a copy of the patched layout with one more spare wired in.
ECO1_SPARES := $(ECO1_RESULTS)/spares.txt

.PHONY: eco1-check_spares eco1-check_spares_bad

eco1-check_spares:
	CHECK_DESIGN=$(ECO1_ROUTED) SPARE_LIST=$(ECO1_SPARES) ECO_CHANGE=eco/eco1/change.txt ECO_NAME=eco1 \
	  SPARE_REACH_MAX=$(SPARE_REACH_MAX) $(ROUTER) eco/check_spares.tcl

eco1-check_spares_bad:
	mkdir -p $(ECO1)/spares_bad
	BREAK_DESIGN=$(ECO1_ROUTED) BREAK_LIST=$(ECO1_SPARES) BREAK_NET=eco1_pass \
	  BREAK_RESULT=$(ECO1)/spares_bad/unlisted.odb $(ROUTER) eco/spare_break.tcl > $(ECO1)/spares_bad/unlisted.log 2>&1 \
	  || { tail -n 3 $(ECO1)/spares_bad/unlisted.log; exit 1; }
	if $(MAKE) --no-print-directory eco1-check_spares ECO1_ROUTED=$(ECO1)/spares_bad/unlisted.odb \
	  > $(ECO1)/spares_bad/unlisted.check.log 2>&1; then \
	  echo "eco1-check_spares_bad: the check passed a layout with an unlisted spare in use"; exit 1; \
	fi
	grep -E '^(MISS|check_spares: FAIL)' $(ECO1)/spares_bad/unlisted.check.log | head -n 4
	@echo "eco1-check_spares_bad: the check failed the layout with an unlisted spare in use"

# VIEWS AFTER ECO 1
# Written from the patched layout by the same scripts, into a folder of their own. The copies
# for chip integration stand in eco/eco1/views.
ECO1_VIEWS := $(ECO1)/views

.PHONY: eco1-views eco1-views-commit

eco1-views: eco1-layout
	$(MAKE) --no-print-directory views-write VIEWS=$(ECO1_VIEWS) VIEW_SOURCE=$(ECO1_ROUTED) \
	  VIEW_DEF=$(ECO1_FINAL)/$(DESIGN).def VIEW_GDS=$(ECO1_FINAL)/$(DESIGN).gds

eco1-views-commit:
	mkdir -p eco/eco1/views
	$(foreach view,$(COMMITTED_VIEWS),cp $(ECO1_VIEWS)/$(view) eco/eco1/views/$(view) &&) true

# PAIR AFTER ECO 1
# The pair is built again around the patched block's views and GDS, from the patched RTL.
# The pair is laid out with the base's views, whose LEF ECO 1 keeps, so that its own layout is
# the base pair's and only the copies' metal changes. The patched views serve its timing.
ECO1_PAIR := $(ECO1)/mbc_pair
ECO1_PAIR_SETTINGS := PAIR_BUILD=$(ECO1_PAIR) VIEWS=$(ECO1_VIEWS) \
  PAIR_NETLIST=$(ECO1_PAIR)/synth/mbc_pair.v RTL_LIST=$(ECO1_SOURCE)/files.f \
  MBC_VIEWS=$(abspath $(BUILD)/views) MBC_GDS=$(abspath $(ECO1_FINAL))/$(DESIGN).gds

.PHONY: eco1-pair eco1-check_seam

eco1-pair: eco1-views eco1-source
	$(MAKE) --no-print-directory pair-final $(ECO1_PAIR_SETTINGS)

eco1-check_seam:
	$(MAKE) --no-print-directory check_seam $(ECO1_PAIR_SETTINGS)

# Which layers of the patched GDS differ from the base's, one XOR a layer. Only the signal
# metals M1 to M7 and their vias may.
ECO_MAY_DIFFER := M1,M2,M3,M4,M5,M6,M7,V1,V2,V3,V4,V5,V6

.PHONY: eco1-compare_layers eco1-compare_layers_bad

eco1-compare_layers:
	python3 eco/compare_layers.py $(ECO_RESULTS)/6_final.gds $(ECO1_RESULTS)/6_final.gds \
	  --layers $(PLATFORM_DIR)/KLayout/asap7.lyp --may-differ $(ECO_MAY_DIFFER) --threads $(NUM_CORES)

# The comparison must fail when no layer may differ.
eco1-compare_layers_bad:
	if python3 eco/compare_layers.py $(ECO_RESULTS)/6_final.gds $(ECO1_RESULTS)/6_final.gds \
	  --layers $(PLATFORM_DIR)/KLayout/asap7.lyp --may-differ "" --threads $(NUM_CORES) \
	  > $(ECO1)/compare_layers_bad.log 2>&1; then \
	  echo "eco1-compare_layers_bad: the comparison passed with no layer allowed to differ"; exit 1; \
	fi
	grep -E 'FAIL' $(ECO1)/compare_layers_bad.log
	@echo "eco1-compare_layers_bad: the comparison failed the patched GDS with no layer allowed to differ"

# OWN CHECKS AFTER ECO 1
# The base's checks, run on the patched layout and its views.
.PHONY: eco1-check_floorplan eco1-check_clock_tree eco1-check_ports eco1-check_vt eco1-check_views \
  eco1-scan_shift

eco1-check_floorplan:
	$(MAKE) --no-print-directory check_floorplan CHECK_DESIGN=$(ECO1_ROUTED)

eco1-check_clock_tree:
	$(MAKE) --no-print-directory check_clock_tree CHECK_CLOCK_DESIGN=$(ECO1_ROUTED) CLOCK_OUT=$(ECO1)/clock_tree

eco1-check_ports:
	$(MAKE) --no-print-directory check_ports VIEWS=$(ECO1_VIEWS) PORTS_OUT=$(ECO1)/ports

eco1-check_vt:
	$(MAKE) --no-print-directory check_vt CHECK_VT_DEF=$(ECO1_FINAL)/$(DESIGN).def

eco1-check_views:
	$(MAKE) --no-print-directory check_views VIEWS=$(ECO1_VIEWS)

eco1-scan_shift:
	$(MAKE) --no-print-directory scan_shift ROUTED=$(ECO1_ROUTED) SCAN_OUT=$(ECO1)/scan

# SIGN-OFF AFTER ECO 1
# The pair's levels check reads the block's run of the same GDS, so the block goes first.
.PHONY: signoff-eco1 signoff-pair-eco1

signoff-eco1:
	signoff run signoff/mbc_eco1.toml --out build/signoff/mbc_eco1

signoff-pair-eco1:
	signoff run signoff/mbc_pair_eco1.toml --out build/signoff/mbc_pair_eco1

# The worst setup path at SS and hold path at FF through the patched gates, on sign-off's
# extraction, and the wire of the patch's nets.
ECO1_SIGNOFF_OUT ?= build/signoff/mbc_eco1

.PHONY: eco1-report_patch

eco1-report_patch:
	mkdir -p $(ECO1)/report
	export REPORT_DESIGN=$(ECO1_ROUTED) REPORT_SDC=$(FUNC_SDC) SPARE_LIST=$(ECO1_SPARES) \
	  ECO_NAME=eco1 && \
	REPORT_CHECK=setup REPORT_CORNER=SS LIB_FILES="$(view_libs_SS)" \
	  REPORT_SPEF=$(ECO1_SIGNOFF_OUT)/parasitics/SS.spef $(ROUTER) eco/report_patch.tcl \
	  > $(ECO1)/report/setup_SS.log 2>&1 && \
	REPORT_CHECK=hold REPORT_CORNER=FF LIB_FILES="$(view_libs_FF)" \
	  REPORT_SPEF=$(ECO1_SIGNOFF_OUT)/parasitics/FF.spef $(ROUTER) eco/report_patch.tcl \
	  > $(ECO1)/report/hold_FF.log 2>&1
	grep -h '^report_patch: \(worst\|wire of\)' $(ECO1)/report/setup_SS.log $(ECO1)/report/hold_FF.log

# The patched bench in gate simulation of the base's final netlist and layout, which must
# fail where the change shows.
.PHONY: eco1-bench_on_base

eco1-bench_on_base: eco1-source
	if signoff run signoff/mbc_eco1.toml --only gatesim -D netlist=$(ECO_RESULTS)/6_final.v \
	  -D layout=$(FINAL) --out $(ECO1)/bench_on_base > $(ECO1)/bench_on_base.log 2>&1; then \
	  echo "eco1-bench_on_base: the patched bench passed on the base"; exit 1; \
	fi
	grep -h -m 1 'BENCH FAIL' $(ECO1)/bench_on_base/gatesim/*/*.log | sort -u
	grep -E '^(FAIL|PASS) +gatesim|^SIGNOFF' $(ECO1)/bench_on_base.log

# Pictures of the patched block and of the patch's nets
.PHONY: eco1-image

eco1-image:
	$(MAKE) --no-print-directory image FINAL=$(ECO1_FINAL) IMAGE=$(ECO1_FINAL)/$(DESIGN).png
	QT_QPA_PLATFORM=offscreen IMAGE_LEFS="$(LEFS) $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef" \
	  IMAGE_DEF=$(ECO1_FINAL)/$(DESIGN).def SPARE_LIST=$(ECO1_SPARES) IMAGE_FILE=$(ECO1_FINAL)/patch.png \
	  IMAGE_WIDTH=240 openroad -exit -no_init -no_splash eco/patch_image.tcl

# The pair's own layout after ECO 1 against the base pair's: the same DEF, and a GDS whose only
# differing layers are the signal metals and vias that the copies' patch changes. It stands in
# for sign-off's frozen check, which refuses a start equal to the final layout.
PAIR_BASE_DEF := build/mbc_pair/results/asap7/mbc_pair/base/6_final.def
PAIR_BASE_GDS := build/mbc_pair/results/asap7/mbc_pair/base/6_final.gds
ECO1_PAIR_DEF := $(ECO1_PAIR)/final/mbc_pair.def
ECO1_PAIR_GDS := $(ECO1_PAIR)/final/mbc_pair.gds

.PHONY: eco1-pair_frozen eco1-pair_frozen_bad

eco1-pair_frozen:
	cmp $(PAIR_BASE_DEF) $(ECO1_PAIR_DEF)
	@echo "eco1-pair_frozen: the pair's DEF equals the base pair's"
	python3 eco/compare_layers.py $(PAIR_BASE_GDS) $(ECO1_PAIR_GDS) \
	  --layers $(PLATFORM_DIR)/KLayout/asap7.lyp --may-differ $(ECO_MAY_DIFFER) --threads $(NUM_CORES)

# The DEF comparison must fail on a layout that is not the pair's.
eco1-pair_frozen_bad:
	if cmp -s $(PAIR_BASE_DEF) $(ECO1_FINAL)/$(DESIGN).def; then \
	  echo "eco1-pair_frozen_bad: the comparison passed the block's DEF for the pair's"; exit 1; \
	fi
	@echo "eco1-pair_frozen_bad: the comparison failed the block's DEF for the pair's"

# 1.2 GHZ GRADE
# The same block with clk at 833.3 ps, in the same outline and pins. Its sources are release
# 1.3's (the frozen design with ECO 1's patch) with the grade's own RTL patch applied after
# ECO 1's, in a copy under build/. Its constraints, flow settings and views are its own; the
# block's rules are reused with the grade's settings.
GRADE ?= build/1g2
GRADE_SOURCE := $(GRADE)/source
GRADE_PATCH := grade/1g2/1g2.patch
GRADE_PATCHES ?= $(ECO1_PATCH) $(GRADE_PATCH)
GRADE_BUILD ?= $(GRADE)/mbc
GRADE_RTL_LIST := $(GRADE_SOURCE)/rtl/files_1g2.f
GRADE_FUNC_SDC := grade/1g2/mbc_1g2_func.sdc
# The router's repair at the grade's settings took clock inverters (CKINVDC) for data
# inverters, which the scan chain check does not walk through, so they are barred.
GRADE_DONT_USE := $(DONT_USE) CKINVDC*_ASAP7*
GRADE_SETTINGS = BUILD=$(GRADE_BUILD) FLOW_CONFIG=grade/1g2/config.mk FUNC_SDC=$(GRADE_FUNC_SDC) \
  RTL_LIST=$(GRADE_RTL_LIST) DONT_USE="$(GRADE_DONT_USE)" ECO_SDC_FILE=grade/1g2/mbc_1g2_flow.sdc \
  ECO_ROUNDS=$(GRADE_ECO_ROUNDS) VT_SWAP_AIM=$(GRADE_VT_SWAP_AIM) HELD_PORTS=$(GRADE_HELD_PORTS)
# At 833 ps the first round left the filter's and the mix's adders up to 21.5 ps short at SS
# (release 1.7's layout), and a second round on the routed result took them to 5.4 ps.
GRADE_ECO_ROUNDS ?= 3
# The third round's repair stopped at the reset aim's ends, whose cells are SLVT already, and
# left the mix's adders 3.7 ps short at sign-off. The swap aims at 12 ps, to leave room for the
# pair's flat timing.
GRADE_VT_SWAP_AIM ?= 12
# The grade's constraints hold test_mode at 0 in the ECO too, since freeing it there opened the
# timing of its clock gates to a repair of thousands of cells (-337.6 ps). Release 1.10's grade
# then left the test_mode net at up to 360.2 ps of slew at SS on 10 pins (limit 320), so the net
# alone is repaired last.
GRADE_HELD_PORTS ?= test_mode=0

.PHONY: 1g2-source 1g2-synth 1g2-place

1g2-source: $(GRADE_SOURCE)/applied

$(GRADE_SOURCE)/applied: $(GRADE_PATCHES) $(shell find $(ECO1_SOURCE_DIRS) -type f -not -name '*.pyc')
	rm -rf $(GRADE_SOURCE)
	mkdir -p $(GRADE_SOURCE)
	cp -r $(ECO1_SOURCE_DIRS) $(GRADE_SOURCE)/
	find $(GRADE_SOURCE) -name __pycache__ -prune -exec rm -rf {} +
	rm -f $(GRADE)/patch.log
	$(foreach patch,$(GRADE_PATCHES),patch -p1 -d $(GRADE_SOURCE) --no-backup-if-mismatch \
	  < $(patch) >> $(GRADE)/patch.log || { cat $(GRADE)/patch.log; exit 1; };)
	sed 's|^rtl/|$(GRADE_SOURCE)/rtl/|' $(GRADE_SOURCE)/rtl/files.f > $(GRADE_RTL_LIST)
	touch $@

1g2-synth: 1g2-source
	$(MAKE) --no-print-directory synth $(GRADE_SETTINGS)

1g2-place: 1g2-source
	$(MAKE) --no-print-directory place $(GRADE_SETTINGS)

# Failing setup paths by class at SS, on the placed block by default
CLASS_STAGE ?= 3_place
CLASS_OUT ?= $(GRADE_BUILD)/path_classes_$(CLASS_STAGE).txt

.PHONY: 1g2-path_classes

1g2-path_classes:
	CLASS_DESIGN=$(GRADE_BUILD)/results/asap7/mbc/base/$(CLASS_STAGE).odb CLASS_SDC=$(GRADE_FUNC_SDC) \
	  $(if $(filter 3_%,$(CLASS_STAGE)),,CLASS_PROPAGATED=1) \
	  LIB_FILES="$(call flow_setting,SLOW_LIB_FILES)" PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(ROUTER) grade/1g2/path_classes.tcl > $(CLASS_OUT) 2>&1 || { tail -n 5 $(CLASS_OUT); exit 1; }
	grep -E '^path_class(es)?:|^(worst slack|tns)' $(CLASS_OUT) | head -n 60

# Every other step of the block, with the grade's settings: 1g2-cts, 1g2-eco, 1g2-views,
# 1g2-check_ports and so on.
1g2-%: 1g2-source
	$(MAKE) --no-print-directory $* $(GRADE_SETTINGS)

# SIGN-OFF OF THE GRADE
.PHONY: signoff-1g2 signoff-pair-1g2 1g2-pair 1g2-check_seam 1g2-pair-margin-image

signoff-1g2:
	signoff run signoff/mbc_1g2.toml --out build/signoff/mbc_1g2

signoff-pair-1g2:
	signoff run signoff/mbc_pair_1g2.toml --out build/signoff/mbc_pair_1g2

# PAIR OF THE GRADE
# Built around the grade's views and GDS, from the grade's RTL, with the pair's constraints at
# 833.3 ps.
GRADE_PAIR := $(GRADE)/mbc_pair
GRADE_VIEWS := $(GRADE_BUILD)/views
GRADE_PAIR_SETTINGS = PAIR_BUILD=$(GRADE_PAIR) VIEWS=$(GRADE_VIEWS) \
  PAIR_NETLIST=$(GRADE_PAIR)/synth/mbc_pair.v RTL_LIST=$(GRADE_RTL_LIST) \
  MBC_VIEWS=$(abspath $(GRADE_VIEWS)) MBC_GDS=$(abspath $(GRADE_BUILD))/final/$(DESIGN).gds \
  PAIR_CONFIG=grade/1g2/pair.mk PAIR_SDC=grade/1g2/mbc_pair_1g2_func.sdc \
  SEAM_SDC_func=grade/1g2/mbc_pair_1g2_func.sdc PAIR_FLAT_SDC=grade/1g2/mbc_pair_1g2_flat.sdc

1g2-pair: 1g2-views
	$(MAKE) --no-print-directory pair-final $(GRADE_PAIR_SETTINGS)

1g2-check_seam:
	$(MAKE) --no-print-directory check_seam $(GRADE_PAIR_SETTINGS)

1g2-pair-margin-image:
	$(MAKE) --no-print-directory pair-margin-image $(GRADE_PAIR_SETTINGS)

# The grade's views for chip integration, committed in grade/1g2/views
.PHONY: 1g2-views-commit

1g2-views-commit:
	mkdir -p grade/1g2/views
	$(foreach view,$(COMMITTED_VIEWS),cp $(GRADE_VIEWS)/$(view) grade/1g2/views/$(view) &&) true

# BENCH RUNS BEYOND SIGN-OFF
# Sign-off keeps the bench's twelve runs of record. The cases at the source rule's bounds and the
# directed cases for the mutant draws run here, on the base, ECO 1 and the grade at their own
# clocks. The sweep repeats lag and the bound cases over a range of clock periods, because the
# ring clock's fixed 10 ns makes the period change the order of arrivals. Every run carries the
# clock gate check. A test word may add plusargs after commas (stalls,seed=1).
BENCH_OUT := build/bench
RECORD_BLOCK := workload stalls,seed=1 extremes edge_west edge_east bursts ring core_reset ring_reset \
  frame_lock enable lag
RECORD_PAIR := pair pair_stalls,seed=2 outer_edges outer_edges_stalls,seed=3 outer_edges_lag ring resets \
  restart restart_east errors pair_lag extremes
LIVE_BLOCK := live_late_first live_band_inside live_band_start live_frame_start live_frame_end \
  live_edge_west live_edge_east live_stop_lead_3
# A lead of two rows is the grade's bound and one beyond release 1.3's.
LIVE_BLOCK_ONE := live_stop_lead_2
LIVE_BLOCK_TWO := live_band_inside_2 live_band_start_2 live_frame_start_2 live_frame_end_2 live_edge_east_2
LIVE_PAIR := live_band live_band_east live_band_start live_frame_end live_edges live_late_first
LIVE_PAIR_ONE :=
LIVE_PAIR_TWO := live_band_2 live_band_start_2 live_frame_end_2 live_edges_2 live_band_chain_2
DIRECTED_BLOCK := directed_west_merge restart_ref_a restart_ref_b restart_halo_east
DIRECTED_PAIR := directed_west_merge directed_seam_merge
# Cases of the frame lock, the halo links, the resets and the edge switches
FAULT_BLOCK := first_row_halo enable_off_halo reset_readies edge_west_clear_1 edge_west_clear_4 \
  edge_east_clear_2 edge_east_clear_3 edge_west_set edge_east_set edge_west_set_ahead edge_west_set_held \
  restart_band_west restart_band_east restart_band_west_late restart_band_east_late notice_newer_west \
  notice_newer_east notice_older_west notice_older_east restart_band_west_reads restart_band_east_reads \
  restart_band_west_late_reads restart_band_east_late_reads edge_west_join_next edge_east_join_next \
  edge_west_join_early edge_east_join_early restart_band_west_held restart_band_east_held edge_west_join_stale \
  edge_east_join_stale edge_west_join_ahead edge_east_join_ahead edge_west_join_band_pause \
  edge_east_join_band_pause edge_west_join_band_pause_late edge_east_join_band_pause_late \
  edge_west_join_band_pause_ready edge_east_join_band_pause_ready edge_west_join_sof_offsets \
  edge_east_join_sof_offsets reset_b_behind reset_b_behind_row_3
# The grade's queue of two west parts a reference, behind a restart
FAULT_BLOCK_ONE :=
FAULT_BLOCK_TWO := restart_band_west_b_behind
FAULT_PAIR := fetch_order restart_chain restart_chain_part restart_chain_east_part fetch_order_reset \
  fetch_order_reset_b edge_west_set edge_west_clear edge_east_clear restart_band_west restart_band_east \
  restart_band_west_held restart_band_east_held restart_seam seam_clear_1 seam_clear_2 seam_clear_3 \
  seam_clear_4 seam_clear_order_1 seam_clear_order_2 seam_clear_order_3 seam_clear_stale seam_clear_ahead \
  seam_clear_ahead_bands seam_clear_band_pause_west seam_clear_band_pause_east seam_clear_band_pause_ready \
  seam_clear_order_mirrored_1 seam_clear_order_mirrored_2 outer_west_join_band_pause \
  outer_east_join_band_pause outer_west_join_band_pause_ready reset_b_behind_west reset_b_behind_east reset_b_behind_west_row_3 \
  reset_b_behind_east_row_3 seam_sof_offsets
SWEEP_PERIODS := 0.80 0.85 0.90 1.0 1.1 1.25
# Runs whose sources lie outside the source rule are reported and not judged: lag's reference A
# waits for a lead of two rows, outside release 1.3's rule, and live_band_chain_2 chains that lead
# through both copies of the pair, outside the grade's rule for a row of copies.
BENCH_REPORTED := base:mbc_tb:lag eco1:mbc_tb:lag 1g2:mbc_pair_tb:live_band_chain_2
# Runs of faults that the README lists as open are reported and not judged.
BENCH_OPEN :=

bench_root_base := .
bench_root_eco1 := $(ECO1_SOURCE)
bench_root_1g2 := $(GRADE_SOURCE)
bench_period_base := 1.0
bench_period_eco1 := 1.0
bench_period_1g2 := 0.8333
bench_lead_base := ONE
bench_lead_eco1 := ONE
bench_lead_1g2 := TWO
live_block = $(LIVE_BLOCK) $(LIVE_BLOCK_$(bench_lead_$(1)))
live_pair = $(LIVE_PAIR) $(LIVE_PAIR_$(bench_lead_$(1)))
bench_block = $(call live_block,$(1)) $(DIRECTED_BLOCK) $(FAULT_BLOCK) $(FAULT_BLOCK_$(bench_lead_$(1)))
bench_pair = $(call live_pair,$(1)) $(DIRECTED_PAIR) $(FAULT_PAIR)
sweep_block = lag $(call live_block,$(1))
sweep_pair = pair_lag outer_edges_lag $(call live_pair,$(1))
gates_block = $(RECORD_BLOCK)
gates_pair = $(RECORD_PAIR)

# One word a run: configuration, source folder, bench, test and period
bench_runs = $(foreach config,base eco1 1g2,$(foreach test,$(call $(1)_block,$(config)),\
  $(config):$(bench_root_$(config)):mbc_tb:$(test):$(or $(2),$(bench_period_$(config)))) \
  $(foreach test,$(call $(1)_pair,$(config)),\
  $(config):$(bench_root_$(config)):mbc_pair_tb:$(test):$(or $(2),$(bench_period_$(config)))))

# Each run's result goes into a table.
define run_benches
	@mkdir -p $(BENCH_OUT); rm -f $(BENCH_OUT)/$(1).txt
	@failed=0; \
	for run in $(2); do \
	  config=$${run%%:*}; rest=$${run#*:}; root=$${rest%%:*}; rest=$${rest#*:}; \
	  top=$${rest%%:*}; rest=$${rest#*:}; test=$${rest%%:*}; period=$${rest#*:}; \
	  plusargs=$$(echo "+test=$$test" | sed 's/,/ +/g'); \
	  result=$$($(BENCH_RUN) $$root $$top $(BENCH_OUT)/$(1)/$$config/$$top-$$test-$$period.log \
	    $$plusargs +period_ns=$$period); \
	  judged=yes; note=''; \
	  case " $(BENCH_REPORTED) " in *" $$config:$$top:$$test "*) judged=no; \
	    note=' (outside the source rule, not judged)';; esac; \
	  case " $(BENCH_OPEN) " in *" $$config:$$top:$$test "*) judged=no; \
	    note=' (open fault, listed in the README, not judged)';; esac; \
	  if [ "$${result%% *}" != PASS ] && [ $$judged = yes ]; then failed=$$((failed + 1)); fi; \
	  printf '%-5s %-12s %-26s %-7s %s%s\n' $$config $$top $$test $$period "$$result" \
	    "$$note" | tee -a $(BENCH_OUT)/$(1).txt; \
	done; \
	echo "$$failed runs failed"; \
	test $$failed -eq 0
endef

.PHONY: live live_bad period_sweep check_gates

live: eco1-source 1g2-source
	$(call run_benches,live,$(call bench_runs,bench))

# The grade's cases at a lead of two rows must stop release 1.3.
live_bad: eco1-source
	@mkdir -p $(BENCH_OUT)/live_bad
	@for run in $(addprefix mbc_tb:,$(LIVE_BLOCK_TWO)) $(addprefix mbc_pair_tb:,$(LIVE_PAIR_TWO)); do \
	  top=$${run%%:*}; test=$${run#*:}; \
	  if $(BENCH_RUN) $(ECO1_SOURCE) $$top $(BENCH_OUT)/live_bad/$$top-$$test.log +test=$$test \
	    +period_ns=1.0 > $(BENCH_OUT)/live_bad/$$top-$$test.txt; then \
	    echo "live_bad: $$test passed on release 1.3 with a lead beyond its bound"; exit 1; \
	  fi; \
	  echo "live_bad: $$test stops release 1.3: $$(cut -c6- $(BENCH_OUT)/live_bad/$$top-$$test.txt)"; \
	done

period_sweep: eco1-source 1g2-source
	$(call run_benches,sweep,$(foreach period,$(SWEEP_PERIODS),$(call bench_runs,sweep,$(period))))

# The bench's runs of record with the clock gate check, which sign-off's bench may not carry
check_gates: eco1-source 1g2-source
	$(call run_benches,gates,$(call bench_runs,gates))

# DERIVATIVES
include derivative/r4/r4.mk
