# Stage 12 hold: hold and slew repair on the ECO stage's final route, from its
# own extracted parasitics. The bank's ECO stage routes every signal again
# after its repair, and its final database read 87 ps less hold at FF than
# the repair had left (run F12), so hold is repaired once more here and only
# the new cells' nets are routed.
set eco_input 12_eco
set eco_output 12_hold
set eco_hold_only 1
source [file join [file dirname [info script]] 12_eco.tcl]
