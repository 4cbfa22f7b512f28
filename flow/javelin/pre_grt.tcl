# Top global routing set-up

# Give M7 its tracks back. Over the quadrants, M7 is the only layer that the
# top may use, and it carries every band-facing signal of quadrants 0 and 3
# straight down to a pin row, with no cell or pin below it to reach. The
# platform's 25% reserve there left run r3 overflowing above quadrants 1 and 2.
set_global_routing_layer_adjustment M7 0.10
