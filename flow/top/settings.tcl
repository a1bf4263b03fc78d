# ce_top layout settings

# Libraries
set vt_list {RVT LVT}
set macros {fakeram7_64x256}
set blocks {ce_slice}

# Cells barred from synthesis
# DFFHQx4 has no scan twin, and the scan flops go in after the floorplan. The inverting gates of
# drive xp5 and up are free, as in the slice, so that synthesis can take a register's inverted
# output into the gate that reads it. They take about 2,150 cells off synthesis and narrow the
# column by 3.6 um, which the grid below was strengthened for (record "Inverting gates at the top").
set synthesis_dont_use {*x1p*_ASAP7* *xp33_ASAP7* *xp25_ASAP7* *xp2_ASAP7* SDF* DFFHQx4*}

# Floorplan
# The column width is solved for the target utilization, and the row channel for the
# aspect ratio, within its limits. The upper one stays clear of the 12 um channel limit.
set target_utilization 0.54
set utilization_tolerance 0.01
set aspect_ratio 1.6
set channel_min 4.5
set channel_max 10.0
# The edge strips are 2 um of rows outside the slices' halo, wide enough for the port registers.
set edge_strip 2.0
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054
set core_margin 0.540
# Release 1.1's core, which its utilization solved (324.81 x 203.58 um die), held from release 1.3 on
set held_core_sites 5995
set held_core_rows 750

# Slices: instance, orientation and corner of the array
# The east slices are mirrored so that their port edges face the column, and the north ones
# flipped so that their banks lie along the die edge.
set slice_places {
    u_slice0 R0   south west
    u_slice1 MY   south east
    u_slice2 MX   north west
    u_slice3 R180 north east
}
set slice_halo 1.0

# Dump buffer, stacked in the middle of the column with its pins facing the logic
set macro_halo 1.0
set macro_gap 4.0

# Dump-buffer pointers, fenced beside the gap between the macros on the upper macro's pin edge
set dump_pointers {u_dump_buffer.*ptr_q* u_dump_buffer.read_next_q* u_dump_buffer.fetched_q*}
set pointer_region_width 9.0
set pointer_region_height 16.0

# Fetch pipeline stages, fenced at the two ends of the column
set fetch_stage1 {u_fetch.fetch_stage1_q*}
set fetch_stage2 {u_fetch.fetch_stage2_q*}
set fetch_region_depth 14.0
set fetch_layers M6-M7

# Pins by interface and edge
set west_ports {upd_* cmd_* apb_* pclk presetn}
set east_ports {de_*}
set north_ports {clk rst_n scan_en scan_in* scan_out*}
set axi_control {axi_awvalid axi_awready axi_awaddr* axi_awlen* axi_awsize* axi_awburst* axi_wvalid axi_wready
                 axi_wlast axi_bvalid axi_bready axi_bresp* axi_arvalid axi_arready axi_araddr* axi_arlen*
                 axi_arsize* axi_arburst* axi_rvalid axi_rready axi_rresp* axi_rlast}
set axi_write_data {axi_wdata* axi_wstrb*}
set axi_read_data {axi_rdata*}
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5 M7}
set fetch_pin_layer M7
# Fetch pins stand within this distance of the column on each side, in um.
set fetch_pin_reach 70.0
set north_pin_layer M5
# Release 1.2's hand-off pins, written by scripts/pin_reference.py, which the floorplan keeps
set held_pins released_pins.txt

# Layers
set signal_layers M1-M7
set clock_layers M4-M7
set power_layers {M1 M2 M5 M6 M7 M8 M9}

# Power grid
# Rails on M1 and M2, M5 straps in the top's own rows, M6 straps across the slices' M5 pins,
# and a mesh on M7, M8 and M9, whose M9 straps are the supply pins.
set rail_width 0.018
# Width, spacing, pitch and offset of each strap set, in um. The M5 set has no offset of its own,
# because it is aligned to the dump buffer (see the grid script), its first strap this far inside
# the rails' ends.
set strap_m5 {0.120 0.072 5.400}
set strap_m5_inset 0.050
set strap_m6 {0.288 0.096 5.400 1.500}
set strap_m7 {0.544 0.160 10.800 2.000}
# M8 carries no signals, so it takes twice the straps of M9. The drop at the south end of the
# narrower column came mostly through M7, whose straps run up to 10.8 um to an M8 strap.
set strap_m8 {1.600 1.000 10.800 4.000}
set strap_m9 {1.600 1.000 21.600 4.000}
# pdngen's default via arrays break the cut spacing above M6.
set cut_pitch_m6_m7 0.078
set cut_pitch_m8_m9 0.114
set ir_budget 2.0
# Each slice's power from its own placement at SS with default activity, in watts
set block_power {ce_slice 0.035}

# Taps
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# Scan
set scan_chains {{clk 4 0} {pclk 1 4}}
set unscanned_flops {}
set sync_first_stages {*_sync.stage1_q*}
# Registers without reset (the spares, the APB request fields, the core's response and the fetch pipe), kept off chain ends
set unreset_registers {spare_* u_apb_slave.address_q* u_apb_slave.data_q* u_apb_slave.write_q* u_regs.response_* u_fetch.*}
set async_inputs {rst_n presetn}
set block_chains {u_slice0 5 u_slice1 9 u_slice2 13 u_slice3 17}
set block_chain_count 4

# Spare cells
# Groups on a square grid, and a second group where a square holds control registers. Each group
# holds the cells that a metal-only fix of decode, muxing or a register takes (AO22 with an inverter
# makes a 2-input mux), and both tie cells. The pitch and reach are derived in the specification.
set spare_pitch 30.0
set spare_reach 40.0
# No group stands in the 12 um of rows in front of the dump buffer's pin edges.
set spare_pin_lane 12.0
set spare_control {u_regs.* u_command.* u_ring.* u_update_steer.* u_apb_slave.*}
set spare_control_least 200
set spare_groups 39
set spare_mix {
    inv  INVx2_ASAP7_75t_R   2
    buf  BUFx2_ASAP7_75t_R   1
    nand NAND2x1_ASAP7_75t_R 2
    nor  NOR2x1_ASAP7_75t_R  2
    aoi  AOI22x1_ASAP7_75t_R 1
    oai  OAI22x1_ASAP7_75t_R 1
    ao   AO22x1_ASAP7_75t_R  1
    xor  XOR2x1_ASAP7_75t_R  1
    flop SDFHx1_ASAP7_75t_R  2
}
set spare_tie_low TIELOx1_ASAP7_75t_R
set spare_tie_high TIEHIx1_ASAP7_75t_R
set spare_high_kinds {nand aoi xor}

# Placement
set place_density 0.62
# The column carries the wide buses of the AXI ports, the dump buffer and the slice streams.
set place_options {-routability_driven}
set place_seed 1

# Clock tree
# Built as in the slices, from x12 buffers and up on M5 wire. The slices' own trees reach 305 ps
# at SS, so the top's tree feeds their clock pins from high in the tree.
set clock_wire_layer M5
set clock_root_buffer BUFx24_ASAP7_75t_R
set clock_buffers {BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R}
set clock_max_skew 25
set clock_cluster_diameter 20
set clock_max_sink_slew 65
# Leaf nets whose registers span more than this are split after the tree is built.
set clock_leaf_span 25
# Each slice's clock pin is delayed by a chain of buffers of the first kind, whose last buffer
# takes whichever of the other cells brings the slice's mean register nearest the top's. The
# tree stage aims within the tolerance (ps at SS), the sign-off layout within 8 ps.
set slice_delay_buffer BUFx12f_ASAP7_75t_R
set slice_delay_cells {
    BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx4f_ASAP7_75t_R BUFx5_ASAP7_75t_R
    BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx10_ASAP7_75t_R BUFx12_ASAP7_75t_R
    BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R BUFx3_ASAP7_75t_L
    BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L
    BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L
    BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
}
set slice_clock_tolerance 2
set clock_corners {SS FF}

# Timing repair behind the tree
set hold_margin 8
set setup_margin 10

# Routing
# Sign-off times the slow corner on its maximum RC, which read the scan enable's leaves at 400 ps
# (limit 320) where electrical repair with a margin of 10% on the flow's extraction had stopped,
# so the top keeps a wider margin on slew.
set slew_margin 25
# Ports that the flow's constraints hold by case analysis, lifted for electrical repair
set case_held_ports {scan_en 0}
set cap_margin 10
# Detailed routing starts from a global route whose worst setup slack at SS is above this. On
# the slice, extraction after detailed routing read 35 ps better than the last global route. At
# the top it read 24 ps (run 18), 12 ps (run 19) and 54 ps better (run 23, from -37.6 to +16.5, where the last
# global route detoured the dump buffer's head loop around the congested middle of the column).
set least_slack_for_detail_route -40

# Fill
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
