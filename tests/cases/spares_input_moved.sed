# Move input A of a NAND2 in the north-east set off its tie net onto a functional net
s/ ( spare_r11c07_nand2_0 A )//
/^ *- _000001_ / s/ + USE SIGNAL$/ ( spare_r11c07_nand2_0 A ) + USE SIGNAL/
