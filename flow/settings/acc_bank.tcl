# Bank partition settings by stage
source [file join [file dirname [info script]] stack.tcl]

# Floorplan: the outline fixed at RTL freeze. The routed bank of run F5 held
# 7,427 um2 of cells, taps and macros, which fills 51% of 14,563 um2; the
# height is rounded up to 62.10 um (an even number of rows), which leaves
# that design at 49.9% and the final design, about 500 um2 larger, near 53%.
set core_width 239.76
set core_height 62.10
set core_margin {1.08 1.08}
set level_macros {fakeregfile_128x64}
set partition_views {}

# Macros: a row along the south edge at an even pitch, pins (west edge)
# facing their lanes
set macro_master fakeregfile_128x64
set macro_halo {1.5 1.08}

# Pins
set pin_layers_side {M4 M6}
set pins_west {upd_data* upd_valid upd_row* upd_first upd_round drn_* sr_* core_rst_n core_clk scan_*}
set pins_east {blk_data* blk_valid blk_ready}

# Power grid
set rail_layers {M1 M2}
set strap_layers {M5 M6}
# The M5 straps stand every 2.7 um. At 5.4 um each rail-to-strap via stack
# fed 2.9 um2 of rows through single cuts, and the drop reached 0.82% on VDD
# and 0.89% on VSS near the clock's root buffers (run F5, limit 0.5%).
set strap_pitch {2.7 5.4}
set strap_width {0.12 0.288}

# Placement
set place_density 0.60

# Repair: routing took 8 to 13 ps from the loop stages after global route
# (run F5), so repair keeps 25 ps in hand
set setup_margin 25
set repair_passes 10
# Nets of 90 um along the macro row read 595 ps of slew once the ECO had
# routed them again on other layers (run F9), so long wires are buffered at
# placement
set max_wire_length 60

# Reports: the three loop stages, by the registers that end them, need 15%
# of the period of setup slack
set endpoint_groups {
  loop_stage_1 {*.add_*} 187
  loop_stage_2 {*.norm_*} 187
  loop_stage_3 {*.write_*} 187
}

# Clock tree: small leaf clusters keep the clock-pin slew at typical under
# 60 ps. With 16 sinks within 20 um, the exponent's leaves reached 66 ps
# (run F5).
set clock_cluster_size 12
set clock_cluster_diameter 15
# A leaf's sinks beyond this reach (um) from its buffer get a buffer of
# their own. At 25 um a leaf of the readout's gather registers stretched 42 um
# down one column with its buffer in the middle and read 77 ps of slew at TT
# after global route (run F8).
set clock_leaf_reach 12
# Clock cells beside a macro stay this far (um) from its halo
set clock_macro_clearance 3.0
# Clock gates are not padded at global route. Its estimate put every gated
# tree within 27 ps, and routed they spread 85 ps (run F10), so the padding
# made some trees late that the ECO stage then had to take back. The ECO
# stage balances the tree on its extracted route instead.

# ECO, against the mean routed clock arrival over every register: gates
# whose port registers are more than the tolerance (ps) late lose their
# padding, ungated port registers later than clock_eco_late move to a gate's
# clock net within clock_eco_reach (um), a gated tree's buffer whose loads
# are all that late is driven one level higher, and gates and leaves more
# than the tolerance early get buffers in front.
set clock_eco_buffer BUFx4_ASAP7_75t_L
set clock_eco_tolerance 25
set clock_eco_late 40
set clock_eco_reach 40
set clock_eco_rounds 4

# Routing
set min_routing_layer M2
set max_routing_layer M6

# Clock nets on M4 and above, where the tree's wires were estimated
set min_clock_layer M4

# Global route keeps part of each layer's tracks free for detailed route.
# With a quarter on every layer, M2 carried 55% of its tracks and the router
# left 1,167 end-of-line misses on M2 and 510 spacing misses on M3 after two
# passes (run F3), while M5 ran at 23%. More is kept free on M2 and M3, so
# global route lifts wires to M4 to M6 (M2 demand 171,000 to 119,000 on the
# clock-tree database, 106 overflowing edges).
# Nothing is kept free on M6. The macros block M1 to M4, so M6 is the only
# horizontal layer over them, and with 15% kept the rebuilt bank's global
# route overflowed by one track on 64 edges over mantissa macros 2 and 3,
# crossed by 383 and 554 nets whose pins all lie below the macros' top edge
# (run F11). M6 carries no cell pins, so detailed route needs no spare
# tracks there.
set routing_adjustments {M2 0.5 M3 0.4 M4 0.25 M5 0.15 M6 0}
# The ECO stage routes the whole bank again from its guides. Routed around
# the old wires, its third pass stopped on a pin without an access point
# (DRT-1231, run F7).
set eco_reroute_all 1
# Hold kept in hand beyond hold_margin when the ECO routes the bank again.
# The second route took up to 23 ps from what the repair had left (run F9).
set reroute_hold_margin 15

# The router gives up after this many passes, and what is left stays in its
# report for sign-off to count
set route_iterations 32

# Scan
set scan_chains {core_clk {0 1 2 3}}
