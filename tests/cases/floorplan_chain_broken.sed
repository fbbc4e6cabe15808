# Disconnect the first flop of chain 3 from scan_in[3]
/^ *- scan_in\[3\] ( PIN scan_in\[3\] )/ s/ ( [^ ]* SI )//
