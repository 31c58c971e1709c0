# Planted fault: 2 pF on every net that leaves a partition for the top

set loaded 0
foreach pin [get_pins -quiet u_track*/llr_*] {
  if {[get_property $pin direction] eq "output"} {
    set_load 2.0 [get_nets -of_objects $pin]
    incr loaded
  }
}
puts "boundary nets loaded: $loaded"
