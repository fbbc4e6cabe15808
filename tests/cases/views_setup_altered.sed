# Set the first entry of the first setup table to 500 ps
/timing_type : setup_rising/,$ {
  /values("/ {
    x
    /altered/ {
      x
      b
    }
    s/^.*$/altered/
    x
    s/values("[-0-9.]*,/values("500,/
  }
}
