# Cut the layout off at the end of its nets
/^END NETS$/,$d
