# the 950 MHz grade lays the hub out with the final revision's settings
