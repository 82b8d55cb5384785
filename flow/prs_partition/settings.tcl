# FLOORPLAN
# The routed partition at RTL freeze holds 9,614 um2 of cells, taps and SRAMs after the tree
# and repair, which fill 48% of the core below (200.12 x 100.17 um, 2.00:1). It places at
# about 45%. The gaps of about 8 um beside the SRAM columns carry some 230 signals between
# the engine channel and the datapath.
set core_margin 0.27
set core_rows 371
set core_sites 3706

# SRAM COLUMNS
# Columns from the east edge inward: T1 against the edge with its pins to the west, the
# engine channel, T0 mirrored with its pins to the east, and the action SRAMs stacked with
# their pins to the west. Each bank's pair is told apart by instance name, bank 0 first.
set transition_master fakeram_256x128
set action_master fakeram_256x64
set engine_channel 20.0
set sram_gap_south 8.1
set macro_halo {2.0 1.08}

# The upper action SRAM's lowest output pin lies 48 nm above its edge, so the stacked pair
# stands one halo apart, or the pin's wire breaks M4 spacing to the lower SRAM.
set action_gap 1.08
set hold_buffer_strip 2.0

# SCAN
set package_file [open rtl/prs_pkg.sv]
regexp {PARTITION_SCAN_CHAINS\s*=\s*([0-9]+)} [read $package_file] -> scan_chain_count
close $package_file
set scan_chain_limit 400
set scan_enable_port scan_en
set test_mode_port test_mode

# The router's timer sees the enable as a constant in both modes and gives its tree no
# slew, so the tree is built strong enough to need no repair. The sign-off's timer read up
# to 0.38 ns at leaves of a tree of BUFx4 at a fanout of 24 that repair had resized, and
# 0.44 ns at the inputs of a second level whose parents each drove 16 of them, and 0.32 ns
# where they drove six.
set scan_enable_fanout 16
set scan_enable_buffer BUFx8_ASAP7_75t_R
set scan_enable_upper_fanout 4
set scan_enable_upper_buffer BUFx12f_ASAP7_75t_R

# PINS
# Spans are {first last} in um along the edge, west to east or south to north. Half the scan
# chains have their pins at each end of the north edge.
set scan_pins_west {}
set scan_pins_east {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  if {$chain < $scan_chain_count / 2} {
    lappend scan_pins_west "scan_in\[$chain\]" "scan_out\[$chain\]"
  } else {
    lappend scan_pins_east "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
}
set pin_groups [list \
  windows     left   M4 {1.0 99.0}    {hdr_data[*] hdr_valid hdr_ready} \
  vectors     bottom M5 {2.0 104.0}   {vec_data[*] vec_beat vec_status[*] vec_valid vec_ready} \
  scan_west   top    M5 {2.0 56.0}    $scan_pins_west \
  requests    top    M5 {60.0 92.0}   {cfg_req_data[*] cfg_req_last cfg_req_valid cfg_req_ready} \
  control     top    M5 {94.0 100.0}  {test_mode scan_en core_rst_n core_clk} \
  responses   top    M5 {102.0 134.0} {cfg_rsp_data[*] cfg_rsp_last cfg_rsp_valid} \
  scan_east   top    M5 {138.0 178.0} $scan_pins_east \
]

# ROUTING
set signal_layers M2-M5
set clock_layers M4-M5

# POWER GRID
# Rails on M1 and M2 along the rows, and M5 straps over the whole block that are also its
# supply pins. VDD and VSS straps alternate at half the pitch.
set rail_width 0.018
set strap_width 0.12
set strap_pitch 2.88
set strap_offset 0.72

# CONTEXT WINDOW REGIONS
# A window's registers and byte multiplexers draw up to 0.88 mW at 1.25 times the virus
# activity, and the clock leaves and buffers that drive them about 0.3 mW more. At 1.2 uW
# per um2, 1.5 times the flat mean, that needs some 1,000 um2, so each window has a fenced
# region of 1,260 um2 with room for its drivers, which join it (regions.tcl). Its cells are
# padded eight sites each side, so that the placer spreads them over most of it at its
# target density. Unpadded, at a target of 0.5, they would take two fifths of it. With
# eight sites no partition bin was over twice the flat mean on two layouts, and with nine
# two bins over the extractor's lanes were (Hot spots 3 and 4). The regions lie north and
# south of the shift logic that both windows share. Three levels of that logic are padded,
# because with two the gap between the regions still read 2.2 times the mean, and so are
# the clock leaves inside the regions.
set context_region_width 63.0
set context_region_area 1260.0
set context_region_west 12.0
set context_region_centres {0.3 0.7} ;# of the core height, context 0 south
set context_member_padding 8
set context_driver_passes 4
set shared_logic_levels 3
set shared_logic_padding 4
set context_clock_padding 4

# PLACEMENT
# Over six seeds, a target density of 0.50 placed as fast as 0.58 and spreads the datapath
# more for its wires. At 0.45 the engine's loop paths grew long.
set place_density 0.50

# CLOCK TREE
# Clock wires are estimated on M5, whose resistance is about a third of the platform's clock
# wire. The skew bound leaves room under the 100 ps that the top and the partitions share.
# A bound of 20 ps made the tree deeper and took more hold buffers, not fewer.
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
set clock_root_buffer BUFx12_ASAP7_75t_R
set clock_max_skew 40
set hold_corner FF
set port_buffer BUFx2_ASAP7_75t_R

# Hold inside the block read 4 to 6 ps worse in flat timing of the top than here. The input
# ports may change at the mean clock arrival, so every window bit needs hold delay, and the
# repair may grow the cell count by more than its default fifth.
set setup_margin 5
set hold_margin 6
set hold_buffer_percent 40
set hold_buffer BUFx2_ASAP7_75t_R
set shift_sdc_file [file join constraints prs_partition.shift.sdc]

# ROUTING
# Global routing keeps a quarter of each layer in reserve for the detailed router.
set route_adjustment 0.25
set route_setup_margin 30

# Slews read up to 0.46 ns on extracted wires where repair on global routes saw them within
# the 0.32 ns limit, so both repairs after the tree keep a fifth of each limit in hand.
set route_slew_margin 20
set route_cap_margin 10
set eco_setup_margin 10
set slew_limit 320
set rc_rules [file join $platform_dir rcx_patterns.rules]

# FINISH
# The filler placer matches each gap's threshold implant, so every flavor needs its own.
set decap_cells {}
set filler_cells {}
foreach vt $vt_flavors {
  foreach size {10 6 4 2 1} {
    lappend decap_cells DECAPx${size}_ASAP7_75t_$vt
  }
  lappend filler_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
set view_corners {SS TT FF}
