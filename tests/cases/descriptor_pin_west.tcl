# one descriptor pin moved from the south edge to the west edge
# expect: port descriptor_data\[7\] is on the left edge
place_pin -pin_name {descriptor_data[7]} -layer M4 -location {0 30.0} -pin_size {0.048 0.048}
