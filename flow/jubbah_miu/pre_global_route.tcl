# ----------------------------------------------------------------------
# pre_global_route.tcl    Port buffers kept through the routing repairs
# ----------------------------------------------------------------------

# The repairs after global routing would otherwise take out port buffers
# that do not pay for timing, and sign-off wants one at every switching
# port.
set_opt_config -keep_port_buffers 1
