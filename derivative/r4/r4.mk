# DERIVATIVE AT REACH 4
# Release 1.3's function (the frozen design with ECO 1's patch) at REACH 4, with ten SRAMs, on an
# outline of its own. Its sources are a copy under build/ with ECO 1's patch applied and the
# derivative's own tops added. Its flow settings, floorplan, constraints and views are its own;
# the block's rules are reused with the derivative's settings.
R4 ?= build/r4
R4_DIR := derivative/r4
R4_SOURCE := $(R4)/source
R4_PATCHES := $(ECO1_PATCH) $(R4_DIR)/bench.patch
R4_TOPS := $(R4_DIR)/rtl/mbc_r4.sv $(R4_DIR)/rtl/mbc_pair_r4.sv
R4_RTL_LIST := $(R4_SOURCE)/rtl/files_r4.f

.PHONY: r4-source

r4-source: $(R4_SOURCE)/applied

$(R4_SOURCE)/applied: $(R4_PATCHES) $(R4_TOPS) $(shell find $(ECO1_SOURCE_DIRS) -type f -not -name '*.pyc')
	rm -rf $(R4_SOURCE)
	mkdir -p $(R4_SOURCE)
	cp -r $(ECO1_SOURCE_DIRS) $(R4_SOURCE)/
	find $(R4_SOURCE) -name __pycache__ -prune -exec rm -rf {} +
	rm -f $(R4)/patch.log
	$(foreach patch,$(R4_PATCHES),patch -p1 -d $(R4_SOURCE) --no-backup-if-mismatch \
	  < $(patch) >> $(R4)/patch.log || { cat $(R4)/patch.log; exit 1; };)
	cp $(R4_TOPS) $(R4_SOURCE)/rtl/
	$(foreach top,$(R4_TOPS),echo rtl/$(notdir $(top)) >> $(R4_SOURCE)/rtl/files.f;)
	sed 's|^rtl/|$(R4_SOURCE)/rtl/|' $(R4_SOURCE)/rtl/files.f > $(R4_RTL_LIST)
	touch $@

# BLOCK FLOW
# As for the grade, clock inverters are barred from data paths, because placement repair took
# them for scan hops, which the scan chain check does not walk through. The tree builder may
# size the clock gates, which drive up to 1,200 registers each from an ICGx1. The DC gates
# stay barred, since they bring a latch output that no check reads.
R4_DONT_USE := $(filter-out ICG*,$(GRADE_DONT_USE)) ICGx*DC*_ASAP7*
# The tree pads with BUFx6f at the least. BUFx4 stages took 38 to 53 ps each on the latest
# registers of run 022.
R4_CTS_BUFFERS := $(foreach size,6f 8 12f 16f 24,BUFx$(size)_ASAP7_75t_SL)
R4_BUILD := $(R4)/mbc_r4
# A second ECO round repairs on a new extraction what the first round's rerouting left. On
# release 1.8's layout the first round's rebuffering left a BUFx2 on a 204 um wire, 351 ps at
# the next buffer's input at SS.
R4_ECO_ROUNDS ?= 2
# The SRAM clocks are hung about 40 ps ahead of their registers' mean, and the latest registers
# stand up to 25 ps after it, so an SRAM more than 50 ps ahead can break the 80 ps skew limit. On
# this release's layout one SRAM came 62.6 ps ahead and the skew at SS read 88.1 ps.
R4_SRAM_AHEAD_MAX ?= 50
R4_SETTINGS = BUILD=$(R4_BUILD) DESIGN=mbc_r4 REACH=4 FLOW_CONFIG=$(R4_DIR)/config.mk \
  RTL_LIST=$(R4_RTL_LIST) OUTLINE_SOURCE=$(R4_DIR)/outline.mk FLOORPLAN_CHECK=$(R4_DIR)/check_floorplan.tcl \
  DONT_USE="$(R4_DONT_USE)" CTS_BUFFERS="$(R4_CTS_BUFFERS)" ECO_SDC_FILE=$(R4_DIR)/mbc_r4_eco.sdc \
  ECO_ROUNDS=$(R4_ECO_ROUNDS) SRAM_AHEAD_MAX=$(R4_SRAM_AHEAD_MAX)

# Every step of the block with the derivative's settings: r4-synth, r4-place, r4-route and so on
r4-%: r4-source
	$(MAKE) --no-print-directory $* $(R4_SETTINGS)

# PAIR
# Two copies of the derivative, built around its views and GDS, with the pair's constraints
R4_PAIR := $(R4)/mbc_pair_r4
R4_VIEWS := $(R4_BUILD)/views
R4_PAIR_SETTINGS = PAIR_BUILD=$(R4_PAIR) PAIR_NAME=mbc_pair_r4 PAIR_BLOCK=mbc_r4 VIEWS=$(R4_VIEWS) \
  PAIR_NETLIST=$(R4_PAIR)/synth/mbc_pair_r4.v RTL_LIST=$(R4_RTL_LIST) REACH= \
  MBC_VIEWS=$(abspath $(R4_VIEWS)) MBC_GDS=$(abspath $(R4_BUILD))/final/mbc_r4.gds \
  PAIR_CONFIG=$(R4_DIR)/pair.mk

.PHONY: r4-pair r4-pair-image r4-check_seam r4-views-commit signoff-r4 signoff-pair-r4 r4

r4-pair: r4-source
	$(MAKE) --no-print-directory pair-final $(R4_PAIR_SETTINGS)

r4-pair-image:
	$(MAKE) --no-print-directory pair-image $(R4_PAIR_SETTINGS)

r4-check_seam:
	$(MAKE) --no-print-directory check_seam $(R4_PAIR_SETTINGS)

# HAND-OFF VIEWS
# Committed in a folder named after the macro
r4-views-commit:
	mkdir -p $(R4_DIR)/mbc_r4
	$(foreach view,lef _SS.lib _TT.lib _FF.lib _pins.txt, \
	  cp $(R4_VIEWS)/mbc_r4$(if $(filter lef,$(view)),.lef,$(view)) $(R4_DIR)/mbc_r4/ &&) true

# SIGN-OFF
signoff-r4:
	signoff run signoff/mbc_r4.toml --out build/signoff/mbc_r4

signoff-pair-r4:
	signoff run signoff/mbc_pair_r4.toml --out build/signoff/mbc_pair_r4

# The derivative and its pair from the sources to GDS and views, then both sign-offs and the
# block's own checks on the derivative's layout. The builds stop at the first failure; every
# check then runs.
R4_BUILDS := r4-source r4-eco r4-views r4-image r4-pair r4-pair-image
R4_CHECKS := signoff-r4 signoff-pair-r4 r4-check_floorplan r4-check_floorplan_bad r4-check_clock_tree \
  r4-check_ports r4-check_vt r4-check_views r4-check_seam r4-scan_shift r4-check_spares
R4_LOGS := build/signoff/logs-r4

r4:
	@mkdir -p $(R4_LOGS)
	@for step in $(R4_BUILDS); do \
	  echo "build $$step"; \
	  $(MAKE) --no-print-directory $$step > $(R4_LOGS)/$$step.log 2>&1 \
	    || { echo "FAIL $$step (see $(R4_LOGS)/$$step.log)"; exit 1; }; \
	done; \
	failed=0; \
	for step in $(R4_CHECKS); do \
	  log=$(R4_LOGS)/$$step.log; \
	  if $(MAKE) --no-print-directory $$step > $$log 2>&1; then \
	    echo "PASS $$step"; \
	  else \
	    echo "FAIL $$step (see $$log)"; failed=$$((failed + 1)); \
	  fi; \
	  grep -h -E '^SIGNOFF ' $$log || true; \
	done; \
	echo "$$failed checks failed"; \
	test $$failed -eq 0

# FLOORPLAN COMPARISON
# The read-data wires and the failing setup paths by class at SS, on the placed block.
R4_COMPARE_BUILD ?= $(R4_BUILD)
R4_PLACED = $(R4_COMPARE_BUILD)/results/asap7/mbc_r4/base/3_place.odb

.PHONY: r4-read_wires r4-path_classes

r4-read_wires:
	WIRES_DESIGN=$(R4_PLACED) $(ROUTER) $(R4_DIR)/read_wires.tcl | grep '^read_wires:'

r4-path_classes:
	CLASS_DESIGN=$(R4_PLACED) CLASS_SDC=$(FUNC_SDC) CLASS_SLACK_MAX=$(R4_CLASS_SLACK_MAX) \
	  LIB_FILES="$(call flow_setting,SLOW_LIB_FILES)" PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(ROUTER) grade/1g2/path_classes.tcl > $(R4_COMPARE_BUILD)/path_classes.txt 2>&1 \
	  || { tail -n 5 $(R4_COMPARE_BUILD)/path_classes.txt; exit 1; }
	grep -E '^path_class(es)?:|^(worst slack|tns)' $(R4_COMPARE_BUILD)/path_classes.txt | head -n 60

# Classes within 50 ps of failing, for the run record
R4_CLASS_SLACK_MAX ?= 50

include $(R4_DIR)/bench.mk

# CLOCK PATHS
# Sinks of clk by arrival at SS on the routed block, and the stages from the port to the latest ones.
R4_PATHS_DESIGN ?= $(R4_BUILD)/results/asap7/mbc_r4/eco/6_final.odb

.PHONY: r4-clock_paths

r4-clock_paths:
	PATHS_DESIGN=$(R4_PATHS_DESIGN) PATHS_SDC=$(FUNC_SDC) PATHS_SINKS="$(R4_PATHS_SINKS)" \
	  RCX_RULES=$(call flow_setting,RCX_RULES) \
	  LIB_FILES="$(call flow_setting,SLOW_LIB_FILES)" \
	  $(ROUTER) $(R4_DIR)/clock_paths.tcl > $(R4_BUILD)/clock_paths.log 2>&1 || { tail -n 5 $(R4_BUILD)/clock_paths.log; exit 1; }
	grep -E "^(clock_paths:|  )" $(R4_BUILD)/clock_paths.log

# CLOCK TREE CHECK
# The block's check on the derivative's routed block, and the Liberty view's insertion arc at
# SS held to the same limit. Both run even after a failure of the other.
R4_CLOCK_VIEW ?= $(R4_VIEWS)/mbc_r4_SS.lib
R4_CLOCK_DESIGN ?= $(R4_BUILD)/results/asap7/mbc_r4/eco/6_final.odb

.PHONY: r4-check_clock_tree r4-check_liberty_clock

r4-check_clock_tree: r4-source
	@failed=0; \
	$(MAKE) --no-print-directory check_clock_tree $(R4_SETTINGS) CHECK_CLOCK_DESIGN=$(R4_CLOCK_DESIGN) || failed=1; \
	$(MAKE) --no-print-directory r4-check_liberty_clock || failed=1; \
	test $$failed -eq 0

r4-check_liberty_clock:
	python3 $(R4_DIR)/check_liberty_clock.py $(R4_CLOCK_VIEW) $(CLOCK_INSERTION_MAX)

# SRAM PATH SLACK
# Read and write paths of each SRAM at SS, on the routed block.
R4_SLACK_DESIGN ?= $(R4_BUILD)/results/asap7/mbc_r4/eco/6_final.odb

.PHONY: r4-read_slack

r4-read_slack:
	SLACK_DESIGN=$(R4_SLACK_DESIGN) SLACK_SDC=$(FUNC_SDC) RCX_RULES=$(call flow_setting,RCX_RULES) \
	  LIB_FILES="$(call flow_setting,SLOW_LIB_FILES)" \
	  $(ROUTER) $(R4_DIR)/read_slack.tcl > $(R4_BUILD)/read_slack.log 2>&1 \
	  || { tail -n 5 $(R4_BUILD)/read_slack.log; exit 1; }
	grep '^read_slack:' $(R4_BUILD)/read_slack.log
