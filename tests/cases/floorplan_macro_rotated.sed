# Turn the error buffer back to R0, so that its pins face the west edge
/^ *- u_err_buf\.u_macro / s/ FN ;$/ N ;/
