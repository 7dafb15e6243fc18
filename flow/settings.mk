# design
export TOP ?= pcc_top
export RESULTS ?= build/pcc
export REPORTS ?= $(RESULTS)/reports

# kit, slow corner first
export KIT_REF = $(PDK_ROOT)/ihp-sg13g2/libs.ref
export TECH_LEF = $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_tech.lef
export SC_LEF = $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
export MACRO = RM_IHPSG13_1P_1024x32_c2_bm_bist
export MACRO_LEF = $(KIT_REF)/sg13g2_sram/lef/$(MACRO).lef
export SLOW_LIB = $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export FAST_LIB = $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
export TYP_LIB = $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
export MACRO_SLOW_LIB = $(KIT_REF)/sg13g2_sram/lib/$(MACRO)_slow_1p08V_125C.lib
export MACRO_FAST_LIB = $(KIT_REF)/sg13g2_sram/lib/$(MACRO)_fast_1p32V_m55C.lib
export MACRO_TYP_LIB = $(KIT_REF)/sg13g2_sram/lib/$(MACRO)_typ_1p20V_25C.lib
export RCX_RULES = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
export RC_FILE = $(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
export SIGNOFF_SDC_DIR = /opt/signoff

# release 1.0, rebuilt from its commit
RELEASE_1_0 := ab19b3d
BASE_DIR ?= $(RESULTS)/release_1_0
BASE_RESULTS ?= $(BASE_DIR)/build/pcc
BASE_FLOORPLAN = $(BASE_RESULTS)/2_1_floorplan.def

# synthesis
export SYNTH_SDC = constraints/func.sdc
export SYNTH_NETLIST = $(RESULTS)/synth.v
export SYNTH_STAGES = $(RESULTS)/synth_stages
export SYNTH_REPORTS = $(REPORTS)
# border times of an earlier synthesis to keep, such as a release's (flow/borders.mk)
export SYNTH_BORDERS ?=
export CLOCK_GATE_CELL = sg13g2_slgcp_1
export SCAN_CELL = sg13g2_sdfrbp_1
export DONT_USE_CELLS = sg13g2_dfrbp_2 sg13g2_dfrbpq_2 sg13g2_sdf* sg13g2_dl* sg13g2_lgcp_1 \
	sg13g2_sighold sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*

# layout timing
export FLOW_SDC = constraints/flow.sdc
export JUDGE_MODES = func bist

# floorplan: the core is sized from the netlist at this utilization
export CORE_UTILIZATION = 0.52
# core width and height in um, fixed at RTL freeze; empty sizes the core from the netlist
export FROZEN_CORE = 4262.40 1050.84
export ASPECT_RATIO = 4.0
export BUFFER_ALLOWANCE = 0.10
export SPARE_ALLOWANCE = 0.01
export CORE_MARGIN = 10.0
export MACRO_HALO = 10.0
export MIN_CHANNEL = 150.0
export MIN_PORT_GAP = 100.0
export MIN_SOUTH_CENTRE = 1000.0
export SITE = CoreSite

# macros by slot: composite 0-7, local 8-11, soft 12-13
export MACRO_SLOTS ?= $(foreach slot,0 1 2 3 4 5 6 7 8 9 10 11 12 13,*g_sram?$(slot)?.u_sram.u_macro)

# pins
export PIN_LAYER_H = Metal3
export PIN_LAYER_V = Metal2
export NORTH_PINS = comp_* loc_*
export SOUTH_PINS = soft_* res_*
export WEST_PINS = apb_* clk pclk rst_n presetn test_mode scan_en scan_in* scan_out*
# pins as release 1.0's floorplan placed them, rebuilt from its commit; empty places them anew
export FROZEN_PINS = $(BASE_FLOORPLAN)

# power grid
export RAIL_WIDTH = 0.44
export CELL_STRAP_WIDTH = 1.6
export CELL_STRAP_PITCH = 60.0
export LENGTH_STRAP_WIDTH = 4.0
export LENGTH_STRAP_PITCH = 40.0
export TAP_STRAP_WIDTH = 10.0
export TAPS_PER_RAIL = 5

# routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export MIN_ALLOWED_LAYER = Metal1
export MAX_ALLOWED_LAYER = TopMetal1

# placement; a region budget caps its density through a partial blockage
export PLACE_DENSITY = 0.60
export REGION_BUDGETS = channel_west=0.60 channel_centre=0.60 channel_east=0.60 south_centre=0.60 north_gap=0.55
export PLACE_SEED = 1
# the registers of the bus clock at the west end of the channel, as the floorplan plans it
export BUS_CLOCK_REACH = 400

# scan
export SCAN_CHAINS = 10
export SCAN_CORE_CHAINS = 9
export SCAN_CORE_CLOCK = clk
export SCAN_BUS_CLOCK = pclk
export SCAN_ENABLE = scan_en
export PORT_BUFFER = sg13g2_buf_2
export REPAIR_MAX_SLEW = 0.45
export SYNC_FIRST_STAGES = *.meta *.meta$$*

# spares: groups on a grid over the rows, each within reach of every cell
export SPARE_GROUP = sg13g2_inv_1:3 sg13g2_inv_4:1 sg13g2_buf_2:2 sg13g2_buf_4:1 sg13g2_nand2_1:3 sg13g2_nand3_1:1 \
	sg13g2_nor2_1:3 sg13g2_a21oi_1:2 sg13g2_o21ai_1:2 sg13g2_mux2_1:2
export SPARE_TIE = sg13g2_tielo
export SPARE_TIE_HIGH = sg13g2_tiehi
export SPARE_FLOPS = 2
export SPARE_TIE_FANOUT = 8
export SPARE_PITCH = 280 240
export SPARE_REACH = 200
export SPARE_SHARE = 0.01

# clock tree: a spine along the channel, trees below its taps, macros ahead
export CTS_CLOCK = clk
export CTS_BUS_CLOCK = pclk
export CTS_SPINE_CELL = sg13g2_buf_16
export CTS_SPINE_STEP = 450
export CTS_SPINE_LEVELS = 4
export CTS_MACRO_CELL = sg13g2_buf_8
export CTS_MACRO_LEVEL = 3
export CTS_MACRO_LEAD = 0.7
export CTS_GATE_REACH = 20
export CTS_LEAF_SIZE = 8
export CTS_LEAF_CELL = sg13g2_buf_4
export CTS_TREE_CELL = sg13g2_buf_8
export CTS_MAX_SLEW = 0.15
export CTS_BUFFERS = sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export CTS_PAD_CELL = sg13g2_buf_4
export CTS_PAD_DELAY = 0.15
export CTS_PAD_ROUNDS = 8
export CTS_ROOT_CELLS = sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2
export CTS_MEAN_MARGIN = 0.08

# repair after the tree, at the slow and fast corners
export REPAIR_DONT_USE = sg13g2_lgcp_1 sg13g2_sighold sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp sg13g2_fill_* \
	sg13g2_decap_* sg13g2_dlh* sg13g2_dll* sg13g2_dfrbp* sg13g2_sdfbbp_1
export HOLD_SLACK_MARGIN = 0.1
export SETUP_SLACK_MARGIN = 0.3

# global route
export MIN_CLOCK_LAYER = Metal3
export LAYER_ADJUSTMENTS = Metal2=0.65 Metal3=0.5 Metal4=0.15 Metal5=0.15 TopMetal1=0.15
export ANTENNA_CELL = sg13g2_antennanp
# sign-off's antenna check counts each layer's area from the pin up and read
# 232 where the router's read 197 on a macro input, so the repair aims 30% under
export ANTENNA_MARGIN = 30

# decap, fill and the final layout; the kit gives no decap capacitance, so
# it is taken from the gate area of each cell (pF, and pF in total)
export DECAP_CELLS = sg13g2_decap_8 0.024 sg13g2_decap_4 0.012
export DECAP_TARGET = 500
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
export GDS_CELLS = $(KIT_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(KIT_REF)/sg13g2_sram/gds/$(MACRO).gds
export LAYOUT_TECH = $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyt

# clock reports and hand-off views, each corner in a session of its own
export CORNERS = slow typ fast
# release 2.0 replaces release 1.0, so its mean insertion may move this far
export CLOCK_MEAN_BOUND = 0.07
