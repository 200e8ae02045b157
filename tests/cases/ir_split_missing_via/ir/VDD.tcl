set ::so::net "VDD"
set ::so::volts "0.7"
set ::so::ohms [list "M7" "0.401" "V7" "8.2" "M8" "0.401" "V8" "6.3" "M9" "0.401"]
set ::so::sources [list [list "M9" [list "9150" "7150" "10850" "8850"]]]
