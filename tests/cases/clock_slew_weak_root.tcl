# Planted fault: every buffer that a clock port drives becomes the smallest buffer

set weakened 0
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    foreach pin [get_pins -quiet -of_objects [get_nets [get_full_name $source]]] {
      if {[get_property $pin direction] ne "input"} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      if {[string match sg13g2_buf_* [get_property $cell ref_name]]} {
        replace_cell $cell sg13g2_buf_1
        incr weakened
      }
    }
  }
}
puts "root buffers weakened to sg13g2_buf_1: $weakened"
