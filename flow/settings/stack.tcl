# Arrangement of the partitions at the top, shared by the levels

# Banks stacked north (u_bank0) to south (u_bank3)
set bank_count 4
set stack_channel 6.48

# Ingress column west of the stack, control strip south of it
set ingress_width 10.8
set control_height 14.04
set readout_gap 6.48
