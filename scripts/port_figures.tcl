# Port timing figures, as a timing model states them

# The figures count from the edge at the clock port: setup and hold at an input, the latest and
# earliest clock-to-output at an output (the earliest negated, so that the larger figure is the
# worse one in every check). Registers launch on the rising edge. Ends under a set_max_delay or a false path have no clock relation and
# are left out.
proc clock_port {clock_path} {
  foreach pin [$clock_path pins] {
    if {[get_property $pin is_port]} {
      return [get_full_name $pin]
    }
  }
  error "no port on the clock path to [get_full_name [lindex [$clock_path pins] 0]]"
}

proc keep_worst {name key value} {
  upvar 1 $name figures
  if {![dict exists $figures $key] || $value > [dict get $figures $key]} {
    dict set figures $key $value
  }
}

# Return {port clock check} -> worst figure in ps, at one corner
proc port_figures {corner} {
  set figures [dict create]
  foreach port [lsort [lmap port [all_inputs -no_clocks] {get_full_name $port}]] {
    foreach {side check} {max setup min hold} {
      foreach path_end [find_timing_paths -corner $corner -from [get_ports $port] -path_delay $side \
          -group_path_count 100000 -endpoint_path_count 1] {
        if {![$path_end is_check]} {
          continue
        }
        set delay [expr {[$path_end data_arrival_time] - [[[$path_end path] start_path] arrival]}]
        set latency [$path_end target_clk_delay]
        set margin [$path_end margin]
        set value [expr {$check eq "setup" ? $delay - $latency + $margin : $latency + $margin - $delay}]
        keep_worst figures [list $port [clock_port [$path_end target_clk_path]] $check] [expr {$value * 1e12}]
      }
    }
  }
  foreach port [lsort [lmap port [all_outputs] {get_full_name $port}]] {
    foreach {side check sign} {max clock_to_output_max 1 min clock_to_output_min -1} {
      foreach path_end [find_timing_paths -corner $corner -to [get_ports $port] -path_delay $side \
          -group_path_count 100 -endpoint_path_count 20 -unique_paths_to_endpoint] {
        if {![$path_end is_output_delay]} {
          continue
        }
        set clock_pin [lindex [[$path_end path] pins] end]
        if {![get_property $clock_pin is_port]} {
          error "the path to $port does not start at a port"
        }
        set edge [lindex [[$path_end source_clk] waveform] 0]
        set delay [expr {[$path_end data_arrival_time] - $edge}]
        keep_worst figures [list $port [get_full_name $clock_pin] $check] [expr {$sign * $delay * 1e12}]
      }
    }
  }
  return $figures
}
