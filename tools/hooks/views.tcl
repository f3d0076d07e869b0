# Timing model settings of the layout tool

# Write the model from plain timing, without the sign-off aim that placement kept in the database
set_signoff_aim -off
