# Jabiru-AFD top settings

# Synthesis
# The partitions are black boxes here and come in as their placed views. The SRAM is named only so
# that the lane's source reads without error.
set top jabiru_afd
set partitions {afd_lane afd_fairshare}
set clock_period 833
set synth_vts {LVT RVT SLVT}
set macro_masters {fakeregfile_128x64}
set clock_gate_cell ICGx1_ASAP7_75t_L
set clock_gate_min_flops 4
set abc_style map
set abc_target 0
set scan_enable scan_en

# Floorplan
# Bands from north to south, with the orientation of each partition.
set band_order {
  u_lane0 R0
  u_lane1 R0
  u_fairshare R0
  u_lane2 MX
  u_lane3 MX
}
set west_column_um 4.32
set east_column_um 2.70
set channel_min_um 3.24
set channel_max_um 12.0
set track_margin_um 0.064
set strip_min_um 5.40
set die_step_um 0.27
set core_margin_um 0.27
set aspect_ratio 2.0
set block_halo_um {0.54 0.54}
set top_utilization_target 0.52

# Pin sides and layers
# Descriptor and verdict pins take the layer of the lane pins they face.
set south_pin_layer M5
set south_pin_groups {
  west {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata* apb_prdata* apb_pready apb_pslverr presetn pclk}
  middle {clk}
  east {rst_n scan_en scan_in* scan_out*}
}
set south_west_span {0.08 0.46}
set south_east_span {0.54 0.80}

# Taps in every row segment
set tap_master TAPCELL_ASAP7_75t_R
set tap_pitch_um 25.0

# Power grid
set rail_width_um 0.018
set m7_width_um 0.544
set m7_spacing_um 0.544
set m7_pitch_um 10.8
# Pairs that halve the M7 pitch over the middle of the die, an even number centred between the regular pairs. The
# middle trunks' first buffers (BUFx12f and BUFx16f, about 15 uW each) stand in one row of the south strip, 1.08 um
# apart, over about 38 um round the root, and draw from the rails of that row alone. Where five of them and two more
# clock buffers stood between regular pairs 10.8 um apart, sign-off read 1.74% of VSS drop on that rail segment
# against 1.5% (run rel-11). Four pairs halve the pitch from 48.6 to 91.8 um, over the whole span of the trunks.
set m7_middle_pairs 4
set m8_width_um 1.6
set m8_spacing_um 1.1
set m8_pitch_um 5.4
# The first M8 pair lies inside the south strip.
set m8_offset_um 1.46
set m9_width_um 1.6
set m9_spacing_um 1.1
set m9_pitch_um 5.4
set m9_offset_um 1.0

# Placement
set place_density 0.55
# The scan enable chain runs at this share of the die width, between the partitions' scan pins and clear of the
# clock trunks at the middle.
set scan_enable_chain_x 0.3
set scan_enable_buffer BUFx8_ASAP7_75t_L
set tie_cells {TIEHIx1_ASAP7_75t_L/H TIELOx1_ASAP7_75t_L/L}
set signal_layers M2-M7
set clock_layers M4-M7
set repair_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFASRHQNx1*}

# Scan chains
# Chains 0 to 4 pass through the partitions in this order; the top flops form one chain for each clock.
set partition_chains {u_lane0 u_lane1 u_lane2 u_lane3 u_fairshare}
set top_chains {
  scan_in[5] scan_out[5] clk
  scan_in[6] scan_out[6] pclk
}
set scan_strip_width 20.0
set scan_avoid_last {*sync_meta*}

# Clock tree
# Endpoints that the func constraints leave open: the head of each scan chain, which only a false-pathed scan_in
# reaches, and the first stage of each reset synchronizer, behind an asynchronous reset pin.
set unconstrained_by_design {*/SI u_lane*/scan_in u_fairshare/scan_in *sync_meta_reg/D}
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_head_buffer BUFx16f_ASAP7_75t_L
set clock_trunk_buffer BUFx12f_ASAP7_75t_L
set clock_delay_buffer BUFx4_ASAP7_75t_L
set clock_pad_cells {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L \
  BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL}
set clock_stage_um 60.0
set clock_wire_layer M7
set clock_trunk_spacing_um 1.08
# A middle trunk's buffers stand this far in um from every M7 strap, one routing cell (0.57 um) and a little for
# legalization, so that the routing cells beside them keep all their M7 tracks.
set clock_trunk_strap_clearance_um 0.65
set clock_insertion_target 500.0
set clock_insertion_limit 595.0
set clock_leaf_tolerance 10.0
# The descriptor station's column branches take the clock ahead of the other top sinks, inside the window that the
# clock check allows registers on port paths, so that each descriptor input needs one delay cell rather than two.
# A descriptor input's budget counts from the register nearest the mean arrival, with no common-path credit, so
# it needs about 40 ps at FF even at the mean. A lead of 25 ps on every column branch saved only 20 of 1,186 cells
# (run top-cts-9), because the station holds half of the top's registers and the register nearest the mean then
# fell among the led ones. The lead is therefore kept on the three segments whose trunks are short, and the
# farthest segment (west_4), whose wire-heavy trunk runs about 10 ps later at FF once routed, keeps a small one, so
# that the mean stays among registers that are not led.
set port_clock_leads {west_0 40.0 west_1 40.0 west_3 40.0 west_4 10.0}
set clock_view_pin_limit_ff 50.0
set clock_repair_tns_percent 100
# Hold fell from +3.4 ps after global route to -3.9 ps at FF on the extracted top (runs top-grt-1, top-route-1),
# so the repair aims 8 ps above the limit. A margin of 12 ps gave the descriptor station 801 delay cells at the
# clock tree against 645 (run top-cts-11), and the few endpoints that the routed top still leaves under the limit
# are taken by the post-route repair instead.
set hold_margin 8
# The repair may add delay cells up to a fifth of the instances, about twice what the descriptor inputs need with the
# station's lead (one cell each, some 650 cells); the own hold-buffer check judges the share of the cell area.
set hold_buffer_percent 20
# Only the two longest delay cells are freed, since they give the most delay for their area (at FF about 290 and
# 330 ps/um2, against 200 for HB1xp67 and 175 for BUFx2).
set hold_delay_cells {HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# Global route
# With the channels at their least width of 3.3 um, a 10% capacity cut let each full route send some long nets
# round a band through the columns, up to 420 ps of slew, and three settling rounds did not converge (run
# top-grt-10). With the full capacity the first round met setup by 16.1 ps with no slew miss (run top-grt-11).
set route_adjustment 0.0
# Shift mode is repaired for hold from the scan inputs in a session of its own, on placement estimates. The path
# from scan_in[5] read 22.8 ps there (run top-grt-11) and -0.6 ps in flat timing at FF (run flat-3), and the scan
# inputs have about 8 ns of setup slack in shift, so the margin is 30 ps.
set shift_hold_margin 30
set shift_hold_cell HB2xp67_ASAP7_75t_R
# On the settled trunk routes, paths that start at a partition pin are delayed to a larger margin, by the 4 to 6 ps
# that flat timing finds inside a block beyond its view.
set settle_hold_margin 14
# Paths from the top's input ports are delayed to a larger margin too. The descriptor input desc_data[128] read
# +10.4 ps of hold at FF on the final global route and -0.6 ps at sign-off in run detour-hold-1 (12 of 2,974
# endpoints under 0, all descriptor inputs of lane 1's station registers), after the post-route swaps had taken
# every cell on its path to the slower flavour; at a margin of 14 ps about 94 port endpoints take one delay cell
# each there (some 5.5 um2).
set settle_port_hold_margin 14
# The settling pass repairs with margins, because the final route moves the long nets again, and runs again while
# the final route shows a setup, slew or capacitance miss (the final route of run top-grt-9 moved one enable path by
# 54 ps and left 12 pins up to 306 ps of slew).
# Extraction adds capacitance on M7 where a net runs beside the crowded crossings of a band: the 12 pins over the
# limit on the extracted top read 87 to 95 ps on the global routes and 122 to 162 ps extracted (runs top-route-4,
# top-signoff-5), since such a 53 um net carries 0.27 fF/um against the 0.147 fF/um of the layer's estimate. A 35%
# slew margin on that estimate still left 5 pins up to 128.0 ps in a second build (rel-2, nets at 0.270 to
# 0.272 fF/um). Slew and capacitance are therefore repaired and judged with M7 at the fully coupled figure below,
# a little above the largest measured (0.270 fF/um in top-route-6, 0.272 in rel-2). With that figure and a 20%
# margin the extracted top still read up to 22% more slew than its final global route (93.6 against 114.3 ps at
# _2760_/B, top-route-7), since the detailed route runs longer than the guides and a net in a crowded column
# couples on M4 to M6 as well (29% more wire capacitance on lane_desc_data[394]), so the margin is 25%.
set m7_coupled_capacitance 0.28
set settle_setup_margin 15
set settle_slew_margin 25
set settle_rounds 3
# A net whose global route runs this far beyond its pins' half-perimeter, in um and as a share of it, and whose pins
# lie on both sides of a band, is guided straight across the band on M7 (the five nets that held every slew miss of
# run top-route-5 ran 36 to 232 um and 53 to 300% beyond; the next longest, 28 um and 24%, held none). Its trunk
# takes a routing-cell column with at least this many M7 tracks whose centres stand this far in um from a strap
# (half the wire width and the spacing).
set detour_min_um 20
set detour_min_share 0.3
set detour_min_free_tracks 4
set detour_track_clearance 0.048
# A net whose pins lie on both sides of a band, routed round it or across it, is held out of the slew repair while its
# pins lie within this half-perimeter in um: on M7 it then takes about 1.0 kOhm and 22 fF at the fully coupled
# figure, some 25 ps of wire delay and slew from a BUFx4f, against the 120 ps slew limit. The nets between the
# channel above u_lane3 and the root gates' enable logic or the APB read path in the south strip span about 55 to
# 60 um. A held net that still misses the limit gets this cell beside its driver, the cell that drives the chains
# of long-wire buffers across the bands.
set detour_hold_max_um 80
set crossing_driver_cell BUFx4f_ASAP7_75t_L
# Delay cells for a shortfall, with their delay at FF into a light load in ps
set hold_cell_delays {HB1xp67_ASAP7_75t_R 11.6 HB2xp67_ASAP7_75t_R 18.2 HB3xp67_ASAP7_75t_R 25.6 HB4xp67_ASAP7_75t_R 33.8}
# The tree is balanced on M7 wires, so its branches keep to M6 and M7.
set clock_route_layers M6-M7

# Detailed route
set route_iterations 64
set antenna_iterations 3

# Finish
# Hold repair on the routed layout
# The router takes every net again after the repair, which costs as long as the first detailed route, so only
# endpoints within a small margin of a miss are taken. The larger margin for partition pins is set before routing.
# The margin covers the gap between this stage's timing and sign-off's on the descriptor inputs at FF: in the rebuild
# rel-6b this stage read desc_data[255] to its west station register at +3.1 ps, one tenth above the former 3 ps
# margin, and sign-off read -2.3 ps, with 33 endpoints under 0.
set eco_hold_margin 9.0
set eco_setup_reserve 20.0
set eco_rounds 4
# Setup misses on the routed layout are taken by faster threshold twins, each cell's hold slack at FF keeping this
# reserve.
set eco_hold_reserve 10.0
set eco_setup_rounds 10
# The routed top's own branches are balanced by flavour until each starts within this spread in ps of the latest
# against its schedule at SS, 10 ps inside the top's 30 ps share of the skew.
set eco_clock_spread_aim 20.0
# The partitions' latest sinks are balanced in the same way to within this spread in ps, half their 30 ps share.
set eco_partition_spread_aim 15.0
# A partition's clock is moved within its hold window by at most this many ps at FF: the window is about 10 ps wide
# against the top's registers, and a move of 15 ps at FF (about 25 ps at SS) would take most of the partitions'
# 30 ps share of the skew.
set eco_partition_shift_max 15.0
# Each swap of such a move keeps the partitions' latest sinks at SS within this spread in ps, 5 ps inside their
# 30 ps share, since the views' latest insertion and flat timing differ by a few ps.
set eco_partition_shift_spread 25.0
# Each partition pin keeps this much of its port budget on the top's side, in ps, as flat timing reads it on the
# routed layout's parasitics; flavour swaps take a shortfall of at most the reach, in up to so many rounds, each with
# two flat sessions of so many threads side by side. The reach was 25 ps until the fair-share partition's
# cfg_rdata[7] came 25.2 ps short on a top-side path of eight cells in RVT and LVT (run rel-9-top2); the largest
# gain that the swaps made on one pin before was 23.1 ps (u_lane2/busy, trial t3).
set eco_budget_margin 1.0
set eco_budget_reach 40.0
set eco_budget_rounds 3
set eco_budget_threads 4
# Slew that remains on the extracted layout is repaired in the same pass, to this margin in percent, and its new
# and resized cells are routed with the delay cells.
set eco_slew_margin 10
# The repair is reported but not applied, because routing its cells failed: with one shift delay cell and four
# slew cells, the router's full pass over the guides left 89 spacing and short violations on M1 to M6 and then
# stopped in its third guide-tile iteration (vector<bool>::_M_fill_insert, after 39 minutes, run top-eco-2). The
# misses it would have taken stay on the routed layout and are listed.
set eco_reroute 0

# Plain fillers only, because decap cells placed after routing can break M1 spacing to the router's wires. Every
# threshold's fillers are listed, since the filler placer fills beside each cell with its own implant.
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set final_view_dir views_final

# Views
set abstract_options {-bloat_occupied_layers}
