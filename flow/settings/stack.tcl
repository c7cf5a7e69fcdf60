# Arrangement of the partitions at the top, shared by the levels

# Banks stacked north (u_bank0) to south (u_bank3)
set bank_count 4
set stack_channel 6.48
