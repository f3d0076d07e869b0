# Placement settings of the layout tool

# Have repairs and reports aim at the sign-off reading of the timing
set_signoff_aim
