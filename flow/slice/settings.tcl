# ce_slice layout settings

# Libraries
set vt_list {RVT LVT}
set macros {fakeram_256x64}
set blocks {}

# Cells barred from synthesis
# DFFHQx4 has no scan twin, and the scan flops go in after the floorplan. The inverting gates of
# drive xp5 and up are free, so that synthesis can take a register's inverted output into the gate
# that reads it. Barring them left an inverter behind 1,235 of 7,003 registers, 576 of them on the
# register's own enable term, and the placed slice 4% larger (record "Cell counts"). Layout keeps
# its own list and adds none of these cells.
set synthesis_dont_use {*x1p*_ASAP7* *xp33_ASAP7* *xp25_ASAP7* *xp2_ASAP7* SDF* DFFHQx4*}

# Floorplan
# A 1.37:1 slice puts the top near 1.6:1.
set target_utilization 0.52
set utilization_tolerance 0.01
set aspect_ratio 1.368
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054
# The margin keeps the edge rails inside the die.
set core_margin 0.540

# Staging RAM banks, side by side along the slice's outer (south) edge
set bank_channel 12.0
set bank_gap 2.0
set macro_halo 1.0
set mirrored_macro *u_sram_lo*

# Pins, all on the port edge facing the top's column
set port_edge right
set pin_layers_horizontal {M4}
set pin_layers_vertical {M5}

# Layers
set signal_layers M1-M5
set clock_layers M4-M5
set power_layers {M1 M2 M5}

# Power grid
# Rails on M1 and M2, straps on M5 that are also the supply pins. At a 5.4 um pitch the
# rails in the macro channels dropped 0.98%, too near the slice's 1% share.
set rail_width 0.018
set strap_layer M5
set strap_width 0.120
set strap_spacing 0.072
set strap_pitch 4.320
set strap_offset 1.000
set ir_budget 1.0
set block_power {}

# Taps
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# Scan
set scan_chains {{clk 4 0}}
set unscanned_flops {}
set sync_first_stages {}
# Every functional slice register has a reset, the spare flops none
set unreset_registers {spare_*}
set async_inputs {}
set block_chains {}
set block_chain_count 0

# Spare cells
# Groups on a square grid, and a second group where a square holds control registers. Each group
# holds the cells that a metal-only fix of decode, muxing or a register takes (AO22 with an inverter
# makes a 2-input mux), and both tie cells. The pitch and reach are derived in the specification.
set spare_pitch 30.0
set spare_reach 40.0
set spare_control {u_merge.entry_* u_merge.pair_older* u_merge.retire_choice* u_merge.*_line_match* u_bank*.select_* u_bank*.macro_row* u_bank*.access_mask* u_bank*.queue_written*}
set spare_control_least 100
set spare_groups 20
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
set place_density 0.60
set place_options {}
set place_seed 1

# Clock tree
# The tree is estimated on M5 wire, where the trunk is routed, and built from x12 buffers and up,
# which keeps the insertion delay short enough that the top can balance against it.
set clock_wire_layer M5
set clock_root_buffer BUFx24_ASAP7_75t_R
set clock_buffers {BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R}
set clock_max_skew 25
# A leaf cluster that spanned a macro's foot left two of its flops 21 um away on the far side,
# and their clock slew broke the limit at the typical corner, so clusters are kept to 20 um.
set clock_cluster_diameter 20
# Clock-pin slew is held to 60 ps at TT. The tree is built at SS, where edges are slower, and
# aims at 4/5 of this.
set clock_max_sink_slew 65
set clock_corners {SS FF}

# Timing repair behind the tree
# Flat timing of the hierarchy reads hold inside a slice up to 6 ps worse than the slice alone.
set hold_margin 8
set setup_margin 10

# Routing
# Electrical repair keeps a margin on slew and load, on global routes and again on the
# extracted wires after detailed routing.
set slew_margin 10
set cap_margin 10

# Detailed routing starts only from a global route without overflow whose worst setup slack at
# SS is above this.
set least_slack_for_detail_route -10

# Fill
# Plain fillers only: decap cells put in after routing can break spacing to the wires.
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
