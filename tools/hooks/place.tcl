# Placement settings of the layout tool

# Have repairs and reports aim at the sign-off reading of the timing
# Port delays are taken as given, since they are budgets of their own and no shares of the period.
set_signoff_aim -ports 0
