set ::so::net "VDD"
set ::so::volts "1.2"
set ::so::sources [list [list "TopMetal2" [list "96000" "90820" "104000" "100000"]] [list "TopMetal2" [list "96000" "0" "104000" "9180"]]]
