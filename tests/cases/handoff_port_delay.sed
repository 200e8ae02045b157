s/-max 705\.6 \[get_ports rst_n\]$/-max 756 [get_ports rst_n]/
