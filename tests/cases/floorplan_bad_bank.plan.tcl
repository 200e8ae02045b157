set plan {bank_die {0.000 0.000 118.152 97.320}}
