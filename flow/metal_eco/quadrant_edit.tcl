# Metal-only ECO: DEAD_TIME resets to 6

set metal_eco_dir [file dirname [file normalize [info script]]]
source $metal_eco_dir/common.tcl

read_db $::env(BASE_DB)
set before [snapshot_all]

# Find the stored bit 1 of DEAD_TIME and its load multiplexer
# Synthesis built the hold multiplexer as an AND-OR-invert that takes the
# register's complement and the payload's complement.
set register [find_inst {u_config.dead_time_stored[1]$_DFFE_PP0P_}]
set stored [pin_net $register Q]
set load_gate [driver_of [pin_net $register D]]
if {$load_gate eq "" || ![string match sg13g2_a22oi_* [master_of $load_gate]]} {
  error "metal eco: DEAD_TIME bit 1 is not loaded through an AND-OR-invert"
}

# Find the complement of the stored bit, the inverter that feeds the hold input
set complement ""
foreach iterm [input_loads $stored] {
  set inst [$iterm getInst]
  if {![string match sg13g2_inv_* [master_of $inst]]} {
    continue
  }
  set net [pin_net $inst Y]
  foreach pin {A1 A2 B1 B2} {
    if {[pin_net $load_gate $pin] eq $net} {
      set complement $net
      set complement_driver $inst
      set hold_pin $pin
    }
  }
}
if {$complement eq ""} {
  error "metal eco: no inverter of DEAD_TIME bit 1 feeds its hold input"
}

# Find the payload input, the complement of cfg_data[1]
set payload_pin ""
foreach pin {A1 A2 B1 B2} {
  lassign [trace_to_port [pin_net $load_gate $pin]] port inversions
  if {$port eq {cfg_data[1]}} {
    if {$inversions % 2 != 1} {
      error "metal eco: the payload reaches the load gate uninverted"
    }
    set payload_pin $pin
  }
}
if {$payload_pin eq "" || [string index $payload_pin 0] eq [string index $hold_pin 0]} {
  error "metal eco: no payload input of cfg_data\[1\] on the other product term"
}
set payload [pin_net $load_gate $payload_pin]
puts "metal eco: DEAD_TIME bit 1 [$register getName], stored [$stored getName], complement [$complement getName] on $hold_pin,\
  payload [$payload getName] on $payload_pin"

# Invert the payload at the load gate, so the register stores the bit's complement
set inverter [take_spare sg13g2_inv_2 $load_gate "DEAD_TIME bit 1 payload"]
set inverted [new_net metal_eco_dead_time_payload_net]
move_load [$load_gate findITerm $payload_pin] $inverted
connect $inverter A $payload
connect $inverter Y $inverted

# Swap the pixel side's loads between the bit and its complement
# The register's own complement inverter, the hold input and the scan chain keep their nets.
set to_complement {}
foreach iterm [input_loads $stored] {
  set inst [$iterm getInst]
  if {$inst eq $complement_driver || [[$iterm getMTerm] getName] eq "SCD"} {
    continue
  }
  lappend to_complement $iterm
}
set to_stored {}
foreach iterm [input_loads $complement] {
  if {[$iterm getInst] eq $load_gate} {
    continue
  }
  lappend to_stored $iterm
}
foreach iterm $to_complement {
  move_load $iterm $complement
  puts "metal eco: [iterm_name $iterm] moves to the complement"
}
foreach iterm $to_stored {
  move_load $iterm $stored
  puts "metal eco: [iterm_name $iterm] moves to the stored bit"
}
$inverter setDoNotTouch 1
foreach net [list $stored $complement $payload] {
  puts "metal eco: [$net getName] has [llength [input_loads $net]] loads"
  if {[llength [input_loads $net]] > 8} {
    error "metal eco: [$net getName] passes the fanout limit"
  }
}

check_cells_unchanged $before
write_changed $::env(RESULTS)/changed_nets.txt
write_spare_report $::env(RESULTS)/used_spares.txt
write_db $::env(RESULTS)/me_1_edit.odb
