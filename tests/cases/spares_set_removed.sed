# Remove the south-west set, its cells and its tie net
/^ *- spare_r00c00_lo /,/ ;$/d
/^ *- spare_r00c00_/d
