source $::env(JBD_ROOT)/flow/scan_stitch.tcl
source $::env(JBD_ROOT)/flow/io_flops.tcl
source $::env(JBD_ROOT)/flow/channel_ports.tcl
