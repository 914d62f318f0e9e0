# Flow settings, by stage

# Design
export DESIGN_TOP := pohang_frc
export LANES ?= 8
export THREADS := 8

# Platform
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
export TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
VT_TAGS := R L SL
VT_LIBS := RVT LVT SLVT
export CELL_LEFS := $(foreach tag,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef)
export LIB_SS := $(foreach vt,$(VT_LIBS),\
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)
export LIB_FF := $(foreach vt,$(VT_LIBS),\
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)_FF_nldm_211120.lib.gz \
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_FF_nldm_220122.lib.gz \
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)_FF_nldm_211120.lib.gz \
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_FF_nldm_220123.lib \
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_FF_nldm_211120.lib.gz)
MACROS := fakeregfile_64x64
export MACRO_LEFS := $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export MACRO_LIBS := $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export RC_SETTINGS := $(PLATFORM_DIR)/setRC.tcl
export RCX_RULES := $(PLATFORM_DIR)/rcx_patterns.rules
export TRACKS := $(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Sources and constraints
export RTL_FILES := $(sort $(wildcard rtl/*.v))
export SDC_FUNC := constraints/pohang_frc.func.sdc
export SDC_SHIFT := constraints/pohang_frc.shift.sdc

# Cells that no step may use: DFFHQx4 has no scan twin and the x1p/xp cells hurt routing
export DONT_USE_CELLS := DFFHQx4_ASAP7_75t_* *x1p*_ASAP7* *xp*_ASAP7*

# Synthesis
export SYNTH_EFFORT := medium

# Floorplan, lengths in um
# Release 5.0 builds each tap table from four register-file slices in one row along a core edge.
# With the macro area down by 1,239 um2 and the halos up by about 390 um2, the core of 2,856
# sites by 357 rows keeps 4.0's free area (about 9,500 um2) at a ratio of 1.6, frozen here (die
# 158.220 x 100.170 um, 15,848.9 um2, 95.8% of 4.0's).
export CORE_UTILIZATION := 54
export CORE_ASPECT := 1.6
export CORE_MARGIN := 2.0
export CORE_WIDTH := 154.224
export CORE_HEIGHT := 96.39
# A macro's pin face keeps 2 um for the pins' escape, its other sides 1 um, enough to keep cells
# off its edge. Against 2 um all round this gives back about 500 um2 to the cells.
export MACRO_HALO := 2.0
export MACRO_BACK_HALO := 1.0
# The input strip west of the slice rows holds the input registers and their hold buffers, 283 um2
# in 4.0 (run r28), at about 65% in 4.5 um of free width
export TABLE_INSET := 5.5
# The slice rows' channels match the banks'. Each holds the tap registers of two slices and the
# address and enable pins of both.
export SLICE_CHANNEL := 9.0
# The banks stand in two mirrored pairs, each pair's two pin faces across one channel. The channel
# and the kernel band share the width that the tables, banks and output band leave, so that both
# bands come to the same density (band budget, run r27).
export BANK_CHANNEL := 9.0
# The bank rows stand 6.5 um from the north and south core edges: 1 um of halo and 1.2 um clear of
# the 4.32 um equalizer strips, which leaves 27.4 um for the merge between the rows (4.0: 29.6 um)
export BANK_ROW_INSET := 6.5
# The output band holds the output formatting and registers, 484 um2 in 3.2, at about 60%
export OUTPUT_BAND := 8.0
export EQ_STRIP := 4.32
# The equalizer pins keep the 3.2 column's width, 61.2 um over the east part of the bank band
export EQ_COLUMN := 61.2
export PIN_KEEPOUT := 2.0
# Each slice's 52 tap registers are fenced beside its read pins, which span 6.1 um of its face.
# At 0.36 um2 a scan flop, a strip of 3.5 x 10 um is filled to 53%, leaving 2 um of the channel
# between the two strips of a pair.
export TAP_STRIP_WIDTH := 3.5
export TAP_STRIP_LENGTH := 10.0
export TAP_DISTANCE := 25

# Power grid, pitches in um
export RAIL_PITCH := 0.54
# The kernel, merge and output cells need no more than 5.4 um on M5 and 8.64 um on M6, at which
# they drop under 1%. At the sustained workload each bank draws about 8.4 mW by its Liberty view
# and estimate, and the drop under the banks stays within 1.4% only with straps at 2.16 um on M5
# and 4.32 um on M6 over the macros.
export M5_STRAP_PITCH := 5.4
export M6_STRAP_PITCH := 8.64
export MACRO_M5_STRAP_PITCH := 2.16
export MACRO_M6_STRAP_PITCH := 4.32
export TOP_STRAP_PITCH := 10.0
# The M7 straps stand 9.74 um from the core's west edge (2.0 um up to 4.0, where M8 and M9 still
# start), which puts a whole M7 strap of each net at least 2.1 um inside every macro grid of 5.0
export M7_STRAP_OFFSET := 9.74

# Placement
export SIGNAL_LAYERS := M2-M7
export CLOCK_LAYERS := M4-M7
export PLACE_DENSITY := 0.70
export PLACE_REPAIR_TIMING := 1

# Scan chains
# The constraints time scan_in[15] and scan_out[15] on cfg_clk, so the cfg_clk flops go in chain 15.
export SCAN_CHAINS := 16
export SCAN_CFG_CHAIN := 15
export SCAN_BAND := 6.0
export ASYNC_INPUTS := core_rst_n cfg_rst_n

# Spare cells, in clusters on a grid at half the pitch of the bank pairs east-west and SPARE_GRID_ROWS rows from
# the south equalizer strip to the north one. Each cluster holds one of each entry of SPARE_MIX.
# Seven rows, an odd count, put the middle row through the gap between the tables. With six, the
# gap was the one place of the standard-cell area more than 14.4 um from a cluster (21.4 um).
export SPARE_GRID_ROWS := 7
export SPARE_REGPORT_DEPTH := 16.0
export SPARE_TIE := TIELOx1_ASAP7_75t_R
export SPARE_MIX := sdfh=SDFHx1_ASAP7_75t_R icg=ICGx1_ASAP7_75t_R \
	nand2=NAND2x1_ASAP7_75t_R nand2=NAND2x1_ASAP7_75t_R nor2=NOR2x1_ASAP7_75t_R nor2=NOR2x1_ASAP7_75t_R \
	inv=INVx2_ASAP7_75t_R inv=INVx2_ASAP7_75t_R aoi22=AOI22x1_ASAP7_75t_R oai22=OAI22x1_ASAP7_75t_R \
	ao21=AO21x1_ASAP7_75t_R oa21=OA21x2_ASAP7_75t_R xor2=XOR2x1_ASAP7_75t_R buf=BUFx4_ASAP7_75t_R

# Clock tree
# LVT buffers on a tree priced at M5, skew bounded for the port registers and the macros. The
# trunk takes BUFx6f and up: with BUFx4 in the list the builder reached the registers at a mean
# of 320 ps on the 3.2 placement, against 288 ps without it, for the same clock power (run r24).
export CTS_WIRE_LAYER := M5
export CTS_BUFFERS := BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
export CTS_ROOT_BUFFER := BUFx16f_ASAP7_75t_L
export CTS_MAX_SLEW := 60
export CTS_MAX_SKEW := 30
# Leaves are sized by load. A leaf buffer drives its registers' clock pins (0.48 fF each in the
# typical view) and about 0.11 fF of wire for each of them, a fit over the 647 leaf nets of the
# routed 3.1 layout. A BUFx4 in LVT gives a 45 ps edge into 21 fF at the typical corner, which
# leaves 15 ps of sign-off's 60 ps for a slower input edge and for detailed routing, so a leaf takes
# up to 20 fF, 33 registers, within 30 um. At 19 ohm/um and 0.17 fF/um such a leaf puts about 6 ps
# between its nearest and farthest register. A buffer switches the same energy whatever its
# load, and the 3.1 tree's leaves of at most 19 registers carried 10 on average, so its 653 leaf
# buffers drew 1.8 mW of their own at the workload. The builder's leaves of ungated registers
# take the same count. The builder then copies a leaf into smaller ones where its own aim at SS
# needs it (256 copies on the 3.2 placement). With copies forbidden it put levels of its own under
# the gates instead, with slower edges and 1 mW more in the clock network and registers (run r24).
export CTS_REGISTER_CLOCK_CAP := 0.48
export CTS_LEAF_WIRE_CAP := 0.11
export CTS_LEAF_MAX_CAP := 20
export CTS_CLUSTER_SIZE := 33
export CTS_CLUSTER_DIAMETER := 30
export CTS_LEAF_BUFFER := BUFx4_ASAP7_75t_L
# cfg_clk's own tree, for its 85 registers at 0.59 fF each (50 fF in all)
# No net of it carries more than one leaf's 20 fF, which a BUFx4 drives, so the trunk's BUFx6f and
# up would only add input load and internal power
export CFG_CTS_BUFFERS := BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L
# The root drives the leaf inputs (0.55 fF each) and the wire between the register groups along
# the north edge (up to 70 um, 12 fF on M5), under 20 fF with nine leaves
export CFG_CTS_ROOT_BUFFER := BUFx4_ASAP7_75t_L
# A leaf takes at most the core's 20 fF, 33 registers. The builder splits leaves further for its
# own slew aim at SS and gave about 10 registers a leaf, as it did in release 3.2.
export CFG_CTS_CLUSTER_SIZE := 33
# The registers sit in groups beside their pins, tens of um apart. At 30 um a leaf stays within
# one group, with about 6 ps of wire between its registers, and spends no load on a gap.
export CFG_CTS_CLUSTER_DIAMETER := 30
# The input ports' capture gate stays 2.5 ps behind the mean register arrival, as in the 3.1 tree
# at this stage (308.3 against 305.8 ps), within 1 ps
export CTS_INPUT_CAPTURE_GATE := u_input.u_input_gate.u_icg
export CTS_INPUT_CAPTURE_OFFSET := 2.5
export CTS_INPUT_CAPTURE_TOLERANCE := 1.0
# After the tree every branch (a gate, a leaf of ungated registers or a macro driver) is brought
# within CTS_BALANCE_TOLERANCE ps of its target by its cell's size and Vt, both listed slowest first
export CTS_BALANCE_TOLERANCE := 5
# The branches outside the top gate of the data path (the trunk's own gates and the leaves of
# ungated registers) came 6 ps earlier against those under it on the routed 3.2 layout than on the
# placement estimate (run r24), so they aim 6 ps behind the mean, within 2 ps
export CTS_TOP_GATE := u_datapath_gate.u_icg
export CTS_OUTSIDE_TOP_GATE_OFFSET := 6
# Members of the groups that exchange paths, and the leaves under their gates, come within 2 ps, so
# that each group's spread stays at that of the 3.1 tree
export CTS_GROUP_TOLERANCE := 2
export CTS_TUNE_VTS := $(VT_TAGS)
export CTS_CELL_FORMAT := %s_ASAP7_75t_%s
export CTS_GATE_SIZES := ICGx1 ICGx2 ICGx2p67DC ICGx3 ICGx4 ICGx4DC ICGx5 ICGx5p33DC ICGx6p67DC ICGx8DC
export CTS_LEAF_SIZES := BUFx2 BUFx3 BUFx4 BUFx6f BUFx8 BUFx12f BUFx16f
export CTS_DRIVER_SIZES := BUFx4 BUFx6f BUFx8 BUFx12f
# Each macro gets a driver of its own, hung on a tree net at least MACRO_CLOCK_LEAD ps ahead of the
# mean arrival at its unit's registers, and delay buffers of about MACRO_CLOCK_STEP ps until it
# comes within half a step of that mean
export MACRO_CLOCK_DRIVER := BUFx6f_ASAP7_75t_L
export MACRO_CLOCK_BUFFER := BUFx2_ASAP7_75t_L
export MACRO_CLOCK_STEP := 18
export MACRO_CLOCK_LEAD := 60
export MACRO_CLOCK_MAX_BUFFERS := 8
# The table address and enable run from the in_ pins with 376 ps of input delay to eight pins of
# each table's row, over about 100 um, and kept +27.5 ps on the first routed trial (run r30). The
# slices' read data has about 550 ps to spare into the tap registers, and the address pins' hold
# over 20 ps at FF, so the slices' read clock aims this much after the mean of the tap unit's
# registers.
export TABLE_CLOCK_DELAY := 20

# Repair after the tree, in ps
export CTS_SETUP_MARGIN := 10
# A top that times the block flat reads hold a few ps worse than the block alone, so repair aims
# at 16 ps, which leaves about 11 ps at FF after extraction.
export HOLD_MARGIN := 16
export HOLD_MAX_BUFFER_PERCENT := 30
# The data inputs' hold is the top's budget, read from the hand-off views, so their paths aim at
# 4 ps, enough for sign-off's extraction. At 16 ps, 3.1 put 1,868 hold buffers behind these ports
# (four on each equalizer bit), which drew 1.03 mW at the workload (run r24).
export PORT_HOLD_MARGIN := 4
export PORT_HOLD_INPUTS := in_valid in_sof in_re* in_im* eq_in_coef* eq_in_valid
# The top reads a port's hold from the views less the spread of their insertion delay, 30 ps at
# FF in 5.0, where scan_in[2] kept 29.6 ps and read -0.2 ps (run r30). The scan inputs of core_clk
# aim at 32 ps; their paths carry no traffic, so the buffers cost no power.
export SCAN_PORT_HOLD_MARGIN := 32

# Routing
# M4 to M7 keep the platform's cut of 0.25. It had been 0.2 because placement left a fifth of the
# tap registers west of the tables, so their read data ran back over the tables on M6 and overflowed
# just inside the pin faces. With the registers fenced in front of the pins the tables are clear,
# and the first route leaves only one row of one-track overflows on M6 over bank 1, which the
# route after repair clears.
export ROUTE_LAYER_ADJUSTMENTS := M2-M3 0.2 M4-M7 0.25
export ROUTE_CONGESTION_ITERATIONS := 100
export ROUTE_SETUP_MARGIN := 5
# Downsizing on global routes gives up slack down to 20 ps. The extraction after detailed routing
# read setup 14 ps better than the global route on the first layout of this tree.
export POWER_RECOVERY_PERCENT := 100
export POWER_RECOVERY_MARGIN := 20
export ROUTE_BOTTOM_LAYER := M2
export ROUTE_TOP_LAYER := M7

# Clock leaves on the routed database
# The tree is balanced on placement parasitics, and routed its leaves drift a few ps apart again
# (17.4 ps of skew on the routed layout of run r24). Leaf buffers move by threshold voltage alone
# to within 1.5 ps of the mean, while hold keeps 4 ps.
export CLOCK_TRIM_TOLERANCE := 1.5
export CLOCK_TRIM_HOLD_MARGIN := 4

# Threshold voltage recovery on the routed database
# Cells move to a slower flavour only where their paths keep 25 ps at SS, 5 ps over the floor of
# 20 ps for every path class. On the 3.1 layout the flow's extraction read the worst setup slack
# 7 ps under sign-off's (29.3 against 36.7 ps), so the margin is not spent by the extraction.
export VT_SETUP_FLOOR := 25

# Finish
# Decaps first, then plain fillers for the gaps that are left, in each Vt, since a gap takes the
# implant of the cells beside it
FILL_MASTERS := $(foreach size,10 6 4 2 1,DECAPx$(size)) FILLER FILLERxp5
export FILL_CELLS := $(foreach tag,$(VT_TAGS),$(foreach master,$(FILL_MASTERS),$(master)_ASAP7_75t_$(tag)))
export NETLIST_LEAVE_OUT := $(FILL_CELLS) TAPCELL_ASAP7_75t_R
export KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
export GDS_FILES := $(foreach tag,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)
# The macros have no layout and stand in the GDS as black boxes
export GDS_ALLOW_EMPTY := fake.*
