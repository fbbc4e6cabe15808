# Move scan_in[0] off the south edge
/^ *- scan_in\[0\] /,/PLACED/ s/PLACED ( -*[0-9]* -*[0-9]* )/PLACED ( 999999 50000 )/
