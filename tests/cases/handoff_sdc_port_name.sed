# Name a west output that the block does not have
s/\[get_ports hist_ready\]/[get_ports hist_ready_out]/
