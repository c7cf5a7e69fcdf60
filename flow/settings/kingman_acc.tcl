# Top-level settings by stage
source [file join [file dirname [info script]] stack.tcl]

# Floorplan: the partitions' outlines, the ingress column west of the stack,
# the control strip south of it and the gap before the readout. The ingress
# column holds 2,048 input buffers and staging flops with their hold cells;
# at 10.8 um its global route overflowed.
set core_margin {2.16 2.16}
set ingress_width 13.5
set control_height 14.04
set readout_gap 6.48
# Rows between the readout and the east edge hold the buffers of the fab_
# ports, which were wired straight to the readout's pins (553 ports without a
# buffer of the top's own, run F8)
set port_strip_width 4.32
set level_macros {}
set partition_views {acc_bank acc_readout}

# Partitions
set macro_halo {1.08 1.08}

# Pins
set pin_layers_side {M4 M6}
set pin_layers_south {M5 M7}
set pins_west_control {mxu_row_valid mxu_row_ready mxu_row_first mxu_row_last mxu_row_addr*}
set pins_east_control {ahb_hsel ahb_htrans* ahb_hwrite ahb_hsize* ahb_hready ahb_haddr* ahb_hwdata* ahb_hreadyout ahb_hresp ahb_hrdata*}
set pins_south {core_clk core_rst_n scan_en scan_mode scan_in* scan_out* fabric_rst_n fabric_clk}

# Power grid: rails, M5 and M6 straps where the top has rows, M7 over
# everything down onto the partitions' M6 straps, then the M8 and M9 mesh
set rail_layers {M1 M2}
set strap_layers {M5 M6}
set strap_pitch {5.4 5.4}
set strap_width {0.12 0.288}
set mesh_layers {M7 M8 M9}
# M9 straps of each rail repeat every 12 um, so that every 16 um bump pad
# lands on at least one of its rail's straps. M8 carries the current across
# to the ingress column, whose nearest VSS bumps are 30 to 40 um east of it.
# At a 20 um pitch and 1.6 um wide the column's VSS drop was 2.65% (run F8
# trial on the run-F7 layout); at 10 um and 2.0 um, the widest M8 allows, it
# was 1.51%.
set mesh_pitch {10.8 10.0 12.0}
set mesh_width {0.544 2.0 1.6}

# Placement
set place_density 0.55
# The core reset synchronizer stands in the middle of the control strip. Its
# output forces mxu_row_ready low on the west edge and reaches fab_valid
# through the readout on the east. Placed freely at the east end (x = 309 um)
# it missed mxu_row_ready by 3.7 ps at SS (run F10 trial), and anchored
# beside core_rst_n at the west end it missed fab_valid by 10.2 ps (run F12
# trial). With the same delay a micron on both paths, they meet near
# x = 165 um.
set place_anchors {u_core_reset_sync.* core_rst_n 165}

# Repair
set setup_margin 0
# One BUFx2 drove scan_mode across the die to all five partitions at 0.81 ns
# of slew, because both modes hold it constant (run F8). Repaired as a signal
# with wires of at most 120 um, the placed top's scan_mode net read 93 ps
# (192 buffers on 95 long nets; at 60 um, 739 buffers).
set repair_constant_pins {scan_mode scan_en}
set max_wire_length 120
set repair_passes 10

# Clock tree: small leaf clusters keep the clock-pin slew at typical under
# 60 ps
set clock_cluster_size 16
set clock_cluster_diameter 20
# The builder groups clock gates four at a time within 514 um by default,
# which put the 16 ingress slice gates on four steps of the tree. Within
# 60 um the ingress registers' arrivals spread half as far at stage 10 (one
# trial on the run-F4 placement).
set clock_tree_options {-macro_clustering_size 4 -macro_clustering_max_diameter 60}

# The root of the top's tree is padded against the partitions' arrival less
# this offset (ps). Global route read the top's long trunks slow and asked for
# 95 ps, but once routed the top's tree ran 25 ps faster than the tree stage's
# estimate and the partitions' legs 8 to 58 ps faster, so the top's registers
# came out 22 to 87 ps ahead of the partitions' (run F7).
set spine_route_offset 15

# The readout's port registers are clocked this much (ps) after the banks'.
# The fab_ready port takes about 50 ps through the port strip's buffer and
# wire before the readout's pin, on a budget that the readout already spends
# to within 17 ps on its own, while its fab_ outputs had 68 ps to spare at
# the top (run F10 trial, -5.2 ps on fab_ready). The boundary between the
# banks and the readout keeps it within the 30 ps that our skew check allows.
set spine_partition_delay {acc_readout 20}

# Clock gates over this many registers are split before the tree, which
# otherwise built four levels under each ingress slice gate and clocked the
# gate that much ahead of its enable register
set clock_gate_fanout 128

# Every mxu_ input has a hold budget of 0 from the registers' mean arrival,
# about 570 ps down the tree at SS, so OCV alone asks for tens of ps on each
# of the 2,048 inputs. The kit's delay cells serve that with one cell an
# input where buffers took several (16,269 buffers with the stock tree, and
# RSZ-0060 at a limit of 30%), and the limit is raised as well.
set hold_buffer_percent 80
# Hold is repaired from global route on, not at the tree. At the tree's own
# wire estimate the ingress registers looked 100 ps later against the mean
# than once routed, and the three HB4 cells that the tree stage put on many
# mxu_ inputs then cost those paths 19 ps of setup (run F5).
set hold_repair_at_route 1
# Each mxu_ input needs two or three HB4 cells for hold at FF, and the third
# costs its setup at SS, so the top keeps 5 ps of hold in hand rather than 10
set hold_margin 5

# Routing
set min_routing_layer M2
set max_routing_layer M7

# Clock nets on M4 and above, where the tree's wires were estimated
set min_clock_layer M4

# Global route keeps a quarter of each layer's tracks free for detailed route
set routing_adjustments {M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.25 M7 0.25}
# The ECO stage routes the whole top again from its guides. Routed around the
# old wires, its violations went 2,874, 353, 8,491 in three passes (run F7).
set eco_reroute_all 1
# and keeps 5 ps more hold in hand for it
set reroute_hold_margin 5
# The ECO stage starts from stage 12_trim, which takes delay cells that the
# first route no longer needs for hold off paths that miss setup. The hold
# stage names its own input before it reads these settings.
if {![info exists eco_input]} {
  set eco_input 12_trim
  set eco_output 12_eco
  set eco_hold_only 0
}
# The router gives up after this many passes, and what is left stays in its
# report for sign-off to count
set route_iterations 32

# Scan: three chains of core_clk flops and one of fabric_clk flops
set scan_chains {core_clk {20 21 22} fabric_clk {23}}
