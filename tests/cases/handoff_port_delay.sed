s/-max 705\.6 \[get_ports rst_n\]$/-max 755.6 [get_ports rst_n]/
