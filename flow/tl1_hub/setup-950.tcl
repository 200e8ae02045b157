# the 950 MHz grade
