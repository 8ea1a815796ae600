# ==============================================================================
# tfp_tile.mk
# Fit tile layout settings by stage
# ==============================================================================

DESIGN_NAME = tfp_tile
DESIGN_JSON = designs/tfp_tile.json
SDC_FILE    = constraints/tfp_tile.func.sdc
SDC_FILES   = constraints/tfp_tile.func.sdc constraints/tfp_tile.shift.sdc \
              constraints/tfp_tile.interface.sdc
MACRO_LEFS  =
MACRO_LIBS_SS =
MACRO_LIBS_TT =
MACRO_LIBS_FF =

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

SYNTH_EFFORT     = medium
SYNTH_RESERVE_PS = 100
SYNTH_BLACKBOX   =

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

FLOORPLAN_STYLE       = tile
CORE_UTILIZATION      = 58
CORE_ASPECT           = 2.0
CORE_MARGIN           = 0.540
MACRO_HALO            = 2
PIN_LAYERS_HORIZONTAL = M4
PIN_LAYERS_VERTICAL   = M5

# Every port faces the spine: the east edge in the tile's own frame. From
# south to north: configuration and doublet loads, issue bus, controls and
# clock, results and scan.
PIN_GROUPS = right:* {cfg_* dbl_b_* dbl_a_* iss_* hold rst_n scan_en scan_in* clk res_* scan_out*}

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

PDN_STYLE    = tile
PDN_M5_PITCH = 5.4
PDN_M6_PITCH = 5.4

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

SCAN_CHAINS         = clk {0 1 2 3}
SCAN_BAND           = 8.64

MIN_ROUTING_LAYER   = M2
MIN_CLOCK_LAYER     = M4
MAX_ROUTING_LAYER   = M6
PLACE_DENSITY       = 0.66
CELL_PAD            = 0
PLACE_REPAIR_TIMING = 1
SETUP_MARGIN        = 100

# ------------------------------------------------------------------------------
# Equivalence of the placed netlist
# ------------------------------------------------------------------------------

EQUIVALENCE_CLOCKS  = clk
EQUIVALENCE_HOLD    = scan_en=0
EQUIVALENCE_REMOVED = scan_out

# ------------------------------------------------------------------------------
# Trial Vt swap
# ------------------------------------------------------------------------------

# Worst setup slack in ps that each pass of the swap keeps, in order.
VT_TRIAL_FLOORS = 100 75 50 25 0

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

CTS_WIRE_LAYER  = M5
CTS_ROOT_BUFFER = BUFx12f_ASAP7_75t_R
CTS_BUFFERS     = BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R
CTS_MAX_SKEW    = 20
CTS_MAX_SLEW    = 60
# The signed-off tile keeps its gates where placement put them.
CTS_GATE_REACH  = 1000
PORT_BUFFER     = BUFx4_ASAP7_75t_R
HOLD_MARGIN     = 10

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

ROUTE_ADJUSTMENT = 0.25
FILL_CELLS       = FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L \
                   FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL

# ------------------------------------------------------------------------------
# ECO on the routed tile
# ------------------------------------------------------------------------------

ECO_SETUP_MARGIN = 0
ECO_HOLD_MARGIN  = 5

# Ports whose case analysis is lifted while limits are repaired: none, since
# the tile's scan enable tree meets its limits in sign-off as it stands.
ECO_LIFT_CASE =

# Worst slacks in ps that the Vt recovery keeps, setup at SS and hold at FF
# in both modes, as derived in the project plan, Vt plan. The tile keeps
# 12 ps more setup than the top: recovered to 3 ps, its paths read up to
# 11.4 ps lower inside the top's flat timing (top_vt_eco_01).
VT_SETUP_MARGIN = 15
VT_HOLD_MARGIN  = 5
