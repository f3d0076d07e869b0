# Timing report settings of the layout tool

# Report plain timing, without the sign-off aim that placement kept in the database
set_signoff_aim -off
