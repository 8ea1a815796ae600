# ==============================================================================
# tfp_top.mk
# Processor top layout settings by stage
# ==============================================================================

DESIGN_NAME = tfp_top
DESIGN_JSON = design.json
SDC_FILE    = constraints/tfp_top.func.sdc
SDC_FILES   = constraints/tfp_top.func.sdc constraints/tfp_top.shift.sdc \
              constraints/tfp_top.interface.sdc

TILE_VIEWS    = build/tfp_tile/views
SRAM_DIR      = $(FLOW_HOME)/platforms/asap7
MACRO_LEFS    = $(SRAM_DIR)/lef/fakeram_256x128.lef $(TILE_VIEWS)/tfp_tile.lef
MACRO_LIBS_SS = $(SRAM_DIR)/lib/NLDM/fakeram_256x128.lib $(TILE_VIEWS)/tfp_tile_SS.lib
MACRO_LIBS_TT = $(SRAM_DIR)/lib/NLDM/fakeram_256x128.lib $(TILE_VIEWS)/tfp_tile_TT.lib
MACRO_LIBS_FF = $(SRAM_DIR)/lib/NLDM/fakeram_256x128.lib $(TILE_VIEWS)/tfp_tile_FF.lib

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

SYNTH_EFFORT     = medium
SYNTH_RESERVE_PS = 100
SYNTH_BLACKBOX   = tfp_tile

# ------------------------------------------------------------------------------
# Floorplan, in um
# ------------------------------------------------------------------------------

FLOORPLAN_STYLE = array
CORE_MARGIN     = 1.080
MACRO_HALO      = 2

# Tiles in two columns of six rows around the spine, the right column
# mirrored so that every tile faces it.
TILE_MASTER   = tfp_tile
TILE_ROWS     = 6
SPINE_WIDTH   = 24.084
CHANNEL_WIDTH = 11.880
WEST_MARGIN   = 14.040
EAST_MARGIN   = 14.040

# South band: configuration rows along the edge, then the SRAM pairs with
# their pin edges facing a shared channel. North band: track FIFO.
# The pairs stand two each side of the spine's axis.
SRAM_MASTER     = fakeram_256x128
SRAM_Y          = 10.800
SRAM_CHANNEL    = 19.980
SRAM_PAIR_GAP   = 6.480
SRAM_CENTER_GAP = 16.200
SOUTH_BAND      = 103.680
NORTH_BAND      = 21.600
BAND_GAP        = 5.940

# Archive bus stages, fenced into the margin strips beside their pins. The
# bus crosses the die between the two stages, which have the whole cycle.
# The hit and track ports' reset synchronizers stand beside their ports too,
# so that the reset masks of their handshakes stay short.
MARGIN_FENCES = u_archive_west.* arc_in_* u_archive_east.* arc_out_* \
                u_hit_reset.* hit_* u_track_reset.* trk_*
FENCE_REACH   = 12

# Cells stay this far from each channel mouth in the margin strips.
MOUTH_CLEAR   = 3

PIN_LAYERS_HORIZONTAL = M4 M6
PIN_LAYERS_VERTICAL   = M5

# Pins stand eight tracks apart. Packed at two, the 513 archive pins of an
# edge took 49 um, and global routing overflowed in the archive fences
# beside them.
PIN_MIN_DISTANCE      = 8

# Regions are given as shares of the edge, turned into um by the floorplan.
PIN_GROUPS = \
    left:0.02-0.48   {hit_*} \
    left:0.52-0.98   {arc_in_*} \
    right:0.52-0.98  {trk_*} \
    right:0.02-0.48  {arc_out_*} \
    bottom:0.05-0.60 {s_axi_*} \
    bottom:0.62-0.95 {clk axi_clk rst_n axi_rst_n test_mode scan_en scan_in* scan_out*}

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

PDN_STYLE     = top
PDN_M5_PITCH  = 5.4
PDN_M6_PITCH  = 10.8
PDN_M7_PITCH  = 10.8
PDN_M7_STRIPS = 7.4 288.2
PDN_M8_PITCH  = 12.5
PDN_M8_OFFSET = 4.0
PDN_M9_PITCH  = 12.5
PDN_M9_OFFSET = 2.791

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# Core flops fill chains 24 to 30 after the tiles' 0 to 23, configuration
# flops chain 31 alone.
SCAN_CHAINS         = clk {24 25 26 27 28 29 30} axi_clk {31}
SCAN_BAND           = 8.64
SCAN_SYNC_STAGES    = stage1 stage2

MIN_ROUTING_LAYER   = M2
MIN_CLOCK_LAYER     = M4
MAX_ROUTING_LAYER   = M7
PLACE_DENSITY       = 0.60
CELL_PAD            = 0

# Unpadded, each archive stage packed into the end of its fence nearest the
# other stage, and its 512 wires all took the one channel there, which
# overflowed global routing. Padded to about 8 um a cell, a stage fills
# its fence along the pins and its wires spread over the channels beside it.
PLACE_PADDED        = u_archive_west.* u_archive_east.*
PLACE_PADDING       = 64
PLACE_REPAIR_TIMING = 1
SETUP_MARGIN        = 0

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# A trunk of strong RVT buffers runs from the clock pin up the spine on M7 to
# the root at the array's centre height, and three branches of equal wire
# and cells lead to the taps between the rows of each pair of tile rows. The
# builder grows trees only below the taps and the regions' roots.
CTS_TRUNK_ROOT_Y = 328.86
CTS_TRUNK_TAPS   = 178.74 328.86 478.98
CTS_TRUNK_PITCH  = 120
CTS_TRUNK_BUFFER = BUFx12f_ASAP7_75t_R
CTS_TRUNK_LAYER  = M7
CTS_OTHER_CLOCKS = axi_clk

# Sinks more than CTS_SPINE_REACH from the spine's axis, in the channels and
# the margin strips, hang on roots of their own beside them, fed along lines
# of buffers from the trunk below the root. The south band's root is fed
# from the spine's foot. Buffers ahead of each such root bring its registers
# to the mean of those below the taps.
CTS_SPINE_REACH  = 70
CTS_MARGIN_FEED  = root

# A tile's clock pin is a sink like a register's, balanced by the insertion
# delay of its timing view. Each SRAM's clock pin gets its own buffer after
# the tree is built, high enough up the tree that the SRAM is clocked 40 ps
# before its nearest register at SS.
CTS_WIRE_LAYER         = M5
CTS_ROOT_BUFFER        = BUFx12f_ASAP7_75t_R
CTS_BUFFERS            = BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R
CTS_MAX_SKEW           = 20
CTS_MAX_SLEW           = 60
CTS_CLUSTER_SPAN       = 30
CTS_REGISTER_TREE_PINS = fakeram_256x128/clk
CTS_MACRO_BUFFER       = BUFx6f_ASAP7_75t_R
CTS_MACRO_LEAD_PS      = 40

# Gates farther than CTS_GATE_REACH from their registers' centre move beside
# them; a gate whose registers span more than CTS_GATE_SPLIT_REACH is copied
# for each part of them.
CTS_GATE_REACH       = 20
CTS_GATE_SPLIT_REACH = 40

# axi_clk's tree is delayed at its root by buffers of the tree's type until
# its crossing registers stand 32 ps after their clk partners at FF.
CTS_BALANCE_CLOCKS  = clk axi_clk
CTS_DELAY_BUFFER    = BUFx12f_ASAP7_75t_R
CTS_CLOCK_OFFSET_PS = 32
PORT_BUFFER         = BUFx4_ASAP7_75t_R
HOLD_MARGIN         = 10

# Hold repair lifts its RVT-only mark from the faster flavours, and with it
# the flow's own bar on delay cells, latches and fractional sizes there.
# Lifted in the same way after the tree, that bar let repair take HB1xp67
# delay cells, so the top marks those cells again. The tile keeps its
# release 1.0 flow, so that its layout stays byte for byte as it is.
REPAIR_KEEP_DONT_USE = 1
PORT_BUDGETS_ON_WIRES = 1

# Chains are stitched again once the tree stands, in its order. A link left
# with less hold slack than this takes a lock-up latch.
SCAN_LINK_MARGIN = 10

# The chains are stitched again after the tree, so the floorplan and scan
# check reads the layout after the ECO stage.
CHECK_STAGE = 7_eco

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

# Horizontal wires cross the array only in the 11.88 um channels and the
# bands, since the tiles block M2 to M6 and M7 runs vertically. The archive
# bus crowds the channel mouths beside its fences, so the top holds back 10%
# of each layer, not the tile's 25%.
ROUTE_ADJUSTMENT = 0.10
FILL_CELLS       = FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L \
                   FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL

# ------------------------------------------------------------------------------
# ECO and GDS
# ------------------------------------------------------------------------------

# The repairs time global routes, and the archive input paths, whose window
# between the input budget and the hold buffers is narrow, then read up to
# 8 ps slower on the extracted wires. Aimed at 5 ps, the ECO stage ended at
# -3.3 ps at SS; aimed at 15 ps, at +11.1 ps (top_route_05).
ECO_SETUP_MARGIN = 15
ECO_HOLD_MARGIN  = 5

# Ports whose case analysis is lifted while limits are repaired, with their
# value in the functional constraints. Held at 0, scan_en showed no slew in
# the flow, while sign-off found 60 scan enable pins of the frame scheduler's
# anchor flops at 0.370 ns against 0.320 in both modes.
ECO_LIFT_CASE = scan_en 0 test_mode 0

# The kit has no drawn layout of the SRAM, so its cell stays empty.
GDS_MACROS      = build/tfp_tile/final.gds
GDS_ALLOW_EMPTY = fakeram_256x128

# ------------------------------------------------------------------------------
# Vt recovery
# ------------------------------------------------------------------------------

# Worst slacks in ps that the Vt recovery keeps, setup at SS and hold at FF,
# in the flow's timer (project plan, Vt plan). Recovered to 3 ps, the top's
# paths into the tiles read up to 11.1 ps lower in flat timing
# (top_vt_eco_02): those keep 9 ps more. Recovered to 5 ps, the top missed
# setup in sign-off by 2.1 ps (top_eco_signoff_01), so it keeps 9 ps, as
# near as the closed top's start of +9.3 ps allows; sign-off still reads
# -0.9 ps there (top_vt_eco_04).
VT_SETUP_MARGIN       = 9
VT_HOLD_MARGIN        = 5
VT_BLOCK              = tfp_tile
VT_BLOCK_SETUP_EXTRA  = 9

# The recovery of the top reads the recovered tile's views and streams its
# layout.
ECO_TILE_VIEWS    = build/tfp_tile_eco/views
ECO_MACRO_LEFS    = $(SRAM_DIR)/lef/fakeram_256x128.lef $(ECO_TILE_VIEWS)/tfp_tile.lef
ECO_MACRO_LIBS_SS = $(SRAM_DIR)/lib/NLDM/fakeram_256x128.lib $(ECO_TILE_VIEWS)/tfp_tile_SS.lib
ECO_MACRO_LIBS_TT = $(SRAM_DIR)/lib/NLDM/fakeram_256x128.lib $(ECO_TILE_VIEWS)/tfp_tile_TT.lib
ECO_MACRO_LIBS_FF = $(SRAM_DIR)/lib/NLDM/fakeram_256x128.lib $(ECO_TILE_VIEWS)/tfp_tile_FF.lib
ECO_GDS_MACROS    = build/tfp_tile_eco/final.gds

# ------------------------------------------------------------------------------
# Pictures
# ------------------------------------------------------------------------------

# The top is twice as tall as it is wide, so its routed picture is drawn
# narrower than the tile's to stay small.
ROUTED_PICTURE_WIDTH = 240
