# synthesis
SYNTH_TOOL ?= gatesyn
SYNTH_THREADS ?= 8
SYNTH = $(SYNTH_TOOL) tools/synth.tcl
SYNTH_VERSION = $(SYNTH_TOOL) --version
# number and source sum as README.rst lists them, such as "0.19.0 (source 058d8684d804)"
SYNTH_RELEASE_VERSION = $(SYNTH_TOOL) --version | sed -n 's/^[^ ]* \([^ ]*\) source=\([^ ]*\).*/\1 (source \2)/p'
# gatesyn lets an SDC source files only below its own folder or DESIGN_DIR, so
# constraints in a subfolder name the project's root
SYNTH_SDC_ROOT = DESIGN_DIR=$(CURDIR)

# place and route
PNR_TOOL ?= laypnr
PNR_THREADS ?= 8
PNR = $(PNR_TOOL) -threads $(PNR_THREADS) -no_splash -no_init -exit
PNR_VERSION = $(PNR_TOOL) -version

# simulation
SIM_TOOL ?= poppy
SIM = $(SIM_TOOL) sim
SIM_VERSION = $(SIM_TOOL) --version

# equivalence
EQUIV_TOOL ?= eqcheck
EQUIV = $(EQUIV_TOOL) --config
EQUIV_VERSION = $(EQUIV_TOOL) --version
EQUIV_THREADS ?= 8
EQUIV_WALL_S ?= 600
EQUIV_CHECK = SYNTH_TOOL=$(SYNTH_TOOL) EQUIV_TOOL=$(EQUIV_TOOL) EQUIV_THREADS=$(EQUIV_THREADS) \
	EQUIV_WALL_S=$(EQUIV_WALL_S) tools/equiv_check.sh

# gate-level simulation from X, with the kit's models and no timing
GATE_SIM = $(SIM_TOOL) sim -nospecify -DFUNCTIONAL --top

# gate-level simulation with SDF delays: negative limits act, and a violation
# sets the flop to X and is listed in the report $(1)
SIM_THREADS ?= 4
TIMED_SIM = $(SIM_TOOL) sim +neg_tchk -tchk_xgen -tchk_report $(1) --threads $(SIM_THREADS) --top
TIMED_SIM_CHECK = tools/timed_sim_check.sh

# RTL simulation of the testbench beside extra top modules, as the sign-off's
# simulator runs it: timing checks off; $(1) top modules, $(2) files and plusargs
RTL_SIM = $(SIM_TOOL) sim -nospecify --threads $(SIM_THREADS) $(addprefix --top ,$(1)) $(2)
