# Remove every XOR2 spare and its pins on the tie nets
/^ *- spare_r[0-9]*c[0-9]*_xor2_0 /d
s/ ( spare_r[0-9]*c[0-9]*_xor2_0 [AB] )//g
