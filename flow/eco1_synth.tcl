# ECO 1 on the release synthesis netlist
#
# The ECO's layout is the release layout with the clamp spliced in, so the
# netlist that it is compared with is the release synthesis netlist with the
# same clamp spliced in: the qtr synchronizer's second stage, an inverter
# (the flop has only QN) and one AND gate in front of each line output. The
# group buffers of the layout are left out, as repair buffers are.

set setup_from $::env(FLOW_SYNTH_START)
source [file dirname [file normalize [info script]]]/setup.tcl
source $flow_dir/eco1.cfg.tcl

set block [ord::get_db_block]
set db [ord::get_db]

proc make_cell {master name} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "could not make $name of $master"
  }
  return $inst
}

# The clamp's enable
set open_register [$block findInst $eco1(open_register)]
if {$open_register eq "NULL"} {
  error "no register $eco1(open_register)"
}
set register_net [[$open_register findITerm QN] getNet]
if {$register_net eq "NULL"} {
  error "$eco1(open_register) drives no net"
}
set inverter [make_cell $eco1(open_inverter) $eco1(open_inverter_name)]
set open_net [odb::dbNet_create $block $eco1(open_net)]
[$inverter findITerm A] connect $register_net
[$inverter findITerm Y] connect $open_net

# One gate in front of each line output: the port keeps its net, and what
# drove or read that net moves to a new data net ahead of the gate.
set bit 0
foreach port $eco1(outputs) {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "no port $port"
  }
  set port_net [$bterm getNet]
  set drivers 0
  set iterms [$port_net getITerms]
  foreach iterm $iterms {
    if {[$iterm isOutputSignal]} {
      incr drivers
    }
  }
  if {$drivers != 1} {
    error "$port has $drivers drivers in the synthesis netlist"
  }
  set data_net [odb::dbNet_create $block [format $eco1(synth_data_net) $bit]]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $data_net
  }
  set gate [make_cell $eco1(clamp_cell) [format $eco1(clamp_name) $bit]]
  [$gate findITerm A] connect $data_net
  [$gate findITerm B] connect $open_net
  [$gate findITerm Y] connect $port_net
  incr bit
}
puts "Clamp gates spliced: $bit, enable from [$open_register getName] through [$inverter getName]"

write_verilog $::env(FLOW_ECO1_NETLIST)
