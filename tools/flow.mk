# TOOLS
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
SYNTH_EXE ?= gatesyn
ROUTER_EXE ?= /usr/local/bin/laypnr

# The stock flow runs every stage in the router.
ORFS_TOOLS := OPENROAD_EXE=$(ROUTER_EXE)

# CLOCK TREE
# The router's tree builder spends skew on data paths unless -max_skew bounds it; it keeps
# its own reserve for routing inside the bound. SLVT buffers take about 45 ps off the
# insertion delay against LVT, and the stock choice of RVT is slower still. These arguments
# replace the stock flow's, so its two defaults are repeated.
CTS_MAX_SKEW ?= 60
CTS_BUFFERS := $(foreach size,4 6f 8 12f 16f 24,BUFx$(size)_ASAP7_75t_SL)
ORFS_TOOLS += CTS_ARGS="-sink_clustering_enable -repair_clock_nets -max_skew $(CTS_MAX_SKEW) \
  -buf_list {$(CTS_BUFFERS)}"

# HOLD REPAIR
# The router's hold repair also pads ends that already meet the margin, by a reserve of its
# own. The flow's margin is meant to be the whole reserve, so that padding is turned off.
HOLD_REPAIR_ARGS := -hold_missed_only
ORFS_TOOLS += HOLD_REPAIR_ARGS=$(HOLD_REPAIR_ARGS)

# Own scripts in the router
ROUTER := $(ROUTER_EXE) -exit -no_init -threads $(NUM_CORES)

# SYNTHESIS
# SS corner of LVT and RVT. No SLVT at synthesis.
SYNTH_VTS := LVT RVT
SYNTH_LIB_GROUPS := SEQ_%_SS_nldm_220123.lib INVBUF_%_SS_nldm_220122.lib.gz \
  SIMPLE_%_SS_nldm_211120.lib.gz AO_%_SS_nldm_211120.lib.gz OA_%_SS_nldm_211120.lib.gz
SYNTH_LIBS := $(foreach vt,$(SYNTH_VTS),$(foreach group,$(SYNTH_LIB_GROUPS), \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(subst %,$(vt),$(group)))) \
  $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib

SYNTH_SCRIPT := tools/synth.tcl

# Arguments: file list, constraints, output folder.
define synthesize
SYNTH_TOP=$(DESIGN) SYNTH_REACH=$(REACH) SYNTH_FILE_LIST=$(1) SYNTH_SDC=$(2) SYNTH_OUTPUT_DIR=$(3) \
SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_DONT_USE="$(DONT_USE)" NUM_CORES=$(NUM_CORES) \
$(SYNTH_EXE) $(SYNTH_SCRIPT)
endef

# ECO
# Routing of the nets that a spare ECO changes, sourced by eco/spare_eco.tcl
ECO_ROUTE_HOOK := tools/eco_route.tcl

# REPAIR SETTINGS
# Sourced by the 1.2 GHz grade's floorplan hook. The block's flow does not read them.
REPAIR_SETTINGS_HOOK := tools/repair_settings.tcl
REPAIR_AREA_PER_PERIOD ?= 20
ORFS_TOOLS += REPAIR_SETTINGS_HOOK=$(CURDIR)/$(REPAIR_SETTINGS_HOOK) \
  REPAIR_AREA_PER_PERIOD=$(REPAIR_AREA_PER_PERIOD)

# Bench runs outside sign-off
BENCH_RUN := tools/bench.sh
