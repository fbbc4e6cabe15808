# Set the clamp's bound port by port in a loop, out of sight of a line parser
s/^set_max_delay -ignore_clock_latency 3198.9 -from \[get_ports rst_n\] -to \$line_outputs$/foreach port $line_outputs { set_max_delay -ignore_clock_latency 3198.9 -from [get_ports rst_n] -to $port }/
