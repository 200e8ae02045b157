# the 950 MHz grade

# clock tree
# at the top the address unit's inputs reach the hub's registers launched from the top's mean
# clock arrival, which at FF with the early derate stands about 50 ps before the hub's own; at the
# hub's margin of 5 ps the top's hold repair ran out of rows for the buffers that this took, and
# sign-off read -24 ps on au_quad (-1 ps with 25 here), so the hub pads its own short paths further
set hold_margin 35
