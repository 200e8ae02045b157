s/-max 470\.4 \[get_ports rst_n\]$/-max 520.4 [get_ports rst_n]/
