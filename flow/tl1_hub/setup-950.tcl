# the 950 MHz grade

# address unit inputs
# at the top the address unit's inputs reach the hub's registers launched from the top's mean
# clock arrival, which at FF with the early derate stands about 50 ps before the hub's own; the
# top's hold repair then ran out of rows for the buffers that this took, and sign-off read -24 ps
# on au_quad. The layout therefore repairs these inputs' hold as if they arrived 50 ps before the
# hub's edge, while sign-off keeps the constraints' 0. Padding every short path to 35 ps instead
# put 253 ps slews on the L2 link's buffers.
rename read_constraints read_level_constraints
proc read_constraints {} {
  read_level_constraints
  set_input_delay {*}$::outside -min -50 [get_ports {au_valid au_quad}]
}
