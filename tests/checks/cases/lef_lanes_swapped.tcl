# rx_data0[0] and rx_data0[1] trade places on the west edge, against the front end's order.
set shapes [dict get $pins {rx_data0[0]} shapes]
dict set pins {rx_data0[0]} shapes [dict get $pins {rx_data0[1]} shapes]
dict set pins {rx_data0[1]} shapes $shapes
