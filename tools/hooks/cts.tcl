# Clock tree settings of the layout tool

# Aim the repairs from here on at the sign-off reading without crosstalk
# Sign-off times the extracted wires without crosstalk, and the padding for it cost the port paths
# setup in hold buffers where sign-off found hold met.
set_signoff_aim -ports 0 -coupling 1
