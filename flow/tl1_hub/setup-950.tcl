# the 950 MHz grade lays the hub out with the final revision's settings, and the grade's
# constraints hold the address unit's inputs from 50 ps before the hub's edge
