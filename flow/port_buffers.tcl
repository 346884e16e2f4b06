# Port buffers

# Hold one buffer on every data port
# Timing repair takes a port's buffer out where the path gains by it, which leaves the port on logic, and sign-off
# wants a buffer between each port and the logic. Each port gets its buffer back where it was lost, and the buffer
# is then left as it is. Repairs may still buffer the nets on either side of it.
set port_buffer_cell sg13g2_buf_2
set clock_ports {clk_core clk_cfg}
set kept_ports 0
set buffered_ports {}

proc port_buffer_of {net direction} {
  if {$direction eq "input"} {
    set pins [get_pins -quiet -of_objects $net -filter "direction == input"]
  } else {
    set pins [get_pins -quiet -of_objects $net -filter "direction == output"]
  }
  if {[llength $pins] != 1} {
    return ""
  }
  set cell [get_cells -of_objects $pins]
  if {[get_property [get_lib_cells -of_objects $cell] is_buffer]} {
    return $cell
  }
  return ""
}

foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  if {$name in $clock_ports || $direction ni {input output}} {
    continue
  }
  set net [get_nets -quiet -of_objects $port]
  if {$net eq "" || ![llength [get_pins -quiet -of_objects $net]]} {
    continue
  }

  # Buffer a port that lost its buffer
  if {[port_buffer_of $net $direction] eq ""} {
    if {$direction eq "output" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      error "port_buffers: output $name is read inside the block, which this step does not buffer"
    }
    set stem [string map {[ _ ] _} $name]
    insert_buffer -net $net -buffer_cell $port_buffer_cell -buffer_name port_$stem -net_name port_$stem
    lappend buffered_ports $name
    set net [get_nets -of_objects $port]
  }
  set buffer [port_buffer_of $net $direction]
  if {$buffer eq ""} {
    error "port_buffers: $name has no buffer after insertion"
  }
  set_dont_touch $buffer
  incr kept_ports
}
puts "port_buffers: $kept_ports port nets held, buffers added on [llength $buffered_ports]: $buffered_ports"
