# Readout partition settings by stage
source [file join [file dirname [info script]] stack.tcl]

# Floorplan: the stack's full height, and a width fixed at RTL freeze.
# The specification asks for 54%. At that width (49.4 um) every vertical
# layer of the readout ran at 65 to 81% of its tracks and global route
# overflowed beside the buffer macros, so the core keeps the 58.05 um with
# which it routed clean (run F5).
set core_width 58.05
set core_margin {1.08 1.08}
set level_macros {fakeram7_64x256}
set partition_views {}

# Macros: the output buffer at mid height on the east side, pins facing west
set macro_master fakeram7_64x256
set macro_halo {1.5 1.08}
set logic_width_min 8.64

# Pins
set pin_layers_side {M4 M6}
set pins_west {blk*}
set pins_east {fab_*}
set pins_south {tag_* crd_ready done_* core_clk core_rst_n scan_*}

# Power grid
set rail_layers {M1 M2}
set strap_layers {M5 M6}
set strap_pitch {5.4 5.4}
set strap_width {0.12 0.288}

# Placement: the gather's cells packed to 0.6 to 0.8 in the west 40 um of
# the lower middle, where 47% of the route misses lay within 3.5 um of the
# west edge, while the north half stood nearly empty (run F4). A lower target
# spreads them over the free rows.
set place_density 0.45

# Repair
set setup_margin 0
set repair_passes 10

# Clock tree: small leaf clusters keep the clock-pin slew at typical under
# 60 ps. With 16 sinks within 20 um, six gather registers reached 63.6 ps
# once the lower density had spread them (run F5).
set clock_cluster_size 12
set clock_cluster_diameter 15
# A leaf's sinks beyond this reach (um) from its buffer get a buffer of
# their own. At 25 um a leaf of the readout's gather registers stretched 42 um
# down one column with its buffer in the middle and read 77 ps of slew at TT
# after global route (run F8).
set clock_leaf_reach 12
# Clock cells beside a macro stay this far (um) from its halo
set clock_macro_clearance 3.0
# After global route, clock gates whose port registers are early against the
# latest tree's (of at least 16 of them) get a buffer in front, one a round
set clock_balance_buffer BUFx4_ASAP7_75t_L
set clock_balance_tolerance 20
set clock_balance_rounds 10
set clock_balance_min_registers 16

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
# The gather runs vertically on M3 and M5, whose tracks it fills, so they keep
# less free; M2 keeps more, because the router's end-of-line misses there
# were the largest class in run F3.
set routing_adjustments {M2 0.4 M3 0.25 M4 0.25 M5 0.15 M6 0.25}
# The ECO stage routes the whole readout again from its guides. Routed
# around the old wires, its second pass stopped on a register's data pin
# without an access point (DRT-1231, run F9).
set eco_reroute_all 1
# Hold kept in hand beyond hold_margin when the ECO routes the readout
# again. With 5 ps, gather inputs lost 20 ps to the reroute and read -5.3 ps
# at FF, because their gate's clock came later on its new wire than the
# clock ECO had estimated (run F10).
set reroute_hold_margin 15

# The router gives up after this many passes, and what is left stays in its
# report for sign-off to count
set route_iterations 32

# Scan
set scan_chains {core_clk {0 1 2 3}}
