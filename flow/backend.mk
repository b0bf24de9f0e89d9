# CLOCK TREE
# The trunk and H-tree are built by cts.tcl ahead of the tree builder, which then sees only the
# quadrant taps, the gated clocks and cam_clk. Timing is repaired in post_cts.tcl, once the SDC has
# been read again with the clock propagated.
export PRE_CTS_TCL = $(EVR_SCRIPTS)/cts.tcl
export POST_CTS_TCL = $(EVR_SCRIPTS)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export EVR_CLOCK_TRUNK_BUFFER = sg13g2_buf_16
export EVR_CLOCK_ROOT_BUFFER = sg13g2_buf_8
export EVR_CLOCK_SPAN = 600
export EVR_CLOCK_GATE_CELL = sg13g2_slgcp_1
export EVR_CLOCK_PIN_SLEW = 0.16
export EVR_CLOCK_SPLIT_BUFFER = sg13g2_buf_4
export EVR_CLOCK_LEAF_SPAN = 150
export EVR_CLOCK_LEAF_LIFT = 3
export EVR_CLOCK_MAX_FANOUT = 8
export EVR_CLOCK_TOLERANCE = 0.05
export EVR_CLOCK_WIRE_DELAY = 0.0004
export EVR_CLOCK_REACH = 200
export EVR_CLOCK_CHAIN_BUFFER = sg13g2_buf_2
export EVR_CLOCK_STAGE_DELAY = 0.10
export EVR_CLOCK_TRIM_ROUNDS = 4
export EVR_CLOCK_PAD_WINDOW = 0.05
export EVR_CLOCK_PAD_PASSES = 4
export CTS_BUF_LIST = sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 60
export CTS_BUF_DISTANCE = 100
export EVR_MACRO_CLOCK_BUFFER = sg13g2_buf_4
export EVR_MACRO_CLOCK_BUFFER_DELAY = 0.12
export EVR_MACRO_CLOCK_LEAD = 0.15
# The tree is sized for the layers that its nets are routed on (Metal4 and Metal5 on average), not
# for the platform's clock wire, which stands for the lower metals.
export EVR_CLOCK_WIRE_LAYERS = Metal4 Metal5

# TIMING REPAIR
export EVR_HELD_PORTS = scan_en test_mode bist_start
export EVR_STATIC_PORTS = test_mode
# scan_en switches only in shift mode, where sign-off times it at the shift clock. The flow times one
# SDC at the functional period, so its setup paths are cut there and only its hold is repaired.
export EVR_SHIFT_PORTS = scan_en
export SETUP_SLACK_MARGIN = 0.05
export HOLD_SLACK_MARGIN = 0.05
# Routed and extracted, long nets from small drivers and into the SRAM pins came out with 1.5 times
# the slew that global routing estimated (0.90 ns for 0.56 at a queue's BIST address), and macro
# outputs with 1.5 times the load. Repairs before routing leave that much room.
export SLEW_MARGIN = 40
export CAP_MARGIN = 40
export EVR_MACRO_PIN_BUFFER = sg13g2_buf_4
export EVR_MACRO_PIN_REACH = 60

# ROUTING
# Clock nets above the leaves run on Metal4 to TopMetal1, and those wider than EVR_CLOCK_NDR_SPAN
# take double width and spacing on Metal4 and Metal5. With a floor of 200 um, FastRoute stopped
# with GRT-0228 (a wrapped usage count), so every tree net gets the rule.
export PRE_GLOBAL_ROUTE_TCL = $(EVR_SCRIPTS)/pre_global_route.tcl
export EVR_CLOCK_LAYERS = Metal4-TopMetal1
export EVR_CLOCK_NDR_SPAN = 0

# Antennas are repaired after global routing with a ratio margin, and whatever the detailed routes
# break again is repaired after them, around the fill that goes in before detailed routing.
export SKIP_ANTENNA_REPAIR = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export POST_GLOBAL_ROUTE_TCL = $(EVR_SCRIPTS)/post_global_route.tcl
export PRE_DETAIL_ROUTE_TCL = $(EVR_SCRIPTS)/pre_detail_route.tcl
export POST_DETAIL_ROUTE_TCL = $(EVR_SCRIPTS)/post_detail_route.tcl
export EVR_ANTENNA_MARGIN = 30
export EVR_ANTENNA_ITERATIONS = 5

# FINISHING
# The final report repeats the clock and timing figures with each corner's own parasitics.
export POST_FINAL_REPORT_TCL = $(EVR_SCRIPTS)/post_final_report.tcl

# HAND-OFF VIEWS AND ECO
# The platform's extraction rules are nominal. Slow and fast scale their capacitance by 1.12 and 0.88,
# the spread of the corner rules at sign-off.
export EVR_SPEF_SCALE_SLOW = 1.12
export EVR_SPEF_SCALE_FAST = 0.88
