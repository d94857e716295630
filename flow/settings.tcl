# ============================================================================
# settings.tcl
# Layout settings of abalone_tra by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Design and kit
# ----------------------------------------------------------------------------

set DESIGN_NAME             abalone_tra
set LEVEL_NAME              abalone_tra
set FLOW_VARIANT            [expr {[info exists ::env(FLOW_VARIANT)] ? $::env(FLOW_VARIANT) : "base"}]
set RESULTS_DIR             [expr {[info exists ::env(FLOW_RESULTS)] ? $::env(FLOW_RESULTS) : "build/flow"}]
set REPORTS_DIR             $RESULTS_DIR/reports
set SDC_FILE                constraints/abalone_tra_func.sdc

# Cell views as the sign-off reads them, memory views from the kit
set PLATFORM_DIR            $::env(FLOW_HOME)/platforms/ihp-sg13g2
set SRAM_DIR                $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set TRACK_BUFFER            RM_IHPSG13_2P_512x32_c2_bm_bist
set ALIGN_BUFFER            RM_IHPSG13_1P_512x64_c2_bm_bist

set TECH_LEF                $PLATFORM_DIR/lef/sg13g2_tech.lef
set SC_LEF                  $PLATFORM_DIR/lef/sg13g2_stdcell.lef
set ADDITIONAL_LEFS         [list \
  $SRAM_DIR/lef/$TRACK_BUFFER.lef \
  $SRAM_DIR/lef/$ALIGN_BUFFER.lef]
set SLOW_LIB_FILES          [list \
  $PLATFORM_DIR/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $SRAM_DIR/lib/${TRACK_BUFFER}_slow_1p08V_125C.lib \
  $SRAM_DIR/lib/${ALIGN_BUFFER}_slow_1p08V_125C.lib]
set FAST_LIB_FILES          [list \
  $PLATFORM_DIR/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $SRAM_DIR/lib/${TRACK_BUFFER}_fast_1p32V_m55C.lib \
  $SRAM_DIR/lib/${ALIGN_BUFFER}_fast_1p32V_m55C.lib]
set SET_RC_TCL              $PLATFORM_DIR/setRC.tcl
set RCX_RULES               $PLATFORM_DIR/rcx_patterns.rules

set PLACE_SITE              CoreSite
set TIEHI_CELL_AND_PORT     {sg13g2_tiehi L_HI}
set TIELO_CELL_AND_PORT     {sg13g2_tielo L_LO}
set SITE_WIDTH              0.48
set ROW_HEIGHT              3.78
set DONT_USE_CELLS          {
  sg13g2_dlh* sg13g2_dll* sg13g2_sighold sg13g2_ebufn_* sg13g2_einvn_*
  sg13g2_lgcp_1 sg13g2_dfrbp_2 sg13g2_sdfbbp_1 sg13g2_antennanp
}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Die frozen at RTL freeze: a netlist change moves utilization, not the outline
set DIE_SIZE                {2783.52 1988.28}

# Margins are whole sites in x and whole rows in y
set CORE_MARGIN             {10.08 11.34}
set MACRO_PLACE_HALO        {10.08 7.56}
set MACRO_PLACE_CHANNEL     150.0
set MACRO_GAP               21.0

# West strip for the front ends, east strip for the C1 output stage
set FRONT_END_WIDTH         400.0
set C1_STAGE_WIDTH          200.0

# Offset of the east macros' west edges inside a gcell of the global route
# (7.2 um, fifteen Metal2 tracks); below 0 they are not held
set GCELL_SIZE              7.2
set MACRO_GCELL_OFFSET      -1

# Half of the south edge that takes the pass-through outputs
set PASS_OUT_HALF           west

# Density cap in percent over the middle of each alignment-buffer channel,
# between pin bands of the given height; 0 leaves the channels open
set ALIGN_CHANNEL_DENSITY   0
set ALIGN_PORT_BAND         30.0

set IO_PLACER_H             Metal3
set IO_PLACER_V             Metal2
set PIN_MIN_PITCH           2.52
set PIN_EDGE_CLEARANCE      20.0

set MIN_ROUTING_LAYER       Metal2
set MAX_ROUTING_LAYER       Metal5

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set SCAN_FLOP_MAP           {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}
set SCAN_CORE_CHAINS        15
set SCAN_RING_CHAIN         15
set SCAN_ENABLE_PORT        scan_en
set SYNC_FIRST_STAGE        {*stage_1*}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set PDN_RAIL_WIDTH          0.44
set PDN_M5_WIDTH            2.0
set PDN_M5_PITCH            30.24
set PDN_M5_OFFSET           7.56
set PDN_TM1_WIDTH           4.0
set PDN_TM1_PITCH           100.8
set PDN_TM1_OFFSET          25.2

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set PLACE_DENSITY           0.60
set GPL_TIMING_DRIVEN       1
set GPL_ROUTABILITY_DRIVEN  0
set TIE_SEPARATION          2.0
set SETUP_SLACK_MARGIN      0.0

# Alignment-buffer write port registers placed at their pins, as the read
# capture registers always are
set ALIGN_PORT_REGISTERS    0

# Data slew ceiling for every repair, well under the cells' own limits. The
# sign-off's slow corner reads 12% more wire capacitance than the flow, and
# a weak cell on a long net gains most from that.
set MAX_DATA_SLEW           0.8

# Reset trees: loads of each buffer, and the buffer for the span of its
# loads in microns
set RESET_TREE_FANOUT       6
set RESET_TREE_BUFFERS      {
  150  sg13g2_buf_2
  500  sg13g2_buf_4
  1200 sg13g2_buf_8
  inf  sg13g2_buf_16
}

# ----------------------------------------------------------------------------
# Reports and global route estimate
# ----------------------------------------------------------------------------

set REPORT_SLACK_MAX        0.8

set ROUTING_LAYER_ADJUSTMENT {
  Metal2 0.35
  Metal3 0.20
  Metal4 0.15
  Metal5 0.10
}

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# Leaves of seven sinks leave room for one macro clock pin within the
# fanout limit of 8; root at the die centre
set CTS_ROOT_BUF            sg13g2_buf_16
set CTS_CLUSTER_SIZE        7
set CTS_CLUSTER_DIAMETER    150
set CTS_HOLD_MARGIN         0.1
set MACRO_LEAF_STRENGTH     8
set CLOCK_ROUTING_LAYERS    Metal4-Metal5
set CLOCK_WIRE_LAYERS       {Metal5 Metal4}

# Tap buffers at the channel mouths of macro columns, each taking the clock
# sinks of its channel; 0 leaves every sink to the tree builder
set CLOCK_CHANNEL_TAPS      0
set CLOCK_TAP_GAP           10.0

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set ROUTE_HOLD_MARGIN       0.05
set CAP_MARGIN              12
set ANTENNA_DIODE           sg13g2_antennanp
set ANTENNA_MARGIN          10
set DECAP_CELLS             {sg13g2_decap_8 sg13g2_decap_4}
set FILL_CELLS              {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# ----------------------------------------------------------------------------
# Variant
# ----------------------------------------------------------------------------

if {$FLOW_VARIANT ne "base"} {
  source flow/settings_$FLOW_VARIANT.tcl
}

# Trial settings of an experiment, outside the committed ones
if {[info exists ::env(FLOW_TRIAL)]} {
  source $::env(FLOW_TRIAL)
}
