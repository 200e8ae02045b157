/^ *tl1_bank u_bank3 (/,/);$/d
