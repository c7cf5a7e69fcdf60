# Arrangement of the partitions at the top, shared by the levels

# Banks stacked north (u_bank0) to south (u_bank3)
set bank_count 4
set stack_channel 6.48

# The partitions' supply pins are written in segments one strap pitch of the
# top's M7 long, where the top lands on them
set supply_pin_segment 10.8
