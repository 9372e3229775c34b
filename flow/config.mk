export JBD_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export DESIGN_NAME = jbd_chip
export DESIGN_NICKNAME = jbd_chip
export PLATFORM = ihp-sg13g2
export NUM_CORES ?= 8

# SOURCES
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES ?= $(JBD_ROOT)/rtl/jbd_pkg.sv $(filter-out %/jbd_pkg.sv,$(sort $(wildcard $(JBD_ROOT)/rtl/*.sv)))
export SDC_FILE = $(JBD_ROOT)/constraints/jbd_flow.sdc

# MACROS
export SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
# The views without Metal4 obstructions, which the Makefile writes with
# scripts/sram_lef.py. flow/macro_obstructions.tcl restores them as routing
# obstructions after the power grid.
export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(JBD_ROOT)/build/sram_lef/$(macro).lef)
export ADDITIONAL_GDS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(macro).gds)
export ADDITIONAL_TYP_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)
export ADDITIONAL_SLOW_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
# The kit has no SRAM view at -40 C. Its fast view at -55 C stands in at the
# fast corner.
export ADDITIONAL_FAST_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
export CORNERS = slow fast

# SYNTHESIS
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8680
export REMOVE_ABC_BUFFERS = 1
# Input pads would otherwise serve the mapper as buffers.
export DONT_USE_CELLS = sg13g2_IOPad*
export SYNTH_CANONICALIZE_TCL = $(JBD_ROOT)/flow/synth_keep_pads.tcl

# FLOORPLAN
# The core side follows from the first synthesis at 53% utilization. The die
# adds, on each side, the seal ring offset and bond pads (140 um), the pad
# cells (180 um) and a gap of about 43 um for the core ring, so that the core
# starts on the row and site grid.
export CORE_SIDE = 2086.56
export PAD_RING_DEPTH = 362.88
DIE_SIDE := $(shell echo "$(CORE_SIDE) + 2 * $(PAD_RING_DEPTH)" | bc)
CORE_END := $(shell echo "$(CORE_SIDE) + $(PAD_RING_DEPTH)" | bc)
export DIE_AREA = 0 0 $(DIE_SIDE) $(DIE_SIDE)
export CORE_AREA = $(PAD_RING_DEPTH) $(PAD_RING_DEPTH) $(CORE_END) $(CORE_END)
export PAD_LIST = $(JBD_ROOT)/doc/pads.csv
export FOOTPRINT_TCL = $(JBD_ROOT)/flow/pad_ring.tcl
export PRE_FLOORPLAN_TCL = $(JBD_ROOT)/flow/keep_cells.tcl
export POST_FLOORPLAN_TCL = $(JBD_ROOT)/flow/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(JBD_ROOT)/flow/floorplan.tcl
export TAPCELL_TCL = $(JBD_ROOT)/flow/rows.tcl
export PDN_TCL = $(JBD_ROOT)/flow/pdn.tcl
export POST_PDN_TCL = $(JBD_ROOT)/flow/macro_obstructions.tcl
export MAKE_TRACKS = $(JBD_ROOT)/flow/make_tracks.tcl
export FASTROUTE_TCL = $(JBD_ROOT)/flow/fastroute.tcl
# Via resistances as the kit's technology view gives them (flow/layer_rc.tcl)
export LAYER_PARASITICS_FILE = $(JBD_ROOT)/flow/layer_rc.tcl

# PLACEMENT
export PLACE_DENSITY = 0.55
# Timing-driven global placement stays off, as the kit's flow needs with scan
# flops in the netlist.
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1
export DONT_BUFFER_PORTS = 1
export POST_GLOBAL_PLACE_TCL = $(JBD_ROOT)/flow/post_global_place.tcl

# CLOCK TREE
# Tree structure, taps and sizes in doc/plan.rst (Clock tree). The kit's
# fanout limit of 8 holds on clock nets too, so leaf clusters take at most 8
# sinks. The tree builder's own obstruction handling and dummy loads are
# off, and CTS_ARGS replaces the flow's cluster and distance settings.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 \
	-distance_between_buffers 400 -sink_clustering_buffer sg13g2_buf_4 -tree_buf sg13g2_buf_8 \
	-root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
	-dont_use_dummy_load -no_obstruction_aware
export CLOCK_BUFFER_SIZES = sg13g2_buf_8 sg13g2_buf_16
export CLOCK_SINK_SLEW = 0.10
# A register clock pin further than this from its leaf driver (um) gets a
# buffer among its neighbours whatever its estimated slew (flow/tree_sizes.tcl).
export CLOCK_SINK_REACH = 200
# Whether a register across a macro from its leaf driver moves to a leaf on
# its own side (flow/tree_sizes.tcl). Off, as release 1.0.1's layout is
# built.
export CLOCK_REHOME ?= 0
# Each macro's lead of its clock pins over its earliest capture register,
# release 1.0's at sign-off (slow corner, runs/r37_clock_baseline.rst)
export CLOCK_MACRO_LEADS = u_core.u_band0.u_sram 0.657 u_core.u_band1.u_sram 0.659 \
	u_core.u_band2.u_sram 0.897 u_core.u_band3.u_sram 0.841 u_core.u_ctx.u_sram 0.751 \
	u_core.u_gray0.u_sram 0.750 u_core.u_gray1.u_sram 0.757 u_core.u_gray2.u_sram 0.570 \
	u_core.u_gray3.u_sram 0.567 u_core.u_pat0.u_sram 0.645 u_core.u_pat1.u_sram 0.751
# Each macro's tap drives a chain of clock buffers at most this far apart
# (um), each buffer taken as this much delay (ns, slow corner) in choosing
# the tap's net (flow/clock_taps.tcl). At 800 um against 700 the band2 and
# band3 pins came 0.08 ns and the gray0 and gray1 pins 0.09 ns earlier on the
# tree stage (e50 against e45).
export CLOCK_TAP_SPACING = 800
export CLOCK_TAP_STAGE = 0.20
# Leaf balance and macro crossings (flow/clock_balance.tcl), both off: window
# for the CLK registers' arrival on the tree stage (ns, slow corner,
# placement estimate), whether every register has it or only those around
# the macros, the lead margin for the macros' capture registers, how far a
# leaf buffer may reach for a new net (um, 0 for off), and how far a clock
# buffer may move to keep its wires clear of the macros (um, 0 for off). On
# the trials of runs/t40_tree_trials.rst both put registers later at global
# route, not earlier.
# The upper bound and the lead margin serve the capture delays below. From
# r41's tree stage (e45) to its sign-off, the leads of band2 and band3 fell
# by 0.29 ns, gray2's and gray3's by 0.22, pat0's and pat1's by 0.19 and
# ctx's by 0.09 ns (their chains' last wires detoured round the channels,
# band2's and band3's 1,796 um of wire over 531 um), while band0's and
# band1's rose by 0.10 and 0.14 ns. The tree stage therefore asks 0.35 ns over
# each macro's lead: with 0.30 band2's lead on the tree stage was 1.156 ns
# (e54), 0.03 ns short of 0.897 after r41's fall, and 1.201 ns with 0.35
# (e53). At the bound of 2.48 ns gray0's and gray1's capture registers
# (2.33 ns) took no delay on e51, one step of 0.16 ns putting them over it.
# A new group's first step now includes its split buffer (about 0.32 ns in
# all); at 2.80 ns that left band2's lead at 1.050 ns on the tree stage
# (e56), at 2.95 ns 1.253 ns (e57), with the CLK registers up to 2.962 ns.
export CLOCK_WINDOW = 1.80 2.95
export CLOCK_BALANCE_ALL = 0
export CLOCK_LEAD_MARGIN = 0.35
export CLOCK_BALANCE_REACH = 0
export CLOCK_UNCROSS_REACH = 0
# Buffer put in front of a macro's early capture registers, which move to a
# leaf buffer of their own, until the macro has its lead and
# CLOCK_LEAD_MARGIN, within CLOCK_WINDOW's upper bound (flow/clock_balance.tcl;
# empty for none)
export CLOCK_CAPTURE_DELAY = sg13g2_buf_2
# Rounds of capture delays at most (44 register groups took a fourth on e53),
# and the buffer that takes a group of at most 8 capture registers off its
# leaf net: with the leaf's own sg13g2_buf_8 the 318 such buffers took
# 1.97 mW on the tree stage (r42), with sg13g2_buf_4 1.22 mW for 323 (e53).
export CLOCK_CAPTURE_ROUNDS = 5
export CLOCK_CAPTURE_SPLIT = sg13g2_buf_4
export HOLD_SLACK_MARGIN = 0.05
# Hold margin of the stage after the repair rounds, which times each sign-off
# mode at the fast corner in a session of its own (flow/eco_hold.tcl, ns).
# Sign-off's extraction of the filled chip reads the worst endpoint about
# 22 ps lower than this stage's extraction of the routed database
# (runs/r51_eco_stages.rst).
export HOLD_ECO_MARGIN ?= 0.05
# Bound of the port skew stage over the mean clock arrival of the registers in
# shift mode, slow corner (flow/eco_port_skew.tcl, ns; sign-off's is 1.2)
export PORT_SKEW_TARGET ?= 1.10
# Margins for the detours of detailed routing. On r14a the flow had met setup
# and repaired every slew and capacitance limit at global route, and sign-off
# then read 218 slew and 68 capacitance violations on the routed chip.
export SETUP_SLACK_MARGIN = 0.1
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export SKIP_CTS_REPAIR_TIMING = 1
# Output buffers of the clock gates and clock multiplexers, before the tree
export PRE_CTS_TCL = $(JBD_ROOT)/flow/pre_cts.tcl
export POST_CTS_TCL = $(JBD_ROOT)/flow/post_cts.tcl

# ROUTING
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PRE_GLOBAL_ROUTE_TCL = $(JBD_ROOT)/flow/global_route.tcl
# The stage goes on to detailed routing with any overflow left after 30
# congestion iterations. The overflow is read from the stage's report and
# recorded with the run.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion

export POST_GLOBAL_ROUTE_TCL = $(JBD_ROOT)/flow/post_global_route.tcl
# The stage's own antenna repair left none by the global routes, and the
# detailed routes then broke 56 rules; each repair after detailed routing
# starts the router again (up to 20 iterations). One such round at most.
export MAX_REPAIR_ANTENNAS_ITER_DRT = 1

# Slew, capacitance and setup repair on the extracted routes, and routing of
# the touched nets
export POST_DETAIL_ROUTE_TCL = $(JBD_ROOT)/flow/eco_route.tcl

# The stage stops after 20 iterations, and what is left counts in sign-off's
# DRC.
export DETAILED_ROUTE_END_ITERATION = 20

# FINISHING
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
# The pad straps of the north and south sides are joined to the core ring
# on the routed database, ahead of the filler cells: they lie between the pad
# cells and the core on TopMetal1 and TopMetal2, where no signal is routed,
# so placement and routing are those of the stages before (flow/pad_straps.tcl).
export PRE_FILLCELL_TCL = $(JBD_ROOT)/flow/pad_straps.tcl
