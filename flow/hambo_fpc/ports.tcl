# PORT BUFFERS
# A port whose net meets logic directly (anything but a buffer or a flop) gets a buffer of its own between: in
# front of the loads of an input, and between an output and its net. An output also counts as bare where its
# net has loads beside the port, since sign-off then sees the port meet them; its buffer drives the port alone.
# Repair can take such buffers out again, so every stage that repairs calls this at its end. buffer_ports would
# put one at every port, the scan ports included, whose wires already have their repeaters.
proc buffer_bare_ports {cell} {
  set added 0
  foreach port [[ord::get_db_block] getBTerms] {
    if {[$port getSigType] ne "SIGNAL" || [$port getName] in {clk ring_clk}} continue
    set net [$port getNet]
    if {$net eq "NULL"} continue
    set output [expr {[$port getIoType] eq "OUTPUT"}]
    set bare 0
    foreach iterm [$net getITerms] {
      if {$output && ![$iterm isOutputSignal]} {
        set bare 1
      } elseif {![regexp {^(BUF|HB|SDFH)} [[[$iterm getInst] getMaster] getName]]} {
        set bare 1
      }
    }
    if {!$bare} continue
    if {$output} {
      insert_buffer -buffer_cell $cell -load_pins [get_ports [$port getName]] -buffer_name port_buffer \
        -net_name port_wire
    } else {
      insert_buffer -buffer_cell $cell -net [get_nets -of_objects [get_ports [$port getName]]] \
        -buffer_name port_buffer -net_name port_wire
    }
    puts "port buffer on [$port getName]"
    incr added
  }
  return $added
}
