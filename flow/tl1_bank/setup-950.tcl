# the 950 MHz grade lays the bank out with the final revision's settings
