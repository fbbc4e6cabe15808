# Check of the abstract, timing models and standalone constraints of fext

source $::env(FLOW_CFG)
source [file dirname [file normalize [info script]]]/port_figures.tcl
set platform $cfg(platform)
set views $::env(FLOW_VIEWS)
set figures_dir $::env(FLOW_FIGURES)
set top $cfg(top)
set corners $::env(FLOW_CORNERS)
set margin $::env(FLOW_MARGIN)
set failures 0
set passes 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

# Read the block's own figures at each corner
set block [dict create]
set clocks {}
foreach corner $corners {
  set channel [open $figures_dir/block_$corner.csv]
  gets $channel
  while {[gets $channel line] >= 0} {
    lassign [split $line ,] port clock check value
    dict set block $corner [list $port $clock $check] $value
    lappend clocks $clock
  }
  close $channel
}
set clocks [lsort -unique $clocks]
puts "Block figures read at $corners, clocks at [join $clocks {, }]"

# Read the abstract and the models
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $views/$top.lef
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $views/${top}_$corner.lib
}

# Compare the abstract's pins with the model's
set master [[ord::get_db] findMaster $top]
set lef_pins {}
foreach term [$master getMTerms] {
  if {[$term getSigType] ni {POWER GROUND}} {
    dict set lef_pins [$term getName] [string tolower [$term getIoType]]
  }
}
foreach corner $corners {
  set cell ${top}_$corner/$top
  dict for {name direction} $lef_pins {
    set pin [get_lib_pins -quiet $cell/[string map {[ \\[ ] \\]} $name]]
    if {[llength $pin] != 1} {
      fail "$corner: pin $name is in the abstract and not in the model"
    } elseif {[get_property $pin direction] ne $direction} {
      fail "$corner: pin $name is $direction in the abstract and [get_property $pin direction] in the model"
    }
  }
  foreach pin [get_lib_pins $cell/*] {
    set name [get_name $pin]
    if {![dict exists $lef_pins $name] && ![llength [dict filter $lef_pins key "$name\\\[*"]]} {
      fail "$corner: pin $name is in the model and not in the abstract"
    }
  }
}
puts "Abstract pins: [dict size $lef_pins]"

# Instantiate the block alone, with each bus as wide as its bits
set buses {}
dict for {name direction} $lef_pins {
  if {[regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
    dict lappend buses $bus $bit
    dict set directions $bus $direction
  } else {
    dict set buses $name {}
    dict set directions $name $direction
  }
}
set declarations {}
set connections {}
dict for {name bits} $buses {
  set range ""
  if {[llength $bits]} {
    set high [tcl::mathfunc::max {*}$bits]
    if {[llength $bits] != $high + 1 || [tcl::mathfunc::min {*}$bits] != 0} {
      error "bus $name has bits [lsort -integer $bits]"
    }
    set range "\[$high:0\] "
  }
  lappend declarations "  [dict get $directions $name] $range$name;"
  lappend connections ".$name\($name\)"
}
set wrapper $figures_dir/${top}_alone.v
set channel [open $wrapper w]
puts $channel "module ${top}_alone ([join [dict keys $buses] {, }]);"
puts $channel [join $declarations "\n"]
puts $channel "  $top u_$top ([join $connections {, }]);"
puts $channel "endmodule"
close $channel
read_verilog $wrapper
link_design ${top}_alone

# Clock the ports as the block's figures do, with every other port on every clock
# The clocks are propagated: as ideal clocks, they would arrive early by the model's clock tree path.
foreach clock $clocks {
  create_clock -name $clock -period 10000 [get_ports $clock]
}
set_propagated_clock [all_clocks]

# Derate the model's delay arcs as the top derates any cell
# Its setup and hold figures hold the block's own derates already.
set channel [open $::env(FLOW_SDC)]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^set_timing_derate\s+-(early|late)\s+([0-9.]+)\s+-cell_delay$} $line -> side factor]} {
    set_timing_derate -$side $factor -cell_delay
    puts "Derate: $line"
  }
}
close $channel

set data_inputs [lsearch -all -inline -not -regexp [lmap port [all_inputs] {get_full_name $port}] "^([join $clocks |])\$"]
foreach clock $clocks {
  set_input_delay 0 -clock $clock -add_delay [get_ports $data_inputs]
  set_output_delay 0 -clock $clock -add_delay [all_outputs]
}

# Compare each figure at each corner
foreach corner $corners {
  set model [port_figures $corner]
  set worst 0.0
  dict for {key expected} [dict get $block $corner] {
    if {![dict exists $model $key]} {
      fail "$corner: [join $key { }] is [format %.2f $expected] ps in the block and missing from the model"
      continue
    }
    set found [dict get $model $key]
    set gap [expr {abs($found - $expected)}]
    set worst [expr {max($worst, $gap)}]
    if {$gap > $margin} {
      fail [format "%s: %s is %.2f ps in the model and %.2f ps in the block" $corner [join $key { }] $found $expected]
    } else {
      incr passes
    }
  }
  set extra {}
  foreach key [dict keys $model] {
    if {![dict exists $block $corner $key]} {
      lappend extra [join $key { }]
    }
  }
  puts [format "%s: %d figures compared, worst gap %.2f ps; in the model only (set_max_delay in the block): %s" \
    $corner [dict size [dict get $block $corner]] $worst [expr {[llength $extra] ? [join $extra {, }] : "none"}]]
}

# Compare the port slacks under the standalone constraints with those under the block's own
proc read_slacks {file} {
  set slacks [dict create]
  if {![file readable $file]} {
    fail "no port slacks in $file"
    return $slacks
  }
  set channel [open $file]
  gets $channel
  while {[gets $channel line] >= 0} {
    lassign [split $line ,] port check value
    if {![string is double -strict $value]} {
      fail "unparsed line of $file: $line"
      continue
    }
    dict set slacks [list $port $check] $value
  }
  close $channel
  return $slacks
}

set slack_margin $::env(FLOW_SLACK_MARGIN)
foreach session $::env(FLOW_SLACK_SESSIONS) {
  lassign [split $session _] mode corner
  set block [read_slacks $figures_dir/slack_block_$session.csv]
  set alone [read_slacks $views/check/slack_alone_$session.csv]
  if {[dict size $block] == 0} {
    fail "$mode $corner: no port slack under the block's constraints"
    continue
  }
  set worst 0.0
  set worst_key ""
  dict for {key expected} $block {
    if {![dict exists $alone $key]} {
      fail "$mode $corner: [join $key { }] is timed under the block's constraints and not under the standalone ones"
      continue
    }
    set found [dict get $alone $key]
    set gap [expr {abs($found - $expected)}]
    if {$gap >= $worst} {
      set worst $gap
      set worst_key [join $key { }]
    }
    if {$gap > $slack_margin} {
      fail [format "%s %s: %s slack is %.2f ps standalone and %.2f ps under the block's constraints" \
        $mode $corner [join $key { }] $found $expected]
    } else {
      incr passes
    }
  }
  foreach key [dict keys $alone] {
    if {![dict exists $block $key]} {
      fail "$mode $corner: [join $key { }] is timed under the standalone constraints only"
    }
  }
  puts [format "Slacks %s %s: %d port slacks compared, worst gap %.2f ps (%s), limit %.1f ps" \
    $mode $corner [dict size $block] $worst $worst_key $slack_margin]
}

puts "check_views: $passes passed, $failures failed"
if {$failures} {
  exit 1
}
